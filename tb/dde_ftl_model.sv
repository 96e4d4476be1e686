// FTL placement model
`timescale 1ns/1ps

module dde_ftl_model
  import dde_ref_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        place_valid,
  input  logic        place_ready,
  output logic [47:0] place_data
);

  int wait_idx [$];
  int wait_due [$];
  bit taken = 0;
  bit spurious = 0;
  bit wrong_seq = 0;
  int late = 0;
  int latency_min = 0;
  int latency_max = 0;
  int placed = 0;
  int spurious_taken_at = 0;

  initial begin
    place_valid = 0;
    place_data = '0;
    latency_min = 1 << 30;
  end

  // Store the block, then offer its number
  function automatic void offer(int idx);
    record_t record;
    bit [27:0] number;
    bit [15:0] seq;
    record = records[idx];
    number = record.block[27:0];
    if (store_retired.exists(number) && store_content.exists(number) && store_content[number] != record.content) begin
      if (!ftl_reuse_allowed(number))
        bench_fail($sformatf("stimulus: number %h reused outside the reuse rule", number));
      retire_active = 0;
    end
    store_content[number] = record.content;
    store_retired.delete(number);
    seq = record.seq;
    wrong_seq = place_corrupt_seq;
    if (place_corrupt_seq) begin
      seq = seq ^ 16'h8001;
      place_corrupt_seq = 0;
    end
    place_data = {seq, record.block};
    place_valid = 1;
  endfunction

  function automatic void drive();
    bit [63:0] junk;
    if (rst_n !== 1'b1) begin
      place_valid = 0;
      taken = 0;
      wait_idx.delete();
      wait_due.delete();
      ftl_busy = 0;
      return;
    end

    // Schedule a placement for each finished pass-through
    while (pass_done_idx.size() > 0) begin
      wait_idx.push_back(pass_done_idx.pop_front());
      wait_due.push_back(pass_done_at.pop_front() + range_on(STREAM_FTL, place_latency_min, place_latency_max));
    end
    ftl_busy = wait_idx.size() > 0 || (place_valid && !taken);

    if (place_valid && !taken)
      return;
    place_valid = 0;
    taken = 0;
    spurious = 0;

    // A return that no block waits for
    if (spurious_place_at.size() > 0 && spurious_place_at[0] <= cycle + 1) begin
      junk[63:32] = rand_on(STREAM_FTL);
      junk[31:0] = rand_on(STREAM_FTL);
      place_data = junk[47:0];
      place_valid = 1;
      spurious = 1;
      return;
    end

    if (wait_idx.size() > 0 && wait_due[0] <= cycle + 1 && place_hold_until <= cycle + 1)
      offer(wait_idx[0]);
  endfunction

  function automatic void sample();
    int at;
    int latency;
    if (rst_n !== 1'b1 || !place_valid || place_ready !== 1'b1)
      return;
    taken = 1;
    at = cycle + 1;
    if (spurious) begin
      void'(spurious_place_at.pop_front());
      spurious_taken_at = at;
      error_place_seq = 1;
      return;
    end
    if (wrong_seq)
      error_place_seq = 1;
    records[wait_idx[0]].placed = 1;
    records[wait_idx[0]].place_at = at;
    latency = at - records[wait_idx[0]].pass_at;
    if (at != wait_due[0])
      late++;
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    placed++;
    placements_done++;
    void'(wait_idx.pop_front());
    void'(wait_due.pop_front());
  endfunction

  always begin
    @(posedge clk);
    #(drive_ns);
    drive();
    #(sample_ns - drive_ns);
    sample();
  end

endmodule
