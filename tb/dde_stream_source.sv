// Ingest stream source
`timescale 1ns/1ps

module dde_stream_source
  import dde_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         ingest_tvalid,
  input  logic         ingest_tready,
  output logic [255:0] ingest_tdata,
  output logic         ingest_tlast,
  output logic [47:0]  ingest_tuser
);

  // Single beats at chosen cycles, sent while the engine discards
  typedef struct packed {
    bit [31:0] at;
    bit        last;
  } raw_beat_t;

  raw_beat_t raw_queue [$];
  item_t current;
  bit active = 0;
  bit taken = 0;
  bit raw_now = 0;
  bit discarding = 0;
  int beat = 0;
  int total = 0;
  int gap = 0;
  int discarded = 0;

  initial begin
    ingest_tvalid = 0;
    ingest_tdata = '0;
    ingest_tlast = 0;
    ingest_tuser = '0;
  end

  function automatic void send_raw(int at, bit last);
    raw_beat_t entry;
    entry.at = at;
    entry.last = last;
    raw_queue.push_back(entry);
  endfunction

  function automatic bit may_start(item_t item);
    bit [31:0] crc;
    if (discarding)
      return 0;
    if (item.sequential && in_flight != 0)
      return 0;
    if (item.kind != KIND_NORMAL)
      return 1;
    crc = item.content.crc;
    if (item.bucket_alone && bucket_busy(crc))
      return 0;
    if (inflight_crc.exists(crc) && inflight_crc[crc] > 0) begin
      if (!item.group_ok)
        return 0;
      if (!groups.exists(crc) || !(groups[crc].hit_started || groups[crc].miss_started))
        return 0;
    end
    return 1;
  endfunction

  function automatic void present(int number);
    bit [47:0] junk;
    bit [31:0] upper;
    upper = rand_on(STREAM_SOURCE);
    junk = {upper[15:0], rand_on(STREAM_SOURCE)};
    ingest_tdata = rand256_on(STREAM_SOURCE);
    if (number < BEATS)
      ingest_tdata = content_beat(current.content, number);
    ingest_tuser = number == 0 ? current.lba : junk;
    ingest_tlast = number == total - 1 && !(current.kind == KIND_OVERLONG && current.discard < 0);
    ingest_tvalid = 1;
  endfunction

  function automatic void drive();
    if (rst_n !== 1'b1) begin
      ingest_tvalid = 0;
      active = 0;
      taken = 0;
      discarding = 0;
      gap = 0;
      raw_queue.delete();
      source_busy = 0;
      return;
    end

    // Hold a beat until it transfers
    if (ingest_tvalid && !taken)
      return;
    ingest_tvalid = 0;
    ingest_tlast = 0;
    taken = 0;
    raw_now = 0;
    if (gap > 0) begin
      gap--;
      return;
    end

    // Raw beats keep their cycle exactly
    if (!active && raw_queue.size() > 0) begin
      if (int'(raw_queue[0].at) <= cycle)
        bench_fail("stimulus: a raw ingest beat missed its cycle");
      if (int'(raw_queue[0].at) == cycle + 1) begin
        ingest_tdata = rand256_on(STREAM_SOURCE);
        ingest_tuser = {16'h0, rand_on(STREAM_SOURCE)};
        ingest_tlast = raw_queue[0].last;
        ingest_tvalid = 1;
        raw_now = 1;
      end
      return;
    end

    // Start the next block
    if (!active) begin
      if (source_queue.size() == 0 || !may_start(source_queue[0])) begin
        source_busy = 0;
        return;
      end
      current = source_queue.pop_front();
      active = 1;
      source_busy = 1;
      beat = 0;
      if (current.kind == KIND_SHORT)
        total = current.beats;
      else if (current.kind == KIND_OVERLONG)
        total = BEATS + (current.discard > 0 ? current.discard : 0);
      else
        total = BEATS;
    end
    present(beat);
  endfunction

  function automatic void sample();
    int at;
    if (rst_n !== 1'b1 || !ingest_tvalid)
      return;
    if (ingest_tready !== 1'b1) begin
      if (discarding && ingest_tready !== 1'b0)
        bench_fail("ingest_tready unknown");
      if (discarding)
        bench_fail("a discarded beat was not accepted at once");
      return;
    end
    taken = 1;
    at = cycle + 1;

    // Beats after an overlong block up to its next TLAST
    if (raw_now) begin
      if (!discarding)
        bench_fail("stimulus: raw beat outside a discard phase");
      counts[CNT_DISCARDED_BEATS]++;
      discarded++;
      if (raw_queue[0].last)
        discarding = 0;
      void'(raw_queue.pop_front());
      return;
    end

    if (beat == 0)
      void'(ref_accept(current, at));
    if (beat >= BEATS) begin
      counts[CNT_DISCARDED_BEATS]++;
      discarded++;
    end
    beat++;
    if (current.kind == KIND_OVERLONG && beat == BEATS)
      discarding = 1;
    if (beat == total) begin
      active = 0;
      if (ingest_tlast)
        discarding = 0;
    end
    gap = range_on(STREAM_SOURCE, 1, 3);
    if (!chance_on(STREAM_SOURCE, current.gap_permille))
      gap = 0;
  endfunction

  always begin
    @(posedge clk);
    #(drive_ns);
    drive();
    #(sample_ns - drive_ns);
    sample();
  end

endmodule
