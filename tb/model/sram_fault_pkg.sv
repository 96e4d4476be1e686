// Soft-error requests for the SRAM model

package sram_fault_pkg;

  // Survey of the SRAMs
  // Every SRAM whose row holds one of the words takes that word's number as
  // its identity.
  event survey_event;
  int survey_row = 0;
  logic [127:0] survey_words [$];
  int survey_hits [$];

  // Bit flip request
  // The SRAM whose identity is the target applies the mask at once.
  event fault_event;
  int fault_target = -1;
  int fault_row = 0;
  logic [127:0] fault_mask = '0;
  int unsigned fault_taken = 0;

endpackage
