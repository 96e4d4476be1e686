// Index bank unit test

module bank_tb #(
  parameter int WAYS = 16
);

  import dde_pkg::*;

  localparam int PROBE_LATENCY = 6;
  localparam int BUFFER_LATENCY = 3;
  localparam int RESET_CYCLES = 16;
  localparam int RANDOM_OPERATIONS = 20000;
  localparam int HOT_BUCKETS = 4;
  localparam int TAG_POOL = WAYS + 6;
  localparam realtime DRIVE_DELAY = 0.2ns;

  // Clock and cycle count
  logic clk = 1'b0;
  int   cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Bank ports
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;
  logic         idx_req_valid = 1'b0;
  logic [1:0]   idx_req_op = 2'd0;
  logic [7:0]   idx_req_bucket = 8'd0;
  logic [21:0]  idx_req_tag = 22'd0;
  logic [31:0]  idx_req_block = 32'd0;
  logic [3:0]   idx_req_way = 4'd0;
  logic         idx_rsp_valid;
  logic         idx_rsp_hit;
  logic [3:0]   idx_rsp_way;
  logic [31:0]  idx_rsp_block;
  logic [1:0]   idx_rsp_ecc;
  logic         idx_ready;
  logic         buf_valid = 1'b0;
  logic         buf_write = 1'b0;
  logic [8:0]   buf_row = 9'd0;
  logic [255:0] buf_write_data = 256'd0;
  logic         buf_read_valid;
  logic [255:0] buf_read_data;

  dde_bank #(
    .WAYS(WAYS)
  ) u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .idx_req_valid(idx_req_valid),
    .idx_req_op(idx_req_op),
    .idx_req_bucket(idx_req_bucket),
    .idx_req_tag(idx_req_tag),
    .idx_req_block(idx_req_block),
    .idx_req_way(idx_req_way),
    .idx_rsp_valid(idx_rsp_valid),
    .idx_rsp_hit(idx_rsp_hit),
    .idx_rsp_way(idx_rsp_way),
    .idx_rsp_block(idx_rsp_block),
    .idx_rsp_ecc(idx_rsp_ecc),
    .idx_ready(idx_ready),
    .buf_valid(buf_valid),
    .buf_write(buf_write),
    .buf_row(buf_row),
    .buf_write_data(buf_write_data),
    .buf_read_valid(buf_read_valid),
    .buf_read_data(buf_read_data)
  );

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  // Draw random numbers from a local xorshift generator, so that every
  // simulator runs the same sequence for a seed
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return 32'(random_state >> 16);
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  // Reference index
  bit        model_valid [256][16];
  bit [1:0]  model_age [256][16];
  bit [31:0] model_block [256][16];
  bit [21:0] model_tag [256][16];
  int        model_errors [256][16];

  function automatic void model_clear();
    for (int bucket = 0; bucket < 256; bucket++) begin
      for (int way = 0; way < 16; way++) begin
        model_valid[bucket][way] = 1'b0;
        model_age[bucket][way] = 2'd0;
        model_block[bucket][way] = 32'd0;
        model_tag[bucket][way] = 22'd0;
        model_errors[bucket][way] = 0;
      end
    end
  endfunction

  function automatic bit model_live(int bucket, int way);
    return model_valid[bucket][way] && model_errors[bucket][way] < 2;
  endfunction

  function automatic int model_find(int bucket, bit [21:0] tag);
    int found;
    found = -1;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (model_live(bucket, way) && model_tag[bucket][way] == tag) begin
        found = way;
      end
    end
    return found;
  endfunction

  // Every write-back rewrites correctable ways without their error
  function automatic void model_scrub(int bucket);
    for (int way = 0; way < WAYS; way++) begin
      if (model_errors[bucket][way] == 1) begin
        model_errors[bucket][way] = 0;
      end
    end
  endfunction

  function automatic void model_insert(int bucket, bit [21:0] tag, bit [31:0] block);
    int       chosen;
    bit [1:0] lowest;
    chosen = model_find(bucket, tag);
    if (chosen < 0) begin
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (!model_live(bucket, way)) begin
          chosen = way;
        end
      end
    end
    if (chosen < 0) begin
      lowest = 2'd3;
      for (int way = 0; way < WAYS; way++) begin
        if (model_age[bucket][way] < lowest) begin
          lowest = model_age[bucket][way];
        end
      end
      for (int way = WAYS - 1; way >= 0; way--) begin
        model_age[bucket][way] = model_age[bucket][way] - lowest;
        if (model_age[bucket][way] == 2'd0) begin
          chosen = way;
        end
      end
    end
    model_valid[bucket][chosen] = 1'b1;
    model_age[bucket][chosen] = 2'd3;
    model_tag[bucket][chosen] = tag;
    model_block[bucket][chosen] = block;
    model_errors[bucket][chosen] = 0;
    model_scrub(bucket);
  endfunction

  function automatic void model_touch(int bucket, bit [21:0] tag, int way);
    if (way < WAYS && model_live(bucket, way) && model_tag[bucket][way] == tag) begin
      model_age[bucket][way] = 2'd3;
    end
    model_scrub(bucket);
  endfunction

  function automatic bit [1:0] model_ecc(int bucket);
    bit [1:0] flags;
    flags = 2'b00;
    for (int way = 0; way < WAYS; way++) begin
      if (model_errors[bucket][way] >= 2) begin
        flags[1] = 1'b1;
      end
      if (model_errors[bucket][way] == 1) begin
        flags[0] = 1'b1;
      end
    end
    return flags;
  endfunction

  // Tags of a bucket's pool, spread over all 22 bits
  function automatic bit [21:0] pool_tag(int bucket, int index);
    return 22'((bucket * 2654435 + index * 40503 + 12345) ^ (index << 17));
  endfunction

  // Expected responses
  typedef struct {
    int        due;
    bit        hit;
    int        way;
    bit [31:0] block;
    bit [1:0]  ecc;
    int        bucket;
    bit [21:0] tag;
  } probe_result_t;

  typedef struct {
    int         due;
    int         row;
    bit [255:0] data;
  } buffer_result_t;

  probe_result_t  probe_queue[$];
  buffer_result_t buffer_queue[$];
  bit [255:0]     buffer_model [512];
  bit             buffer_written [512];

  bit        last_hit;
  int        last_way;
  bit [31:0] last_block;
  bit [1:0]  last_ecc;
  int        responses;
  int        probe_latency;
  int        buffer_latency;
  bit        checking = 1'b0;

  // Follow the pins in the middle of each cycle
  always @(negedge clk) begin
    probe_result_t  expected;
    buffer_result_t expected_read;
    int             way;

    // Apply requests to the reference. Nothing is checked before the first
    // reset has reached the outputs.
    if (checking && idx_req_valid === 1'b1) begin
      if (idx_req_op == OP_PROBE) begin
        way = model_find(int'(idx_req_bucket), idx_req_tag);
        expected.due = cycle + PROBE_LATENCY;
        expected.hit = way >= 0;
        expected.way = way;
        expected.block = way >= 0 ? model_block[idx_req_bucket][way] : 32'd0;
        expected.ecc = model_ecc(int'(idx_req_bucket));
        expected.bucket = int'(idx_req_bucket);
        expected.tag = idx_req_tag;
        probe_queue.push_back(expected);
      end else if (idx_req_op == OP_INSERT) begin
        model_insert(int'(idx_req_bucket), idx_req_tag, idx_req_block);
      end else begin
        model_touch(int'(idx_req_bucket), idx_req_tag, int'(idx_req_way));
      end
    end

    // Check probe responses and their latency
    if (checking && idx_rsp_valid !== 1'b0) begin
      if (probe_queue.size() == 0) begin
        check(1'b0, "response without a probe");
      end else begin
        expected = probe_queue.pop_front();
        probe_latency = cycle - expected.due + PROBE_LATENCY;
        check(cycle == expected.due, $sformatf("probe latency %0d cycles", probe_latency));
        check(idx_rsp_hit === expected.hit
              && (!expected.hit || (idx_rsp_way === 4'(expected.way) && idx_rsp_block === expected.block))
              && idx_rsp_ecc === expected.ecc,
              $sformatf("probe bucket %0d tag %h: got hit %b way %0d block %h ecc %b, expected hit %b way %0d block %h ecc %b",
                        expected.bucket, expected.tag, idx_rsp_hit, idx_rsp_way, idx_rsp_block, idx_rsp_ecc,
                        expected.hit, expected.way, expected.block, expected.ecc));
        last_hit = idx_rsp_hit;
        last_way = int'(idx_rsp_way);
        last_block = idx_rsp_block;
        last_ecc = idx_rsp_ecc;
        responses++;
      end
    end
    if (probe_queue.size() > 0 && probe_queue[0].due < cycle) begin
      check(1'b0, $sformatf("no response to the probe due in cycle %0d", probe_queue[0].due));
      void'(probe_queue.pop_front());
    end

    // Buffer accesses
    if (checking && buf_valid === 1'b1) begin
      if (buf_write) begin
        buffer_model[buf_row] = buf_write_data;
        buffer_written[buf_row] = 1'b1;
      end else begin
        expected_read.due = cycle + BUFFER_LATENCY;
        expected_read.row = int'(buf_row);
        expected_read.data = buffer_model[buf_row];
        buffer_queue.push_back(expected_read);
      end
    end
    if (checking && buf_read_valid !== 1'b0) begin
      if (buffer_queue.size() == 0) begin
        check(1'b0, "buffer data without a read");
      end else begin
        expected_read = buffer_queue.pop_front();
        buffer_latency = cycle - expected_read.due + BUFFER_LATENCY;
        check(cycle == expected_read.due, $sformatf("buffer latency %0d cycles", buffer_latency));
        check(buf_read_data === expected_read.data,
              $sformatf("buffer row %0d: got %h, expected %h", expected_read.row, buf_read_data, expected_read.data));
      end
    end
    if (buffer_queue.size() > 0 && buffer_queue[0].due < cycle) begin
      check(1'b0, $sformatf("no data for the buffer read due in cycle %0d", buffer_queue[0].due));
      void'(buffer_queue.pop_front());
    end
  end

  // Move to just after the next rising edge. Inputs change there, away from
  // the edge, so that no simulator orders them against the bank's flops.
  task automatic step();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // Drive one index operation, then keep the gap that it needs
  task automatic send(input logic [1:0] op, input int bucket, input bit [21:0] tag, input bit [31:0] block,
                      input int way);
    idx_req_valid = 1'b1;
    idx_req_op = op;
    idx_req_bucket = 8'(bucket);
    idx_req_tag = tag;
    idx_req_block = block;
    idx_req_way = 4'(way);
    step();
    idx_req_valid = 1'b0;
    idx_req_op = 2'(below(4));
    idx_req_bucket = 8'(below(256));
    idx_req_tag = 22'(next_random());
    idx_req_block = next_random();
    idx_req_way = 4'(below(16));
    if (op != OP_PROBE) begin
      repeat (IDX_RMW_GAP - 1) step();
    end
  endtask

  task automatic insert(input int bucket, input bit [21:0] tag, input bit [31:0] block);
    send(OP_INSERT, bucket, tag, block, below(16));
  endtask

  task automatic touch(input int bucket, input bit [21:0] tag, input int way);
    send(OP_TOUCH, bucket, tag, next_random(), way);
  endtask

  // Probe and wait for the answer
  task automatic probe(input int bucket, input bit [21:0] tag);
    send(OP_PROBE, bucket, tag, next_random(), below(16));
    repeat (PROBE_LATENCY) step();
  endtask

  task automatic expect_hit(input int bucket, input bit [21:0] tag, input bit hit, input string what);
    probe(bucket, tag);
    check(last_hit == hit, $sformatf("%s: tag %h in bucket %0d %s", what, tag, bucket, hit ? "missing" : "still present"));
  endtask

  // Give each index SRAM its number as its identity
  // The unit bench runs on the RTL only, so it reaches the SRAM models by
  // their instance names. The top's bench finds them by their contents.
  for (genvar ram = 0; ram < (WAYS + 1) / 2; ram++) begin : g_identity
    initial u_dut.g_index_ram[ram].u_ram.u_macro.identity = ram;
  end

  // Flip bits of one way in its SRAM at once
  // A request that no SRAM takes fails the run, so a lost injection cannot
  // pass as a missed error.
  task automatic flip(input int bucket, input int way, input logic [63:0] way_mask);
    logic [127:0] mask;
    int unsigned  taken;
    mask = '0;
    mask[(way % 2) * 64 +: 64] = way_mask;
    taken = sram_fault_pkg::fault_taken;
    sram_fault_pkg::fault_target = way / 2;
    sram_fault_pkg::fault_row = bucket;
    sram_fault_pkg::fault_mask = mask;
    -> sram_fault_pkg::fault_event;
    #0;
    check(sram_fault_pkg::fault_taken == taken + 1,
          $sformatf("soft error for SRAM %0d row %0d was taken by %0d SRAMs", way / 2, bucket,
                    sram_fault_pkg::fault_taken - taken));
    model_errors[bucket][way] += $countones(way_mask);
  endtask

  task automatic inject(input int bucket, input int way, input int bits);
    logic [63:0] way_mask;
    int          first;
    way_mask = '0;
    first = below(64);
    way_mask[first] = 1'b1;
    if (bits == 2) begin
      way_mask[(first + 1 + below(63)) % 64] = 1'b1;
    end
    flip(bucket, way, way_mask);
  endtask

  // Reset the bank and wait for the clear
  task automatic reset_bank();
    int waited;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) step();
    checking = 1'b1;
    check(idx_ready === 1'b0, "idx_ready low in reset");
    check(idx_rsp_valid === 1'b0 && buf_read_valid === 1'b0, "response valids low in reset");
    rst_n = 1'b1;
    model_clear();
    waited = 0;
    while (idx_ready !== 1'b1 && waited < 400) begin
      step();
      waited++;
    end
    $display("bank: idx_ready %0d cycles after reset", waited);
    check(waited >= 256 && waited <= 264, $sformatf("clear took %0d cycles", waited));
  endtask

  task automatic drain();
    repeat (PROBE_LATENCY + IDX_RMW_GAP) step();
  endtask

  // Buffer traffic alongside the index
  bit buffer_traffic = 1'b0;

  initial begin
    forever begin
      step();
      if (buffer_traffic) begin
        buf_valid = below(10) < 7;
        buf_row = 9'(below(512));
        buf_write = below(2) == 0;
        buf_write_data = {next_random(), next_random(), next_random(), next_random(),
                           next_random(), next_random(), next_random(), next_random()};
      end
    end
  end

  // Test sequence
  int unsigned seed;
  int          bucket;
  int          way;
  int          index;
  bit [21:0]   tag;
  bit [21:0]   watched_tag;
  int          watched_way;
  int          choice;
  int          faults;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = random_state ^ (longint'(seed) << 20) ^ longint'(seed);
    for (int warmup = 0; warmup < 8; warmup++) begin
      void'(next_random());
    end
    model_clear();
    $display("bank: WAYS %0d, seed %0d", WAYS, seed);

    // Reset and clear
    repeat (2) step();
    reset_bank();

    // Every bucket of a cleared index misses, probed back to back
    $display("bank: probing the cleared index");
    for (bucket = 0; bucket < 256; bucket++) begin
      send(OP_PROBE, bucket, bucket % 2 == 0 ? 22'd0 : 22'(next_random()), 32'd0, 0);
    end
    drain();
    check(responses == 256, $sformatf("%0d responses to 256 probes", responses));

    // First insert and its probe latency
    $display("bank: insert and probe");
    insert(1, 22'h12345, 32'hCAFE_0001);
    probe(1, 22'h12345);
    check(last_hit && last_way == 0 && last_block == 32'hCAFE_0001, "first insert lands in way 0");
    $display("bank: probe latency %0d cycles", probe_latency);
    insert(1, 22'h12345, 32'hCAFE_0002);
    probe(1, 22'h12345);
    check(last_hit && last_way == 0 && last_block == 32'hCAFE_0002, "insert of a present tag replaces its block");
    for (index = 0; index < 20; index++) begin
      send(OP_PROBE, 1 + below(2), below(2) == 0 ? 22'h12345 : 22'(next_random()), 32'd0, 0);
    end
    drain();

    // A bucket keeps its last WAYS tags
    $display("bank: replacement order");
    bucket = 10;
    watched_tag = pool_tag(bucket, 0);
    insert(bucket, watched_tag, 32'h1000_0000);
    for (index = 1; index < WAYS; index++) begin
      insert(bucket, pool_tag(bucket, index), 32'h1000_0000 + 32'(index));
    end
    expect_hit(bucket, watched_tag, 1'b1, "oldest of WAYS inserts");
    for (index = 1; index < WAYS; index++) begin
      expect_hit(bucket, pool_tag(bucket, index), 1'b1, "full bucket");
    end
    insert(bucket, pool_tag(bucket, WAYS), 32'h1000_0100);
    expect_hit(bucket, watched_tag, 1'b0, "oldest after WAYS + 1 inserts");

    // Untouched tags leave in insertion order
    bucket = 12;
    for (index = 0; index < 3 * WAYS; index++) begin
      insert(bucket, pool_tag(bucket, index), 32'(index));
      if (index >= WAYS) begin
        expect_hit(bucket, pool_tag(bucket, index - WAYS), 1'b0, "insertion order");
        expect_hit(bucket, pool_tag(bucket, index - WAYS + 1), 1'b1, "insertion order");
      end
    end

    // A touched tag outlives the untouched ones
    $display("bank: touch");
    bucket = 11;
    for (index = 0; index < WAYS; index++) begin
      insert(bucket, pool_tag(bucket, index), 32'h1100_0000 + 32'(index));
    end
    insert(bucket, pool_tag(bucket, WAYS), 32'h1100_0100);
    watched_tag = pool_tag(bucket, 1);
    probe(bucket, watched_tag);
    watched_way = last_way;
    touch(bucket, watched_tag, watched_way);
    for (index = 0; index < WAYS - 2; index++) begin
      insert(bucket, pool_tag(bucket, WAYS + 1 + index), 32'h1100_0200 + 32'(index));
    end
    expect_hit(bucket, watched_tag, 1'b1, "touched tag");
    for (index = 2; index < WAYS; index++) begin
      expect_hit(bucket, pool_tag(bucket, index), 1'b0, "untouched tag inserted after the touched one");
    end

    // A touch of the wrong tag or way changes nothing
    insert(bucket, pool_tag(bucket, 100), 32'h1100_0300);
    touch(bucket, pool_tag(bucket, 99), watched_way);
    touch(bucket, watched_tag, (watched_way + 1) % 16);
    insert(bucket, pool_tag(bucket, 101), 32'h1100_0301);
    expect_hit(bucket, watched_tag, 1'b0, "touch of a wrong tag or way");

    // Single-bit errors in every bit of a way
    $display("bank: soft errors");
    bucket = 20;
    for (index = 0; index < 4; index++) begin
      insert(bucket, pool_tag(bucket, index), 32'h2000_0000 + 32'(index));
    end
    way = 2;
    for (index = 0; index < 64; index++) begin
      repeat (2) step();
      flip(bucket, way, 64'd1 << index);
      probe(bucket, pool_tag(bucket, way));
      check(last_hit && last_way == way && last_block == 32'h2000_0000 + 32'(way) && last_ecc == 2'b01,
            $sformatf("single-bit error at bit %0d", index));
      probe(bucket, pool_tag(bucket, 0));
      check(last_ecc == 2'b01, "a probe leaves the error in place");
      touch(bucket, pool_tag(bucket, way), way);
      probe(bucket, pool_tag(bucket, way));
      check(last_hit && last_ecc == 2'b00, $sformatf("write-back removes the error at bit %0d", index));
    end

    // Double-bit errors never hit, and their way is replaced first
    for (index = 0; index < 8; index++) begin
      way = 1;
      repeat (2) step();
      inject(bucket, way, 2);
      probe(bucket, pool_tag(bucket, way));
      check(!last_hit && last_ecc == 2'b10, "double-bit error never hits");
      probe(bucket, pool_tag(bucket, 0));
      check(last_hit && last_ecc == 2'b10, "other ways hit beside a double-bit error");
      touch(bucket, pool_tag(bucket, 0), 0);
      probe(bucket, pool_tag(bucket, 0));
      check(last_ecc == 2'b10, "write-back keeps an uncorrectable way");
      insert(bucket, pool_tag(bucket, way), 32'h2000_0000 + 32'(way));
      probe(bucket, pool_tag(bucket, way));
      check(last_hit && last_way == way && last_ecc == 2'b00, "insert replaces the uncorrectable way");
    end

    // In a full bucket the uncorrectable way goes before the oldest
    bucket = 21;
    for (index = 0; index < WAYS; index++) begin
      insert(bucket, pool_tag(bucket, index), 32'h2100_0000 + 32'(index));
    end
    repeat (2) step();
    inject(bucket, 5, 2);
    insert(bucket, pool_tag(bucket, 50), 32'h2100_0050);
    probe(bucket, pool_tag(bucket, 50));
    check(last_hit && last_way == 5, "uncorrectable way replaced in a full bucket");
    expect_hit(bucket, pool_tag(bucket, 0), 1'b1, "oldest kept while an uncorrectable way exists");

    // The unused half-word never hits
    if (WAYS % 2 == 1) begin
      bucket = 22;
      insert(bucket, pool_tag(bucket, 0), 32'h2200_0000);
      repeat (2) step();
      // Way number WAYS is the unused half-word
      flip(bucket, WAYS, '1);
      probe(bucket, pool_tag(bucket, 0));
      check(last_hit && last_ecc == 2'b00, "unused half-word is ignored");
      probe(bucket, 22'h3F_FFFF);
      check(!last_hit, "unused half-word never hits");
    end
    drain();

    // Buffer rows written and read back
    $display("bank: buffer");
    for (index = 0; index < 512; index++) begin
      buf_valid = 1'b1;
      buf_write = 1'b1;
      buf_row = 9'(index);
      buf_write_data = {next_random(), next_random(), next_random(), next_random(),
                         next_random(), next_random(), next_random(), next_random()};
      step();
    end
    for (index = 0; index < 512; index++) begin
      buf_valid = 1'b1;
      buf_write = 1'b0;
      buf_row = 9'((index * 37) % 512);
      step();
    end
    buf_valid = 1'b0;
    drain();
    $display("bank: buffer read latency %0d cycles", buffer_latency);

    // Random operations on a few hot buckets, with buffer traffic
    $display("bank: %0d random operations", RANDOM_OPERATIONS);
    buffer_traffic = 1'b1;
    faults = 0;
    for (int operation = 0; operation < RANDOM_OPERATIONS; operation++) begin
      bucket = below(10) < 8 ? 40 + below(HOT_BUCKETS) : below(256);
      tag = pool_tag(bucket, below(TAG_POOL));
      choice = below(100);
      if (choice < 45) begin
        send(OP_PROBE, bucket, tag, next_random(), below(16));
        repeat (below(3) == 0 ? below(3) : 0) step();
      end else if (choice < 80) begin
        insert(bucket, tag, next_random());
        repeat (below(3) == 0 ? below(3) : 0) step();
      end else if (choice < 95) begin
        way = model_find(bucket, tag);
        if (way < 0 || below(4) == 0) begin
          way = below(16);
        end
        touch(bucket, tag, way);
      end else begin
        way = below(WAYS);
        if (model_errors[bucket][way] == 0) begin
          repeat (2) step();
          inject(bucket, way, below(4) == 0 ? 2 : 1);
          faults++;
          // Access the SRAM once, since the model keeps one request at a time
          send(OP_PROBE, bucket, tag, next_random(), below(16));
        end
      end
      if (operation % 5000 == 4999) begin
        $display("bank: %0d operations, %0d passed, %0d failed", operation + 1, passed, failed);
      end
    end
    buffer_traffic = 1'b0;
    step();
    buf_valid = 1'b0;
    drain();
    $display("bank: %0d soft errors in the random run", faults);

    // A second reset clears the index
    $display("bank: second reset");
    bucket = 40;
    tag = pool_tag(bucket, 0);
    insert(bucket, tag, 32'h4000_0000);
    expect_hit(bucket, tag, 1'b1, "before the second reset");
    reset_bank();
    expect_hit(bucket, tag, 1'b0, "after the second reset");
    for (index = 0; index < 200; index++) begin
      bucket = 40 + below(HOT_BUCKETS);
      tag = pool_tag(bucket, below(TAG_POOL));
      if (below(2) == 0) begin
        insert(bucket, tag, next_random());
      end else begin
        send(OP_PROBE, bucket, tag, 32'd0, 0);
      end
    end
    drain();
    check(probe_queue.size() == 0 && buffer_queue.size() == 0, "every response arrived");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BANK PASS");
      $finish;
    end else begin
      $display("BANK FAIL");
      $fatal(1, "bank test failed");
    end
  end

  // Stop a hung run
  initial begin
    #2000000;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $display("BANK FAIL");
    $fatal(1, "bank test timed out");
  end

endmodule
