// Soft-error request for the SRAM model

package sram_fault_pkg;

  int unsigned fault_request = 0;
  string fault_path = "";
  int fault_row = 0;
  logic [127:0] fault_mask = '0;

endpackage
