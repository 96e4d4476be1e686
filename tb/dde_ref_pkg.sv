// Trochus-DDE reference model
`timescale 1ns/1ps

package dde_ref_pkg;

  // Engine sizes
  localparam int WAYS = 16;
  localparam int BANKS = 4;
  localparam int BUCKETS = 256;
  localparam int BEATS = 128;
  localparam int SLOTS = 16;
  localparam int INDEX_RAMS = (WAYS + 1) / 2;

  // Descriptor flags
  localparam bit [15:0] FLAG_DUPLICATE = 16'h0001;
  localparam bit [15:0] FLAG_SHORT = 16'h0002;
  localparam bit [15:0] FLAG_OVERLONG = 16'h0004;
  localparam bit [15:0] FLAG_MISMATCH = 16'h0008;
  localparam bit [15:0] FLAG_READ_ERROR = 16'h0010;
  localparam bit [15:0] FLAG_REPROBED = 16'h0020;

  // Register map
  localparam bit [7:0] REG_CTRL = 8'h00;
  localparam bit [7:0] REG_STATUS = 8'h04;
  localparam bit [7:0] REG_ERROR = 8'h08;
  localparam bit [7:0] REG_CACHE_BASE_LO = 8'h0C;
  localparam bit [7:0] REG_CACHE_BASE_HI = 8'h10;
  localparam bit [7:0] REG_COUNTER_CLEAR = 8'h14;
  localparam bit [7:0] REG_COUNTERS = 8'h20;
  localparam int COUNTERS = 10;

  // Counter numbers, in register order from 0x20
  localparam int CNT_BLOCKS_IN = 0;
  localparam int CNT_DUPLICATES = 1;
  localparam int CNT_UNIQUES = 2;
  localparam int CNT_FRAMING_ERRORS = 3;
  localparam int CNT_DISCARDED_BEATS = 4;
  localparam int CNT_READ_ERRORS = 5;
  localparam int CNT_MISMATCHES = 6;
  localparam int CNT_REPROBES = 7;
  localparam int CNT_ECC_CORRECTED = 8;
  localparam int CNT_ECC_UNCORRECTABLE = 9;

  // Block kinds at ingest
  localparam int KIND_NORMAL = 0;
  localparam int KIND_SHORT = 1;
  localparam int KIND_OVERLONG = 2;

  // Read-back faults, one bit each
  localparam int FAULT_SLVERR_FIRST = 1;
  localparam int FAULT_SLVERR_MIDDLE = 2;
  localparam int FAULT_SLVERR_LAST = 4;
  localparam int FAULT_CORRUPT_FIRST = 8;
  localparam int FAULT_LATE_TAIL = 16;
  localparam int FAULT_SLVERR_ANY = 7;

  localparam bit [31:0] CRC_POLY = 32'h82F6_3B78;

  // Clock phases and run state
  real period_ns = 0.7407;
  real drive_ns = 0.07;
  real sample_ns = 0.09;
  int cycle = 0;
  int axil_edges = 0;
  string run_name = "none";
  bit finished = 0;

  // Partner settings, changed by the runs
  int pass_ready_permille = 1000;
  int desc_ready_permille = 1000;
  bit desc_hold = 0;
  int place_latency_min = 8;
  int place_latency_max = 8;
  bit place_corrupt_seq = 0;
  int place_hold_until = 0;
  int rb_latency_min = 64;
  int rb_latency_max = 64;
  bit rb_exact = 0;
  int rb_gap_permille = 0;
  int rb_arready_permille = 1000;
  int rb_late_tail = 1400;

  // Random streams
  // Each process draws from its own stream, so that every simulator draws
  // the same values. Draw before any if whose arms both assign one variable,
  // because Verilator evaluates the calls of both arms there.
  localparam int STREAMS = 8;
  localparam int STREAM_TEST = 0;
  localparam int STREAM_SOURCE = 1;
  localparam int STREAM_PASS = 2;
  localparam int STREAM_FTL = 3;
  localparam int STREAM_MEMORY = 4;
  localparam int STREAM_DESC = 5;
  localparam int STREAM_CSR = 6;
  localparam int STREAM_MODEL = 7;
  bit [63:0] rng_state [STREAMS];

  // Block contents
  // A content is a seed for the data plus edits whose effect on the CRC is
  // known, so equal fields mean equal data.
  typedef struct packed {
    bit [31:0] seed;
    bit        forced;
    bit [31:0] tail;
    bit        diff_last;
    bit        diff_first;
    bit [31:0] crc;
  } content_t;

  bit [31:0] crc_table [256];
  bit [39:0] diff_pattern = '0;

  // Index model
  typedef struct packed {
    bit        valid;
    bit [1:0]  age;
    bit [31:0] block;
    bit [21:0] tag;
    bit [1:0]  flips;
  } way_t;

  way_t index_ways [BANKS][BUCKETS][WAYS];

  // Counters and sticky errors as the registers should show them
  int unsigned counts [COUNTERS];
  bit error_place_seq = 0;
  bit error_ecc_fatal = 0;

  // Stored blocks
  // The FTL's view is written at the placement, and the model's view when
  // the block is predicted unique.
  content_t store_content [bit [27:0]];
  bit store_retired [bit [27:0]];
  content_t ref_content [bit [27:0]];
  bit ref_retired [bit [27:0]];
  bit [27:0] next_number = 28'h0000_100;
  bit [39:0] cache_base = '0;
  bit ctrl_enable = 0;
  bit ctrl_force_unique = 0;

  // Blocks from first beat to descriptor
  typedef struct {
    int         idx;
    bit [15:0]  seq;
    content_t   content;
    bit [47:0]  lba;
    int         kind;
    int         beats;
    bit         framing;
    bit [15:0]  flags;
    bit [31:0]  block;
    bit         passes;
    bit         passed;
    bit         placed;
    bit         described;
    int         probes;
    int         accept_at;
    int         pass_at;
    int         place_at;
    int         desc_at;
    bit         deferred;
    bit         force_probe;
    bit         force_reprobe;
    bit         probe_hit;
    int         probe_at;
  } record_t;

  typedef struct {
    content_t   content;
    bit [47:0]  lba;
    int         kind;
    int         beats;
    int         discard;
    int         fault;
    bit         group_ok;
    bit         sequential;
    int         gap_permille;
    bit         fixed_block;
    bit [31:0]  block;
    bit         bucket_alone;
    bit         force_planned;
    bit         force_probe;
    bit         force_reprobe;
    bit         deferred;
  } item_t;

  typedef struct {
    bit         hit_started;
    bit         miss_started;
    content_t   first_content;
    bit [31:0]  first_block;
    int         first_way;
    bit         has_unique;
  } group_t;

  record_t records [int];
  item_t deferred_items [int];
  int seq_owner [bit [15:0]];
  int inflight_crc [bit [31:0]];
  int inflight_bucket [bit [9:0]];
  int pending_crc [bit [31:0]];
  group_t groups [bit [31:0]];
  int next_idx = 0;
  int next_desc_idx = 0;
  int in_flight = 0;
  int passes_expected = 0;
  int passes_done = 0;
  int placements_done = 0;
  int descriptors_done = 0;
  int accept_times [$];
  bit [31:0] live_blocks [$];

  // Queues between the partner models
  item_t source_queue [$];
  int pass_done_idx [$];
  int pass_done_at [$];
  int spurious_place_at [$];
  bit source_busy = 0;
  bit memory_busy = 0;
  bit ftl_busy = 0;
  bit pass_busy = 0;

  typedef struct packed {
    bit [27:0] number;
    bit [7:0]  fault;
  } read_expect_t;

  typedef struct packed {
    bit [27:0] number;
    content_t  content;
    bit        stored;
    bit        okay;
    bit        clean;
    bit [31:0] at;
  } read_log_t;

  read_expect_t read_expect [$];
  read_log_t read_log [$];

  // Stored-block number reuse by the FTL
  bit retire_active = 0;
  bit [27:0] retire_number = '0;
  int retire_descriptors = 0;
  bit retire_cancelled = 0;
  bit retire_idle_seen = 0;

  // Reference model
  // Keep the model code in a class. Verilator copies a package function into
  // every call site, which made the build too large, and leaves methods out
  // of line.
  class ref_model;

    // Progress and failure
    static function void note(string text);
      $display("[%0d] %s: %s", cycle, run_name, text);
    endfunction

    static function void bench_fail(string text);
      if (finished)
        return;
      finished = 1;
      $display("[%0d] BENCH FAIL %s: %s", cycle, run_name, text);
      $error("%s", text);
      $finish;
    endfunction

    // Random streams
    static function bit [31:0] rand_on(int stream);
      bit [63:0] state;
      state = rng_state[stream];
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      rng_state[stream] = state;
      return state[63:32] ^ state[31:0];
    endfunction

    static function bit [31:0] rand32();
      return rand_on(STREAM_TEST);
    endfunction

    static function void rng_seed(bit [63:0] seed);
      for (int stream = 0; stream < STREAMS; stream++) begin
        rng_state[stream] = seed ^ 64'h9E37_79B9_7F4A_7C15 ^ (64'(stream) * 64'hD1B5_4A32_D192_ED03);
        if (rng_state[stream] == 0)
          rng_state[stream] = 1;
        repeat (8)
          void'(rand_on(stream));
      end
    endfunction

    static function int range_on(int stream, int low, int high);
      bit [31:0] span;
      if (high <= low)
        return low;
      span = high - low + 1;
      return low + int'(rand_on(stream) % span);
    endfunction

    static function int rand_range(int low, int high);
      return range_on(STREAM_TEST, low, high);
    endfunction

    static function bit chance_on(int stream, int permille);
      if (permille >= 1000)
        return 1;
      if (permille <= 0)
        return 0;
      return (rand_on(stream) % 1000) < permille;
    endfunction

    static function bit chance(int permille);
      return chance_on(STREAM_TEST, permille);
    endfunction

    static function bit [255:0] rand256_on(int stream);
      bit [255:0] value;
      for (int word = 0; word < 8; word++)
        value[word*32 +: 32] = rand_on(stream);
      return value;
    endfunction

    // Block data from a seed
    static function bit [31:0] mix32(bit [31:0] seed, bit [31:0] index);
      bit [31:0] hash;
      hash = (seed * 32'h9E37_79B1) ^ (index * 32'h85EB_CA77) ^ 32'h1B87_3593;
      hash = hash ^ (hash >> 15);
      hash = hash * 32'h2C1B_3C6D;
      hash = hash ^ (hash >> 12);
      hash = hash * 32'h297A_2D39;
      hash = hash ^ (hash >> 15);
      return hash;
    endfunction

    static function bit [255:0] content_beat(content_t content, int beat);
      bit [255:0] data;
      for (int word = 0; word < 8; word++)
        data[word*32 +: 32] = mix32(content.seed, beat * 8 + word);
      if (content.forced && beat == BEATS - 1)
        data[255:224] = content.tail;
      if (content.diff_last && beat == BEATS - 1)
        data[255:216] = data[255:216] ^ diff_pattern;
      if (content.diff_first && beat == 0)
        data[39:0] = data[39:0] ^ diff_pattern;
      return data;
    endfunction

    // CRC-32C, reflected, bytes in stream order
    static function bit [31:0] crc_byte(bit [31:0] state, bit [7:0] data);
      return crc_table[state[7:0] ^ data] ^ (state >> 8);
    endfunction

    static function bit [31:0] content_crc(content_t content);
      bit [31:0] state;
      bit [255:0] data;
      state = 32'hFFFF_FFFF;
      for (int beat = 0; beat < BEATS; beat++) begin
        data = content_beat(content, beat);
        for (int lane = 0; lane < 32; lane++)
          state = crc_byte(state, data[lane*8 +: 8]);
      end
      return ~state;
    endfunction

    // Undo 32 zero-bit steps of the CRC register
    static function bit [31:0] crc_unshift32(bit [31:0] state);
      bit carry;
      for (int step = 0; step < 32; step++) begin
        carry = state[31];
        state = ((state ^ (carry ? CRC_POLY : 32'h0)) << 1) | {31'h0, carry};
      end
      return state;
    endfunction

    static function content_t new_content(bit [31:0] seed);
      content_t content;
      content = '0;
      content.seed = seed;
      content.crc = content_crc(content);
      return content;
    endfunction

    static function content_t fresh_content();
      return new_content(rand32());
    endfunction

    // Set the last four bytes so that the block gets a chosen CRC
    static function content_t forge_content(bit [31:0] seed, bit [31:0] target);
      content_t content;
      content = '0;
      content.seed = seed;
      content.forced = 1;
      content.tail = crc_unshift32(target ^ content_crc(content));
      content.crc = content_crc(content);
      if (content.crc != target)
        bench_fail($sformatf("forged CRC %h, wanted %h", content.crc, target));
      return content;
    endfunction

    // Same CRC, different last beat
    static function content_t differ_last(content_t content);
      content.diff_last = !content.diff_last;
      return content;
    endfunction

    // Same CRC, different first beat
    static function content_t differ_first(content_t content);
      content.diff_first = !content.diff_first;
      return content;
    endfunction

    static function void crc_setup();
      bit [31:0] value;
      bit [31:0] state;
      content_t base;
      content_t edited;
      string check_text;
      for (int index = 0; index < 256; index++) begin
        value = index;
        for (int bit_number = 0; bit_number < 8; bit_number++)
          value = value[0] ? ((value >> 1) ^ CRC_POLY) : (value >> 1);
        crc_table[index] = value;
      end

      // Check against the published check value
      check_text = "123456789";
      state = 32'hFFFF_FFFF;
      for (int index = 0; index < check_text.len(); index++)
        state = crc_byte(state, check_text[index]);
      if (~state != 32'hE306_9283)
        bench_fail($sformatf("CRC-32C check value %h", ~state));

      // A byte followed by the CRC register it leaves adds nothing to the CRC
      diff_pattern[7:0] = 8'hA5;
      diff_pattern[39:8] = crc_byte(32'h0, 8'hA5);
      base = new_content(32'h1234_5678);
      edited = base;
      edited.diff_last = 1;
      if (content_crc(edited) != base.crc)
        bench_fail("difference pattern at the last beat changes the CRC");
      edited = base;
      edited.diff_first = 1;
      if (content_crc(edited) != base.crc)
        bench_fail("difference pattern at the first beat changes the CRC");
      if (content_beat(edited, 0) == content_beat(base, 0))
        bench_fail("difference pattern leaves the beat unchanged");
    endfunction

    static function int crc_bank(bit [31:0] crc);
      return int'(crc[1:0]);
    endfunction

    static function int crc_bucket(bit [31:0] crc);
      return int'(crc[9:2]);
    endfunction

    static function void index_clear();
      for (int bank = 0; bank < BANKS; bank++)
        for (int bucket = 0; bucket < BUCKETS; bucket++)
          for (int way = 0; way < WAYS; way++)
            index_ways[bank][bucket][way] = '0;
    endfunction

    static function bit way_usable(way_t entry);
      return entry.valid && entry.flips < 2;
    endfunction

    // Rewrite a bucket with its ways corrected
    static function void index_scrub(int bank, int bucket);
      for (int way = 0; way < WAYS; way++)
        if (index_ways[bank][bucket][way].flips == 1)
          index_ways[bank][bucket][way].flips = 0;
    endfunction

    static function int index_find(bit [31:0] crc);
      int bank;
      int bucket;
      bank = crc_bank(crc);
      bucket = crc_bucket(crc);
      for (int way = 0; way < WAYS; way++)
        if (way_usable(index_ways[bank][bucket][way]) && index_ways[bank][bucket][way].tag == crc[31:10])
          return way;
      return -1;
    endfunction

    // Insert and touch, as the bank does them
    static function int index_insert(bit [31:0] crc, bit [31:0] block);
      int bank;
      int bucket;
      int chosen;
      bit [1:0] lowest;
      bank = crc_bank(crc);
      bucket = crc_bucket(crc);
      chosen = index_find(crc);
      if (chosen < 0)
        for (int way = 0; way < WAYS; way++)
          if (chosen < 0 && (!index_ways[bank][bucket][way].valid || index_ways[bank][bucket][way].flips >= 2))
            chosen = way;
      if (chosen < 0) begin
        lowest = 3;
        for (int way = 0; way < WAYS; way++)
          if (index_ways[bank][bucket][way].age < lowest)
            lowest = index_ways[bank][bucket][way].age;
        for (int way = 0; way < WAYS; way++)
          index_ways[bank][bucket][way].age = index_ways[bank][bucket][way].age - lowest;
        for (int way = 0; way < WAYS; way++)
          if (chosen < 0 && index_ways[bank][bucket][way].age == 0)
            chosen = way;
      end
      index_scrub(bank, bucket);
      index_ways[bank][bucket][chosen].valid = 1;
      index_ways[bank][bucket][chosen].age = 3;
      index_ways[bank][bucket][chosen].block = block;
      index_ways[bank][bucket][chosen].tag = crc[31:10];
      index_ways[bank][bucket][chosen].flips = 0;
      return chosen;
    endfunction

    static function void index_touch(bit [31:0] crc, int way);
      int bank;
      int bucket;
      bank = crc_bank(crc);
      bucket = crc_bucket(crc);
      index_scrub(bank, bucket);
      if (way_usable(index_ways[bank][bucket][way]) && index_ways[bank][bucket][way].tag == crc[31:10])
        index_ways[bank][bucket][way].age = 3;
    endfunction

    static function void index_probe(bit [31:0] crc, output bit hit, output int way, output bit [31:0] block);
      int bank;
      int bucket;
      bit corrected;
      bit fatal;
      bank = crc_bank(crc);
      bucket = crc_bucket(crc);
      corrected = 0;
      fatal = 0;
      for (int index = 0; index < WAYS; index++) begin
        if (index_ways[bank][bucket][index].flips == 1)
          corrected = 1;
        if (index_ways[bank][bucket][index].flips >= 2)
          fatal = 1;
      end
      if (corrected)
        counts[CNT_ECC_CORRECTED]++;
      if (fatal) begin
        counts[CNT_ECC_UNCORRECTABLE]++;
        error_ecc_fatal = 1;
      end
      way = index_find(crc);
      hit = way >= 0;
      block = hit ? index_ways[bank][bucket][way].block : 32'h0;
    endfunction

    // Stored form of a way (design specification, Index format)
    static function bit [63:0] index_codeword(way_t entry);
      bit [56:0] data;
      bit [63:0] codeword;
      int position;
      data = {entry.valid, entry.age, entry.block, entry.tag};
      codeword = '0;
      codeword[56:0] = data;
      position = 3;
      for (int index = 0; index < 57; index++) begin
        while ((position & (position - 1)) == 0)
          position++;
        for (int check = 0; check < 6; check++)
          if (position[check])
            codeword[57 + check] = codeword[57 + check] ^ data[index];
        position++;
      end
      codeword[63] = ^codeword[62:0];
      return codeword;
    endfunction

    // Build the row of one index SRAM
    // Way 2i goes in the low half and way 2i + 1 in the high half.
    static function bit [127:0] index_row(int bank, int bucket, int ram);
      bit [127:0] row;
      row = '0;
      for (int half = 0; half < 2; half++)
        if (2 * ram + half < WAYS)
          row[half*64 +: 64] = index_codeword(index_ways[bank][bucket][2 * ram + half]);
      return row;
    endfunction

    static function bit [31:0] allocate_block();
      bit [31:0] block;
      bit [31:0] upper;
      upper = rand_on(STREAM_MODEL);
      block[27:0] = next_number;
      block[31:28] = upper[3:0];
      next_number = next_number + 1;
      return block;
    endfunction

    // Make every later read-back of a number fail before it is reused
    static function void ftl_retire(bit [27:0] number);
      store_retired[number] = 1;
      ref_retired[number] = 1;
      retire_active = 1;
      retire_number = number;
      retire_descriptors = 0;
      retire_cancelled = 0;
      retire_idle_seen = 0;
    endfunction

    static function bit ftl_reuse_allowed(bit [27:0] number);
      return retire_active && retire_number == number && !retire_cancelled
             && (retire_descriptors >= SLOTS || retire_idle_seen);
    endfunction

    static function void queue_item(item_t item);
      if (item.kind == KIND_NORMAL) begin
        if (pending_crc.exists(item.content.crc))
          pending_crc[item.content.crc]++;
        else
          pending_crc[item.content.crc] = 1;
      end
      source_queue.push_back(item);
    endfunction

    // Bank and bucket of a block still in flight
    static function bit bucket_busy(bit [31:0] crc);
      return inflight_bucket.exists(crc[9:0]) && inflight_bucket[crc[9:0]] > 0;
    endfunction

    static function bit crc_busy(bit [31:0] crc);
      if (inflight_crc.exists(crc) && inflight_crc[crc] > 0)
        return 1;
      if (pending_crc.exists(crc) && pending_crc[crc] > 0)
        return 1;
      return 0;
    endfunction

    // Read-backs the engine is expected to make, with their faults
    static function void expect_read(bit [31:0] block, int fault);
      read_expect_t entry;
      entry.number = block[27:0];
      entry.fault = fault;
      read_expect.push_back(entry);
    endfunction

    static function void read_outcome(bit [31:0] block, int fault, content_t content, output bit okay, output bit equal);
      bit [27:0] number;
      number = block[27:0];
      okay = (fault & FAULT_SLVERR_ANY) == 0;
      if (ref_retired.exists(number) && ref_retired[number])
        okay = 0;
      equal = ref_content.exists(number) && ref_content[number] == content && (fault & FAULT_CORRUPT_FIRST) == 0;
    endfunction

    static function void make_unique(ref record_t record, input item_t item);
      record.block = allocate_block();
      if (item.fixed_block)
        record.block = item.block;
      record.passes = 1;
      void'(index_insert(record.content.crc, record.block));
      ref_content[record.block[27:0]] = record.content;
      ref_retired.delete(record.block[27:0]);
      live_blocks.push_back(record.block);
    endfunction

    // Predict an unframed block's outcome
    // Same-CRC blocks in flight together start with a hit, and their
    // read-backs must be long enough that every first probe of the group comes
    // before the first insert of the group. Each first probe then sees the
    // entry that the group started with, and each failed compare re-probes when
    // an older member has turned unique. A group that starts with a miss holds
    // only copies of its first block, which probe after its insert.
    static function void predict(ref record_t record, input item_t item);
      bit [31:0] crc;
      group_t group;
      bit hit;
      int way;
      bit [31:0] block;
      bit okay;
      bit equal;
      bit force_probe;
      bit force_reprobe;
      crc = record.content.crc;

      // CTRL.FORCE_UNIQUE as each probe response will see it
      force_probe = item.force_planned ? item.force_probe : ctrl_force_unique;
      force_reprobe = item.force_planned ? item.force_reprobe : ctrl_force_unique;
      record.force_probe = force_probe;
      record.force_reprobe = force_reprobe;

      // Probe a forced block too, because its bucket read still counts ECC events
      if (!inflight_crc.exists(crc) || inflight_crc[crc] == 0) begin
        index_probe(crc, hit, way, block);
        if (force_probe)
          hit = 0;
        record.probes = 1;
        record.probe_hit = hit;
        group.hit_started = hit;
        group.miss_started = !hit;
        group.first_content = record.content;
        group.first_block = block;
        group.first_way = way;
        group.has_unique = 0;
        if (!hit) begin
          make_unique(record, item);
          group.first_block = record.block;
          group.first_way = index_find(crc);
          groups[crc] = group;
          return;
        end
      end else if (groups.exists(crc) && groups[crc].miss_started) begin
        // Held until the first block's insert, then a hit on its entry
        group = groups[crc];
        if (!item.group_ok || item.fault != 0 || record.content != group.first_content)
          bench_fail($sformatf("stimulus: block %0d joins CRC %h behind a miss with other data or a fault",
                               record.idx, crc));
        index_probe(crc, hit, way, block);
        record.probes = 1;

        // A forced copy is stored again, in the way of its tag
        if (force_probe) begin
          make_unique(record, item);
          group.first_block = record.block;
          groups[crc] = group;
          return;
        end
        if (!hit || block != group.first_block)
          bench_fail($sformatf("model: block %0d finds no entry of the block it was held behind", record.idx));
        record.probe_hit = 1;
        expect_read(block, 0);
        record.flags = FLAG_DUPLICATE;
        record.block = block;
        index_touch(crc, way);
        return;
      end else begin
        if (!groups.exists(crc) || !groups[crc].hit_started || !item.group_ok)
          bench_fail($sformatf("stimulus: block %0d joins CRC %h in flight without a hit", record.idx, crc));
        group = groups[crc];
        index_probe(crc, hit, way, block);
        record.probes = 1;
        if (force_probe) begin
          make_unique(record, item);
          group.has_unique = 1;
          groups[crc] = group;
          return;
        end
        hit = 1;
        way = group.first_way;
        block = group.first_block;
        record.probe_hit = 1;
      end

      expect_read(block, item.fault);
      read_outcome(block, item.fault, record.content, okay, equal);
      if (okay && equal) begin
        record.flags = FLAG_DUPLICATE;
        record.block = block;
        index_touch(crc, way);
      end else begin
        record.flags = okay ? FLAG_MISMATCH : FLAG_READ_ERROR;
        if (group.has_unique) begin
          record.flags = record.flags | FLAG_REPROBED;
          record.probes = 2;
          index_probe(crc, hit, way, block);
          if (force_reprobe)
            hit = 0;
          if (hit) begin
            expect_read(block, 0);
            read_outcome(block, 0, record.content, okay, equal);
            if (okay && equal) begin
              record.flags = record.flags | FLAG_DUPLICATE;
              record.block = block;
              index_touch(crc, way);
            end else begin
              record.flags = record.flags | (okay ? FLAG_MISMATCH : FLAG_READ_ERROR);
              make_unique(record, item);
            end
          end else begin
            make_unique(record, item);
          end
        end else begin
          make_unique(record, item);
        end
        if (record.passes)
          group.has_unique = 1;
      end
      groups[crc] = group;
    endfunction

    static function void count_in_flight(bit [31:0] crc);
      if (inflight_crc.exists(crc))
        inflight_crc[crc]++;
      else
        inflight_crc[crc] = 1;
      if (inflight_bucket.exists(crc[9:0]))
        inflight_bucket[crc[9:0]]++;
      else
        inflight_bucket[crc[9:0]] = 1;
    endfunction

    // First beat accepted
    static function int ref_accept(item_t item, int at);
      record_t record;
      record = '{default: 0};
      record.idx = next_idx;
      record.seq = next_idx[15:0];
      record.content = item.content;
      record.lba = item.lba;
      record.kind = item.kind;
      record.accept_at = at;
      next_idx++;
      counts[CNT_BLOCKS_IN]++;
      in_flight++;
      accept_times.push_back(at);
      if (item.kind == KIND_SHORT) begin
        record.flags = FLAG_SHORT;
        record.beats = item.beats;
        record.framing = 1;
        record.passes = 1;
      end else if (item.kind == KIND_OVERLONG) begin
        record.flags = FLAG_OVERLONG;
        record.beats = BEATS;
        record.framing = 1;
        record.passes = 1;
      end else begin
        record.beats = BEATS;
        if (pending_crc.exists(item.content.crc) && pending_crc[item.content.crc] > 0)
          pending_crc[item.content.crc]--;
        if (item.deferred) begin
          record.deferred = 1;
          deferred_items[record.idx] = item;
        end else begin
          predict(record, item);
          count_in_flight(record.content.crc);
        end
      end
      if (record.passes)
        passes_expected++;
      records[record.idx] = record;
      seq_owner[record.seq] = record.idx;
      return record.idx;
    endfunction

    // Predict a deferred block at its probe response
    // Only a block alone in the engine is deferred, so the index sees the
    // same order of operations as at its first beat.
    static function void ref_resolve(int idx, bit forced);
      record_t record;
      item_t item;
      record = records[idx];
      item = deferred_items[idx];
      deferred_items.delete(idx);
      if (in_flight != 1)
        bench_fail($sformatf("stimulus: block %0d deferred with %0d blocks in flight", idx, in_flight));
      item.force_planned = 1;
      item.force_probe = forced;
      item.force_reprobe = forced;
      record.deferred = 0;
      predict(record, item);
      count_in_flight(record.content.crc);
      if (record.passes)
        passes_expected++;
      records[idx] = record;
    endfunction

    // A duplicate needs a clean read-back of its number with its own data
    static function void check_duplicate_rule(record_t record, int at);
      bit found;
      found = 0;
      foreach (read_log[index])
        if (read_log[index].number == record.block[27:0] && read_log[index].okay && read_log[index].clean
            && read_log[index].stored && read_log[index].content == record.content && int'(read_log[index].at) < at)
          found = 1;
      if (!found)
        bench_fail($sformatf("seq %0d reported as a duplicate of %h with no clean read-back of that block",
                             record.seq, record.block));
    endfunction

    static function void ref_descriptor(bit [95:0] data, int at);
      record_t record;
      bit [95:0] expected;
      if (next_desc_idx >= next_idx)
        bench_fail($sformatf("descriptor %h with no block in flight", data));
      record = records[next_desc_idx];
      if (record.deferred)
        bench_fail($sformatf("descriptor of seq %0d before its probe response", record.seq));
      expected = {record.flags, record.block, record.lba};
      if (data !== expected)
        bench_fail($sformatf("descriptor seq %0d: got flags %h block %h lba %h, expected flags %h block %h lba %h",
                             record.seq, data[95:80], data[79:48], data[47:0], expected[95:80], expected[79:48],
                             expected[47:0]));
      if (record.flags & FLAG_DUPLICATE)
        check_duplicate_rule(record, at);
      else if (!record.framing && !(record.passed && record.placed))
        bench_fail($sformatf("descriptor of unique seq %0d before its pass-through and placement", record.seq));

      // Count as the descriptor counters do
      if (record.flags & FLAG_DUPLICATE)
        counts[CNT_DUPLICATES]++;
      else if (record.framing)
        counts[CNT_FRAMING_ERRORS]++;
      else
        counts[CNT_UNIQUES]++;
      if (record.flags & FLAG_READ_ERROR)
        counts[CNT_READ_ERRORS]++;
      if (record.flags & FLAG_MISMATCH)
        counts[CNT_MISMATCHES]++;
      if (record.flags & FLAG_REPROBED)
        counts[CNT_REPROBES]++;

      // Reuse bookkeeping of the FTL
      if (retire_active) begin
        retire_descriptors++;
        if ((record.flags & FLAG_DUPLICATE) && record.block[27:0] == retire_number)
          retire_cancelled = 1;
      end

      records[next_desc_idx].described = 1;
      records[next_desc_idx].desc_at = at;
      in_flight--;
      if (!record.framing) begin
        inflight_crc[record.content.crc]--;
        if (inflight_crc[record.content.crc] == 0) begin
          inflight_crc.delete(record.content.crc);
          groups.delete(record.content.crc);
        end
        inflight_bucket[record.content.crc[9:0]]--;
      end
      next_desc_idx++;
      descriptors_done++;
    endfunction

    // Forget every block at a core reset
    static function void ref_reset();
      records.delete();
      deferred_items.delete();
      seq_owner.delete();
      inflight_crc.delete();
      inflight_bucket.delete();
      groups.delete();
      read_expect.delete();
      pass_done_idx.delete();
      pass_done_at.delete();
      spurious_place_at.delete();
      accept_times.delete();
      next_idx = 0;
      next_desc_idx = 0;
      in_flight = 0;
      passes_expected = 0;
      passes_done = 0;
      placements_done = 0;
      for (int index = 0; index < COUNTERS; index++)
        counts[index] = 0;
      error_place_seq = 0;
      error_ecc_fatal = 0;
      cache_base = 0;
      ctrl_enable = 0;
      ctrl_force_unique = 0;
      retire_active = 0;
      index_clear();
    endfunction

    // Stored block that the index still names and that no block in flight uses
    static function bit pick_stored(output content_t content, output bit [31:0] block);
      int index;
      bit [27:0] number;
      int way;
      int bank;
      int bucket;
      repeat (64) begin
        if (live_blocks.size() == 0)
          return 0;
        index = rand_range(0, live_blocks.size() - 1);
        block = live_blocks[index];
        number = block[27:0];
        if (!ref_content.exists(number)) begin
          live_blocks.delete(index);
          continue;
        end
        content = ref_content[number];
        way = index_find(content.crc);
        bank = crc_bank(content.crc);
        bucket = crc_bucket(content.crc);
        if (way < 0 || index_ways[bank][bucket][way].block != block) begin
          live_blocks.delete(index);
          continue;
        end
        if (crc_busy(content.crc))
          continue;
        return 1;
      end
      return 0;
    endfunction

    static function item_t make_item(content_t content);
      item_t item;
      bit [31:0] upper;
      item = '{default: 0};
      upper = rand32();
      item.content = content;
      item.lba = {upper[15:0], rand32()};
      item.kind = KIND_NORMAL;
      item.beats = BEATS;
      return item;
    endfunction

    static function bit engine_quiet();
      return source_queue.size() == 0 && !source_busy && in_flight == 0 && !memory_busy && !ftl_busy && !pass_busy
             && passes_done == passes_expected && pass_done_idx.size() == 0;
    endfunction

  endclass

  // Package-level names for the model code

  function automatic void note(string text);
    ref_model::note(text);
  endfunction

  function automatic void bench_fail(string text);
    ref_model::bench_fail(text);
  endfunction

  function automatic bit [31:0] rand32();
    return ref_model::rand32();
  endfunction

  function automatic bit [31:0] rand_on(int stream);
    return ref_model::rand_on(stream);
  endfunction

  function automatic void rng_seed(bit [63:0] seed);
    ref_model::rng_seed(seed);
  endfunction

  function automatic int rand_range(int low, int high);
    return ref_model::rand_range(low, high);
  endfunction

  function automatic int range_on(int stream, int low, int high);
    return ref_model::range_on(stream, low, high);
  endfunction

  function automatic bit chance(int permille);
    return ref_model::chance(permille);
  endfunction

  function automatic bit chance_on(int stream, int permille);
    return ref_model::chance_on(stream, permille);
  endfunction

  function automatic bit [255:0] rand256_on(int stream);
    return ref_model::rand256_on(stream);
  endfunction

  function automatic bit [255:0] content_beat(content_t content, int beat);
    return ref_model::content_beat(content, beat);
  endfunction

  function automatic content_t fresh_content();
    return ref_model::fresh_content();
  endfunction

  function automatic content_t forge_content(bit [31:0] seed, bit [31:0] target);
    return ref_model::forge_content(seed, target);
  endfunction

  function automatic content_t differ_last(content_t content);
    return ref_model::differ_last(content);
  endfunction

  function automatic content_t differ_first(content_t content);
    return ref_model::differ_first(content);
  endfunction

  function automatic void crc_setup();
    ref_model::crc_setup();
  endfunction

  function automatic void ftl_retire(bit [27:0] number);
    ref_model::ftl_retire(number);
  endfunction

  function automatic bit ftl_reuse_allowed(bit [27:0] number);
    return ref_model::ftl_reuse_allowed(number);
  endfunction

  function automatic void queue_item(item_t item);
    ref_model::queue_item(item);
  endfunction

  function automatic int ref_accept(item_t item, int at);
    return ref_model::ref_accept(item, at);
  endfunction

  function automatic void ref_resolve(int idx, bit forced);
    ref_model::ref_resolve(idx, forced);
  endfunction

  function automatic void ref_descriptor(bit [95:0] data, int at);
    ref_model::ref_descriptor(data, at);
  endfunction

  function automatic bit [63:0] index_codeword(way_t entry);
    return ref_model::index_codeword(entry);
  endfunction

  function automatic bit [127:0] index_row(int bank, int bucket, int ram);
    return ref_model::index_row(bank, bucket, ram);
  endfunction

  function automatic void ref_reset();
    ref_model::ref_reset();
  endfunction

  function automatic bit pick_stored(output content_t content, output bit [31:0] block);
    return ref_model::pick_stored(content, block);
  endfunction

  function automatic item_t make_item(content_t content);
    return ref_model::make_item(content);
  endfunction

  function automatic bit bucket_busy(bit [31:0] crc);
    return ref_model::bucket_busy(crc);
  endfunction

  function automatic bit engine_quiet();
    return ref_model::engine_quiet();
  endfunction

endpackage
