// Pass-through sink
`timescale 1ns/1ps

module dde_pass_sink
  import dde_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pass_tvalid,
  output logic         pass_tready,
  input  logic [255:0] pass_tdata,
  input  logic         pass_tlast,
  input  logic [71:0]  pass_tuser
);

  bit in_block = 0;
  int idx = 0;
  int beat = 0;
  bit stalled = 0;
  bit [328:0] stalled_beat = '0;

  initial
    pass_tready = 0;

  function automatic void drive();
    if (rst_n !== 1'b1) begin
      pass_tready = 0;
      in_block = 0;
      stalled = 0;
      pass_busy = 0;
      return;
    end
    pass_tready = chance_on(STREAM_PASS, pass_ready_permille);
  endfunction

  function automatic void take_beat(int at);
    record_t record;
    bit [15:0] seq;
    bit [255:0] data;
    bit [71:0] user;
    if (!in_block) begin
      seq = pass_tuser[63:48];
      if (!seq_owner.exists(seq))
        bench_fail($sformatf("pass-through of seq %0d, which was never accepted", seq));
      idx = seq_owner[seq];
      record = records[idx];
      if (!record.passes)
        bench_fail($sformatf("seq %0d passed through, expected flags %h block %h", seq, record.flags, record.block));
      if (record.passed)
        bench_fail($sformatf("seq %0d passed through twice", seq));
      in_block = 1;
      pass_busy = 1;
      beat = 0;
    end
    record = records[idx];
    data = content_beat(record.content, beat);
    user = {record.flags[7:0], record.seq, record.lba};
    if (pass_tdata !== data)
      for (int word = 0; word < 8; word++)
        if (pass_tdata[word*32 +: 32] !== data[word*32 +: 32])
          bench_fail($sformatf("pass-through seq %0d beat %0d: bytes %0d to %0d are %h, expected %h", record.seq,
                               beat, word * 4, word * 4 + 3, pass_tdata[word*32 +: 32], data[word*32 +: 32]));
    if (pass_tuser !== user)
      bench_fail($sformatf("pass-through seq %0d beat %0d: tuser %h, expected %h", record.seq, beat, pass_tuser,
                           user));
    if (pass_tlast !== (beat == record.beats - 1))
      bench_fail($sformatf("pass-through seq %0d: tlast %b on beat %0d of %0d", record.seq, pass_tlast, beat,
                           record.beats));
    beat++;
    if (pass_tlast) begin
      in_block = 0;
      pass_busy = 0;
      records[idx].passed = 1;
      records[idx].pass_at = at;
      passes_done++;
      if (!record.framing) begin
        pass_done_idx.push_back(idx);
        pass_done_at.push_back(at);
      end
    end
  endfunction

  function automatic void sample();
    if (rst_n !== 1'b1)
      return;

    // A beat must be held until it transfers
    if (stalled && (pass_tvalid !== 1'b1 || {pass_tdata, pass_tlast, pass_tuser} !== stalled_beat))
      bench_fail("pass_tvalid or its beat changed before pass_tready");
    stalled = pass_tvalid === 1'b1 && !pass_tready;
    stalled_beat = {pass_tdata, pass_tlast, pass_tuser};

    if (pass_tvalid === 1'b1 && pass_tready)
      take_beat(cycle + 1);
  endfunction

  always begin
    @(posedge clk);
    #(drive_ns);
    drive();
    #(sample_ns - drive_ns);
    sample();
  end

endmodule
