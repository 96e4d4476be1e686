// Read-back memory model
`timescale 1ns/1ps

module dde_readback_memory
  import dde_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rb_arvalid,
  output logic         rb_arready,
  input  logic [39:0]  rb_araddr,
  input  logic [7:0]   rb_arlen,
  input  logic [2:0]   rb_arsize,
  input  logic [1:0]   rb_arburst,
  output logic         rb_rvalid,
  input  logic         rb_rready,
  output logic [255:0] rb_rdata,
  output logic [1:0]   rb_rresp,
  output logic         rb_rlast
);

  localparam int DEPTH = 32;

  // Bursts in address-handshake order, each with a planned cycle per beat
  int plan [DEPTH][BEATS];
  bit [27:0] burst_number [DEPTH];
  content_t burst_content [DEPTH];
  bit burst_stored [DEPTH];
  bit burst_retired [DEPTH];
  int burst_fault [DEPTH];
  int burst_ar_at [DEPTH];
  bit burst_okay [DEPTH];
  bit burst_clean [DEPTH];
  int head = 0;
  int tail = 0;
  int count = 0;
  int next_beat = 0;
  int last_planned = 0;
  bit taken = 0;
  bit ar_stalled = 0;
  bit [52:0] ar_stalled_request = '0;

  // Latency from address handshake to RLAST handshake
  int latency_min = 0;
  int latency_max = 0;
  int bursts = 0;
  int bursts_exact = 0;

  initial begin
    rb_arready = 0;
    rb_rvalid = 0;
    rb_rdata = '0;
    rb_rresp = 2'b00;
    rb_rlast = 0;
    latency_min = 1 << 30;
  end

  function automatic bit exact_fits(int at);
    return at + rb_latency_min - (BEATS - 1) > last_planned;
  endfunction

  function automatic void plan_beats(int slot, int at, int fault);
    int window;
    int finish;
    int gaps;
    int used;
    int start;
    window = at + 1;
    if (last_planned + 1 > window)
      window = last_planned + 1;

    // Beat 0 early, the rest just before the late RLAST
    if (fault & FAULT_LATE_TAIL) begin
      plan[slot][0] = window;
      finish = at + rb_late_tail;
      if (finish - (BEATS - 2) <= window)
        finish = window + BEATS - 1;
      for (int beat = 1; beat < BEATS; beat++)
        plan[slot][beat] = finish - (BEATS - 1) + beat;
      last_planned = finish;
      return;
    end

    finish = at + range_on(STREAM_MEMORY, rb_latency_min, rb_latency_max);
    if (rb_exact)
      finish = at + rb_latency_min;
    gaps = 0;
    for (int beat = 1; beat < BEATS; beat++)
      if (chance_on(STREAM_MEMORY, rb_gap_permille))
        gaps++;
    if (finish - (BEATS - 1) - gaps < window) begin
      if (rb_exact && finish - (BEATS - 1) - window >= 0)
        gaps = finish - (BEATS - 1) - window;
      else
        finish = window + BEATS - 1 + gaps;
    end
    start = finish - (BEATS - 1) - gaps;

    // Spread the gaps over the burst
    used = 0;
    plan[slot][0] = start;
    for (int beat = 1; beat < BEATS; beat++) begin
      if (chance_on(STREAM_MEMORY, gaps * 1000 / (BEATS - 1)) || gaps - used >= BEATS - beat)
        if (used < gaps)
          used++;
      plan[slot][beat] = start + beat + used;
    end
    last_planned = plan[slot][BEATS-1];
  endfunction

  function automatic void accept_address(int at);
    bit [27:0] number;
    int slot;
    int found;
    int fault;
    if (rb_arlen !== 8'd127 || rb_arsize !== 3'd5 || rb_arburst !== 2'b01 || rb_araddr[11:0] !== 12'h000)
      bench_fail($sformatf("read-back request araddr %h arlen %0d arsize %0d arburst %0d", rb_araddr, rb_arlen,
                           rb_arsize, rb_arburst));
    number = rb_araddr[39:12] - cache_base[39:12];
    found = -1;
    foreach (read_expect[index])
      if (found < 0 && read_expect[index].number == number)
        found = index;
    if (found < 0)
      bench_fail($sformatf("unexpected read-back of block number %h (araddr %h)", number, rb_araddr));
    fault = read_expect[found].fault;
    read_expect.delete(found);
    if (!store_content.exists(number))
      bench_fail($sformatf("read-back of block number %h, which was never placed", number));

    slot = tail;
    tail = (tail + 1) % DEPTH;
    count++;
    burst_number[slot] = number;
    burst_stored[slot] = store_content.exists(number);
    burst_content[slot] = burst_stored[slot] ? store_content[number] : '0;
    burst_retired[slot] = store_retired.exists(number) && store_retired[number];
    burst_fault[slot] = fault;
    burst_ar_at[slot] = at;
    burst_okay[slot] = 1;
    burst_clean[slot] = 1;
    plan_beats(slot, at, fault);
  endfunction

  function automatic void present(int beat);
    bit [255:0] data;
    bit error;
    data = {8{32'hDEAD_BEEF}};
    if (burst_stored[head])
      data = content_beat(burst_content[head], beat);
    if (beat == 0 && (burst_fault[head] & FAULT_CORRUPT_FIRST))
      data[7:0] = data[7:0] ^ 8'h5A;
    error = burst_retired[head];
    if (beat == 0 && (burst_fault[head] & FAULT_SLVERR_FIRST))
      error = 1;
    if (beat == BEATS / 2 && (burst_fault[head] & FAULT_SLVERR_MIDDLE))
      error = 1;
    if (beat == BEATS - 1 && (burst_fault[head] & FAULT_SLVERR_LAST))
      error = 1;
    rb_rdata = data;
    rb_rresp = error ? 2'b10 : 2'b00;
    rb_rlast = beat == BEATS - 1;
    rb_rvalid = 1;
  endfunction

  function automatic void take_beat(int at);
    read_log_t entry;
    int latency;
    if (rb_rresp != 2'b00)
      burst_okay[head] = 0;
    if (next_beat == 0 && (burst_fault[head] & FAULT_CORRUPT_FIRST))
      burst_clean[head] = 0;
    next_beat++;
    if (next_beat < BEATS)
      return;

    // Burst complete
    latency = at - burst_ar_at[head];
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    bursts++;
    if (latency == rb_latency_min)
      bursts_exact++;
    entry.number = burst_number[head];
    entry.content = burst_content[head];
    entry.stored = burst_stored[head];
    entry.okay = burst_okay[head];
    entry.clean = burst_clean[head];
    entry.at = at;
    read_log.push_back(entry);
    head = (head + 1) % DEPTH;
    count--;
    next_beat = 0;
  endfunction

  function automatic void drive();
    if (rst_n !== 1'b1) begin
      rb_arready = 0;
      rb_rvalid = 0;
      rb_rlast = 0;
      head = 0;
      tail = 0;
      count = 0;
      next_beat = 0;
      taken = 0;
      ar_stalled = 0;
      last_planned = cycle;
      memory_busy = 0;
      return;
    end
    rb_arready = chance_on(STREAM_MEMORY, rb_arready_permille);
    if (rb_exact)
      rb_arready = exact_fits(cycle + 1);
    if (count >= DEPTH)
      rb_arready = 0;
    memory_busy = count > 0;

    if (rb_rvalid && !taken)
      return;
    rb_rvalid = 0;
    rb_rlast = 0;
    taken = 0;
    if (count > 0 && plan[head][next_beat] <= cycle + 1)
      present(next_beat);
  endfunction

  function automatic void sample();
    if (rst_n !== 1'b1)
      return;

    // The address must be held until it is accepted
    if (ar_stalled && (rb_arvalid !== 1'b1 || {rb_araddr, rb_arlen, rb_arsize, rb_arburst} !== ar_stalled_request))
      bench_fail("rb_arvalid or its address changed before rb_arready");
    ar_stalled = rb_arvalid === 1'b1 && !rb_arready;
    ar_stalled_request = {rb_araddr, rb_arlen, rb_arsize, rb_arburst};
    if (rb_arvalid === 1'b1 && rb_arready)
      accept_address(cycle + 1);

    if (rb_rvalid && rb_rready === 1'b1) begin
      taken = 1;
      take_beat(cycle + 1);
    end else if (rb_rvalid && rb_rready !== 1'b0) begin
      bench_fail("rb_rready unknown");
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
