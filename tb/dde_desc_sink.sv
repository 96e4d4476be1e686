// Descriptor sink
`timescale 1ns/1ps

module dde_desc_sink
  import dde_ref_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [95:0] desc_data
);

  bit stalled = 0;
  bit [95:0] stalled_data = '0;
  int last_at = 0;
  int back_to_back = 0;
  int longest_run = 0;

  initial
    desc_ready = 0;

  function automatic void drive();
    if (rst_n !== 1'b1) begin
      desc_ready = 0;
      stalled = 0;
      return;
    end
    desc_ready = chance_on(STREAM_DESC, desc_ready_permille);
    if (desc_hold)
      desc_ready = 0;
  endfunction

  function automatic void sample();
    int at;
    if (rst_n !== 1'b1)
      return;

    // A descriptor must be held until it transfers
    if (stalled && (desc_valid !== 1'b1 || desc_data !== stalled_data))
      bench_fail("desc_valid or desc_data changed before desc_ready");
    stalled = desc_valid === 1'b1 && !desc_ready;
    stalled_data = desc_data;

    if (desc_valid === 1'b1 && desc_ready) begin
      at = cycle + 1;
      back_to_back = at == last_at + 1 ? back_to_back + 1 : 1;
      if (back_to_back > longest_run)
        longest_run = back_to_back;
      last_at = at;
      ref_descriptor(desc_data, at);
    end
  endfunction

  always begin
    @(posedge clk);
    #(drive_ns);
    drive();
    #(sample_ns - drive_ns);
    sample();
  end

endmodule
