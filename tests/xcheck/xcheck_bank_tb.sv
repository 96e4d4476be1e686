// Index bank reset check

`timescale 1ps/1ps

module xcheck_bank_tb;

  import xcheck_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;
  localparam int CLEAR_LIMIT = 300;
  localparam int PROBE_LATENCY = 6;
  localparam int BUFFER_LATENCY = 3;

  logic         clk = 1'b0;
  int           cycle = 0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  logic         idx_req_valid = 1'b0;
  logic [1:0]   idx_req_op = '0;
  logic [7:0]   idx_req_bucket = '0;
  logic [21:0]  idx_req_tag = '0;
  logic [31:0]  idx_req_block = '0;
  logic [3:0]   idx_req_way = '0;
  wire          idx_rsp_valid;
  wire          idx_rsp_hit;
  wire  [3:0]   idx_rsp_way;
  wire  [31:0]  idx_rsp_block;
  wire  [1:0]   idx_rsp_ecc;
  wire          idx_ready;
  logic         buf_valid = 1'b0;
  logic         buf_write = 1'b0;
  logic [8:0]   buf_row = '0;
  logic [255:0] buf_write_data = '0;
  wire          buf_read_valid;
  wire  [255:0] buf_read_data;

  bit           watching = 1'b0;
  int           responses = 0;
  int           bad_responses = 0;
  int           reads = 0;
  int           bad_reads = 0;

  // Core clock, 740 ps
  always #370 clk = ~clk;

  dde_bank u_dut (.*);

  // Watch the control outputs and the data their valids qualify
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (watching) begin
      watch(0, "idx_ready", idx_ready, 1'b1, cycle);
      watch(1, "idx_rsp_valid", idx_rsp_valid, 1'b1, cycle);
      watch(2, "buf_read_valid", buf_read_valid, 1'b1, cycle);
      watch(3, "idx_rsp_{hit,way,block,ecc} while valid",
            {idx_rsp_hit, idx_rsp_way, idx_rsp_block, idx_rsp_ecc}, idx_rsp_valid === 1'b1, cycle);
      watch(4, "buf_read_data while valid", buf_read_data, buf_read_valid === 1'b1, cycle);
    end
    if (idx_rsp_valid === 1'b1) begin
      responses++;
      if (idx_rsp_hit !== 1'b0 || idx_rsp_ecc !== 2'b00) bad_responses++;
    end
    if (buf_read_valid === 1'b1) begin
      reads++;
      if (buf_read_data !== {8{24'hc0ffee, buf_read_data[7:0]}}) bad_reads++;
    end
  end

  initial begin
    int start;

    // Hold reset for its minimum length from an unknown start
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    start = cycle;
    $display("xcheck: dde_bank reset released in cycle %0d", cycle);

    // Wait for the index clear
    while (idx_ready !== 1'b1 && cycle < start + CLEAR_LIMIT) @(negedge clk);
    check(idx_ready === 1'b1, idx_ready === 1'b1 ?
          $sformatf("idx_ready rose %0d cycles after reset", cycle - start) :
          $sformatf("idx_ready %b %0d cycles after reset", idx_ready, cycle - start));

    // Every index SRAM must be written by the clear
    repeat (2) @(negedge clk);
    sweep_pattern = "index_ram";
    ->sweep;
    #1;
    check(macros_swept > 0 && macros_unknown == 0,
          $sformatf("%0d index SRAMs swept after the clear, %0d with unknown rows",
                    macros_swept, macros_unknown));

    // Probe every bucket of the cleared index
    for (int bucket = 0; bucket < 256; bucket++) begin
      idx_req_valid = 1'b1;
      idx_req_op = 2'd0;
      idx_req_bucket = 8'(bucket);
      idx_req_tag = 22'h2a_5a5a ^ 22'(bucket);
      @(negedge clk);
    end
    idx_req_valid = 1'b0;

    // Write and read back a few buffer rows
    for (int row = 0; row < 8; row++) begin
      buf_valid = 1'b1;
      buf_write = 1'b1;
      buf_row = 9'(row * 61);
      buf_write_data = {8{24'hc0ffee, 8'(row)}};
      @(negedge clk);
    end
    for (int row = 0; row < 8; row++) begin
      buf_valid = 1'b1;
      buf_write = 1'b0;
      buf_row = 9'(row * 61);
      @(negedge clk);
    end
    buf_valid = 1'b0;
    repeat (PROBE_LATENCY + BUFFER_LATENCY + 4) @(negedge clk);

    check(responses == 256 && bad_responses == 0,
          $sformatf("%0d probe responses to 256 probes, %0d not a clean miss", responses, bad_responses));
    check(reads == 8 && bad_reads == 0,
          $sformatf("%0d buffer reads of 8, %0d with wrong data", reads, bad_reads));
    report_watches(SETTLE_CYCLES, cycle);
    finish();
    $finish;
  end

  // Start watching once reset has acted
  initial begin
    repeat (SETTLE_CYCLES) @(negedge clk);
    watching = 1'b1;
  end

endmodule
