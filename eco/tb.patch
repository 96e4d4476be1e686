diff -ruN a/tb/dde_ref_pkg.sv b/tb/dde_ref_pkg.sv
--- a/tb/dde_ref_pkg.sv
+++ b/tb/dde_ref_pkg.sv
@@ -136,6 +136,7 @@
   bit [27:0] next_number = 28'h0000_100;
   bit [39:0] cache_base = '0;
   bit ctrl_enable = 0;
+  bit ctrl_force_unique = 0;
 
   // Blocks from first beat to descriptor
   typedef struct {
@@ -157,6 +158,11 @@
     int         pass_at;
     int         place_at;
     int         desc_at;
+    bit         deferred;
+    bit         force_probe;
+    bit         force_reprobe;
+    bit         probe_hit;
+    int         probe_at;
   } record_t;
 
   typedef struct {
@@ -172,6 +178,10 @@
     bit         fixed_block;
     bit [31:0]  block;
     bit         bucket_alone;
+    bit         force_planned;
+    bit         force_probe;
+    bit         force_reprobe;
+    bit         deferred;
   } item_t;
 
   typedef struct {
@@ -184,6 +194,7 @@
   } group_t;
 
   record_t records [int];
+  item_t deferred_items [int];
   int seq_owner [bit [15:0]];
   int inflight_crc [bit [31:0]];
   int inflight_bucket [bit [9:0]];
@@ -665,11 +676,23 @@
       bit [31:0] block;
       bit okay;
       bit equal;
+      bit force_probe;
+      bit force_reprobe;
       crc = record.content.crc;
 
+      // CTRL.FORCE_UNIQUE as each probe response will see it
+      force_probe = item.force_planned ? item.force_probe : ctrl_force_unique;
+      force_reprobe = item.force_planned ? item.force_reprobe : ctrl_force_unique;
+      record.force_probe = force_probe;
+      record.force_reprobe = force_reprobe;
+
+      // Probe a forced block too, because its bucket read still counts ECC events
       if (!inflight_crc.exists(crc) || inflight_crc[crc] == 0) begin
         index_probe(crc, hit, way, block);
+        if (force_probe)
+          hit = 0;
         record.probes = 1;
+        record.probe_hit = hit;
         group.hit_started = hit;
         group.miss_started = !hit;
         group.first_content = record.content;
@@ -690,9 +713,18 @@
           bench_fail($sformatf("stimulus: block %0d joins CRC %h behind a miss with other data or a fault",
                                record.idx, crc));
         index_probe(crc, hit, way, block);
+        record.probes = 1;
+
+        // A forced copy is stored again, in the way of its tag
+        if (force_probe) begin
+          make_unique(record, item);
+          group.first_block = record.block;
+          groups[crc] = group;
+          return;
+        end
         if (!hit || block != group.first_block)
           bench_fail($sformatf("model: block %0d finds no entry of the block it was held behind", record.idx));
-        record.probes = 1;
+        record.probe_hit = 1;
         expect_read(block, 0);
         record.flags = FLAG_DUPLICATE;
         record.block = block;
@@ -703,10 +735,17 @@
           bench_fail($sformatf("stimulus: block %0d joins CRC %h in flight without a hit", record.idx, crc));
         group = groups[crc];
         index_probe(crc, hit, way, block);
+        record.probes = 1;
+        if (force_probe) begin
+          make_unique(record, item);
+          group.has_unique = 1;
+          groups[crc] = group;
+          return;
+        end
         hit = 1;
         way = group.first_way;
         block = group.first_block;
-        record.probes = 1;
+        record.probe_hit = 1;
       end
 
       expect_read(block, item.fault);
@@ -721,6 +760,8 @@
           record.flags = record.flags | FLAG_REPROBED;
           record.probes = 2;
           index_probe(crc, hit, way, block);
+          if (force_reprobe)
+            hit = 0;
           if (hit) begin
             expect_read(block, 0);
             read_outcome(block, 0, record.content, okay, equal);
@@ -744,6 +785,17 @@
       groups[crc] = group;
     endfunction
 
+    static function void count_in_flight(bit [31:0] crc);
+      if (inflight_crc.exists(crc))
+        inflight_crc[crc]++;
+      else
+        inflight_crc[crc] = 1;
+      if (inflight_bucket.exists(crc[9:0]))
+        inflight_bucket[crc[9:0]]++;
+      else
+        inflight_bucket[crc[9:0]] = 1;
+    endfunction
+
     // First beat accepted
     static function int ref_accept(item_t item, int at);
       record_t record;
@@ -772,15 +824,13 @@
         record.beats = BEATS;
         if (pending_crc.exists(item.content.crc) && pending_crc[item.content.crc] > 0)
           pending_crc[item.content.crc]--;
-        predict(record, item);
-        if (inflight_crc.exists(record.content.crc))
-          inflight_crc[record.content.crc]++;
-        else
-          inflight_crc[record.content.crc] = 1;
-        if (inflight_bucket.exists(record.content.crc[9:0]))
-          inflight_bucket[record.content.crc[9:0]]++;
-        else
-          inflight_bucket[record.content.crc[9:0]] = 1;
+        if (item.deferred) begin
+          record.deferred = 1;
+          deferred_items[record.idx] = item;
+        end else begin
+          predict(record, item);
+          count_in_flight(record.content.crc);
+        end
       end
       if (record.passes)
         passes_expected++;
@@ -789,6 +839,28 @@
       return record.idx;
     endfunction
 
+    // Predict a deferred block at its probe response
+    // Only a block alone in the engine is deferred, so the index sees the
+    // same order of operations as at its first beat.
+    static function void ref_resolve(int idx, bit forced);
+      record_t record;
+      item_t item;
+      record = records[idx];
+      item = deferred_items[idx];
+      deferred_items.delete(idx);
+      if (in_flight != 1)
+        bench_fail($sformatf("stimulus: block %0d deferred with %0d blocks in flight", idx, in_flight));
+      item.force_planned = 1;
+      item.force_probe = forced;
+      item.force_reprobe = forced;
+      record.deferred = 0;
+      predict(record, item);
+      count_in_flight(record.content.crc);
+      if (record.passes)
+        passes_expected++;
+      records[idx] = record;
+    endfunction
+
     // A duplicate needs a clean read-back of its number with its own data
     static function void check_duplicate_rule(record_t record, int at);
       bit found;
@@ -808,6 +880,8 @@
       if (next_desc_idx >= next_idx)
         bench_fail($sformatf("descriptor %h with no block in flight", data));
       record = records[next_desc_idx];
+      if (record.deferred)
+        bench_fail($sformatf("descriptor of seq %0d before its probe response", record.seq));
       expected = {record.flags, record.block, record.lba};
       if (data !== expected)
         bench_fail($sformatf("descriptor seq %0d: got flags %h block %h lba %h, expected flags %h block %h lba %h",
@@ -857,6 +931,7 @@
     // Forget every block at a core reset
     static function void ref_reset();
       records.delete();
+      deferred_items.delete();
       seq_owner.delete();
       inflight_crc.delete();
       inflight_bucket.delete();
@@ -878,6 +953,7 @@
       error_ecc_fatal = 0;
       cache_base = 0;
       ctrl_enable = 0;
+      ctrl_force_unique = 0;
       retire_active = 0;
       index_clear();
     endfunction
@@ -1015,6 +1091,10 @@
     return ref_model::ref_accept(item, at);
   endfunction
 
+  function automatic void ref_resolve(int idx, bit forced);
+    ref_model::ref_resolve(idx, forced);
+  endfunction
+
   function automatic void ref_descriptor(bit [95:0] data, int at);
     ref_model::ref_descriptor(data, at);
   endfunction
diff -ruN a/tb/dde_top_tb.sv b/tb/dde_top_tb.sv
--- a/tb/dde_top_tb.sv
+++ b/tb/dde_top_tb.sv
@@ -224,6 +224,13 @@
   bit [31:0] reg_base_lo = '0;
   bit [31:0] reg_base_hi = '0;
 
+  // CTRL writes as they act, with the FORCE_UNIQUE value of each
+  bit ctrl_write_open = 0;
+  bit ctrl_write_force = 0;
+  int ctrl_acted_at = 0;
+  int force_change_at [$];
+  bit force_change_value [$];
+
   // Reset history, counted in clock edges
   int rst_fall_at = 0;
   int rst_rise_at = -1000000;
@@ -388,15 +395,21 @@
   task automatic csr_write_full(bit [7:0] address, bit [31:0] data, bit [3:0] strobe, int order);
     int status;
     bit [31:0] mask;
+    if (address[7:2] == REG_CTRL[7:2]) begin
+      ctrl_write_force = strobe[0] ? data[1] : reg_ctrl[1];
+      ctrl_write_open = 1;
+    end
     csr_write_raw(address, data, strobe, order, 0, status);
+    ctrl_write_open = 0;
     if (status != 0)
       bench_fail($sformatf("register write to %h aborted", address));
     for (int lane = 0; lane < 4; lane++)
       mask[lane*8 +: 8] = strobe[lane] ? 8'hFF : 8'h00;
     case (address[7:2])
       REG_CTRL[7:2]: begin
-        reg_ctrl = (reg_ctrl & ~mask) | (data & mask & 32'h1);
+        reg_ctrl = (reg_ctrl & ~mask) | (data & mask & 32'h3);
         ctrl_enable = reg_ctrl[0];
+        ctrl_force_unique = reg_ctrl[1];
       end
       REG_ERROR[7:2]: begin
         if (strobe[0] && data[0])
@@ -1322,12 +1335,25 @@
     endcase
   endtask
 
+  bit phase_wanted = 0;
+  bit phase_done = 0;
+  string phase_run;
+
   task automatic finish_run(string what);
     verify_directed(what);
     drain(what, 30000);
     check_registers(what);
     note($sformatf("%0d blocks, %0d descriptors, %0d pass-throughs, %0d placements, %0d read-backs", next_idx,
                    descriptors_done, passes_done, placements_done, u_memory.bursts));
+
+    // Hand over to the FORCE_UNIQUE phase of this run
+    // The phases run in a process of their own, because Verilator copies a
+    // task into every call site and finish_run has many.
+    if (!phase_wanted) begin
+      phase_run = what;
+      phase_wanted = 1;
+      wait (phase_done);
+    end
     $display("BENCH PASS");
     finished = 1;
     $finish;
@@ -2662,7 +2688,7 @@
     // Fields, strobes, write orders and ignored address bits
     note("fields, byte strobes and write orders");
     csr_write(REG_CTRL, 32'hFFFF_FFFE);
-    csr_expect(REG_CTRL, 32'h0, "CTRL upper bits");
+    csr_expect(REG_CTRL, 32'h2, "CTRL upper bits");
     csr_write_full(REG_CACHE_BASE_LO, 32'hFFFF_FFFF, 4'hF, 1);
     csr_expect(REG_CACHE_BASE_LO, 32'hFFFF_F000, "CACHE_BASE_LO field");
     csr_write_full(REG_CACHE_BASE_LO, 32'h1234_5678, 4'b0100, 2);
@@ -3157,6 +3183,845 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // CTRL.FORCE_UNIQUE phases, appended to some runs
+
+  // Probe response of a lone block
+  // A block alone in the engine gets its probe response at the verify
+  // partition this many cycles after the handshake of its last ingest beat
+  // (the beat taken at edge L gives a response in cycle L + PROBE_LAG). The
+  // value was measured once on the RTL and places CTRL writes against a
+  // deferred block, whose outcome is then judged at the ports.
+  localparam int PROBE_LAG = 20;
+
+  // Loop bounds in variables, as for the slot cases
+  int bank_count = BANKS;
+  int new_tags = 6;
+  int traffic_blocks = 56;
+  int sweep_points = 12;
+  int run_length = 4;
+
+  bit [31:0] counter_mark [COUNTERS];
+  bit pass_seen [bit [15:0]];
+  int deferred_idx = -1;
+  int deferred_probe_at = 0;
+
+  // Take the value that a response in this cycle sees
+  function automatic bit force_seen_at(int at);
+    bit value;
+    value = 0;
+    foreach (force_change_at[index])
+      if (force_change_at[index] + 2 <= at)
+        value = force_change_value[index];
+    return value;
+  endfunction
+
+  // Note the cycle in which a CTRL write acts
+  // Read the count at the edge of csr_bvalid itself, because axil_clk can
+  // lead clk by a few picoseconds and then the edge falls in the cycle before.
+  always @(posedge csr_bvalid)
+    if (ctrl_write_open) begin
+      force_change_at.push_back(cycle);
+      force_change_value.push_back(ctrl_write_force);
+      ctrl_acted_at = cycle;
+      ctrl_write_open = 0;
+    end
+
+  // Watch pass-throughs and the last beat of a deferred block
+  // A deferred block is predicted in the cycle of its probe response, with
+  // the FORCE_UNIQUE value that the response sees.
+  function automatic void watch_ports();
+    if (pass_tvalid === 1'b1 && pass_tready === 1'b1)
+      pass_seen[pass_tuser[63:48]] = 1;
+    if (deferred_idx < 0 && ingest_tvalid === 1'b1 && ingest_tready === 1'b1 && ingest_tlast === 1'b1
+        && records.exists(next_idx - 1) && records[next_idx - 1].deferred) begin
+      deferred_idx = next_idx - 1;
+      deferred_probe_at = cycle + 1 + PROBE_LAG;
+    end
+    if (deferred_idx >= 0 && cycle == deferred_probe_at) begin
+      ref_resolve(deferred_idx, force_seen_at(cycle));
+      records[deferred_idx].probe_at = cycle;
+      deferred_idx = -1;
+    end
+  endfunction
+
+  always begin
+    @(posedge clk);
+    #(sample_ns);
+    if (!finished && rst_n === 1'b1)
+      watch_ports();
+  end
+
+  // rst_n clears the bit
+  always @(negedge rst_n) begin
+    force_change_at.delete();
+    force_change_value.delete();
+    pass_seen.delete();
+    deferred_idx = -1;
+  end
+
+  // Restore the partner settings that an earlier run may have changed
+  task automatic force_defaults(int cycles);
+    watchdog_cycles = cycle + cycles;
+    pass_ready_permille = 1000;
+    desc_ready_permille = 1000;
+    desc_hold = 0;
+    place_corrupt_seq = 0;
+    place_hold_until = 0;
+    rb_exact = 0;
+    rb_gap_permille = 0;
+    rb_arready_permille = 1000;
+    rb_late_tail = 1400;
+  endtask
+
+  task automatic force_start(bit [39:0] base);
+    power_up();
+    start_engine(base);
+  endtask
+
+  task automatic force_finish(string what);
+    drain(what, 30000);
+    check_registers(what);
+    note($sformatf("%s done", what));
+  endtask
+
+  task automatic set_force(bit value);
+    csr_write(REG_CTRL, {30'h0, value, 1'b1});
+  endtask
+
+  // Give the FORCE_UNIQUE value that each probe response of the block will see
+  function automatic item_t planned(item_t item, bit probe, bit reprobe);
+    item.force_planned = 1;
+    item.force_probe = probe;
+    item.force_reprobe = reprobe;
+    return item;
+  endfunction
+
+  // Wait until a range of blocks is decided at the ports
+  // A block whose probe hits is decided once its read-back is requested, and
+  // a block that misses once its pass-through starts. The read-backs are
+  // counted over every block, so no block may follow the range yet.
+  task automatic wait_decided(int first, int count, int limit);
+    int start;
+    bit done;
+    start = cycle;
+    do begin
+      @(posedge clk);
+      done = next_idx >= first + count && read_expect.size() == 0;
+      for (int idx = first; idx < first + count && done; idx++)
+        if (records.exists(idx) && !records[idx].probe_hit && !pass_seen.exists(records[idx].seq))
+          done = 0;
+      if (cycle - start > limit)
+        bench_fail($sformatf("blocks %0d to %0d not decided after %0d cycles", first, first + count - 1, limit));
+    end while (!done);
+  endtask
+
+  // Counter values read from the registers
+  task automatic mark_counters();
+    for (int index = 0; index < COUNTERS; index++)
+      csr_read(REG_COUNTERS + 4 * index, counter_mark[index]);
+  endtask
+
+  task automatic expect_counted(int counter, int added, string what);
+    bit [31:0] value;
+    csr_read(REG_COUNTERS + 4 * counter, value);
+    if (value - counter_mark[counter] != added)
+      bench_fail($sformatf("%s: counter %h rose by %0d, expected %0d", what, REG_COUNTERS + 4 * counter,
+                           value - counter_mark[counter], added));
+  endtask
+
+  //--------------------------------------------------------------------------
+  // Duplicates in flight while the bit is set and cleared in mid-traffic
+  task automatic force_traffic();
+    content_t stored [$];
+    item_t item;
+    bit found;
+    bit forced;
+    int roll;
+    int first;
+    int step;
+    int set_at;
+    int clear_at;
+    int carried;
+    int kept;
+    int latest;
+    force_defaults(60000);
+    rb_latency_min = 500;
+    rb_latency_max = 700;
+    rb_gap_permille = 20;
+    place_latency_min = 8;
+    place_latency_max = 64;
+    force_start(40'h05_0000_0000);
+    store_fresh(24, stored);
+    first = next_idx;
+    step = 0;
+    note("56 blocks of mixed traffic, FORCE_UNIQUE set once blocks 0 to 15 are decided, cleared after blocks 16 to 35");
+
+    // Hold block 16 until the set acts and block 36 until the clear acts
+    fork
+      for (int count = 0; count < traffic_blocks; count++) begin
+        while ((count == 16 && step < 1) || (count == 36 && step < 2))
+          @(posedge clk);
+        wait_queue_room();
+        roll = rand_range(0, 99);
+        if (roll < 25)
+          item = unique_item();
+        else if (roll < 85)
+          item = stored_item(0, found);
+        else
+          item = stored_item(1, found);
+        forced = count >= 16 && count < 36;
+        send(planned(item, forced, forced));
+      end
+      begin
+        wait_decided(first, 16, 20000);
+        set_force(1);
+        set_at = ctrl_acted_at;
+        step = 1;
+        note($sformatf("FORCE_UNIQUE set, the write acted at cycle %0d", set_at));
+        wait_decided(first + 16, 20, 20000);
+        set_force(0);
+        clear_at = ctrl_acted_at;
+        step = 2;
+        note($sformatf("FORCE_UNIQUE cleared, the write acted at cycle %0d", clear_at));
+      end
+    join
+    drain("mixed traffic", 30000);
+
+    // Blocks decided before each write finish as decided
+    carried = 0;
+    kept = 0;
+    latest = 0;
+    for (int idx = first; idx < first + 56; idx++) begin
+      if (idx >= first + 16 && idx < first + 36 && (records[idx].flags & (FLAG_DUPLICATE | FLAG_MISMATCH)) != 0)
+        bench_fail($sformatf("seq %0d has flags %h with FORCE_UNIQUE set", records[idx].seq, records[idx].flags));
+      if (idx < first + 16 && (records[idx].flags & FLAG_DUPLICATE) && records[idx].desc_at > set_at)
+        carried++;
+      if (idx >= first + 16 && idx < first + 36 && records[idx].desc_at > clear_at)
+        kept++;
+      if (idx >= first + 36 && (records[idx].flags & FLAG_DUPLICATE))
+        for (int older = first + 16; older < first + 36; older++)
+          if (records[older].block == records[idx].block)
+            latest++;
+    end
+    note($sformatf("%0d duplicates still in flight when the bit was set, %0d forced blocks when it was cleared",
+                   carried, kept));
+    note($sformatf("%0d duplicates after the clear name a block stored while the bit was set", latest));
+    if (carried == 0)
+      bench_fail("stimulus: no duplicate was in flight when FORCE_UNIQUE was set");
+    if (kept == 0)
+      bench_fail("stimulus: no forced block was in flight when FORCE_UNIQUE was cleared");
+    force_finish("FORCE_UNIQUE in mid-traffic");
+  endtask
+
+  //--------------------------------------------------------------------------
+  // Probe responses at n + 1 and n + 2 of a CTRL write acting in cycle n
+  task automatic force_edge();
+    content_t stored [$];
+    record_t record;
+    item_t item;
+    int idx;
+    int latency;
+    int issue_at;
+    int offset;
+    int alignment;
+    int bursts;
+    bit old_value;
+    bit seen;
+    bit changed;
+    bit duplicate_seen;
+    bit unique_seen;
+    bit [31:0] entry_block;
+    bit reached [2][3];
+    bit below [2];
+    bit above [2];
+    string what;
+    string change_name [2];
+    change_name[0] = "set";
+    change_name[1] = "clear";
+    force_defaults(40000);
+    rb_latency_min = 40;
+    rb_latency_max = 40;
+    place_latency_min = 8;
+    place_latency_max = 8;
+    force_start(40'h06_0000_0000);
+    store_fresh(1, stored);
+    entry_block = records[next_idx - 1].block;
+
+    // Time a CTRL write of the same value
+    send_alone(make_item(stored[0]), record);
+    expect_outcome(record, FLAG_DUPLICATE, entry_block, "copy before any write");
+    wait_cycles(8);
+    issue_at = cycle;
+    set_force(0);
+    latency = ctrl_acted_at - issue_at;
+    note($sformatf("probe response %0d cycles after the last beat, a CTRL write acts %0d cycles after its call",
+                   PROBE_LAG, latency));
+
+    // Sweep the write over the response of a lone copy
+    // A write acts only on an axil_clk edge, so the copy starts in odd and in
+    // even cycles to give both odd and even distances.
+    foreach (reached[change, offset])
+      reached[change][offset] = 0;
+    below = '{0, 0};
+    above = '{0, 0};
+    for (int change = 0; change < 2; change++)
+      for (int point = 0; point < sweep_points; point++) begin
+        offset = point / 2 - 1;
+        old_value = change == 1;
+        drain("before the write", 20000);
+        if (reg_ctrl[1] != old_value)
+          set_force(old_value);
+        wait_cycles(8);
+        while (cycle % 2 != point % 2)
+          @(posedge clk);
+        item = make_item(stored[0]);
+        item.sequential = 1;
+        item.deferred = 1;
+        idx = next_idx;
+        bursts = u_memory.bursts;
+        send(item);
+        while (deferred_idx != idx)
+          @(posedge clk);
+        issue_at = deferred_probe_at - latency - offset;
+        if (cycle >= issue_at)
+          bench_fail($sformatf("stimulus: cycle %0d already past the planned write at %0d", cycle, issue_at));
+        while (cycle < issue_at)
+          @(posedge clk);
+        set_force(!old_value);
+        wait_described(idx, 20000, record);
+
+        // Judge the outcome at the ports
+        alignment = record.probe_at - ctrl_acted_at;
+        changed = alignment >= 2;
+        seen = changed ? !old_value : old_value;
+        duplicate_seen = record.flags == FLAG_DUPLICATE && record.block == entry_block && !record.placed
+                         && u_memory.bursts == bursts + 1;
+        unique_seen = record.flags == 16'h0 && record.block != entry_block && record.placed
+                      && pass_seen.exists(record.seq) && u_memory.bursts == bursts;
+        note($sformatf("%s write acted at cycle n = %0d, probe response due at cycle %0d (t - n = %0d), %s",
+                       change_name[change], ctrl_acted_at, record.probe_at, alignment,
+                       unique_seen ? "unique" : duplicate_seen ? "duplicate" : "neither"));
+        what = $sformatf("response with t - n = %0d after a %s write", alignment, change_name[change]);
+        if (seen) begin
+          expect_outcome(record, 16'h0, 32'hFFFF_FFFF, what);
+          if (!unique_seen)
+            bench_fail($sformatf("%s: seq %0d is not a new block with its own placement", what, record.seq));
+          entry_block = record.block;
+        end else begin
+          expect_outcome(record, FLAG_DUPLICATE, entry_block, what);
+          if (!duplicate_seen)
+            bench_fail($sformatf("%s: seq %0d is not a duplicate with one read-back", what, record.seq));
+        end
+        if (alignment >= 1 && alignment <= 2)
+          reached[change][alignment] = 1;
+        if (alignment < 1)
+          below[change] = 1;
+        if (alignment > 2)
+          above[change] = 1;
+      end
+
+    // Both alignments and offsets on either side must have occurred
+    for (int change = 0; change < 2; change++) begin
+      for (int alignment = 1; alignment <= 2; alignment++)
+        if (!reached[change][alignment])
+          bench_fail($sformatf("no probe response came at n + %0d of a %s write", alignment, change_name[change]));
+      if (!below[change] || !above[change])
+        bench_fail($sformatf("the %s sweep has no response before n + 1 or none after n + 2", change_name[change]));
+    end
+    note("outcomes switch between n + 1 and n + 2 for a write that sets and one that clears");
+    force_finish("FORCE_UNIQUE at the write");
+  endtask
+
+  //--------------------------------------------------------------------------
+  // A re-probe waiting while the bit changes
+
+  // Two blocks of one content against a stale entry. Both compares fail, and
+  // the placements are held, so the younger block waits for its re-probe
+  // while CTRL is written.
+  task automatic held_reprobe(content_t content, bit clear_again, output int first);
+    item_t item;
+    int bursts;
+    drain("before the pair", 20000);
+    place_hold_until = 1 << 30;
+    bursts = u_memory.bursts;
+    first = next_idx;
+    item = make_item(content);
+    item.group_ok = 1;
+    send(planned(item, 0, 0));
+    send(planned(item, 0, !clear_again));
+    while (u_memory.bursts < bursts + 2 || !records.exists(first) || !records[first].passed)
+      @(posedge clk);
+    wait_cycles(16);
+    if (records[first + 1].described || pass_seen.exists(records[first + 1].seq))
+      bench_fail("stimulus: younger block decided before the write");
+    set_force(1);
+    if (clear_again) begin
+      wait_cycles(24);
+      set_force(0);
+    end
+    wait_cycles(16);
+    place_hold_until = 0;
+    drain("pair against a stale entry", 20000);
+    note($sformatf("younger block described at cycle %0d, FORCE_UNIQUE last written at cycle %0d",
+                   records[first + 1].desc_at, ctrl_acted_at));
+  endtask
+
+  // Two blocks of one content, the bit set between their probe responses
+  task automatic set_between(content_t content, output int first);
+    item_t item;
+    drain("before the pair", 20000);
+    first = next_idx;
+    item = make_item(content);
+    item.group_ok = 1;
+    send(planned(item, 0, 0));
+    send(planned(item, 1, 1));
+    wait_decided(first, 1, 20000);
+    set_force(1);
+    drain("pair around the write", 20000);
+    note($sformatf("descriptors at cycles %0d and %0d, the write acted at cycle %0d", records[first].desc_at,
+                   records[first + 1].desc_at, ctrl_acted_at));
+  endtask
+
+  task automatic force_reprobe();
+    content_t stored [$];
+    content_t content;
+    record_t record;
+    int first;
+    force_defaults(40000);
+    rb_latency_min = 60;
+    rb_latency_max = 60;
+    place_latency_min = 8;
+    place_latency_max = 8;
+    force_start(40'h07_0000_0000);
+    store_fresh(2, stored);
+    mark_counters();
+
+    note("a re-probe waiting while FORCE_UNIQUE is set");
+    content = differ_last(stored[0]);
+    held_reprobe(content, 0, first);
+    expect_outcome(records[first], FLAG_MISMATCH, 32'hFFFF_FFFF, "older block against a stale entry");
+    expect_outcome(records[first + 1], FLAG_MISMATCH | FLAG_REPROBED, 32'hFFFF_FFFF, "re-probe with the bit set");
+    if (records[first + 1].block == records[first].block)
+      bench_fail("re-probe with the bit set names the older block's placement");
+
+    note("a re-probe waiting while FORCE_UNIQUE is set and cleared again");
+    set_force(0);
+    content = differ_first(content);
+    held_reprobe(content, 1, first);
+    expect_outcome(records[first], FLAG_MISMATCH, 32'hFFFF_FFFF, "older block against a stale entry");
+    expect_outcome(records[first + 1], FLAG_DUPLICATE | FLAG_MISMATCH | FLAG_REPROBED, records[first].block,
+                   "re-probe after the bit was cleared");
+
+    note("FORCE_UNIQUE set between the probes of two copies of a stored block");
+    set_force(0);
+    set_between(stored[1], first);
+    expect_outcome(records[first], FLAG_DUPLICATE, records[1].block, "copy whose response came before the write");
+    expect_outcome(records[first + 1], 16'h0, 32'hFFFF_FFFF, "copy whose response came after the write");
+
+    note("FORCE_UNIQUE set between the probes of two blocks against a stale entry");
+    set_force(0);
+    content = differ_last(stored[1]);
+    set_between(content, first);
+    expect_outcome(records[first], FLAG_MISMATCH, 32'hFFFF_FFFF, "block whose response came before the write");
+    expect_outcome(records[first + 1], 16'h0, 32'hFFFF_FFFF, "block whose response came after the write");
+
+    // The entry names the younger block, which was inserted last
+    set_force(0);
+    send_alone(make_item(content), record);
+    expect_outcome(record, FLAG_DUPLICATE, records[first + 1].block, "copy after the bit was cleared");
+    expect_counted(CNT_UNIQUES, 6, "pairs around the writes");
+    expect_counted(CNT_DUPLICATES, 3, "pairs around the writes");
+    expect_counted(CNT_MISMATCHES, 5, "pairs around the writes");
+    expect_counted(CNT_REPROBES, 2, "pairs around the writes");
+    expect_counted(CNT_READ_ERRORS, 0, "pairs around the writes");
+    force_finish("FORCE_UNIQUE against stale entries");
+  endtask
+
+  //--------------------------------------------------------------------------
+  // Copies stored again while buckets fill by age
+  task automatic force_fill();
+    content_t fill [4][WAYS];
+    content_t extra [4][6];
+    content_t repeated [4];
+    bit [31:0] original [4][WAYS];
+    bit [31:0] latest [4][WAYS];
+    bit [31:0] repeated_block [4];
+    bit [31:0] extra_block [4][6];
+    int bucket [4];
+    int copied [$];
+    int replaced [$];
+    item_t item;
+    int first;
+    int position;
+    bit [31:0] value;
+    copied = {2, 5, 9};
+    replaced = {0, 1, 3, 4, 6, 7, 8};
+    force_defaults(90000);
+    rb_latency_min = 8;
+    rb_latency_max = 24;
+    place_latency_min = 1;
+    place_latency_max = 4;
+    force_start(40'h00_0900_0000);
+    set_force(1);
+
+    // Fill tags have bit 4 clear, the other tags bit 4 set
+    for (int bank = 0; bank < bank_count; bank++) begin
+      bucket[bank] = rand_range(0, 255);
+      for (int way = 0; way < way_count; way++) begin
+        value = rand32();
+        fill[bank][way] = forge_content(rand32(), bucket_crc(bank, bucket[bank], {value[16:0], 1'b0, 4'(way)}));
+      end
+      for (int index = 0; index < new_tags; index++) begin
+        value = rand32();
+        extra[bank][index] = forge_content(rand32(), bucket_crc(bank, bucket[bank], {value[16:0], 1'b1, 4'(index)}));
+      end
+      value = rand32();
+      repeated[bank] = forge_content(rand32(), bucket_crc(bank, bucket[bank], {value[16:0], 1'b1, 4'hF}));
+    end
+
+    note("FORCE_UNIQUE set, 16 new tags in one bucket of each bank");
+    first = next_idx;
+    for (int way = 0; way < way_count; way++)
+      for (int bank = 0; bank < bank_count; bank++)
+        send_in_bucket(fill[bank][way], 0, 0);
+    drain("filling the buckets", 30000);
+    for (int way = 0; way < way_count; way++)
+      for (int bank = 0; bank < bank_count; bank++) begin
+        position = first + 4 * way + bank;
+        expect_outcome(records[position], 16'h0, 32'hFFFF_FFFF, "new tag");
+        original[bank][way] = records[position].block;
+        latest[bank][way] = records[position].block;
+      end
+
+    // The full bucket ages, so the first block of the run takes way 0
+    note("a run of four equal new blocks in each bank, held behind each other and each stored");
+    first = next_idx;
+    for (int bank = 0; bank < bank_count; bank++) begin
+      item = make_item(repeated[bank]);
+      item.bucket_alone = 1;
+      send(item);
+      item.bucket_alone = 0;
+      item.group_ok = 1;
+      repeat (3)
+        send(item);
+    end
+    drain("runs of equal blocks", 30000);
+    for (int bank = 0; bank < bank_count; bank++) begin
+      for (int copy = 0; copy < run_length; copy++) begin
+        position = first + 4 * bank + copy;
+        expect_outcome(records[position], 16'h0, 32'hFFFF_FFFF, "equal block with FORCE_UNIQUE set");
+        if (copy == 0)
+          continue;
+        if (records[position].block == records[position - 1].block)
+          bench_fail($sformatf("seq %0d names the placement of the block before it", records[position].seq));
+
+        // Check that a held block is placed after the block it was held behind
+        if (records[position].place_at <= records[position - 1].place_at)
+          bench_fail($sformatf("seq %0d placed at cycle %0d, not after seq %0d at cycle %0d", records[position].seq,
+                               records[position].place_at, records[position - 1].seq, records[position - 1].place_at));
+      end
+      repeated_block[bank] = records[first + 4 * bank + 3].block;
+    end
+
+    note("copies of ways 2, 5 and 9 of each bank, each stored again in its way");
+    first = next_idx;
+    for (int index = 0; index < copied.size(); index++)
+      for (int bank = 0; bank < bank_count; bank++)
+        send_in_bucket(fill[bank][copied[index]], 0, 0);
+    drain("copies with FORCE_UNIQUE set", 30000);
+    for (int index = 0; index < copied.size(); index++)
+      for (int bank = 0; bank < bank_count; bank++) begin
+        position = first + 4 * index + bank;
+        expect_outcome(records[position], 16'h0, 32'hFFFF_FFFF, "copy with FORCE_UNIQUE set");
+        if (records[position].block == original[bank][copied[index]])
+          bench_fail($sformatf("seq %0d names the stored block it copies", records[position].seq));
+        latest[bank][copied[index]] = records[position].block;
+      end
+
+    note("six more new tags in each bank, which replace ways 1, 3, 4, 6, 7 and 8 by age");
+    first = next_idx;
+    for (int index = 0; index < new_tags; index++)
+      for (int bank = 0; bank < bank_count; bank++)
+        send_in_bucket(extra[bank][index], 0, 0);
+    drain("new tags in full buckets", 30000);
+    for (int index = 0; index < new_tags; index++)
+      for (int bank = 0; bank < bank_count; bank++) begin
+        position = first + 4 * index + bank;
+        expect_outcome(records[position], 16'h0, 32'hFFFF_FFFF, "new tag in a full bucket");
+        extra_block[bank][index] = records[position].block;
+      end
+
+    note("FORCE_UNIQUE cleared, the tags stored twice probed again");
+    set_force(0);
+    first = next_idx;
+    for (int index = 0; index < copied.size(); index++)
+      for (int bank = 0; bank < bank_count; bank++)
+        send_in_bucket(fill[bank][copied[index]], 0, 0);
+    for (int bank = 0; bank < bank_count; bank++)
+      send_in_bucket(repeated[bank], 0, 0);
+    drain("tags stored twice", 30000);
+    for (int index = 0; index < copied.size(); index++)
+      for (int bank = 0; bank < bank_count; bank++)
+        expect_outcome(records[first + 4 * index + bank], FLAG_DUPLICATE, latest[bank][copied[index]],
+                       "copy of a tag stored twice");
+    for (int bank = 0; bank < bank_count; bank++)
+      expect_outcome(records[first + 12 + bank], FLAG_DUPLICATE, repeated_block[bank], "copy of the run");
+
+    // Touch the ways that survive before the replaced tags come back
+    note("the other tags probed: new tags and ways 10 to 15 hit, the replaced ways miss");
+    first = next_idx;
+    for (int index = 0; index < new_tags; index++)
+      for (int bank = 0; bank < bank_count; bank++)
+        send_in_bucket(extra[bank][index], 0, 0);
+    for (int way = 10; way < way_count; way++)
+      for (int bank = 0; bank < bank_count; bank++)
+        send_in_bucket(fill[bank][way], 0, 0);
+    for (int index = 0; index < replaced.size(); index++)
+      for (int bank = 0; bank < bank_count; bank++)
+        send_in_bucket(fill[bank][replaced[index]], 0, 0);
+    drain("the other tags", 30000);
+    for (int index = 0; index < new_tags; index++)
+      for (int bank = 0; bank < bank_count; bank++)
+        expect_outcome(records[first + 4 * index + bank], FLAG_DUPLICATE, extra_block[bank][index],
+                       "copy of a new tag");
+    first += 24;
+    for (int way = 10; way < way_count; way++)
+      for (int bank = 0; bank < bank_count; bank++)
+        expect_outcome(records[first + 4 * (way - 10) + bank], FLAG_DUPLICATE, original[bank][way],
+                       $sformatf("copy of way %0d", way));
+    first += 24;
+    for (int index = 0; index < replaced.size(); index++)
+      for (int bank = 0; bank < bank_count; bank++)
+        expect_outcome(records[first + 4 * index + bank], 16'h0, 32'hFFFF_FFFF,
+                       $sformatf("copy of replaced way %0d", replaced[index]));
+    force_finish("FORCE_UNIQUE while buckets fill");
+  endtask
+
+  //--------------------------------------------------------------------------
+  // ECC counters while the bit is set
+  task automatic force_ecc();
+    content_t wide [4][WAYS];
+    content_t changed;
+    record_t record;
+    bit [31:0] forced_block [4];
+    int first;
+    force_defaults(60000);
+    rb_latency_min = 8;
+    rb_latency_max = 24;
+    place_latency_min = 1;
+    place_latency_max = 4;
+    force_start(40'h00_0500_0000);
+
+    note("one bucket filled in every bank, which identifies the index SRAMs");
+    fill_every_bank(8'h71, wide, first);
+    survey_index_rams(8'h71);
+    set_force(1);
+    mark_counters();
+
+    note("FORCE_UNIQUE set: copies of a corrected way, an uncorrectable way and a way beside both");
+    flip_bits(0, 8'h71, 3, 1);
+    send_alone(make_item(wide[0][3]), record);
+    expect_outcome(record, 16'h0, 32'hFFFF_FFFF, "copy of a corrected way");
+    forced_block[0] = record.block;
+    flip_bits(1, 8'h71, 6, 2);
+    send_alone(make_item(wide[1][6]), record);
+    expect_outcome(record, 16'h0, 32'hFFFF_FFFF, "copy of an uncorrectable way");
+    forced_block[1] = record.block;
+    csr_expect(REG_ERROR, 32'h2, "ECC_FATAL with FORCE_UNIQUE set");
+    flip_bits(2, 8'h71, 1, 1);
+    flip_bits(2, 8'h71, 12, 2);
+    send_alone(make_item(wide[2][1]), record);
+    expect_outcome(record, 16'h0, 32'hFFFF_FFFF, "copy of a corrected way beside an uncorrectable one");
+    forced_block[2] = record.block;
+
+    note("FORCE_UNIQUE set: a block that differs from its stored block at the last beat");
+    changed = differ_last(wide[3][4]);
+    send_alone(make_item(changed), record);
+    expect_outcome(record, 16'h0, 32'hFFFF_FFFF, "block against a stale entry");
+    forced_block[3] = record.block;
+
+    expect_counted(CNT_UNIQUES, 4, "forced probes");
+    expect_counted(CNT_DUPLICATES, 0, "forced probes");
+    expect_counted(CNT_MISMATCHES, 0, "forced probes");
+    expect_counted(CNT_REPROBES, 0, "forced probes");
+    expect_counted(CNT_READ_ERRORS, 0, "forced probes");
+    expect_counted(CNT_ECC_CORRECTED, 2, "forced probes");
+    expect_counted(CNT_ECC_UNCORRECTABLE, 2, "forced probes");
+    check_registers("after the forced probes");
+    csr_write(REG_ERROR, 32'h2);
+
+    // Way 12 of bank 2 stays uncorrectable, so its probe counts again
+    note("FORCE_UNIQUE cleared: the same tags hit the blocks stored while it was set");
+    set_force(0);
+    mark_counters();
+    send_alone(make_item(wide[0][3]), record);
+    expect_outcome(record, FLAG_DUPLICATE, forced_block[0], "copy of a way corrected while forced");
+    send_alone(make_item(wide[1][6]), record);
+    expect_outcome(record, FLAG_DUPLICATE, forced_block[1], "copy of a way replaced while forced");
+    send_alone(make_item(wide[2][1]), record);
+    expect_outcome(record, FLAG_DUPLICATE, forced_block[2], "copy beside an uncorrectable way");
+    send_alone(make_item(changed), record);
+    expect_outcome(record, FLAG_DUPLICATE, forced_block[3], "copy of the changed block");
+    expect_counted(CNT_DUPLICATES, 4, "probes after the clear");
+    expect_counted(CNT_UNIQUES, 0, "probes after the clear");
+    expect_counted(CNT_ECC_CORRECTED, 0, "probes after the clear");
+    expect_counted(CNT_ECC_UNCORRECTABLE, 1, "probes after the clear");
+    force_finish("FORCE_UNIQUE with ECC errors");
+  endtask
+
+  //--------------------------------------------------------------------------
+  // CTRL.FORCE_UNIQUE written and read back
+  task automatic force_register();
+    force_defaults(20000);
+    power_up();
+    note("CTRL.FORCE_UNIQUE written and read back");
+    csr_expect(REG_CTRL, 32'h0, "CTRL after rst_n");
+    csr_write(REG_CTRL, 32'h2);
+    csr_expect(REG_CTRL, 32'h2, "FORCE_UNIQUE alone");
+    csr_write_full(REG_CTRL, 32'h0, 4'b1110, 1);
+    csr_expect(REG_CTRL, 32'h2, "CTRL written without byte 0");
+    csr_write_full(REG_CTRL, 32'hFFFF_FFFD, 4'hF, 2);
+    csr_expect(REG_CTRL, 32'h1, "FORCE_UNIQUE cleared beside ENABLE");
+    csr_write_full(REG_CTRL + 3, 32'h0000_0003, 4'h1, 0);
+    csr_expect(REG_CTRL + 1, 32'h3, "both CTRL bits through ignored address bits");
+    csr_write(REG_CTRL, 32'h2);
+    wait_index_ready(600);
+    force_finish("CTRL.FORCE_UNIQUE register");
+  endtask
+
+  //--------------------------------------------------------------------------
+  // Both resets with the bit set
+  task automatic force_resets();
+    record_t record;
+    record_t stored;
+    force_defaults(60000);
+    rb_latency_min = 20;
+    rb_latency_max = 200;
+    rb_gap_permille = 50;
+    place_latency_min = 1;
+    place_latency_max = 60;
+    power_up();
+    wait_index_ready(600);
+    csr_write(REG_CACHE_BASE_LO, 32'h3000_0000);
+    csr_write(REG_CTRL, 32'h3);
+    csr_expect(REG_CTRL, 32'h3, "CTRL with FORCE_UNIQUE and ENABLE");
+
+    note("traffic with FORCE_UNIQUE set");
+    send_alone(unique_item(), stored);
+    send_alone(copy_of(stored), record);
+    expect_outcome(record, 16'h0, 32'hFFFF_FFFF, "copy with FORCE_UNIQUE set");
+    traffic(16);
+    wait_cycles(rand_range(400, 1200));
+
+    note("axil_rst_n alone in mid-traffic");
+    pulse_reset(0, 1);
+    csr_expect(REG_CTRL, 32'h3, "CTRL after axil_rst_n alone");
+    drain("traffic across axil_rst_n", 30000);
+    send_alone(copy_of(stored), record);
+    expect_outcome(record, 16'h0, 32'hFFFF_FFFF, "copy after axil_rst_n alone");
+    check_registers("after axil_rst_n alone");
+
+    note("rst_n in mid-traffic");
+    traffic(16);
+    wait_cycles(rand_range(400, 1200));
+    source_queue.delete();
+    pending_crc.delete();
+    pulse_reset(1, 0);
+    csr_expect(REG_CTRL, 32'h0, "CTRL after rst_n");
+    wait_index_ready(800);
+    csr_write(REG_CACHE_BASE_LO, 32'h3000_0000);
+    csr_write(REG_CTRL, 32'h1);
+    send_alone(unique_item(), stored);
+    send_alone(copy_of(stored), record);
+    expect_outcome(record, FLAG_DUPLICATE, stored.block, "copy after rst_n");
+    force_finish("FORCE_UNIQUE across resets");
+  endtask
+
+  //--------------------------------------------------------------------------
+  // Sustained mix with the bit set
+  task automatic force_workload();
+    int blocks;
+    int window;
+    int first;
+    int last;
+    real mean;
+    item_t item;
+    bit found;
+    int roll;
+    int bursts;
+    blocks = 192;
+    window = 32;
+    void'($value$plusargs("blocks=%d", blocks));
+    force_defaults(12000 + blocks * 200);
+    rb_exact = 1;
+    rb_latency_min = 1500;
+    rb_latency_max = 1500;
+    rb_gap_permille = 20;
+    place_latency_min = 128;
+    place_latency_max = 128;
+    force_start(40'h3A_7C40_0000);
+    set_force(1);
+    mark_counters();
+    bursts = u_memory.bursts;
+    note("sustained workload with FORCE_UNIQUE set, placements at 128 cycles, outputs always ready");
+
+    for (int count = 0; count < blocks; count++) begin
+      wait_queue_room();
+      roll = rand_range(0, 99);
+      if (count < 16 || roll < 40)
+        item = unique_item();
+      else if (roll >= 75)
+        item = stored_item(1, found);
+      else
+        item = stored_item(0, found);
+      send(item);
+      if (count % 32 == 31)
+        note($sformatf("queued %0d of %0d blocks", count + 1, blocks));
+    end
+    drain("workload with FORCE_UNIQUE set", 20000);
+
+    first = accept_times[window];
+    last = accept_times[blocks - 1];
+    mean = real'(last - first) / real'(blocks - 1 - window);
+    note($sformatf("blocks %0d to %0d accepted from cycle %0d to %0d, %0.2f cycles per block against 128", window,
+                   blocks - 1, first, last, mean));
+    if (mean > 128.0)
+      bench_fail($sformatf("workload with FORCE_UNIQUE set took %0.2f cycles per block, more than 128", mean));
+    if (u_memory.bursts != bursts)
+      bench_fail($sformatf("%0d read-backs with FORCE_UNIQUE set", u_memory.bursts - bursts));
+    expect_counted(CNT_UNIQUES, blocks, "workload with FORCE_UNIQUE set");
+    expect_counted(CNT_DUPLICATES, 0, "workload with FORCE_UNIQUE set");
+    expect_counted(CNT_MISMATCHES, 0, "workload with FORCE_UNIQUE set");
+    force_finish("sustained FORCE_UNIQUE");
+  endtask
+
+  //--------------------------------------------------------------------------
+  // FORCE_UNIQUE phases of the runs
+  // Each phase starts from a power-up after the run's own checks, so the run
+  // is unchanged up to its last check.
+  task automatic force_phases(string what);
+    case (what)
+      "unique": force_workload();
+      "duplicate": begin
+        force_traffic();
+        force_edge();
+      end
+      "stale_run": force_reprobe();
+      "aging": force_fill();
+      "ecc": force_ecc();
+      "csr": force_register();
+      "resets": force_resets();
+      default: ;
+    endcase
+  endtask
+
+  initial begin
+    wait (phase_wanted);
+    force_phases(phase_run);
+    phase_done = 1;
+  end
+
+  //--------------------------------------------------------------------------
   initial begin
     string test;
     int seed;
