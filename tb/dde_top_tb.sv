// Trochus-DDE top-level testbench
`timescale 1ns/1ps

module dde_top_tb;

  import dde_ref_pkg::*;

  // Clocks and resets
  logic clk = 0;
  logic axil_clk = 0;
  logic rst_n = 0;
  logic axil_rst_n = 0;
  real axil_skew_ns = 0.0;

  // Design ports
  logic         scan_en = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         ingest_tvalid;
  logic         ingest_tready;
  logic [255:0] ingest_tdata;
  logic         ingest_tlast;
  logic [47:0]  ingest_tuser;
  logic         pass_tvalid;
  logic         pass_tready;
  logic [255:0] pass_tdata;
  logic         pass_tlast;
  logic [71:0]  pass_tuser;
  logic         place_valid;
  logic         place_ready;
  logic [47:0]  place_data;
  logic         desc_valid;
  logic         desc_ready;
  logic [95:0]  desc_data;
  logic         rb_arvalid;
  logic         rb_arready;
  logic [39:0]  rb_araddr;
  logic [7:0]   rb_arlen;
  logic [2:0]   rb_arsize;
  logic [1:0]   rb_arburst;
  logic         rb_rvalid;
  logic         rb_rready;
  logic [255:0] rb_rdata;
  logic [1:0]   rb_rresp;
  logic         rb_rlast;
  logic         csr_awvalid;
  logic         csr_awready;
  logic [7:0]   csr_awaddr;
  logic         csr_wvalid;
  logic         csr_wready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  logic         csr_bvalid;
  logic         csr_bready;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid;
  logic         csr_arready;
  logic [7:0]   csr_araddr;
  logic         csr_rvalid;
  logic         csr_rready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;

  dde_top dut (
    .clk           (clk),
    .axil_clk      (axil_clk),
    .rst_n         (rst_n),
    .axil_rst_n    (axil_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ingest_tvalid (ingest_tvalid),
    .ingest_tready (ingest_tready),
    .ingest_tdata  (ingest_tdata),
    .ingest_tlast  (ingest_tlast),
    .ingest_tuser  (ingest_tuser),
    .pass_tvalid   (pass_tvalid),
    .pass_tready   (pass_tready),
    .pass_tdata    (pass_tdata),
    .pass_tlast    (pass_tlast),
    .pass_tuser    (pass_tuser),
    .place_valid   (place_valid),
    .place_ready   (place_ready),
    .place_data    (place_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .rb_arvalid    (rb_arvalid),
    .rb_arready    (rb_arready),
    .rb_araddr     (rb_araddr),
    .rb_arlen      (rb_arlen),
    .rb_arsize     (rb_arsize),
    .rb_arburst    (rb_arburst),
    .rb_rvalid     (rb_rvalid),
    .rb_rready     (rb_rready),
    .rb_rdata      (rb_rdata),
    .rb_rresp      (rb_rresp),
    .rb_rlast      (rb_rlast),
    .csr_awvalid   (csr_awvalid),
    .csr_awready   (csr_awready),
    .csr_awaddr    (csr_awaddr),
    .csr_wvalid    (csr_wvalid),
    .csr_wready    (csr_wready),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_bvalid    (csr_bvalid),
    .csr_bready    (csr_bready),
    .csr_bresp     (csr_bresp),
    .csr_arvalid   (csr_arvalid),
    .csr_arready   (csr_arready),
    .csr_araddr    (csr_araddr),
    .csr_rvalid    (csr_rvalid),
    .csr_rready    (csr_rready),
    .csr_rdata     (csr_rdata),
    .csr_rresp     (csr_rresp)
  );

  // Partner models
  dde_stream_source u_source (
    .clk           (clk),
    .rst_n         (rst_n),
    .ingest_tvalid (ingest_tvalid),
    .ingest_tready (ingest_tready),
    .ingest_tdata  (ingest_tdata),
    .ingest_tlast  (ingest_tlast),
    .ingest_tuser  (ingest_tuser)
  );

  dde_pass_sink u_pass (
    .clk         (clk),
    .rst_n       (rst_n),
    .pass_tvalid (pass_tvalid),
    .pass_tready (pass_tready),
    .pass_tdata  (pass_tdata),
    .pass_tlast  (pass_tlast),
    .pass_tuser  (pass_tuser)
  );

  dde_ftl_model u_ftl (
    .clk         (clk),
    .rst_n       (rst_n),
    .place_valid (place_valid),
    .place_ready (place_ready),
    .place_data  (place_data)
  );

  dde_readback_memory u_memory (
    .clk        (clk),
    .rst_n      (rst_n),
    .rb_arvalid (rb_arvalid),
    .rb_arready (rb_arready),
    .rb_araddr  (rb_araddr),
    .rb_arlen   (rb_arlen),
    .rb_arsize  (rb_arsize),
    .rb_arburst (rb_arburst),
    .rb_rvalid  (rb_rvalid),
    .rb_rready  (rb_rready),
    .rb_rdata   (rb_rdata),
    .rb_rresp   (rb_rresp),
    .rb_rlast   (rb_rlast)
  );

  dde_desc_sink u_desc (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data)
  );

  dde_axil_master u_csr (
    .axil_clk    (axil_clk),
    .axil_rst_n  (axil_rst_n),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_awaddr  (csr_awaddr),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_bresp   (csr_bresp),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_araddr  (csr_araddr),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp)
  );

  // Generate the core clock
  // Rising edge k falls at (k - 0.5) periods.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    drive_ns = period_ns * 0.10;
    sample_ns = period_ns * 0.13;
    for (int edge_number = 0; ; edge_number++) begin
      #((edge_number + 0.5) * period_ns - $realtime);
      clk = 1;
      cycle++;
      #((edge_number + 1.0) * period_ns - $realtime);
      clk = 0;
    end
  end

  // Generate the AXI4-Lite clock at half rate
  // It rises with every second core edge.
  initial begin
    #0;
    for (int edge_number = 0; ; edge_number++) begin
      #((2 * edge_number + 0.5) * period_ns + axil_skew_ns - $realtime);
      axil_clk = 1;
      axil_edges++;
      #((2 * edge_number + 1.5) * period_ns + axil_skew_ns - $realtime);
      axil_clk = 0;
    end
  end

  // Register mirrors
  bit [31:0] reg_ctrl = '0;
  bit [31:0] reg_base_lo = '0;
  bit [31:0] reg_base_hi = '0;

  // CTRL writes as they act, with the FORCE_UNIQUE value of each
  bit ctrl_write_open = 0;
  bit ctrl_write_force = 0;
  int ctrl_acted_at = 0;
  int force_change_at [$];
  bit force_change_value [$];

  // Reset history, counted in clock edges
  int rst_fall_at = 0;
  int rst_rise_at = -1000000;
  int axil_fall_edge = 0;
  int axil_rise_edge = -1000000;
  bit csr_known = 0;
  bit core_known = 0;
  int watchdog_cycles = 20000;

  always @(negedge rst_n) begin
    rst_fall_at = cycle;
    ref_reset();
    reg_ctrl = 0;
    reg_base_lo = 0;
    reg_base_hi = 0;
  end

  always @(posedge rst_n)
    rst_rise_at = cycle;

  always @(negedge axil_rst_n)
    axil_fall_edge = axil_edges;

  always @(posedge axil_rst_n)
    axil_rise_edge = axil_edges;

  // Core ports in and after reset
  function automatic void check_core_ports();
    int since_fall;
    int since_rise;
    bit quiet;
    since_fall = cycle - rst_fall_at;
    since_rise = cycle - rst_rise_at;
    if (rst_n !== 1'b1)
      quiet = since_fall >= 8;
    else
      quiet = since_rise < 256;
    if (quiet) begin
      core_known = 1;
      if (ingest_tready !== 1'b0)
        bench_fail("ingest_tready not low in reset or while the index clears");
      if (place_ready !== 1'b0)
        bench_fail("place_ready not low in reset or while the index clears");
      if (rb_rready !== 1'b0)
        bench_fail("rb_rready not low in reset or while the index clears");
      if (pass_tvalid !== 1'b0)
        bench_fail("pass_tvalid not low in reset or while the index clears");
      if (desc_valid !== 1'b0)
        bench_fail("desc_valid not low in reset or while the index clears");
      if (rb_arvalid !== 1'b0)
        bench_fail("rb_arvalid not low in reset or while the index clears");
    end
    if (rst_n === 1'b1 && since_rise > 300 && place_ready !== 1'b1)
      bench_fail("place_ready low after the index has cleared");
    if (core_known && $isunknown({ingest_tready, place_ready, rb_rready, pass_tvalid, desc_valid, rb_arvalid}))
      bench_fail("a valid or ready output of the core ports is unknown");
  endfunction

  // Register ports in and after reset
  function automatic void check_csr_ports();
    if (rst_n !== 1'b1 && cycle - rst_fall_at >= 8
        && (csr_awready !== 1'b0 || csr_wready !== 1'b0 || csr_arready !== 1'b0))
      bench_fail("csr_awready, csr_wready or csr_arready not low while rst_n is asserted");
    if (axil_rst_n !== 1'b1 && axil_edges - axil_fall_edge >= 3) begin
      if (csr_awready !== 1'b0 || csr_wready !== 1'b0 || csr_arready !== 1'b0 || csr_bvalid !== 1'b0
          || csr_rvalid !== 1'b0)
        bench_fail("register port handshakes not low while axil_rst_n is asserted");
      if (cycle - rst_fall_at >= 8)
        csr_known = 1;
    end
    if (csr_known && $isunknown({csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid}))
      bench_fail("a valid or ready output of the register port is unknown");
  endfunction

  always begin
    @(posedge clk);
    #(sample_ns);
    if (!finished)
      check_core_ports();
  end

  always begin
    @(posedge axil_clk);
    #(sample_ns);
    if (!finished)
      check_csr_ports();
  end

  // Watchdog and progress
  initial begin
    #1;
    forever begin
      #(4096 * period_ns);
      if (cycle > watchdog_cycles)
        bench_fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      note($sformatf("%0d blocks in, %0d descriptors out", next_idx, descriptors_done));
    end
  end

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic to_drive();
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic wait_queue_room();
    while (source_queue.size() > 0)
      @(posedge clk);
  endtask

  task automatic drain(string what, int limit);
    int start;
    start = cycle;
    while (!engine_quiet()) begin
      @(posedge clk);
      if (cycle - start > limit)
        bench_fail($sformatf("%s did not finish: %0d in flight, %0d of %0d pass-throughs, %0d queued", what,
                             in_flight, passes_done, passes_expected, source_queue.size()));
    end
    if (read_expect.size() != 0)
      bench_fail($sformatf("%s: %0d expected read-backs never came", what, read_expect.size()));
  endtask

  task automatic wait_described(int idx, int limit, output record_t record);
    int start;
    start = cycle;
    while (!(records.exists(idx) && records[idx].described && (!records[idx].passes || records[idx].passed))) begin
      @(posedge clk);
      if (cycle - start > limit)
        bench_fail($sformatf("block %0d got no descriptor", idx));
    end
    record = records[idx];
  endtask

  // Registers, through the master's request queue
  task automatic csr_access(bit write, bit [7:0] address, bit [31:0] data, bit [3:0] strobe, int order,
                            bit immediate, output int status, output bit [31:0] value);
    int ticket;
    ticket = u_csr.post(write, address, data, strobe, order, immediate);
    -> u_csr.kick;
    while (u_csr.completed < ticket)
      @(u_csr.done);
    status = u_csr.result_status;
    value = u_csr.result_data;
  endtask

  task automatic csr_write_raw(bit [7:0] address, bit [31:0] data, bit [3:0] strobe, int order, bit immediate,
                               output int status);
    bit [31:0] unused;
    csr_access(1, address, data, strobe, order, immediate, status, unused);
  endtask

  task automatic csr_read_raw(bit [7:0] address, bit immediate, output bit [31:0] value, output int status);
    csr_access(0, address, 32'h0, 4'h0, 0, immediate, status, value);
  endtask

  task automatic csr_write_full(bit [7:0] address, bit [31:0] data, bit [3:0] strobe, int order);
    int status;
    bit [31:0] mask;
    if (address[7:2] == REG_CTRL[7:2]) begin
      ctrl_write_force = strobe[0] ? data[1] : reg_ctrl[1];
      ctrl_write_open = 1;
    end
    csr_write_raw(address, data, strobe, order, 0, status);
    ctrl_write_open = 0;
    if (status != 0)
      bench_fail($sformatf("register write to %h aborted", address));
    for (int lane = 0; lane < 4; lane++)
      mask[lane*8 +: 8] = strobe[lane] ? 8'hFF : 8'h00;
    case (address[7:2])
      REG_CTRL[7:2]: begin
        reg_ctrl = (reg_ctrl & ~mask) | (data & mask & 32'h3);
        ctrl_enable = reg_ctrl[0];
        ctrl_force_unique = reg_ctrl[1];
      end
      REG_ERROR[7:2]: begin
        if (strobe[0] && data[0])
          error_place_seq = 0;
        if (strobe[0] && data[1])
          error_ecc_fatal = 0;
      end
      REG_CACHE_BASE_LO[7:2]: begin
        reg_base_lo = (reg_base_lo & ~mask) | (data & mask & 32'hFFFF_F000);
        cache_base[31:12] = reg_base_lo[31:12];
      end
      REG_CACHE_BASE_HI[7:2]: begin
        reg_base_hi = (reg_base_hi & ~mask) | (data & mask & 32'hFF);
        cache_base[39:32] = reg_base_hi[7:0];
      end
      REG_COUNTER_CLEAR[7:2]: begin
        if (strobe[0] && data[0])
          for (int index = 0; index < COUNTERS; index++)
            counts[index] = 0;
      end
      default: ;
    endcase
  endtask

  task automatic csr_write(bit [7:0] address, bit [31:0] data);
    csr_write_full(address, data, 4'hF, 0);
  endtask

  task automatic csr_read(bit [7:0] address, output bit [31:0] data);
    int status;
    csr_read_raw(address, 0, data, status);
    if (status != 0)
      bench_fail($sformatf("register read of %h aborted", address));
  endtask

  task automatic csr_expect(bit [7:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    csr_read(address, data);
    if (data !== expected)
      bench_fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  function automatic bit [31:0] expected_register(bit [7:0] address);
    case (address[7:2])
      REG_CTRL[7:2]: return reg_ctrl;
      REG_ERROR[7:2]: return {30'h0, error_ecc_fatal, error_place_seq};
      REG_CACHE_BASE_LO[7:2]: return reg_base_lo;
      REG_CACHE_BASE_HI[7:2]: return reg_base_hi;
      default: ;
    endcase
    if (address >= REG_COUNTERS && address < REG_COUNTERS + 4 * COUNTERS)
      return counts[(address - REG_COUNTERS) / 4];
    return 32'h0;
  endfunction

  // Every register against the model while the engine is idle
  task automatic check_registers(string what);
    bit [7:0] address;
    csr_expect(REG_STATUS, 32'h3, {what, ": STATUS"});
    csr_expect(REG_CTRL, reg_ctrl, {what, ": CTRL"});
    csr_expect(REG_ERROR, expected_register(REG_ERROR), {what, ": ERROR"});
    csr_expect(REG_CACHE_BASE_LO, reg_base_lo, {what, ": CACHE_BASE_LO"});
    csr_expect(REG_CACHE_BASE_HI, reg_base_hi, {what, ": CACHE_BASE_HI"});
    csr_expect(REG_COUNTER_CLEAR, 32'h0, {what, ": COUNTER_CLEAR"});
    for (int index = 0; index < COUNTERS; index++) begin
      address = REG_COUNTERS + 4 * index;
      csr_expect(address, counts[index], $sformatf("%s: counter %h", what, address));
    end
  endtask

  task automatic wait_index_ready(int limit);
    bit [31:0] status;
    int start;
    start = cycle;
    forever begin
      csr_read(REG_STATUS, status);
      if (status[0])
        break;
      if (cycle - start > limit)
        bench_fail("STATUS.INDEX_READY never rose");
    end
  endtask

  // Power-up, both resets together
  task automatic power_up();
    rst_n = 0;
    axil_rst_n = 0;
    wait_cycles(20);
    #(drive_ns / 2);
    rst_n = 1;
    axil_rst_n = 1;
  endtask

  task automatic start_engine(bit [39:0] base);
    csr_write(REG_CACHE_BASE_LO, base[31:0]);
    csr_write(REG_CACHE_BASE_HI, {24'h0, base[39:32]});
    wait_index_ready(600);
    csr_write(REG_CTRL, 32'h1);
  endtask

  // Stimulus
  function automatic item_t unique_item();
    return make_item(fresh_content());
  endfunction

  // Copy of a stored block, or a new block when none is free
  function automatic item_t stored_item(bit differ, output bit found);
    content_t content;
    bit [31:0] block;
    found = pick_stored(content, block);
    if (!found)
      content = fresh_content();
    else if (differ)
      content = differ_last(content);
    return make_item(content);
  endfunction

  function automatic item_t framing_item(int kind, int count);
    item_t item;
    item = unique_item();
    item.kind = kind;
    if (kind == KIND_SHORT)
      item.beats = count;
    else
      item.discard = count;
    return item;
  endfunction

  function automatic item_t copy_of(record_t record);
    return make_item(record.content);
  endfunction

  task automatic send(item_t item);
    queue_item(item);
  endtask

  // One block at a time, each after the last has finished
  task automatic send_alone(item_t item, output record_t record);
    int idx;
    drain("previous block", 20000);
    idx = next_idx;
    item.sequential = 1;
    queue_item(item);
    wait_described(idx, 20000, record);
  endtask

  task automatic expect_outcome(record_t record, bit [15:0] flags, bit [31:0] block, string what);
    if (record.flags !== flags || (block !== 32'hFFFF_FFFF && record.block !== block))
      bench_fail($sformatf("%s: seq %0d has flags %h block %h, the case needs flags %h block %h", what, record.seq,
                           record.flags, record.block, flags, block));
  endtask

  //--------------------------------------------------------------------------
  // Directed slot cases, appended to some runs

  // Loop bounds in variables, so that the simulator keeps these loops as
  // loops instead of copying their checks into every pass
  int slot_count = SLOTS;
  int way_count = WAYS;

  // Store fresh blocks and keep their contents
  task automatic store_fresh(int count, output content_t contents [$]);
    int first;
    drain("before the stored blocks", 20000);
    first = next_idx;
    for (int index = 0; index < count; index++)
      send(unique_item());
    drain("stored blocks", 20000);
    contents.delete();
    for (int index = 0; index < count; index++)
      contents.push_back(records[first + index].content);
  endtask

  // Copy of a stored block that no block in flight uses, and whose CRC is
  // not one to be sent later
  function automatic item_t filler_item(content_t avoid [$] = {});
    item_t item;
    bit found;
    bit clash;
    repeat (16) begin
      item = stored_item(0, found);
      if (!found)
        bench_fail("stimulus: no stored block free for a filler");
      clash = 0;
      foreach (avoid[index])
        if (avoid[index].crc == item.content.crc)
          clash = 1;
      if (!clash)
        return item;
    end
    bench_fail("stimulus: every stored block shares a CRC with the case");
    return item;
  endfunction

  // New block whose CRC falls in one bank
  function automatic item_t bank_item(int bank);
    bit [31:0] value;
    value = rand32();
    return make_item(forge_content(rand32(), bucket_crc(bank, value[7:0], value[29:8])));
  endfunction

  task automatic wait_accepted(int count);
    while (next_idx < count || source_queue.size() > 0 || source_busy)
      @(posedge clk);
  endtask

  // A block that is decided first must leave the pass-through first
  task automatic expect_passed_before(int first, int second, string what);
    if (!records[first].passed || !records[second].passed || records[first].pass_at >= records[second].pass_at)
      bench_fail($sformatf("%s: seq %0d left the pass-through at cycle %0d, after seq %0d at cycle %0d", what,
                           records[first].seq, records[first].pass_at, records[second].seq, records[second].pass_at));
  endtask

  // Throughput of the sustained workload
  task automatic check_throughput();
    int window;
    int blocks;
    real mean;
    window = 32;
    blocks = accept_times.size();
    if (blocks < window + 2)
      return;
    mean = real'(accept_times[blocks - 1] - accept_times[window]) / real'(blocks - 1 - window);
    note($sformatf("%0.2f cycles per block against 128", mean));
    if (mean > 128.0)
      bench_fail($sformatf("sustained workload took %0.2f cycles per block, more than 128", mean));
  endtask

  // A copy held behind a new block in every slot. The second layout puts
  // the last new block in slot 15 and its copy in slot 0.
  task automatic hold_every_slot();
    item_t item;
    int idx;
    int pairs;
    int position;
    int news [$];
    int copies [$];
    note("copies held behind new blocks in every slot");
    watchdog_cycles = cycle + 40000;
    place_latency_min = 600;
    place_latency_max = 600;
    rb_latency_min = 40;
    rb_latency_max = 100;
    rb_gap_permille = 0;
    rb_arready_permille = 1000;
    drain("before the held copies", 20000);
    for (int layout = 0; layout < 2; layout++) begin
      desc_hold = 1;
      idx = next_idx;
      news.delete();
      copies.delete();
      position = idx;
      if (layout == 1) begin
        send(filler_item());
        position++;
      end
      pairs = layout == 0 ? 8 : 7;
      for (int pair = 0; pair < pairs; pair++) begin
        item = unique_item();
        send(item);
        item.group_ok = 1;
        send(item);
        news.push_back(position);
        copies.push_back(position + 1);
        position += 2;
      end

      // Last new block in slot 15, its copy in slot 0
      if (layout == 1) begin
        item = unique_item();
        send(item);
        wait_accepted(idx + 16);
        release_descriptors(1);
        item.group_ok = 1;
        send(item);
        news.push_back(idx + 15);
        copies.push_back(idx + 16);
      end
      wait_accepted(idx + 16 + layout);
      desc_hold = 0;
      drain("held copies", 20000);
      foreach (news[index]) begin
        expect_outcome(records[news[index]], 16'h0, 32'hFFFF_FFFF, "new block with a copy behind it");
        expect_outcome(records[copies[index]], FLAG_DUPLICATE, records[news[index]].block, "held copy");
      end
    end
  endtask

  // Pairs of equal blocks against stale entries, with every slot filled
  // before the first compare ends. The first layout has pairs from slot 0
  // and unrelated blocks in slots 14 and 15, the second pairs from slot 1.
  task automatic reprobe_pairs(ref content_t bases [$]);
    item_t item;
    int idx;
    int first;
    note("pairs against stale entries, all slots taken before the first compare ends");
    watchdog_cycles = cycle + 40000;
    rb_exact = 1;
    rb_latency_min = 1500;
    rb_latency_max = 1500;
    rb_gap_permille = 0;
    place_latency_min = 600;
    place_latency_max = 600;
    for (int layout = 0; layout < 2; layout++) begin
      drain("before the pairs", 20000);
      desc_hold = 1;
      idx = next_idx;
      if (layout == 1)
        send(unique_item());
      for (int pair = 0; pair < slot_count / 2 - 1; pair++) begin
        bases[pair] = differ_last(bases[pair]);
        for (int copy = 0; copy < 2; copy++) begin
          item = make_item(bases[pair]);
          item.group_ok = 1;
          queue_item(item);
        end
      end
      for (int count = layout; count < 2; count++)
        send(unique_item());
      wait_accepted(idx + 16);
      desc_hold = 0;
      drain("pairs with all slots taken", 30000);
      for (int pair = 0; pair < slot_count / 2 - 1; pair++) begin
        first = idx + layout + 2 * pair;
        expect_outcome(records[first], FLAG_MISMATCH, 32'hFFFF_FFFF, "first of a pair");
        expect_outcome(records[first + 1], FLAG_DUPLICATE | FLAG_MISMATCH | FLAG_REPROBED, records[first].block,
                       "second of a pair");
      end
    end
    rb_exact = 0;
  endtask

  // One block against a stale entry in slot A and copies of it in every
  // other slot. Slots below A are taken by fillers first and refilled with
  // copies once the fillers have left, so those copies are younger. The
  // compare of the first block ends before most copies probe, and its
  // insert comes after the last first probe.
  task automatic reprobe_star(ref content_t bases [$]);
    item_t item;
    int idx;
    int first;
    note("a block against a stale entry in each slot, with copies in all other slots");
    watchdog_cycles = cycle + 16 * 12000;
    rb_exact = 0;
    rb_latency_min = 200;
    rb_latency_max = 200;
    rb_gap_permille = 0;
    place_latency_min = 2500;
    place_latency_max = 2500;
    for (int slot = 0; slot < slot_count; slot++) begin
      drain("before the star", 20000);
      desc_hold = 1;
      idx = next_idx;
      for (int count = 0; count < slot; count++)
        send(filler_item(bases));
      bases[0] = differ_last(bases[0]);
      for (int count = slot; count < slot_count; count++) begin
        item = make_item(bases[0]);
        item.group_ok = 1;
        queue_item(item);
      end
      wait_accepted(idx + SLOTS);
      release_descriptors(slot);
      for (int count = 0; count < slot; count++) begin
        item = make_item(bases[0]);
        item.group_ok = 1;
        queue_item(item);
      end
      wait_accepted(idx + SLOTS + slot);
      desc_hold = 0;
      drain("copies around a stale entry", 30000);
      first = idx + slot;
      expect_outcome(records[first], FLAG_MISMATCH, 32'hFFFF_FFFF, $sformatf("first block in slot %0d", slot));
      for (int copy = first + 1; copy < idx + slot_count + slot; copy++)
        expect_outcome(records[copy], FLAG_DUPLICATE | FLAG_MISMATCH | FLAG_REPROBED, records[first].block,
                       $sformatf("copy of the block in slot %0d", slot));
    end
  endtask

  // Pairs of equal blocks against stale entries in every pair of slots. The
  // layouts are the rounds of a round-robin pairing of the 16 slots, and
  // the older block of a pair is in the lower slot.
  task automatic reprobe_every_pair();
    content_t bases [$];
    int partner [SLOTS];
    int group [SLOTS];
    item_t item;
    int groups;
    int idx;
    note("pairs against stale entries in every pair of slots, one round-robin round per layout");
    store_fresh(8, bases);
    watchdog_cycles = cycle + 15 * 8000;
    rb_exact = 1;
    rb_latency_min = 1500;
    rb_latency_max = 1500;
    rb_gap_permille = 0;
    rb_arready_permille = 1000;
    place_latency_min = 600;
    place_latency_max = 600;
    for (int round = 0; round < slot_count - 1; round++) begin
      partner[SLOTS - 1] = round;
      partner[round] = SLOTS - 1;
      for (int step = 1; step < slot_count / 2; step++) begin
        partner[(round + step) % (SLOTS - 1)] = (round + SLOTS - 1 - step) % (SLOTS - 1);
        partner[(round + SLOTS - 1 - step) % (SLOTS - 1)] = (round + step) % (SLOTS - 1);
      end
      groups = 0;
      for (int slot = 0; slot < slot_count; slot++)
        if (partner[slot] > slot) begin
          group[slot] = groups;
          bases[groups] = differ_last(bases[groups]);
          groups++;
        end else begin
          group[slot] = group[partner[slot]];
        end
      drain("before the round", 20000);
      desc_hold = 1;
      idx = next_idx;
      for (int slot = 0; slot < slot_count; slot++) begin
        item = make_item(bases[group[slot]]);
        item.group_ok = 1;
        queue_item(item);
      end
      wait_accepted(idx + SLOTS);
      desc_hold = 0;
      drain("pairs in one round", 30000);
      for (int slot = 0; slot < slot_count; slot++)
        if (partner[slot] > slot)
          expect_outcome(records[idx + slot], FLAG_MISMATCH, 32'hFFFF_FFFF,
                         $sformatf("older block in slot %0d of a pair with slot %0d", slot, partner[slot]));
        else
          expect_outcome(records[idx + slot], FLAG_DUPLICATE | FLAG_MISMATCH | FLAG_REPROBED,
                         records[idx + partner[slot]].block,
                         $sformatf("younger block in slot %0d of a pair with slot %0d", slot, partner[slot]));
    end
    rb_exact = 0;
  endtask

  // Two unique blocks of one CRC ahead of a copy of the younger one, so the
  // copy has two possible targets and must wait for the younger. The first
  // block is in slot A and the second in slot B, for every A below B up to
  // slot 14. Up to five such triples share a layout, packed greedily. A
  // triple is left for a later layout when slot A|B holds the second block
  // or the copy of another triple, so that a copy that waits for slot A|B
  // instead of slot B probes again before the insert of slot B.
  task automatic reprobe_two_targets();
    content_t bases [$];
    bit covered [SLOTS][SLOTS];
    bit used [SLOTS];
    int role [SLOTS];
    int group [SLOTS];
    int first [SLOTS];
    int second [SLOTS];
    item_t items [SLOTS];
    int remaining;
    int triples;
    int third;
    int either;
    bit clash;
    int idx;
    int layout;
    note("a copy with two possible targets, the targets in every pair of slots");
    store_fresh(5, bases);
    watchdog_cycles = cycle + 32 * 8000;
    rb_exact = 0;
    rb_gap_permille = 0;
    rb_arready_permille = 1000;
    place_latency_min = 600;
    place_latency_max = 600;
    remaining = (slot_count - 1) * (slot_count - 2) / 2;
    layout = 0;
    foreach (covered[row, column])
      covered[row][column] = 0;
    while (remaining > 0) begin

      // Pack the triples, latest second slot first
      triples = 0;
      foreach (used[slot]) begin
        used[slot] = 0;
        role[slot] = -1;
      end
      for (int later = slot_count - 2; later >= 1; later--)
        for (int earlier = 0; earlier < later; earlier++) begin
          if (covered[earlier][later] || used[earlier] || used[later])
            continue;
          either = earlier | later;
          if (either != later && role[either] >= 1)
            continue;
          third = -1;
          for (int slot = slot_count - 1; slot > later; slot--)
            if (!used[slot])
              third = slot;
          if (third < 0)
            continue;
          clash = 0;
          for (int index = 0; index < triples; index++)
            if ((first[index] | second[index]) != second[index]
                && ((first[index] | second[index]) == later || (first[index] | second[index]) == third))
              clash = 1;
          if (clash)
            continue;
          used[earlier] = 1;
          used[later] = 1;
          used[third] = 1;
          role[earlier] = 0;
          role[later] = 1;
          role[third] = 2;
          group[earlier] = triples;
          group[later] = triples;
          group[third] = triples;
          first[triples] = earlier;
          second[triples] = later;
          covered[earlier][later] = 1;
          remaining--;
          triples++;
        end

      // First block and second block differ from the entry and each other
      for (int slot = 0; slot < slot_count; slot++) begin
        items[slot] = unique_item();
        if (role[slot] == 0)
          items[slot] = make_item(differ_last(bases[group[slot]]));
        if (role[slot] >= 1)
          items[slot] = make_item(differ_first(bases[group[slot]]));
        items[slot].group_ok = role[slot] >= 0;
      end
      for (int index = 0; index < triples; index++)
        bases[index] = differ_first(bases[index]);

      // Long first read-backs, so every first probe comes before an insert
      drain("before the layout", 20000);
      rb_latency_min = 1500;
      rb_latency_max = 1500;
      desc_hold = 1;
      idx = next_idx;
      for (int slot = 0; slot < slot_count; slot++)
        send(items[slot]);
      wait_accepted(idx + SLOTS);
      wait_cycles(200);
      rb_latency_min = 200;
      rb_latency_max = 200;

      // Hold the descriptors until every outcome is known. A slot drops out
      // of the targets once its descriptor leaves, so both targets of a
      // copy stay possible only while the descriptors wait.
      while (read_expect.size() > 0 || memory_busy || placements_done < passes_expected || pass_busy)
        @(posedge clk);
      wait_cycles(100);
      desc_hold = 0;
      drain("copies with two possible targets", 30000);
      for (int slot = 0; slot < slot_count; slot++)
        case (role[slot])
          0: expect_outcome(records[idx + slot], FLAG_MISMATCH, 32'hFFFF_FFFF,
                            $sformatf("layout %0d, first block in slot %0d", layout, slot));
          1: expect_outcome(records[idx + slot], FLAG_MISMATCH | FLAG_REPROBED, 32'hFFFF_FFFF,
                            $sformatf("layout %0d, second block in slot %0d", layout, slot));
          2: expect_outcome(records[idx + slot], FLAG_DUPLICATE | FLAG_MISMATCH | FLAG_REPROBED,
                            records[idx + second[group[slot]]].block,
                            $sformatf("layout %0d, copy in slot %0d with targets in slots %0d and %0d", layout, slot,
                                      first[group[slot]], second[group[slot]]));
          default: ;
        endcase
      layout++;
    end
  endtask

  // A new block decided while a failed compare waits on an older block's
  // re-probe. P, Q and a copy of Q hit a stale entry, and P's placement is
  // held, so Q waits to probe again and its copy waits in its failed compare
  // for the whole hold. The new block must still leave before Q, which is
  // decided only after the hold. The new block takes each slot in turn,
  // behind fillers, or in slots that fillers freed below the group.
  task automatic new_block_behind_reprobe();
    content_t bases [$];
    content_t group [$];
    item_t item;
    int idx;
    int below;
    note("a new block in each slot, decided while a failed compare waits on an older re-probe");
    rb_exact = 0;
    rb_latency_min = 40;
    rb_latency_max = 40;
    place_latency_min = 8;
    place_latency_max = 8;
    pass_ready_permille = 1000;
    store_fresh(SLOTS, bases);
    watchdog_cycles = cycle + slot_count * 5000;
    for (int slot = 0; slot < slot_count; slot++) begin
      drain("before the new block", 20000);
      wait_cycles(16);
      group.delete();
      group.push_back(differ_last(bases[slot]));
      group.push_back(differ_first(bases[slot]));
      group.push_back(differ_first(bases[slot]));
      below = slot < 3 ? slot + 1 : 0;
      desc_hold = 1;
      idx = next_idx;

      // Fillers to free below the group, then the group with P's placement held
      for (int index = 0; index < below; index++)
        send(filler_item(group));
      place_hold_until = 1 << 30;
      foreach (group[index]) begin
        item = make_item(group[index]);
        item.group_ok = 1;
        queue_item(item);
      end
      wait_accepted(idx + below + 3);
      release_descriptors(below);
      wait_cycles(16);
      idx += below;

      // Fillers up to the slot, then the new block
      for (int index = 0; index < (slot < 3 ? slot : slot - 3); index++)
        send(filler_item(group));
      send(unique_item());
      wait_accepted(next_idx);
      wait_cycles(600);
      place_hold_until = 0;
      desc_hold = 0;
      drain("new block beside a waiting re-probe", 20000);
      expect_outcome(records[idx], FLAG_MISMATCH, 32'hFFFF_FFFF, "P");
      expect_outcome(records[idx + 1], FLAG_MISMATCH | FLAG_REPROBED, 32'hFFFF_FFFF, "Q");
      expect_outcome(records[idx + 2], FLAG_DUPLICATE | FLAG_MISMATCH | FLAG_REPROBED, records[idx + 1].block,
                     "copy of Q");
      expect_outcome(records[next_idx - 1], 16'h0, 32'hFFFF_FFFF, $sformatf("new block in slot %0d", slot));
      expect_passed_before(next_idx - 1, idx + 1, $sformatf("new block in slot %0d, decided before Q", slot));
    end
  endtask

  // Stale-entry cases of the stale run
  task automatic stale_cases();
    content_t bases [$];
    store_fresh(8, bases);
    reprobe_pairs(bases);
    reprobe_star(bases);
    new_block_behind_reprobe();
  endtask

  // A failed compare with no older block of its CRC is unique at once, also
  // while unrelated new blocks wait for their inserts. Each layout puts the
  // failed compares in the slots with one value of one slot number bit, so
  // every ordered pair of slots has one of each in some layout.
  task automatic lone_mismatches();
    content_t bases [$];
    bit is_stale [SLOTS];
    item_t items [SLOTS];
    int used;
    int idx;
    note("failed compares beside new blocks, split by each bit of the slot number");
    store_fresh(8, bases);
    watchdog_cycles = cycle + 8 * 9000;
    rb_exact = 0;
    rb_latency_min = 2200;
    rb_latency_max = 2200;
    rb_gap_permille = 0;
    place_latency_min = 2200;
    place_latency_max = 2200;
    pass_ready_permille = 1000;
    for (int layout = 0; layout < 2 * $clog2(slot_count); layout++) begin
      drain("before the layout", 20000);
      used = 0;
      for (int slot = 0; slot < slot_count; slot++) begin
        is_stale[slot] = ((slot >> (layout / 2)) & 1) == layout % 2;
        items[slot] = unique_item();
        if (is_stale[slot]) begin
          bases[used] = differ_last(bases[used]);
          items[slot] = make_item(bases[used]);
          used++;
        end
      end
      desc_hold = 1;
      idx = next_idx;
      for (int slot = 0; slot < slot_count; slot++)
        send(items[slot]);
      wait_accepted(idx + SLOTS);
      desc_hold = 0;
      drain("failed compares beside new blocks", 30000);
      for (int slot = 0; slot < slot_count; slot++)
        expect_outcome(records[idx + slot], is_stale[slot] ? FLAG_MISMATCH : 16'h0, 32'hFFFF_FFFF,
                       $sformatf("layout %0d, slot %0d", layout, slot));
    end
  endtask

  // Two blocks that turn unique at their compares wait behind two blocks in
  // the stalled pass-through. The older one is decided first and must leave
  // first. Fillers hold the lower slots while the older block arrives, so it
  // takes each slot in turn, and they leave before the younger block arrives.
  task automatic late_unique_order();
    content_t bases [$];
    int idx;
    int older;
    int younger;
    note("two late unique blocks behind a stalled pass-through, the older one in each slot");
    store_fresh(2, bases);
    watchdog_cycles = cycle + slot_count * 7000;
    rb_exact = 0;
    rb_gap_permille = 0;
    place_latency_min = 8;
    place_latency_max = 8;
    for (int slot = 0; slot < slot_count; slot++) begin
      drain("before the late unique blocks", 20000);
      wait_cycles(16);
      pass_ready_permille = 0;
      desc_hold = 1;
      idx = next_idx;

      // Fill the slots below, with their read-backs over
      rb_latency_min = 40;
      rb_latency_max = 40;
      for (int index = 0; index < slot; index++)
        send(filler_item(bases));
      wait_accepted(idx + slot);
      while (read_expect.size() > 0 || memory_busy)
        @(posedge clk);

      // Older block in this slot, then free the slots below
      rb_latency_min = 700;
      rb_latency_max = 700;
      bases[0] = differ_last(bases[0]);
      bases[1] = differ_last(bases[1]);
      older = idx + slot;
      send(make_item(bases[0]));
      wait_accepted(older + 1);
      release_descriptors(slot);
      wait_cycles(16);

      // Two blocks for the pass-through around the younger one
      younger = older + 2;
      send(unique_item());
      send(make_item(bases[1]));
      send(unique_item());
      wait_accepted(older + 4);
      while (read_expect.size() > 0 || memory_busy)
        @(posedge clk);
      wait_cycles(40);
      pass_ready_permille = 1000;
      desc_hold = 0;
      drain("late unique blocks", 20000);
      expect_outcome(records[older], FLAG_MISMATCH, 32'hFFFF_FFFF, $sformatf("older block in slot %0d", slot));
      expect_outcome(records[younger], FLAG_MISMATCH, 32'hFFFF_FFFF, "younger block");
      expect_passed_before(older, younger, $sformatf("older late unique block in slot %0d", slot));
    end
  endtask

  // A block with a framing error in every slot, held before its pass-through
  // while every other slot is taken again
  task automatic framing_every_slot();
    content_t stored [$];
    item_t item;
    int idx;
    int count;
    note("a block with a framing error in each slot while the other slots turn over");
    store_fresh(24, stored);
    watchdog_cycles = cycle + 16 * 6000;
    rb_latency_min = 40;
    rb_latency_max = 100;
    for (int slot = 0; slot < slot_count; slot++) begin
      drain("before the framing case", 20000);
      count = rand_range(1, 126);
      item = framing_item(KIND_SHORT, count);
      if (slot % 2 == 1) begin
        item.kind = KIND_OVERLONG;
        item.beats = BEATS;
        item.discard = count % 3 + 1;
      end
      pass_ready_permille = 0;
      desc_hold = 1;
      idx = next_idx;
      for (int index = 0; index < slot; index++)
        send(filler_item());
      send(item);
      wait_accepted(idx + slot + 1);
      release_descriptors(slot);
      for (int index = 0; index < slot_count - 1; index++)
        send(filler_item());
      wait_accepted(idx + slot + SLOTS);
      wait_cycles(200);
      pass_ready_permille = 1000;
      desc_hold = 0;
      drain("framing error with the slots turned over", 20000);
    end
  endtask

  // Touches from every slot in an aged bucket. After one insert past a full
  // bucket only way 0 is young, so a way whose touch is lost is the next one
  // replaced.
  task automatic touch_every_slot();
    content_t fill [WAYS];
    int bank;
    int bucket;
    int first;
    bit [31:0] value;
    note("touches of 15 ways of an aged bucket, one from each slot");
    watchdog_cycles = cycle + 2 * 16000;
    rb_latency_min = 8;
    rb_latency_max = 24;
    place_latency_min = 1;
    place_latency_max = 4;
    for (int round = 0; round < 2; round++) begin
      drain("before the touches", 20000);
      bank = round;
      bucket = -1;
      for (int candidate = 0; candidate < BUCKETS && bucket < 0; candidate++)
        if (!index_ways[bank][candidate][0].valid)
          bucket = candidate;
      if (bucket < 0)
        bench_fail("stimulus: no empty bucket for the touches");
      for (int way = 0; way < way_count; way++) begin
        value = rand32();
        fill[way] = forge_content(rand32(), bucket_crc(bank, bucket, {value[17:0], 4'(way)}));
        send_in_bucket(fill[way], 0, 0);
      end
      value = rand32();
      send_in_bucket(forge_content(rand32(), bucket_crc(bank, bucket, {value[17:0], 4'hA} ^ 22'h2A_AAA0)), 0, 0);
      drain("aged bucket", 20000);

      // One touch per slot, in way order from slot 0, or in reverse from slot 1
      desc_hold = 1;
      first = next_idx;
      if (round == 1)
        send(unique_item());
      for (int way = 1; way < way_count; way++)
        send(make_item(fill[round == 0 ? way : WAYS - way]));
      wait_accepted(first + WAYS - 1 + round);
      desc_hold = 0;
      drain("touches from every slot", 20000);

      // The next insert takes way 0 only if every touch was applied
      value = rand32();
      first = next_idx + 1;
      send_in_bucket(forge_content(rand32(), bucket_crc(bank, bucket, {value[17:0], 4'h5} ^ 22'h15_5550)), 0, 0);
      for (int way = 1; way < way_count; way++)
        send_in_bucket(fill[way], 0, 0);
      drain("copies of the touched ways", 20000);
      for (int way = 1; way < way_count; way++)
        expect_outcome(records[first + way - 1], FLAG_DUPLICATE, 32'hFFFF_FFFF, $sformatf("touched way %0d", way));
    end
  endtask

  // Two inserts of one bank queued behind a third, the older in slot 0 and
  // the younger in slot K, so both wait for the same free cycle of the bank
  task automatic insert_order();
    item_t first_insert;
    item_t older_insert;
    item_t younger_insert;
    int bank;
    int idx;
    int released;
    int positions [3];
    note("two inserts of one bank that wait for the same cycle, from slot 0 and from each other slot");
    watchdog_cycles = cycle + 15 * 9000;
    pass_ready_permille = 1000;
    desc_ready_permille = 1000;
    rb_arready_permille = 1000;
    rb_gap_permille = 0;
    rb_latency_min = 40;
    rb_latency_max = 100;
    place_latency_min = 1;
    place_latency_max = 1;
    for (int slot = 1; slot < slot_count; slot++) begin
      drain("before the inserts", 20000);
      bank = rand_range(0, 3);
      first_insert = bank_item(bank);
      older_insert = bank_item(bank);
      younger_insert = bank_item(bank);
      place_hold_until = 1 << 30;
      desc_hold = 1;
      idx = next_idx;

      // Fillers and the first insert, then free slot 0 (and 1)
      send(filler_item());
      if (slot == 1)
        send(filler_item());
      positions[0] = idx + 1 + (slot == 1);
      send(first_insert);
      for (int index = 2; index < slot; index++)
        send(filler_item());
      released = slot == 1 ? 2 : 1;
      wait_accepted(positions[0] + 1 + (slot > 2 ? slot - 2 : 0));
      release_descriptors(released);

      // Let the freed slots show as free before the next first beat
      wait_cycles(16);
      positions[1] = next_idx + source_queue.size();
      send(older_insert);
      positions[2] = positions[1] + 1;
      send(younger_insert);
      wait_accepted(positions[2] + 1);

      // Return the three placements back to back
      while (passes_done < passes_expected || pass_busy)
        @(posedge clk);
      wait_cycles(20);
      place_hold_until = 0;
      desc_hold = 0;
      drain("inserts in one bank", 20000);
      idx = next_idx;
      for (int index = 0; index < 3; index++)
        send(copy_of(records[positions[index]]));
      drain("copies of the inserted blocks", 20000);
      for (int index = 0; index < 3; index++)
        expect_outcome(records[idx + index], FLAG_DUPLICATE, records[positions[index]].block,
                       $sformatf("copy of insert %0d with slots 0 and %0d", index, slot));
    end
  endtask

  task automatic verify_directed(string what);
    case (what)
      "workload": check_throughput();
      "duplicate": hold_every_slot();
      "stale_run": stale_cases();
      "rb_errors": reprobe_every_pair();
      "reuse": reprobe_two_targets();
      "unique": begin
        lone_mismatches();
        late_unique_order();
      end
      "framing": framing_every_slot();
      "aging": touch_every_slot();
      "backpressure": insert_order();
      default: ;
    endcase
  endtask

  bit phase_wanted = 0;
  bit phase_done = 0;
  string phase_run;

  task automatic finish_run(string what);
    verify_directed(what);
    drain(what, 30000);
    check_registers(what);
    note($sformatf("%0d blocks, %0d descriptors, %0d pass-throughs, %0d placements, %0d read-backs", next_idx,
                   descriptors_done, passes_done, placements_done, u_memory.bursts));

    // Hand over to the FORCE_UNIQUE phase of this run
    // The phases run in a process of their own, because Verilator copies a
    // task into every call site and finish_run has many.
    if (!phase_wanted) begin
      phase_run = what;
      phase_wanted = 1;
      wait (phase_done);
    end
    $display("BENCH PASS");
    finished = 1;
    $finish;
  endtask

  // Let a number of held descriptors go, then hold the rest again
  task automatic release_descriptors(int count);
    int target;
    target = descriptors_done + count;
    desc_hold = 0;
    while (descriptors_done < target)
      @(posedge clk);
    desc_hold = 1;
    if (descriptors_done != target)
      bench_fail("stimulus: more descriptors left than were released");
  endtask

  // Mixed traffic, for runs that do not measure
  function automatic item_t mixed_item(int unique_pct, int duplicate_pct, int differ_pct, int framing_pct,
                                       int fault_pct);
    item_t item;
    bit found;
    int roll;
    int count;
    int kind;
    roll = rand_range(0, 99);
    if (roll < unique_pct)
      item = unique_item();
    else if (roll < unique_pct + duplicate_pct)
      item = stored_item(0, found);
    else if (roll < unique_pct + duplicate_pct + differ_pct)
      item = stored_item(1, found);
    else if (roll < unique_pct + duplicate_pct + differ_pct + framing_pct) begin
      count = rand_range(1, 127);
      kind = rand_range(KIND_SHORT, KIND_OVERLONG);
      item = framing_item(kind, kind == KIND_SHORT ? count : count % 20 + 1);
    end
    else begin
      item = stored_item(0, found);
      if (found && fault_pct > 0)
        item.fault = chance(500) ? FAULT_SLVERR_FIRST : FAULT_SLVERR_LAST;
    end
    return item;
  endfunction

  //--------------------------------------------------------------------------
  // workload: sustained mix at the worst-case latencies
  task automatic run_workload();
    int blocks;
    int window;
    int first;
    int last;
    int kinds [3];
    real mean;
    item_t item;
    bit found;
    int roll;
    kinds = '{0, 0, 0};
    blocks = 192;
    window = 32;
    void'($value$plusargs("blocks=%d", blocks));
    watchdog_cycles = 12000 + blocks * 200;
    rb_exact = 1;
    rb_latency_min = 1500;
    rb_latency_max = 1500;
    rb_gap_permille = 20;
    place_latency_min = 128;
    place_latency_max = 128;
    power_up();
    start_engine(40'h3A_7C40_0000);
    note("sustained workload: read-backs at 1,500 cycles, placements at 128 cycles, outputs always ready");

    for (int count = 0; count < blocks; count++) begin
      wait_queue_room();
      roll = rand_range(0, 99);
      if (count < 16 || roll < 40) begin
        item = unique_item();
        kinds[0]++;
      end else if (roll >= 75) begin
        item = stored_item(1, found);
        kinds[found ? 2 : 0]++;
      end else begin
        item = stored_item(0, found);
        kinds[found ? 1 : 0]++;
      end
      send(item);
      if (count % 32 == 31)
        note($sformatf("queued %0d of %0d blocks", count + 1, blocks));
    end
    drain("workload", 20000);

    first = accept_times[window];
    last = accept_times[blocks - 1];
    mean = real'(last - first) / real'(blocks - 1 - window);
    note($sformatf("mix: %0d unique, %0d duplicate, %0d tag hits that differ at the last beat", kinds[0], kinds[1],
                   kinds[2]));
    note($sformatf("read-back latency %0d to %0d cycles over %0d bursts, %0d exactly %0d", u_memory.latency_min,
                   u_memory.latency_max, u_memory.bursts, u_memory.bursts_exact, rb_latency_min));
    note($sformatf("placement latency %0d to %0d cycles, %0d placements later than planned", u_ftl.latency_min,
                   u_ftl.latency_max, u_ftl.late));
    note($sformatf("blocks %0d to %0d accepted from cycle %0d to %0d", window, blocks - 1, first, last));
    $display("FIGURE cycles_per_block %0.2f", mean);
    $display("FIGURE readback_cycles %0d", u_memory.latency_min);
    $display("FIGURE sustained_start_ns %0.1f", (first - 0.5) * period_ns);
    $display("FIGURE sustained_end_ns %0.1f", (last - 0.5) * period_ns);
    finish_run("workload");
  endtask

  //--------------------------------------------------------------------------
  // unique: every block new
  task automatic run_unique();
    item_t item;
    int first;
    int idx;
    watchdog_cycles = 40000;
    place_latency_min = 1;
    place_latency_max = 200;
    rb_latency_min = 40;
    rb_latency_max = 200;
    power_up();
    start_engine(40'h00_0000_0000);
    for (int count = 0; count < 48; count++) begin
      wait_queue_room();
      item = unique_item();
      if (count == 5)
        item.lba = 48'hFFFF_FFFF_FFFF;
      if (count == 6)
        item.lba = 48'h0;
      if (count == 24) begin
        place_corrupt_seq = 1;
        note("next placement returns a wrong seq");
      end
      send(item);
    end
    drain("unique stream", 20000);
    if (!error_place_seq)
      bench_fail("the placement with a wrong seq was not returned");
    check_registers("unique stream");
    csr_write(REG_ERROR, 32'h1);
    error_place_seq = 0;

    // Hold pass_tready low until every slot waits. The pass-through must
    // then take the waiting blocks oldest first.
    note("pass_tready low while 16 blocks wait, then released");
    pass_ready_permille = 0;
    first = next_idx;
    for (int count = 0; count < 16; count++)
      send(unique_item());
    while (next_idx < first + 16)
      @(posedge clk);
    wait_cycles(400);
    pass_ready_permille = 1000;
    drain("blocks behind a stalled pass-through", 20000);

    // Again with the lowest slot younger than the blocks in the pass-through
    note("pass_tready low again, with slot 0 taken after the two blocks that the pass-through holds");
    pass_ready_permille = 0;
    desc_hold = 1;
    idx = next_idx;
    send(framing_item(KIND_SHORT, 1));
    send(unique_item());
    send(unique_item());
    while (next_idx < idx + 3)
      @(posedge clk);
    desc_hold = 0;
    for (int count = 0; count < 14; count++)
      send(unique_item());
    while (next_idx < idx + 17)
      @(posedge clk);
    wait_cycles(400);
    pass_ready_permille = 1000;
    drain("second stalled pass-through", 20000);

    // The index holds every block of the first stall. Held descriptors keep
    // the copies in all 16 slots, so each compare runs while younger blocks
    // arrive.
    note("a copy of each block of the first stall, with descriptors held");
    desc_hold = 1;
    idx = next_idx;
    for (int count = 0; count < 16; count++)
      send(copy_of(records[first + count]));
    while (next_idx < idx + 16)
      @(posedge clk);
    wait_cycles(600);
    desc_hold = 0;
    drain("copies", 20000);
    for (int count = 0; count < 16; count++)
      expect_outcome(records[idx + count], FLAG_DUPLICATE, records[first + count].block, "copy of a stalled block");

    // Two blocks that turn unique after a failed compare wait behind two
    // blocks that the stalled pass-through holds, and the older must leave
    // first. Only the oldest waiting block tells the second oldest apart, so
    // each stall tests one pair of slots: 0 before 2, then 2 before 4.
    note("two late unique blocks waiting, in slots 0 and 2, then in slots 2 and 4");
    rb_latency_min = 1000;
    rb_latency_max = 1000;
    for (int count = 0; count < 4; count++)
      send(unique_item());
    drain("stored blocks", 20000);
    first = next_idx - 4;
    for (int pair = 0; pair < 2; pair++) begin
      pass_ready_permille = 0;
      desc_hold = 1;
      idx = next_idx;
      if (pair == 1) begin
        send(framing_item(KIND_SHORT, 1));
        send(framing_item(KIND_SHORT, 1));
      end
      send(make_item(differ_last(records[first + 2 * pair].content)));
      send(unique_item());
      send(make_item(differ_last(records[first + 2 * pair + 1].content)));
      send(unique_item());
      while (next_idx < idx + 4 + 2 * pair)
        @(posedge clk);
      wait_cycles(1600);
      desc_hold = 0;
      pass_ready_permille = 1000;
      drain("late unique blocks", 20000);
      expect_outcome(records[idx + 2 * pair], FLAG_MISMATCH, 32'hFFFF_FFFF, "older late unique block");
      expect_outcome(records[idx + 2 * pair + 2], FLAG_MISMATCH, 32'hFFFF_FFFF, "younger late unique block");
      expect_passed_before(idx + 2 * pair, idx + 2 * pair + 2, "older late unique block");
    end
    finish_run("unique");
  endtask

  //--------------------------------------------------------------------------
  // duplicate: every block a copy of a stored one, read data with gaps
  task automatic run_duplicate();
    item_t item;
    item_t previous;
    bit found;
    int roll;
    int idx;
    watchdog_cycles = 40000;
    rb_latency_min = 48;
    rb_latency_max = 600;
    rb_gap_permille = 150;
    rb_arready_permille = 700;
    place_latency_min = 1;
    place_latency_max = 64;
    next_number = 28'h000_00F0;
    power_up();
    start_engine(40'hFF_FFF0_0000);
    note("cache base just below 2^40, so the read-back address wraps");
    for (int count = 0; count < 16; count++) begin
      wait_queue_room();
      send(unique_item());
    end
    drain("stored blocks", 20000);
    note("stored 16 blocks, now 64 duplicates");
    for (int count = 0; count < 64; count++) begin
      wait_queue_room();
      roll = rand_range(0, 999);
      if (count > 0 && roll < 250) begin
        item = make_item(previous.content);
        item.group_ok = 1;
      end else begin
        item = stored_item(0, found);
        if (!found)
          bench_fail("stimulus: no stored block free to duplicate");
      end
      previous = item;
      send(item);
    end
    drain("duplicate stream", 30000);
    if (counts[CNT_DUPLICATES] != 64)
      bench_fail($sformatf("%0d of 64 duplicates predicted", counts[CNT_DUPLICATES]));

    // Copies right behind a new block are held until its insert
    note("six new blocks, each followed at once by two copies");
    idx = next_idx;
    for (int count = 0; count < 6; count++) begin
      item = unique_item();
      send(item);
      item.group_ok = 1;
      send(item);
      send(item);
    end
    drain("copies behind new blocks", 20000);
    for (int count = 0; count < 6; count++) begin
      expect_outcome(records[idx + 3 * count], 16'h0, 32'hFFFF_FFFF, "new block");
      expect_outcome(records[idx + 3 * count + 1], FLAG_DUPLICATE, records[idx + 3 * count].block,
                     "copy held behind a new block");
      expect_outcome(records[idx + 3 * count + 2], FLAG_DUPLICATE, records[idx + 3 * count].block,
                     "second copy");
    end
    finish_run("duplicate");
  endtask

  //--------------------------------------------------------------------------
  // stale_run: same-CRC blocks in flight that hit a stale entry
  task automatic send_group(content_t contents [$], output int first_idx);
    item_t item;
    wait_queue_room();
    drain("before the group", 20000);
    first_idx = next_idx;
    foreach (contents[index]) begin
      item = make_item(contents[index]);
      item.group_ok = 1;
      queue_item(item);
    end
    drain("group", 30000);
  endtask

  task automatic run_stale_run();
    record_t stored [3];
    record_t pair_base [15];
    record_t record;
    record_t first;
    content_t contents [$];
    item_t item;
    int idx;
    watchdog_cycles = 50000;
    rb_exact = 1;
    rb_latency_min = 1500;
    rb_latency_max = 1500;
    place_latency_min = 64;
    place_latency_max = 64;
    power_up();
    start_engine(40'h01_2340_0000);
    for (int index = 0; index < 3; index++)
      send_alone(unique_item(), stored[index]);

    // Eight equal blocks against a stale entry
    note("eight equal blocks whose CRC hits a stored block with other data");
    contents.delete();
    for (int index = 0; index < 8; index++)
      contents.push_back(differ_last(stored[0].content));
    send_group(contents, idx);
    first = records[idx];
    expect_outcome(first, FLAG_MISMATCH, 32'hFFFF_FFFF, "first of eight");
    for (int index = 1; index < 8; index++)
      expect_outcome(records[idx + index], FLAG_DUPLICATE | FLAG_MISMATCH | FLAG_REPROBED, first.block,
                     "later of eight");

    // Three blocks: two different contents, then a copy of the second
    note("three blocks: P and Q differ from the stored block and from each other, then Q again");
    contents.delete();
    contents.push_back(differ_last(stored[1].content));
    contents.push_back(differ_first(stored[1].content));
    contents.push_back(differ_first(stored[1].content));
    send_group(contents, idx);
    expect_outcome(records[idx], FLAG_MISMATCH, 32'hFFFF_FFFF, "P");
    expect_outcome(records[idx + 1], FLAG_MISMATCH | FLAG_REPROBED, 32'hFFFF_FFFF, "Q");
    expect_outcome(records[idx + 2], FLAG_DUPLICATE | FLAG_MISMATCH | FLAG_REPROBED, records[idx + 1].block,
                   "second Q");

    // A true duplicate between two equal blocks that differ
    note("C' then C then C' against stored C");
    contents.delete();
    contents.push_back(differ_last(stored[2].content));
    contents.push_back(stored[2].content);
    contents.push_back(differ_last(stored[2].content));
    send_group(contents, idx);
    expect_outcome(records[idx], FLAG_MISMATCH, 32'hFFFF_FFFF, "C'");
    expect_outcome(records[idx + 1], FLAG_DUPLICATE, stored[2].block, "C");
    expect_outcome(records[idx + 2], FLAG_DUPLICATE | FLAG_MISMATCH | FLAG_REPROBED, records[idx].block,
                   "second C'");

    // Pairs against stale entries with descriptors held, so that the pairs
    // take every slot. Placements come late, so each second block waits for
    // its first block's insert before it probes again. A last block, two
    // cycles late and so in another start bank, arrives before the last
    // second probe.
    note("pairs of equal blocks against stale entries, one pass on even and one on odd first slots");
    rb_exact = 0;
    rb_latency_min = 200;
    rb_latency_max = 300;
    place_latency_min = 300;
    place_latency_max = 300;
    for (int index = 0; index < 15; index++)
      send(unique_item());
    drain("stored blocks for the pairs", 20000);
    for (int index = 0; index < 15; index++)
      pair_base[index] = records[next_idx - 15 + index];
    for (int pass = 0; pass < 2; pass++) begin
      desc_hold = 1;
      idx = next_idx;
      if (pass == 1)
        send(unique_item());
      for (int pair = pass * 8; pair < pass * 7 + 8; pair++) begin
        contents.delete();
        contents.push_back(differ_last(pair_base[pair].content));
        contents.push_back(differ_last(pair_base[pair].content));
        foreach (contents[index]) begin
          item = make_item(contents[index]);
          item.group_ok = 1;
          queue_item(item);
        end
      end
      if (pass == 1) begin
        while (next_idx < idx + 15 || source_busy)
          @(posedge clk);
        wait_cycles(2);
        send(unique_item());
      end
      while (source_queue.size() > 0 || source_busy || placements_done < passes_expected)
        @(posedge clk);
      desc_hold = 0;
      drain("pairs", 30000);
      for (int pair = 0; pair < 8 - pass; pair++) begin
        first = records[idx + pass + 2 * pair];
        expect_outcome(first, FLAG_MISMATCH, 32'hFFFF_FFFF, "first of a pair");
        expect_outcome(records[idx + pass + 2 * pair + 1], FLAG_DUPLICATE | FLAG_MISMATCH | FLAG_REPROBED,
                       first.block, "second of a pair");
      end
    end

    // A copy whose first probe leaves after the older block has turned
    // unique but before that block's insert hits the stale entry too
    note("a late copy whose first probe falls between the older block's outcome and its insert");
    rb_latency_min = 40;
    rb_latency_max = 40;
    place_latency_min = 400;
    place_latency_max = 400;
    send_alone(unique_item(), record);
    idx = next_idx;
    item = make_item(differ_last(record.content));
    item.group_ok = 1;
    queue_item(item);
    send(unique_item());
    queue_item(item);
    drain("late copy", 20000);
    expect_outcome(records[idx], FLAG_MISMATCH, 32'hFFFF_FFFF, "older block");
    expect_outcome(records[idx + 2], FLAG_DUPLICATE | FLAG_MISMATCH | FLAG_REPROBED, records[idx].block,
                   "late copy");

    // Slot numbers need not follow age. Fill slots 0 to 14, free 0 to 8 and
    // refill them, put the older block of a pair in slot 15, then free slot 9
    // for the younger one.
    note("a pair whose older block is in slot 15 and whose younger block is in slot 9");
    rb_latency_min = 600;
    rb_latency_max = 600;
    place_latency_min = 64;
    place_latency_max = 64;
    send_alone(unique_item(), record);
    desc_hold = 1;
    idx = next_idx;
    for (int index = 0; index < 15; index++)
      send(unique_item());
    while (next_idx < idx + 15 || placements_done < passes_expected)
      @(posedge clk);
    release_descriptors(9);
    for (int index = 0; index < 9; index++)
      send(unique_item());
    while (next_idx < idx + 24)
      @(posedge clk);
    item = make_item(differ_last(record.content));
    item.group_ok = 1;
    queue_item(item);
    while (next_idx < idx + 25)
      @(posedge clk);
    release_descriptors(1);
    queue_item(item);
    while (next_idx < idx + 26)
      @(posedge clk);
    desc_hold = 0;
    drain("pair across slots 15 and 9", 20000);
    expect_outcome(records[idx + 24], FLAG_MISMATCH, 32'hFFFF_FFFF, "older block in slot 15");
    expect_outcome(records[idx + 25], FLAG_DUPLICATE | FLAG_MISMATCH | FLAG_REPROBED, records[idx + 24].block,
                   "younger block in slot 9");
    finish_run("stale_run");
  endtask

  //--------------------------------------------------------------------------
  // rb_errors: failed read-backs whose tail arrives late
  task automatic run_rb_errors();
    record_t stored [10];
    record_t record;
    content_t contents [$];
    item_t item;
    bit found;
    int idx;
    int late_idx;
    watchdog_cycles = 40000;
    rb_latency_min = 100;
    rb_latency_max = 400;
    rb_gap_permille = 50;
    rb_late_tail = 1400;
    place_latency_min = 2;
    place_latency_max = 60;
    power_up();
    start_engine(40'h7F_0000_0000);
    for (int index = 0; index < 10; index++)
      send(unique_item());
    drain("stored blocks", 20000);
    for (int index = 0; index < 10; index++)
      stored[index] = records[index];

    // Beat 0 fails, beats 1 to 127 come 1,400 cycles later
    note("SLVERR on beat 0 and a difference in beat 0, each with the rest of the burst late");
    late_idx = next_idx;
    item = copy_of(stored[0]);
    item.fault = FAULT_SLVERR_FIRST | FAULT_LATE_TAIL;
    send(item);
    item = make_item(differ_first(stored[1].content));
    item.fault = FAULT_LATE_TAIL;
    send(item);

    // Slots turn over while the two bursts wait
    for (int count = 0; count < 24; count++) begin
      wait_queue_room();
      if (count % 3 == 2) begin
        item = copy_of(stored[2 + count % 4]);
        item.group_ok = 1;
      end else begin
        item = unique_item();
      end
      send(item);
    end

    // Other positions and kinds of fault
    item = copy_of(stored[6]);
    item.fault = FAULT_SLVERR_LAST;
    send(item);
    item = copy_of(stored[7]);
    item.fault = FAULT_SLVERR_MIDDLE;
    send(item);
    item = copy_of(stored[8]);
    item.fault = FAULT_CORRUPT_FIRST;
    send(item);
    item = copy_of(stored[9]);
    item.fault = FAULT_CORRUPT_FIRST | FAULT_SLVERR_FIRST;
    send(item);
    drain("faulted read-backs", 30000);
    expect_outcome(records[late_idx], FLAG_READ_ERROR, 32'hFFFF_FFFF, "SLVERR on beat 0");
    expect_outcome(records[late_idx + 1], FLAG_MISMATCH, 32'hFFFF_FFFF, "difference in beat 0");

    // The new entries now hold
    send(copy_of(stored[0]));
    send(copy_of(stored[8]));
    drain("copies after the errors", 20000);
    expect_outcome(records[next_idx - 2], FLAG_DUPLICATE, records[late_idx].block, "copy after SLVERR");

    // A failed read then a re-probe that also fails
    note("an error on the first read-back, then a re-probe against a block that differs");
    rb_exact = 1;
    rb_latency_min = 1500;
    rb_gap_permille = 0;
    send_alone(unique_item(), record);
    wait_queue_room();
    drain("before the pair", 20000);
    idx = next_idx;
    item = make_item(differ_last(record.content));
    item.group_ok = 1;
    queue_item(item);
    item = copy_of(record);
    item.group_ok = 1;
    item.fault = FAULT_SLVERR_FIRST;
    queue_item(item);
    drain("pair", 30000);
    expect_outcome(records[idx + 1], FLAG_READ_ERROR | FLAG_MISMATCH | FLAG_REPROBED, 32'hFFFF_FFFF,
                   "error then re-probe");
    finish_run("rb_errors");
  endtask

  //--------------------------------------------------------------------------
  // framing: short and overlong blocks among normal ones
  task automatic run_framing();
    record_t stored [2];
    record_t record;
    item_t item;
    int idx;
    int start;
    watchdog_cycles = 30000;
    rb_latency_min = 40;
    rb_latency_max = 200;
    place_latency_min = 4;
    place_latency_max = 40;
    power_up();
    start_engine(40'h00_5000_0000);
    send_alone(unique_item(), stored[0]);
    send_alone(unique_item(), stored[1]);

    note("short, overlong and normal blocks back to back");
    send(framing_item(KIND_SHORT, 1));
    send(copy_of(stored[0]));
    send(framing_item(KIND_SHORT, 50));
    send(framing_item(KIND_OVERLONG, 1));
    send(unique_item());
    send(framing_item(KIND_SHORT, 127));
    item = framing_item(KIND_OVERLONG, 37);
    item.gap_permille = 300;
    send(item);

    // Overlong copy of a stored block: never probed
    item = copy_of(stored[1]);
    item.kind = KIND_OVERLONG;
    item.discard = 3;
    send(item);
    send(copy_of(stored[1]));
    send(unique_item());
    item = framing_item(KIND_SHORT, 2);
    item.gap_permille = 500;
    send(item);
    drain("framing mix", 20000);

    // Discarded beats are taken with ENABLE at 0
    note("discarded beats with CTRL.ENABLE cleared");
    item = framing_item(KIND_OVERLONG, -1);
    send(item);
    while (!u_source.discarding)
      @(posedge clk);
    csr_write(REG_CTRL, 32'h0);
    start = cycle + 8;
    u_source.send_raw(start, 0);
    u_source.send_raw(start + 1, 0);
    u_source.send_raw(start + 4, 0);
    u_source.send_raw(start + 5, 1);
    wait_cycles(20);
    if (u_source.discarding)
      bench_fail("discard phase did not end at TLAST");

    // No block starts while disabled
    idx = next_idx;
    send(unique_item());
    wait_cycles(300);
    if (next_idx != idx)
      bench_fail("a block was accepted with CTRL.ENABLE at 0");
    csr_write(REG_CTRL, 32'h1);
    drain("block after enable", 20000);
    finish_run("framing");
  endtask

  //--------------------------------------------------------------------------
  // backpressure: random stalls on every port
  task automatic run_backpressure();
    item_t item;
    watchdog_cycles = 60000;
    pass_ready_permille = 500;
    desc_ready_permille = 400;
    place_latency_min = 0;
    place_latency_max = 400;
    rb_latency_min = 20;
    rb_latency_max = 900;
    rb_gap_permille = 200;
    rb_arready_permille = 600;
    u_csr.ready_delay_max = 3;
    power_up();
    start_engine(40'h12_3456_7000);
    for (int count = 0; count < 12; count++)
      send(unique_item());
    for (int count = 0; count < 84; count++) begin
      wait_queue_room();
      item = mixed_item(35, 30, 15, 10, 10);
      item.gap_permille = 30;
      send(item);

      // Hold descriptors, then let them go back to back
      if (count % 28 == 20) begin
        desc_hold = 1;
        wait_cycles(600);
        desc_hold = 0;
      end
      if (count % 16 == 15)
        note($sformatf("queued %0d blocks", count + 13));
    end
    drain("backpressure", 40000);
    note($sformatf("longest run of back-to-back descriptors: %0d", u_desc.longest_run));
    finish_run("backpressure");
  endtask

  //--------------------------------------------------------------------------
  // aging: replacement order in one bucket
  function automatic bit [31:0] bucket_crc(int bank, int bucket, int tag);
    bit [31:0] crc;
    crc[1:0] = bank;
    crc[9:2] = bucket;
    crc[31:10] = tag;
    return crc;
  endfunction

  // Queue a block that waits for every earlier block of its bucket
  task automatic send_in_bucket(content_t content, bit fixed, bit [31:0] block);
    item_t item;
    item = make_item(content);
    item.bucket_alone = 1;
    item.fixed_block = fixed;
    item.block = block;
    send(item);
  endtask

  task automatic expect_range(int first, int count, bit [15:0] flags, string what);
    for (int idx = first; idx < first + count; idx++)
      expect_outcome(records[idx], flags, 32'hFFFF_FFFF, what);
  endtask

  // Return the first held placement this many cycles before the probed
  // copy's last beat. It puts seven of the fourteen inserts ahead of the probe.
  localparam int PLACE_LEAD = 3;

  task automatic run_aging();
    content_t fill [4][2][WAYS];
    bit [31:0] number [4][2][WAYS];
    content_t extra [4][WAYS];
    bit [21:0] tags [4][WAYS];
    int bucket [4][2];
    int touched [4][3];
    content_t near [5];
    int probe_bucket;
    int idx;
    bit [21:0] tag;
    bit [31:0] value;
    int first;
    int position;
    int count;
    watchdog_cycles = 90000;
    rb_latency_min = 8;
    rb_latency_max = 24;
    place_latency_min = 1;
    place_latency_max = 4;
    power_up();
    start_engine(40'h00_0800_0000);

    // Two buckets per bank. Way k of the second holds the complement of the
    // first one's tag and block number, so every bit of every way is seen at
    // both values.
    for (int bank = 0; bank < 4; bank++) begin
      bucket[bank][0] = rand_range(0, 255);
      bucket[bank][1] = (bucket[bank][0] + rand_range(1, 255)) % 256;
      for (int way = 0; way < WAYS; way++) begin
        value = rand32();
        tag = {value[17:0], 4'(way)};
        tags[bank][way] = tag;
        fill[bank][0][way] = forge_content(rand32(), bucket_crc(bank, bucket[bank][0], tag));
        fill[bank][1][way] = forge_content(rand32(), bucket_crc(bank, bucket[bank][1], ~tag));
        value = rand32();
        number[bank][0][way] = {value[31:28], 28'(rand_range(28'h100_0000, 28'hEFF_FFFF))};
        number[bank][1][way] = ~number[bank][0][way];
      end
    end

    // Fill every way, the first tag of a bucket in way 0
    note("every way of two buckets in each bank, filled in way order");
    first = next_idx;
    for (int way = 0; way < WAYS; way++)
      for (int bank = 0; bank < 4; bank++)
        for (int half = 0; half < 2; half++)
          send_in_bucket(fill[bank][half][way], 1, number[bank][half][way]);
    drain("filling the buckets", 30000);
    expect_range(first, 8 * WAYS, 16'h0, "filling the buckets");

    // A hit on every way, the first tag after 15 other inserts included
    note("a copy of every way, so every way hits and is touched");
    first = next_idx;
    for (int way = 0; way < WAYS; way++)
      for (int bank = 0; bank < 4; bank++)
        for (int half = 0; half < 2; half++)
          send_in_bucket(fill[bank][half][way], 0, 0);
    drain("copies of every way", 30000);
    for (int way = 0; way < WAYS; way++)
      for (int bank = 0; bank < 4; bank++)
        for (int half = 0; half < 2; half++) begin
          position = first + way * 8 + bank * 2 + half;
          expect_outcome(records[position], FLAG_DUPLICATE, number[bank][half][way], "copy of a filled way");
        end

    // One more insert ages the bucket and replaces way 0. Touched ways then
    // outlive the inserts that follow, and untouched ones leave in way order.
    note("first bucket of each bank: one insert, three touches, 12 inserts, then a copy of every first tag");
    for (int bank = 0; bank < 4; bank++) begin
      touched[bank][0] = 1;
      touched[bank][1] = rand_range(2, 8);
      touched[bank][2] = rand_range(9, 15);
      for (int index = 0; index < WAYS; index++) begin
        tag = tags[bank][index] ^ 22'h30_0000;
        extra[bank][index] = forge_content(rand32(), bucket_crc(bank, bucket[bank][0], tag));
      end
    end
    first = next_idx + 4 * 16;
    for (int bank = 0; bank < 4; bank++)
      send_in_bucket(extra[bank][0], 0, 0);
    for (int index = 0; index < 3; index++)
      for (int bank = 0; bank < 4; bank++)
        send_in_bucket(fill[bank][0][touched[bank][index]], 0, 0);
    for (int index = 1; index < 13; index++)
      for (int bank = 0; bank < 4; bank++)
        send_in_bucket(extra[bank][index], 0, 0);
    for (int way = 0; way < WAYS; way++)
      for (int bank = 0; bank < 4; bank++)
        send_in_bucket(fill[bank][0][way], 0, 0);
    drain("aging the buckets", 40000);
    for (int bank = 0; bank < 4; bank++) begin
      expect_outcome(records[first + bank], 16'h0, 32'hFFFF_FFFF, "first tag after 16 other inserts");
      count = 0;
      for (int way = 1; way < WAYS; way++) begin
        position = first + way * 4 + bank;
        if (way == touched[bank][0] || way == touched[bank][1] || way == touched[bank][2]) begin
          expect_outcome(records[position], FLAG_DUPLICATE, number[bank][0][way], "touched way after 12 inserts");
          count++;
        end
      end
      if (count != 3)
        bench_fail("stimulus: touched ways not found");
    end
    expect_outcome(records[first + 4 * 2 + 0], touched[0][1] == 2 ? FLAG_DUPLICATE : 16'h0, 32'hFFFF_FFFF,
                   "untouched way 2");

    // A probe between two inserts of its bank. Fourteen placements are held
    // and then returned in consecutive cycles around the last beat of a copy
    // whose entry is in way 4. The inserts take the bank one at a time, and
    // the probe goes between two of them in consecutive cycles.
    for (int bank = 0; bank < 4; bank++) begin
      note($sformatf("bank %0d: a probe of way 4 between inserts of other buckets", bank));
      probe_bucket = (bucket[bank][0] + 128) % 256;
      if (probe_bucket == bucket[bank][1])
        probe_bucket = (probe_bucket + 64) % 256;
      for (int way = 0; way < 5; way++) begin
        tag = tags[bank][way] ^ 22'h15_5555;
        near[way] = forge_content(rand32(), bucket_crc(bank, probe_bucket, tag));
        send_in_bucket(near[way], 0, 0);
      end
      drain("entries of the probed bucket", 20000);
      idx = next_idx;
      for (int count = 0; count < 14; count++) begin
        value = rand32();
        send(make_item(forge_content(rand32(), bucket_crc(bank, (probe_bucket + 1 + count) % 256, value[21:0]))));
      end
      place_hold_until = 1 << 30;
      while (next_idx < idx + 14 || source_busy)
        @(posedge clk);
      send(make_item(near[4]));
      while (next_idx < idx + 15)
        @(posedge clk);
      place_hold_until = accept_times[accept_times.size() - 1] + BEATS - 1 - PLACE_LEAD;
      drain("probe between inserts", 20000);
      place_hold_until = 0;
      expect_outcome(records[idx + 14], FLAG_DUPLICATE, records[idx - 1].block, "probe between inserts");
    end
    finish_run("aging");
  endtask

  //--------------------------------------------------------------------------
  // ecc: soft errors in the index macros
  // The SRAM model takes no instance name. Each index SRAM learns its bank
  // and number from a survey of one filled bucket, whose rows the model
  // index predicts, so a request finds the same SRAM in the RTL and in a
  // netlist.
  task automatic survey_index_rams(int bucket);
    way_t entry;
    int identity;
    wait_cycles(64);
    sram_fault_pkg::survey_row = bucket;
    sram_fault_pkg::survey_words.delete();
    sram_fault_pkg::survey_hits.delete();
    for (int bank = 0; bank < 4; bank++)
      for (int ram = 0; ram < INDEX_RAMS; ram++) begin
        for (int half = 0; half < 2; half++) begin
          entry = index_ways[bank][bucket][2 * ram + half];
          if (!entry.valid || entry.flips != 0)
            bench_fail($sformatf("stimulus: bank %0d bucket %h way %0d is not a clean entry for the survey", bank,
                                 bucket, 2 * ram + half));
        end
        sram_fault_pkg::survey_words.push_back(index_row(bank, bucket, ram));
        sram_fault_pkg::survey_hits.push_back(0);
      end
    to_drive();
    -> sram_fault_pkg::survey_event;
    #(drive_ns);
    for (int bank = 0; bank < 4; bank++)
      for (int ram = 0; ram < INDEX_RAMS; ram++) begin
        identity = bank * INDEX_RAMS + ram;
        if (sram_fault_pkg::survey_hits[identity] != 1)
          bench_fail($sformatf("survey of bucket %h: %0d SRAMs hold the row of bank %0d index SRAM %0d", bucket,
                               sram_fault_pkg::survey_hits[identity], bank, ram));
      end
    note($sformatf("%0d index SRAMs identified by their rows of bucket %h", 4 * INDEX_RAMS, bucket));
  endtask

  // Flip bits of one way at once. A request that no SRAM takes fails the
  // run, so a lost injection cannot pass as a missed error.
  task automatic flip_way(int bank, int bucket, int way, bit [63:0] pattern);
    logic [127:0] mask;
    int unsigned taken;
    int flips;
    mask = '0;
    mask[(way % 2) * 64 +: 64] = pattern;
    to_drive();
    taken = sram_fault_pkg::fault_taken;
    sram_fault_pkg::fault_target = bank * INDEX_RAMS + way / 2;
    sram_fault_pkg::fault_row = bucket;
    sram_fault_pkg::fault_mask = mask;
    -> sram_fault_pkg::fault_event;
    #(drive_ns);
    if (sram_fault_pkg::fault_taken != taken + 1)
      bench_fail($sformatf("soft error for bank %0d index SRAM %0d row %h was taken by %0d SRAMs", bank, way / 2,
                           bucket, sram_fault_pkg::fault_taken - taken));
    flips = index_ways[bank][bucket][way].flips + $countones(pattern);
    index_ways[bank][bucket][way].flips = flips > 3 ? 2'd3 : 2'(flips);
  endtask

  task automatic flip_bits(int bank, int bucket, int way, int bits);
    bit [63:0] pattern;
    pattern = '0;
    while ($countones(pattern) < bits)
      pattern[rand_range(0, 63)] = 1'b1;
    wait_cycles(64);
    flip_way(bank, bucket, way, pattern);
    note($sformatf("flipped %0d bit(s) of bank %0d bucket %h way %0d", bits, bank, bucket, way));
  endtask

  // Flip the same bits of every way of one bucket in all four banks
  task automatic flip_every_way(int bucket, int bits);
    bit [63:0] pattern [2];

    // Wait out the write-back of the last insert, which can follow its
    // descriptor and would overwrite the flipped row
    wait_cycles(64);
    for (int half = 0; half < 2; half++) begin
      pattern[half] = '0;
      while ($countones(pattern[half]) < bits)
        pattern[half][rand_range(0, 63)] = 1'b1;
    end
    for (int bank = 0; bank < 4; bank++)
      for (int way = 0; way < WAYS; way++)
        flip_way(bank, bucket, way, pattern[way % 2]);
    note($sformatf("flipped %0d bit(s) of every way of bucket %h in every bank", bits, bucket));
  endtask

  // Replace a clean way by another valid codeword, as a multi-bit upset
  // that the code cannot see
  task automatic plant_way(int bank, int bucket, int way, way_t entry);
    way_t old;
    old = index_ways[bank][bucket][way];
    if (old.flips != 0)
      bench_fail($sformatf("stimulus: bank %0d bucket %h way %0d is not clean before a plant", bank, bucket, way));
    entry.flips = 0;
    flip_way(bank, bucket, way, index_codeword(old) ^ index_codeword(entry));
    index_ways[bank][bucket][way] = entry;
  endtask

  // Fill one bucket in every bank, way k of bank b at position 4k + b
  task automatic fill_every_bank(int bucket, output content_t contents [4][WAYS], output int first);
    bit [31:0] value;
    first = next_idx;
    for (int way = 0; way < WAYS; way++)
      for (int bank = 0; bank < 4; bank++) begin
        value = rand32();
        contents[bank][way] = forge_content(rand32(), bucket_crc(bank, bucket, {value[17:0], 4'(way)}));
        send_in_bucket(contents[bank][way], 0, 0);
      end
    drain($sformatf("filled bucket %h of every bank", bucket), 30000);
    expect_range(first, 4 * WAYS, 16'h0, $sformatf("fill of bucket %h", bucket));
  endtask

  // Send one content per bank and check the outcomes
  task automatic send_per_bank(content_t contents [4], bit [15:0] flags, bit [31:0] blocks [4], string what);
    int first;
    first = next_idx;
    for (int bank = 0; bank < 4; bank++)
      send_in_bucket(contents[bank], 0, 0);
    drain(what, 20000);
    for (int bank = 0; bank < 4; bank++)
      expect_outcome(records[first + bank], flags, blocks[bank], $sformatf("%s in bank %0d", what, bank));
  endtask

  // Every tag bit of every way must be corrected. Ways 0 to 14 are planted
  // with tags one bit away from the tag of way 15, and that bit is flipped
  // back, so a way whose correction fails turns into an earlier hit of the
  // copy of way 15. Way 15 gets a flipped tag bit of its own.
  task automatic tag_correction(int bucket);
    content_t contents [4][WAYS];
    content_t copies [4];
    bit [31:0] blocks [4];
    bit [31:0] any [4];
    bit [63:0] pattern;
    bit [21:0] target;
    way_t entry;
    int first;
    int position;
    any = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    note($sformatf("bucket %h of every bank: each tag bit of each way flipped, near tags of way 15 planted",
                   bucket));
    fill_every_bank(bucket, contents, first);
    for (int bank = 0; bank < 4; bank++) begin
      copies[bank] = contents[bank][WAYS - 1];
      blocks[bank] = index_ways[bank][bucket][WAYS - 1].block;
    end

    // One flipped bit per way in six rounds, 24 positions per way over the banks
    for (int round = 0; round < 6; round++) begin
      wait_cycles(64);
      for (int bank = 0; bank < 4; bank++) begin
        target = index_ways[bank][bucket][WAYS - 1].tag;
        for (int way = 0; way < WAYS; way++) begin
          position = (way + 4 * round + bank) % 22;
          if (way < WAYS - 1) begin
            entry = index_ways[bank][bucket][way];
            entry.tag = target ^ (22'h1 << position);
            plant_way(bank, bucket, way, entry);
          end
          flip_way(bank, bucket, way, 64'h1 << position);
        end
      end
      send_per_bank(copies, FLAG_DUPLICATE, blocks, $sformatf("copy of way 15 among near tags, round %0d", round));
    end

    // Two flipped bits in every way. Ways 0 to 14 read as the tag of way 15
    // unless the error is seen, and way 15 keeps its tag, so the copy must
    // miss.
    wait_cycles(64);
    for (int bank = 0; bank < 4; bank++) begin
      target = index_ways[bank][bucket][WAYS - 1].tag;
      for (int way = 0; way < WAYS - 1; way++) begin
        pattern = '0;
        pattern[(way + bank) % 22] = 1'b1;
        pattern[(way + bank + 11) % 22] = 1'b1;
        entry = index_ways[bank][bucket][way];
        entry.tag = target ^ pattern[21:0];
        plant_way(bank, bucket, way, entry);
        flip_way(bank, bucket, way, pattern);
      end
      pattern = '0;
      pattern[22 + bank] = 1'b1;
      pattern[40 + bank] = 1'b1;
      flip_way(bank, bucket, WAYS - 1, pattern);
    end
    send_per_bank(copies, 16'h0, any, "copy of way 15 among uncorrectable near tags");
    check_registers("after the flips of every tag bit");
  endtask

  // A touch sets the age of the named way only. Another way gains the same
  // tag between the probe and the touch, and must then leave with the
  // untouched ways.
  task automatic touch_beside_same_tag(int bucket);
    int touched [4];
    int gains [4];
    content_t newest [4];
    content_t copies [4];
    bit [31:0] blocks [4];
    bit [31:0] any [4];
    bit [31:0] value;
    way_t entry;
    int first;
    int latency_min;
    int latency_max;
    touched = '{14, 13, 14, 15};
    gains = '{12, 12, 10, 7};
    any = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    note($sformatf("bucket %h of every bank: a touch while a lower way gains the touched tag", bucket));

    // Age the full bucket: way 0 gets a new tag, every other way age 0
    for (int bank = 0; bank < 4; bank++) begin
      value = rand32();
      newest[bank] = forge_content(rand32(), bucket_crc(bank, bucket, value[21:0] ^ 22'h2A_AAAA));
    end
    send_per_bank(newest, 16'h0, any, "new tag into the full bucket");
    for (int bank = 0; bank < 4; bank++)
      blocks[bank] = records[next_idx - 4 + bank].block;

    // Copies of the touched ways, with read-backs long enough to plant the
    // tag after every probe and before every touch
    latency_min = rb_latency_min;
    latency_max = rb_latency_max;
    rb_latency_min = 1500;
    rb_latency_max = 1500;
    first = next_idx;
    for (int bank = 0; bank < 4; bank++) begin
      entry = index_ways[bank][bucket][touched[bank]];
      for (int idx = 0; idx < next_idx; idx++)
        if (records.exists(idx) && records[idx].block == entry.block)
          copies[bank] = records[idx].content;
      send_in_bucket(copies[bank], 0, 0);
    end
    while (next_idx < first + 4 || read_expect.size() != 0)
      @(posedge clk);
    for (int bank = 0; bank < 4; bank++) begin
      entry = index_ways[bank][bucket][gains[bank]];
      entry.tag = index_ways[bank][bucket][touched[bank]].tag;
      plant_way(bank, bucket, gains[bank], entry);
    end
    drain("touches beside a planted tag", 20000);
    for (int bank = 0; bank < 4; bank++)
      expect_outcome(records[first + bank], FLAG_DUPLICATE, index_ways[bank][bucket][touched[bank]].block,
                     "copy of the touched way");
    rb_latency_min = latency_min;
    rb_latency_max = latency_max;

    // Fourteen inserts take every way of age 0, then the newest tag must
    // still hit
    first = next_idx;
    for (int count = 0; count < 14; count++)
      for (int bank = 0; bank < 4; bank++) begin
        value = rand32();
        send_in_bucket(forge_content(rand32(), bucket_crc(bank, bucket, value[21:0] ^ 22'h15_5555)), 0, 0);
      end
    drain("inserts after the touch", 30000);
    expect_range(first, 56, 16'h0, "insert after the touch");
    send_per_bank(newest, FLAG_DUPLICATE, blocks, "copy of the newest tag after 14 inserts");
  endtask

  // An age of 2 or 1 exists only after an upset. An insert into the full
  // bucket lowers every age by the lowest and takes that way.
  task automatic planted_ages(int bucket);
    content_t newest [4];
    bit [31:0] blocks [4];
    bit [31:0] any [4];
    bit [31:0] value;
    way_t entry;
    int way;
    any = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    note($sformatf("bucket %h of every bank: a planted age of 2 or 1, then an insert and its copy", bucket));
    wait_cycles(64);
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < WAYS; index++)
        if (index_ways[bank][bucket][index].age != 3)
          bench_fail($sformatf("stimulus: bank %0d bucket %h way %0d is not of age 3", bank, bucket, index));
      way = rand_range(1, WAYS - 1);
      entry = index_ways[bank][bucket][way];
      entry.age = bank % 2 ? 2'd1 : 2'd2;
      plant_way(bank, bucket, way, entry);
      value = rand32();
      newest[bank] = forge_content(rand32(), bucket_crc(bank, bucket, value[21:0] ^ 22'h3C_3C3C));
    end
    send_per_bank(newest, 16'h0, any, "insert over a planted age");
    for (int bank = 0; bank < 4; bank++)
      blocks[bank] = records[next_idx - 4 + bank].block;
    send_per_bank(newest, FLAG_DUPLICATE, blocks, "copy of the insert over a planted age");
  endtask

  task automatic run_ecc();
    record_t stored [10];
    record_t record;
    content_t contents [10];
    content_t wide [4][WAYS];
    int first;
    int tag_base;
    int bank;
    int bucket;
    watchdog_cycles = 140000;
    rb_latency_min = 8;
    rb_latency_max = 24;
    place_latency_min = 1;
    place_latency_max = 4;
    power_up();
    start_engine(40'h00_0400_0000);

    // Fill one bucket in each bank, then identify the index SRAMs by it
    note("one bucket filled in every bank, which identifies the index SRAMs");
    fill_every_bank(8'h71, wide, first);
    survey_index_rams(8'h71);

    bank = 3;
    bucket = 8'h2A;
    tag_base = rand_range(0, 1 << 20);
    for (int index = 0; index < 10; index++)
      contents[index] = forge_content(rand32(), bucket_crc(bank, bucket, tag_base + index));
    for (int index = 0; index < 6; index++)
      send_alone(make_item(contents[index]), stored[index]);
    drain("filled ways 0 to 5", 20000);

    // One bit: corrected hit, then scrubbed by the touch
    flip_bits(bank, bucket, 1, 1);
    send_alone(make_item(contents[1]), record);
    expect_outcome(record, FLAG_DUPLICATE, stored[1].block, "hit on a corrected way");
    send_alone(make_item(contents[1]), record);
    flip_bits(bank, bucket, 2, 1);
    send_alone(make_item(contents[6]), stored[6]);

    // Two bits: the way never hits and is taken first
    flip_bits(bank, bucket, 0, 2);
    send_alone(make_item(contents[0]), record);
    expect_outcome(record, 16'h0, 32'hFFFF_FFFF, "probe of an uncorrectable way");
    check_registers("after the first uncorrectable way");
    csr_write(REG_ERROR, 32'h2);
    csr_expect(REG_ERROR, 32'h0, "ECC_FATAL cleared");
    send_alone(make_item(contents[0]), record);
    expect_outcome(record, FLAG_DUPLICATE, 32'hFFFF_FFFF, "new entry in the replaced way");

    // Both kinds in one bucket
    flip_bits(bank, bucket, 3, 2);
    flip_bits(bank, bucket, 4, 1);
    send_alone(make_item(contents[4]), record);
    expect_outcome(record, FLAG_DUPLICATE, stored[4].block, "corrected way beside an uncorrectable one");
    send_alone(make_item(contents[4]), record);
    send_alone(make_item(contents[7]), stored[7]);
    send_alone(make_item(contents[3]), record);
    expect_outcome(record, 16'h0, 32'hFFFF_FFFF, "way 3 replaced");

    // An invalid way turned uncorrectable, and an odd way
    flip_bits(bank, bucket, 12, 2);
    flip_bits(bank, bucket, 5, 1);
    send_alone(make_item(contents[5]), record);
    expect_outcome(record, FLAG_DUPLICATE, stored[5].block, "corrected odd way");
    send_alone(make_item(contents[8]), stored[8]);
    send_alone(make_item(contents[9]), stored[9]);

    // Every way of the surveyed bucket, first with one flipped bit each
    note("one flipped bit in every way of bucket 71, then a copy of every way");
    bucket = 8'h71;
    flip_every_way(bucket, 1);
    first = next_idx;
    for (int way = 0; way < WAYS; way++)
      for (int index = 0; index < 4; index++)
        send_in_bucket(wide[index][way], 0, 0);
    drain("copies of corrected ways", 30000);
    expect_range(first, 4 * WAYS, FLAG_DUPLICATE, "copy of a corrected way");

    // Then two flipped bits in every way. A new tag takes way 0 and the
    // bucket is written back with ways 1 to 15 as read.
    note("two flipped bits in every way, then a new tag and its copy");
    flip_every_way(bucket, 2);
    first = next_idx;
    for (int index = 0; index < 4; index++) begin
      tag_base = rand32();
      wide[index][0] = forge_content(rand32(), bucket_crc(index, bucket, tag_base[21:0]));
      send_in_bucket(wide[index][0], 0, 0);
    end
    for (int index = 0; index < 4; index++)
      send_in_bucket(wide[index][0], 0, 0);
    drain("new tags among uncorrectable ways", 20000);
    expect_range(first, 4, 16'h0, "new tag among uncorrectable ways");
    expect_range(first + 4, 4, FLAG_DUPLICATE, "copy of the new tag");

    // Every tag bit of every way, then a touch beside its own tag and
    // planted ages in a freshly filled bucket
    tag_correction(8'h9D);
    bucket = 8'hC6;
    note($sformatf("bucket %h filled in every bank", bucket));
    fill_every_bank(bucket, wide, first);
    touch_beside_same_tag(bucket);
    planted_ages(bucket);
    finish_run("ecc");
  endtask

  //--------------------------------------------------------------------------
  // csr: registers, clears against events, back-to-back counting
  int sweep_result [int];
  int sweep_event [int];
  int sweep_response [int];

  // An event at cycle W + offset against a clearing write whose W handshake is at W
  task automatic sweep_point(int offset, bit counter_event, output bit valid, output bit [31:0] value);
    int target;
    int event_at;
    int status;
    target = axil_edges + 16;
    event_at = 2 * target - 1 + offset;
    if (counter_event)
      u_source.send_raw(event_at, 0);
    else
      spurious_place_at.push_back(event_at);
    while (axil_edges < target - 2)
      @(posedge axil_clk);
    if (counter_event)
      csr_write_raw(REG_COUNTER_CLEAR, 32'h1, 4'hF, 0, 0, status);
    else
      csr_write_raw(REG_ERROR, 32'h1, 4'hF, 0, 0, status);
    valid = status == 0 && u_csr.w_at == 2 * target - 1 && u_csr.aw_at == 2 * target - 1;
    sweep_event[offset] = event_at;
    sweep_response[offset] = u_csr.b_at;
    wait_cycles(40);
    if (!counter_event && u_ftl.spurious_taken_at != event_at)
      valid = 0;
    if (counter_event)
      csr_read(REG_COUNTERS + 4 * CNT_DISCARDED_BEATS, value);
    else
      csr_read(REG_ERROR, value);
  endtask

  task automatic sweep(bit counter_event, string what);
    bit valid;
    bit [31:0] value;
    int threshold;
    int previous;
    threshold = 1000;
    previous = 0;
    sweep_result.delete();
    for (int offset = -24; offset <= 40; offset += (offset < -6 || offset > 24) ? 4 : 1) begin
      sweep_point(offset, counter_event, valid, value);
      if (!valid) begin
        note($sformatf("%s: offset %0d skipped, the write was not taken at the planned edge", what, offset));
        continue;
      end
      if (value > 1)
        bench_fail($sformatf("%s: offset %0d reads %0d after one event", what, offset, value));
      sweep_result[offset] = value;
      if (value < previous)
        bench_fail($sformatf("%s: an event at offset %0d was cleared, an earlier one was kept", what, offset));
      if (value == 1 && threshold == 1000)
        threshold = offset;
      if (value == 0 && sweep_event[offset] >= sweep_response[offset])
        bench_fail($sformatf("%s: an event at cycle %0d was lost to a clear whose response came at cycle %0d", what,
                             sweep_event[offset], sweep_response[offset]));
      previous = value;
    end
    if (!sweep_result.exists(-24) || sweep_result[-24] != 0)
      bench_fail($sformatf("%s: an event 24 cycles before the write survived the clear", what));
    if (threshold == 1000)
      bench_fail($sformatf("%s: no event after the write was kept", what));
    note($sformatf("%s: events from %0d cycles after the W handshake on survive the clear", what, threshold));
  endtask

  task automatic run_csr();
    bit [31:0] value;
    record_t record;
    item_t item;
    int idx;
    int disable_at;
    int enable_at;
    int status;
    bit [7:0] unmapped [6];
    watchdog_cycles = 40000;
    rb_latency_min = 30;
    rb_latency_max = 90;
    place_latency_min = 2;
    place_latency_max = 20;
    u_csr.ready_delay_max = 2;
    power_up();

    // Reset values, read while the index clears
    note("reset values");
    csr_expect(REG_STATUS, 32'h2, "STATUS right after rst_n");
    csr_expect(REG_CTRL, 32'h0, "CTRL reset");
    csr_expect(REG_ERROR, 32'h0, "ERROR reset");
    csr_expect(REG_CACHE_BASE_LO, 32'h0, "CACHE_BASE_LO reset");
    csr_expect(REG_CACHE_BASE_HI, 32'h0, "CACHE_BASE_HI reset");
    csr_expect(REG_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR reset");
    for (int index = 0; index < COUNTERS; index++)
      csr_expect(REG_COUNTERS + 4 * index, 32'h0, "counter reset");
    unmapped[0] = 8'h18;
    unmapped[1] = 8'h1C;
    unmapped[2] = 8'h48;
    unmapped[3] = 8'h4C;
    unmapped[4] = 8'h80;
    unmapped[5] = 8'hFC;
    foreach (unmapped[index])
      csr_expect(unmapped[index], 32'h0, "unmapped address");
    wait_index_ready(600);
    csr_expect(REG_STATUS, 32'h3, "STATUS after the index cleared");

    // Fields, strobes, write orders and ignored address bits
    note("fields, byte strobes and write orders");
    csr_write(REG_CTRL, 32'hFFFF_FFFE);
    csr_expect(REG_CTRL, 32'h2, "CTRL upper bits");
    csr_write_full(REG_CACHE_BASE_LO, 32'hFFFF_FFFF, 4'hF, 1);
    csr_expect(REG_CACHE_BASE_LO, 32'hFFFF_F000, "CACHE_BASE_LO field");
    csr_write_full(REG_CACHE_BASE_LO, 32'h1234_5678, 4'b0100, 2);
    csr_expect(REG_CACHE_BASE_LO, reg_base_lo, "CACHE_BASE_LO byte strobe");
    csr_write_full(REG_CACHE_BASE_LO, 32'h9ABC_DEF0, 4'b1011, 0);
    csr_expect(REG_CACHE_BASE_LO, reg_base_lo, "CACHE_BASE_LO without byte 2");
    csr_write_full(REG_CACHE_BASE_HI, 32'hFFFF_FFFF, 4'hF, 2);
    csr_expect(REG_CACHE_BASE_HI, 32'hFF, "CACHE_BASE_HI field");
    csr_write_full(REG_CACHE_BASE_HI, 32'h0000_0012, 4'b0010, 1);
    csr_expect(REG_CACHE_BASE_HI, 32'hFF, "CACHE_BASE_HI strobe of an empty lane");
    csr_write_full(REG_CACHE_BASE_LO + 2, 32'h8765_4321, 4'hF, 0);
    csr_expect(REG_CACHE_BASE_LO + 3, 32'h8765_4000, "address bits 1:0");
    csr_write(REG_STATUS, 32'h0);
    csr_write(REG_COUNTERS, 32'h55);
    csr_write(REG_COUNTERS + 4 * CNT_ECC_UNCORRECTABLE, 32'hFFFF_FFFF);
    foreach (unmapped[index])
      csr_write(unmapped[index], 32'hFFFF_FFFF);
    csr_write(REG_ERROR, 32'h0);
    check_registers("after writes to read-only and unmapped addresses");
    foreach (unmapped[index])
      csr_expect(unmapped[index], 32'h0, "unmapped address after a write");

    // Engine on
    csr_write(REG_CACHE_BASE_LO, 32'h6000_0000);
    csr_write(REG_CACHE_BASE_HI, 32'h2);
    csr_write(REG_CTRL, 32'h1);
    for (int index = 0; index < 8; index++)
      send(unique_item());
    drain("first blocks", 20000);

    // STATUS.IDLE while a block is in flight
    rb_latency_min = 1200;
    rb_latency_max = 1200;
    idx = next_idx;
    send(copy_of(records[0]));
    while (next_idx == idx)
      @(posedge clk);
    csr_expect(REG_STATUS, 32'h1, "STATUS with a block in flight");
    drain("long read-back", 20000);
    rb_latency_min = 30;
    rb_latency_max = 90;

    // Clearing ENABLE while first beats wait
    note("CTRL.ENABLE cleared and set against a continuous stream");
    for (int index = 0; index < 6; index++)
      send(unique_item());
    wait_cycles(rand_range(150, 400));
    csr_write(REG_CTRL, 32'h0);
    disable_at = u_csr.b_at;
    wait_cycles(400);
    foreach (accept_times[index])
      if (accept_times[index] > disable_at)
        bench_fail($sformatf("first beat accepted at cycle %0d, after the response at %0d that cleared ENABLE",
                             accept_times[index], disable_at));
    idx = next_idx;
    csr_write(REG_CTRL, 32'h1);
    enable_at = u_csr.b_at;
    while (next_idx == idx)
      @(posedge clk);
    if (accept_times[accept_times.size() - 1] > enable_at + 1)
      bench_fail($sformatf("first beat waiting since before the write accepted at %0d, response at %0d",
                           accept_times[accept_times.size() - 1], enable_at));
    drain("stream after enable", 20000);

    // Back-to-back descriptors
    note("twelve descriptors held, then released back to back");
    desc_hold = 1;
    for (int index = 0; index < 12; index++)
      send(unique_item());
    while (placements_done < passes_expected || source_queue.size() > 0)
      @(posedge clk);
    wait_cycles(50);
    desc_hold = 0;
    drain("held descriptors", 20000);
    note($sformatf("longest run of back-to-back descriptors: %0d", u_desc.longest_run));
    if (u_desc.longest_run < 2)
      bench_fail("descriptors never left back to back");
    check_registers("after back-to-back descriptors");

    // COUNTER_CLEAR with 0 and with 1
    csr_write(REG_COUNTER_CLEAR, 32'h0);
    check_registers("COUNTER_CLEAR written with 0");
    csr_write(REG_COUNTER_CLEAR, 32'h1);
    check_registers("COUNTER_CLEAR written with 1");

    // Clears against single events at every offset
    note("ERROR.PLACE_SEQ write-1-to-clear against a placement nobody waits for");
    sweep(0, "W1C against PLACE_SEQ");
    csr_write(REG_ERROR, 32'h1);
    error_place_seq = 0;
    note("COUNTER_CLEAR against a discarded beat");
    send(framing_item(KIND_OVERLONG, -1));
    while (!u_source.discarding)
      @(posedge clk);
    drain("overlong block", 20000);
    csr_write(REG_COUNTER_CLEAR, 32'h1);
    sweep(1, "COUNTER_CLEAR against DISCARDED_BEATS");
    csr_write(REG_COUNTER_CLEAR, 32'h1);

    // Back-to-back discarded beats
    note("forty discarded beats in consecutive cycles");
    idx = cycle + 20;
    for (int index = 0; index < 40; index++)
      u_source.send_raw(idx + index, index == 39);
    wait_cycles(80);
    check_registers("after forty discarded beats");
    finish_run("csr");
  endtask

  //--------------------------------------------------------------------------
  // resets: each reset alone, both, and during register transfers
  int status_read_at [$];
  int status_value [$];
  int status_data_at [$];

  task automatic poll_status(int limit);
    bit [31:0] data;
    int status;
    int start;
    start = cycle;
    status_read_at.delete();
    status_value.delete();
    status_data_at.delete();
    forever begin
      csr_read_raw(REG_STATUS, 0, data, status);
      if (status == 0) begin
        status_read_at.push_back(u_csr.ar_at);
        status_data_at.push_back(u_csr.r_at);
        status_value.push_back(data);
        if (data[0])
          break;
      end
      if (cycle - start > limit)
        bench_fail("STATUS.INDEX_READY never rose after rst_n");
    end
  endtask

  // Index clear takes 256 to 300 cycles
  task automatic check_clear_time(string what);
    foreach (status_value[index]) begin
      if (status_value[index][0] && status_data_at[index] < rst_rise_at + 256)
        bench_fail($sformatf("%s: INDEX_READY read 1 at cycle %0d, %0d cycles after rst_n rose", what,
                             status_data_at[index], status_data_at[index] - rst_rise_at));
      if (!status_value[index][0] && status_read_at[index] > rst_rise_at + 300)
        bench_fail($sformatf("%s: INDEX_READY still 0 at cycle %0d, %0d cycles after rst_n rose", what,
                             status_read_at[index], status_read_at[index] - rst_rise_at));
    end
  endtask

  // Pulse a reset starting now, for exactly its minimum length
  task automatic pulse_reset(bit core, bit axil);
    fork
      if (core) begin
        rst_n = 0;
        #(16 * period_ns);
        rst_n = 1;
      end
      if (axil) begin
        axil_rst_n = 0;
        #(8 * period_ns);
        axil_rst_n = 1;
      end
    join
  endtask

  // Accesses in the first cycle after rst_n ends
  task automatic first_cycle_accesses(string what);
    int status;
    int release_at;
    int idx;
    bit [31:0] data;
    release_at = cycle;
    spurious_place_at.push_back(cycle + 1);
    csr_write_raw(REG_CACHE_BASE_LO, 32'h4400_0000, 4'hF, 0, 1, status);
    if (status != 0)
      bench_fail({what, ": first register write aborted"});
    if (u_csr.aw_at > release_at + 18 || u_csr.w_at > release_at + 18)
      bench_fail($sformatf("%s: register write waited %0d cycles after the reset", what, u_csr.w_at - release_at));
    reg_base_lo = 32'h4400_0000;
    cache_base[31:12] = reg_base_lo[31:12];
    csr_write(REG_CACHE_BASE_HI, 32'h0);
    csr_write(REG_CTRL, 32'h1);
    poll_status(800);
    check_clear_time(what);
    if (status_value[0] !== 32'h2)
      bench_fail($sformatf("%s: STATUS reads %h right after rst_n", what, status_value[0]));
    drain({what, ": block presented in the first cycle"}, 20000);
    if (accept_times.size() == 0 || accept_times[0] < rst_rise_at + 256)
      bench_fail($sformatf("%s: first block taken before the index cleared", what));
    if (!error_place_seq)
      bench_fail($sformatf("%s: placement presented in the first cycle was not taken", what));
    check_registers({what, ": after the first accesses"});
    csr_write(REG_ERROR, 32'h1);
  endtask

  // Unique blocks whose insert was sent, at most two in each bank
  task automatic keep_stored(output content_t kept [$]);
    int per_bank [4];
    bit [31:0] crc;
    bit seen [bit [31:0]];
    per_bank = '{0, 0, 0, 0};
    kept.delete();
    foreach (records[idx]) begin
      crc = records[idx].content.crc;
      if (records[idx].described && records[idx].passes && !records[idx].framing && !seen.exists(crc)
          && per_bank[crc[1:0]] < 2) begin
        kept.push_back(records[idx].content);
        seen[crc] = 1;
        per_bank[crc[1:0]]++;
      end
    end
  endtask

  // The index was cleared, so copies of blocks stored before the reset miss
  task automatic send_kept(content_t kept [$], string what);
    int first;
    first = next_idx;
    foreach (kept[index])
      send(make_item(kept[index]));
    drain({what, ": copies of blocks stored before the reset"}, 20000);
    note($sformatf("%s: %0d copies of blocks stored before the reset are new", what, kept.size()));
    expect_range(first, kept.size(), 16'h0, {what, ": copy of a block stored before the reset"});
  endtask

  task automatic traffic(int blocks);
    item_t item;
    for (int count = 0; count < blocks; count++) begin
      item = mixed_item(40, 35, 15, 5, 5);
      send(item);
    end
  endtask

  // A reset at each cycle of a register write
  task automatic write_under_reset(bit core, bit axil, int offset, bit [31:0] data);
    int status;
    bit [31:0] old;
    bit [31:0] value;
    old = reg_base_lo;
    fork
      csr_write_raw(REG_CACHE_BASE_LO, data, 4'hF, 0, 0, status);
      begin
        @(posedge axil_clk);
        #(drive_ns);
        #(offset * period_ns + rand_range(0, 600) * period_ns / 1000.0);
        pulse_reset(core, axil);
      end
    join
    if (core && !axil && status != 0)
      bench_fail($sformatf("register write at offset %0d lost its response to rst_n", offset));
    to_drive();
    csr_read_raw(REG_CACHE_BASE_LO, 1, value, status);
    if (status != 0)
      bench_fail("register read after the reset aborted");
    if (core) begin
      if (value !== 32'h0 && value !== data)
        bench_fail($sformatf("rst_n at offset %0d: CACHE_BASE_LO reads %h, expected 0 or %h", offset, value, data));
    end else if (value !== old && value !== data) begin
      bench_fail($sformatf("axil_rst_n at offset %0d: CACHE_BASE_LO reads %h, expected %h or %h", offset, value, old,
                           data));
    end
    reg_base_lo = value;
    cache_base[31:12] = value[31:12];
  endtask

  task automatic read_under_reset(bit core, int offset);
    int status;
    bit [31:0] value;
    bit [31:0] old;
    old = reg_base_lo;
    fork
      csr_read_raw(REG_CACHE_BASE_LO, 0, value, status);
      begin
        @(posedge axil_clk);
        #(drive_ns);
        #(offset * period_ns + rand_range(0, 600) * period_ns / 1000.0);
        pulse_reset(core, !core);
      end
    join
    if (core && status != 0)
      bench_fail($sformatf("register read at offset %0d lost its data to rst_n", offset));
    if (core && status == 0 && value !== old && value !== 32'h0)
      bench_fail($sformatf("rst_n at offset %0d: read returned %h, expected %h or 0", offset, value, old));
    if (core) begin
      reg_base_lo = 0;
      cache_base[31:12] = 0;
    end
  endtask

  task automatic run_resets();
    content_t kept [$];
    int span;
    int start;
    int status;
    bit [31:0] value;
    watchdog_cycles = 60000;
    rb_latency_min = 40;
    rb_latency_max = 500;
    rb_gap_permille = 50;
    place_latency_min = 1;
    place_latency_max = 80;
    pass_ready_permille = 800;
    desc_ready_permille = 800;

    // Power-up: both resets at their minimum lengths from time 0
    note("power-up with both resets at their minimum lengths");
    queue_item(unique_item());
    #(8 * period_ns - $realtime);
    axil_rst_n = 1;
    #(16 * period_ns - $realtime);
    rst_n = 1;
    to_drive();
    first_cycle_accesses("power-up");

    // rst_n alone in mid-traffic
    note("rst_n alone in mid-traffic");
    traffic(24);
    wait_cycles(rand_range(800, 2500));
    #(rand_range(0, 999) * period_ns / 1000.0);
    source_queue.delete();
    pending_crc.delete();
    keep_stored(kept);
    fork
      pulse_reset(1, 0);
      begin
        #(8 * period_ns);
        queue_item(unique_item());
      end
    join
    note("rst_n released");
    first_cycle_accesses("rst_n alone");
    send_kept(kept, "rst_n alone");

    // axil_rst_n alone in mid-traffic while registers are read
    note("axil_rst_n alone in mid-traffic");
    traffic(24);
    wait_cycles(rand_range(600, 1500));
    fork
      begin
        csr_read_raw(REG_COUNTERS, 0, value, status);
        csr_read_raw(REG_COUNTERS + 4, 0, value, status);
      end
      begin
        wait_cycles(rand_range(1, 6));
        #(rand_range(0, 999) * period_ns / 1000.0);
        pulse_reset(0, 1);
      end
    join
    start = cycle;
    csr_read_raw(REG_STATUS, 1, value, status);
    if (status != 0)
      bench_fail("register read in the first cycle after axil_rst_n aborted");
    if (u_csr.ar_at > start + 18)
      bench_fail("register read waited more than 8 axil_clk cycles after axil_rst_n");
    drain("traffic across axil_rst_n", 30000);
    check_registers("after axil_rst_n alone");

    // Both together in mid-traffic
    note("both resets together in mid-traffic");
    traffic(24);
    wait_cycles(rand_range(800, 2500));
    #(rand_range(0, 999) * period_ns / 1000.0);
    source_queue.delete();
    pending_crc.delete();
    keep_stored(kept);
    fork
      pulse_reset(1, 1);
      begin
        #(8 * period_ns);
        queue_item(unique_item());
      end
    join
    first_cycle_accesses("both resets");
    send_kept(kept, "both resets");

    // A reset in every cycle of a register transfer
    csr_write(REG_CTRL, 32'h0);
    drain("before the transfer sweep", 20000);
    start = cycle;
    csr_write(REG_CACHE_BASE_LO, 32'h1000_0000);
    span = u_csr.b_at - start + 4;
    note($sformatf("register write takes %0d cycles, reset at each of them", span));
    for (int offset = 0; offset < span; offset++)
      write_under_reset(0, 1, offset, rand32() & 32'hFFFF_F000);
    note("axil_rst_n sweep done");
    for (int offset = 0; offset < span; offset++)
      write_under_reset(1, 0, offset, rand32() & 32'hFFFF_F000);
    note("rst_n sweep done");
    for (int offset = 0; offset < span; offset += 2)
      write_under_reset(1, 1, offset, rand32() & 32'hFFFF_F000);
    for (int offset = 0; offset < span; offset += 2) begin
      read_under_reset(1, offset);
      read_under_reset(0, offset);
    end
    note("both-reset and read sweeps done");

    // Traffic once more after all of that
    wait_index_ready(800);
    csr_write(REG_CACHE_BASE_LO, 32'h2000_0000);
    csr_write(REG_CACHE_BASE_HI, 32'h1);
    csr_write(REG_CTRL, 32'h1);
    traffic(16);
    finish_run("resets");
  endtask

  //--------------------------------------------------------------------------
  // reuse: the FTL stores a different block at a number in use
  task automatic run_reuse();
    record_t u_record;
    record_t w_record;
    record_t y_record;
    record_t record;
    item_t item;
    bit [31:0] value;
    bit [31:0] number;
    int idx;
    watchdog_cycles = 50000;
    rb_latency_min = 16;
    rb_latency_max = 64;
    place_latency_min = 2;
    place_latency_max = 16;
    power_up();
    start_engine(40'h05_5550_0000);

    // Reuse after 16 descriptors
    note("reuse of U's number after 16 descriptors");
    send_alone(unique_item(), u_record);
    send_alone(copy_of(u_record), record);
    expect_outcome(record, FLAG_DUPLICATE, u_record.block, "copy of U");
    ftl_retire(u_record.block[27:0]);
    send_alone(copy_of(u_record), record);
    expect_outcome(record, FLAG_READ_ERROR, 32'hFFFF_FFFF, "copy of U while its number is retired");
    number = record.block;
    for (int index = 0; index < 16; index++)
      send(unique_item());
    drain("sixteen descriptors", 20000);
    item = unique_item();
    item.fixed_block = 1;
    item.block = u_record.block;
    send_alone(item, w_record);
    send_alone(copy_of(u_record), record);
    expect_outcome(record, FLAG_DUPLICATE, number, "copy of U after the reuse");
    send_alone(copy_of(w_record), record);
    expect_outcome(record, FLAG_DUPLICATE, u_record.block, "copy of the block at the reused number");

    // Reuse once idle, leaving a stale index entry
    note("reuse of a number once STATUS.IDLE, with the old entry still in the index");
    send_alone(unique_item(), u_record);
    ftl_retire(u_record.block[27:0]);
    csr_read(REG_STATUS, value);
    if (value[1])
      retire_idle_seen = 1;
    else
      bench_fail("STATUS.IDLE low with no block in flight");
    item = unique_item();
    item.fixed_block = 1;
    item.block = u_record.block;
    send_alone(item, w_record);
    send_alone(copy_of(u_record), record);
    expect_outcome(record, FLAG_MISMATCH, 32'hFFFF_FFFF, "copy of the old block at a reused number");
    send_alone(copy_of(w_record), record);
    expect_outcome(record, FLAG_DUPLICATE, u_record.block, "copy of the new block at that number");

    // A duplicate in flight cancels the reuse
    note("a duplicate whose read-back started before the retire cancels the reuse");
    send_alone(unique_item(), y_record);
    rb_latency_min = 600;
    rb_latency_max = 600;
    idx = next_idx;
    send(copy_of(y_record));
    while (read_expect.size() > 0 || next_idx == idx)
      @(posedge clk);
    ftl_retire(y_record.block[27:0]);
    drain("duplicate across the retire", 20000);
    expect_outcome(records[idx], FLAG_DUPLICATE, y_record.block, "copy in flight at the retire");
    if (!retire_cancelled)
      bench_fail("the duplicate descriptor did not cancel the reuse");
    rb_latency_min = 16;
    rb_latency_max = 64;

    // Start again and reuse properly
    ftl_retire(y_record.block[27:0]);
    for (int index = 0; index < 16; index++)
      send(unique_item());
    drain("sixteen more descriptors", 20000);
    item = unique_item();
    item.fixed_block = 1;
    item.block = y_record.block;
    send_alone(item, w_record);
    send_alone(copy_of(y_record), record);
    expect_outcome(record, FLAG_MISMATCH, 32'hFFFF_FFFF, "copy of Y after its number was reused");
    finish_run("reuse");
  endtask

  //--------------------------------------------------------------------------
  // CTRL.FORCE_UNIQUE phases, appended to some runs

  // Probe response of a lone block
  // A block alone in the engine gets its probe response at the verify
  // partition this many cycles after the handshake of its last ingest beat
  // (the beat taken at edge L gives a response in cycle L + PROBE_LAG). The
  // value was measured once on the RTL and places CTRL writes against a
  // deferred block, whose outcome is then judged at the ports.
  localparam int PROBE_LAG = 20;

  // Loop bounds in variables, as for the slot cases
  int bank_count = BANKS;
  int new_tags = 6;
  int traffic_blocks = 56;
  int sweep_points = 12;
  int run_length = 4;

  bit [31:0] counter_mark [COUNTERS];
  bit pass_seen [bit [15:0]];
  int deferred_idx = -1;
  int deferred_probe_at = 0;

  // Take the value that a response in this cycle sees
  function automatic bit force_seen_at(int at);
    bit value;
    value = 0;
    foreach (force_change_at[index])
      if (force_change_at[index] + 2 <= at)
        value = force_change_value[index];
    return value;
  endfunction

  // Note the cycle in which a CTRL write acts
  // Read the count at the edge of csr_bvalid itself, because axil_clk can
  // lead clk by a few picoseconds and then the edge falls in the cycle before.
  always @(posedge csr_bvalid)
    if (ctrl_write_open) begin
      force_change_at.push_back(cycle);
      force_change_value.push_back(ctrl_write_force);
      ctrl_acted_at = cycle;
      ctrl_write_open = 0;
    end

  // Watch pass-throughs and the last beat of a deferred block
  // A deferred block is predicted in the cycle of its probe response, with
  // the FORCE_UNIQUE value that the response sees.
  function automatic void watch_ports();
    if (pass_tvalid === 1'b1 && pass_tready === 1'b1)
      pass_seen[pass_tuser[63:48]] = 1;
    if (deferred_idx < 0 && ingest_tvalid === 1'b1 && ingest_tready === 1'b1 && ingest_tlast === 1'b1
        && records.exists(next_idx - 1) && records[next_idx - 1].deferred) begin
      deferred_idx = next_idx - 1;
      deferred_probe_at = cycle + 1 + PROBE_LAG;
    end
    if (deferred_idx >= 0 && cycle == deferred_probe_at) begin
      ref_resolve(deferred_idx, force_seen_at(cycle));
      records[deferred_idx].probe_at = cycle;
      deferred_idx = -1;
    end
  endfunction

  always begin
    @(posedge clk);
    #(sample_ns);
    if (!finished && rst_n === 1'b1)
      watch_ports();
  end

  // rst_n clears the bit
  always @(negedge rst_n) begin
    force_change_at.delete();
    force_change_value.delete();
    pass_seen.delete();
    deferred_idx = -1;
  end

  // Restore the partner settings that an earlier run may have changed
  task automatic force_defaults(int cycles);
    watchdog_cycles = cycle + cycles;
    pass_ready_permille = 1000;
    desc_ready_permille = 1000;
    desc_hold = 0;
    place_corrupt_seq = 0;
    place_hold_until = 0;
    rb_exact = 0;
    rb_gap_permille = 0;
    rb_arready_permille = 1000;
    rb_late_tail = 1400;
  endtask

  task automatic force_start(bit [39:0] base);
    power_up();
    start_engine(base);
  endtask

  task automatic force_finish(string what);
    drain(what, 30000);
    check_registers(what);
    note($sformatf("%s done", what));
  endtask

  task automatic set_force(bit value);
    csr_write(REG_CTRL, {30'h0, value, 1'b1});
  endtask

  // Give the FORCE_UNIQUE value that each probe response of the block will see
  function automatic item_t planned(item_t item, bit probe, bit reprobe);
    item.force_planned = 1;
    item.force_probe = probe;
    item.force_reprobe = reprobe;
    return item;
  endfunction

  // Wait until a range of blocks is decided at the ports
  // A block whose probe hits is decided once its read-back is requested, and
  // a block that misses once its pass-through starts. The read-backs are
  // counted over every block, so no block may follow the range yet.
  task automatic wait_decided(int first, int count, int limit);
    int start;
    bit done;
    start = cycle;
    do begin
      @(posedge clk);
      done = next_idx >= first + count && read_expect.size() == 0;
      for (int idx = first; idx < first + count && done; idx++)
        if (records.exists(idx) && !records[idx].probe_hit && !pass_seen.exists(records[idx].seq))
          done = 0;
      if (cycle - start > limit)
        bench_fail($sformatf("blocks %0d to %0d not decided after %0d cycles", first, first + count - 1, limit));
    end while (!done);
  endtask

  // Counter values read from the registers
  task automatic mark_counters();
    for (int index = 0; index < COUNTERS; index++)
      csr_read(REG_COUNTERS + 4 * index, counter_mark[index]);
  endtask

  task automatic expect_counted(int counter, int added, string what);
    bit [31:0] value;
    csr_read(REG_COUNTERS + 4 * counter, value);
    if (value - counter_mark[counter] != added)
      bench_fail($sformatf("%s: counter %h rose by %0d, expected %0d", what, REG_COUNTERS + 4 * counter,
                           value - counter_mark[counter], added));
  endtask

  //--------------------------------------------------------------------------
  // Duplicates in flight while the bit is set and cleared in mid-traffic
  task automatic force_traffic();
    content_t stored [$];
    item_t item;
    bit found;
    bit forced;
    int roll;
    int first;
    int step;
    int set_at;
    int clear_at;
    int carried;
    int kept;
    int latest;
    force_defaults(60000);
    rb_latency_min = 500;
    rb_latency_max = 700;
    rb_gap_permille = 20;
    place_latency_min = 8;
    place_latency_max = 64;
    force_start(40'h05_0000_0000);
    store_fresh(24, stored);
    first = next_idx;
    step = 0;
    note("56 blocks of mixed traffic, FORCE_UNIQUE set once blocks 0 to 15 are decided, cleared after blocks 16 to 35");

    // Hold block 16 until the set acts and block 36 until the clear acts
    fork
      for (int count = 0; count < traffic_blocks; count++) begin
        while ((count == 16 && step < 1) || (count == 36 && step < 2))
          @(posedge clk);
        wait_queue_room();
        roll = rand_range(0, 99);
        if (roll < 25)
          item = unique_item();
        else if (roll < 85)
          item = stored_item(0, found);
        else
          item = stored_item(1, found);
        forced = count >= 16 && count < 36;
        send(planned(item, forced, forced));
      end
      begin
        wait_decided(first, 16, 20000);
        set_force(1);
        set_at = ctrl_acted_at;
        step = 1;
        note($sformatf("FORCE_UNIQUE set, the write acted at cycle %0d", set_at));
        wait_decided(first + 16, 20, 20000);
        set_force(0);
        clear_at = ctrl_acted_at;
        step = 2;
        note($sformatf("FORCE_UNIQUE cleared, the write acted at cycle %0d", clear_at));
      end
    join
    drain("mixed traffic", 30000);

    // Blocks decided before each write finish as decided
    carried = 0;
    kept = 0;
    latest = 0;
    for (int idx = first; idx < first + 56; idx++) begin
      if (idx >= first + 16 && idx < first + 36 && (records[idx].flags & (FLAG_DUPLICATE | FLAG_MISMATCH)) != 0)
        bench_fail($sformatf("seq %0d has flags %h with FORCE_UNIQUE set", records[idx].seq, records[idx].flags));
      if (idx < first + 16 && (records[idx].flags & FLAG_DUPLICATE) && records[idx].desc_at > set_at)
        carried++;
      if (idx >= first + 16 && idx < first + 36 && records[idx].desc_at > clear_at)
        kept++;
      if (idx >= first + 36 && (records[idx].flags & FLAG_DUPLICATE))
        for (int older = first + 16; older < first + 36; older++)
          if (records[older].block == records[idx].block)
            latest++;
    end
    note($sformatf("%0d duplicates still in flight when the bit was set, %0d forced blocks when it was cleared",
                   carried, kept));
    note($sformatf("%0d duplicates after the clear name a block stored while the bit was set", latest));
    if (carried == 0)
      bench_fail("stimulus: no duplicate was in flight when FORCE_UNIQUE was set");
    if (kept == 0)
      bench_fail("stimulus: no forced block was in flight when FORCE_UNIQUE was cleared");
    force_finish("FORCE_UNIQUE in mid-traffic");
  endtask

  //--------------------------------------------------------------------------
  // Probe responses at n + 1 and n + 2 of a CTRL write acting in cycle n
  task automatic force_edge();
    content_t stored [$];
    record_t record;
    item_t item;
    int idx;
    int latency;
    int issue_at;
    int offset;
    int alignment;
    int bursts;
    bit old_value;
    bit seen;
    bit changed;
    bit duplicate_seen;
    bit unique_seen;
    bit [31:0] entry_block;
    bit reached [2][3];
    bit below [2];
    bit above [2];
    string what;
    string change_name [2];
    change_name[0] = "set";
    change_name[1] = "clear";
    force_defaults(40000);
    rb_latency_min = 40;
    rb_latency_max = 40;
    place_latency_min = 8;
    place_latency_max = 8;
    force_start(40'h06_0000_0000);
    store_fresh(1, stored);
    entry_block = records[next_idx - 1].block;

    // Time a CTRL write of the same value
    send_alone(make_item(stored[0]), record);
    expect_outcome(record, FLAG_DUPLICATE, entry_block, "copy before any write");
    wait_cycles(8);
    issue_at = cycle;
    set_force(0);
    latency = ctrl_acted_at - issue_at;
    note($sformatf("probe response %0d cycles after the last beat, a CTRL write acts %0d cycles after its call",
                   PROBE_LAG, latency));

    // Sweep the write over the response of a lone copy
    // A write acts only on an axil_clk edge, so the copy starts in odd and in
    // even cycles to give both odd and even distances.
    foreach (reached[change, offset])
      reached[change][offset] = 0;
    below = '{0, 0};
    above = '{0, 0};
    for (int change = 0; change < 2; change++)
      for (int point = 0; point < sweep_points; point++) begin
        offset = point / 2 - 1;
        old_value = change == 1;
        drain("before the write", 20000);
        if (reg_ctrl[1] != old_value)
          set_force(old_value);
        wait_cycles(8);
        while (cycle % 2 != point % 2)
          @(posedge clk);
        item = make_item(stored[0]);
        item.sequential = 1;
        item.deferred = 1;
        idx = next_idx;
        bursts = u_memory.bursts;
        send(item);
        while (deferred_idx != idx)
          @(posedge clk);
        issue_at = deferred_probe_at - latency - offset;
        if (cycle >= issue_at)
          bench_fail($sformatf("stimulus: cycle %0d already past the planned write at %0d", cycle, issue_at));
        while (cycle < issue_at)
          @(posedge clk);
        set_force(!old_value);
        wait_described(idx, 20000, record);

        // Judge the outcome at the ports
        alignment = record.probe_at - ctrl_acted_at;
        changed = alignment >= 2;
        seen = changed ? !old_value : old_value;
        duplicate_seen = record.flags == FLAG_DUPLICATE && record.block == entry_block && !record.placed
                         && u_memory.bursts == bursts + 1;
        unique_seen = record.flags == 16'h0 && record.block != entry_block && record.placed
                      && pass_seen.exists(record.seq) && u_memory.bursts == bursts;
        note($sformatf("%s write acted at cycle n = %0d, probe response due at cycle %0d (t - n = %0d), %s",
                       change_name[change], ctrl_acted_at, record.probe_at, alignment,
                       unique_seen ? "unique" : duplicate_seen ? "duplicate" : "neither"));
        what = $sformatf("response with t - n = %0d after a %s write", alignment, change_name[change]);
        if (seen) begin
          expect_outcome(record, 16'h0, 32'hFFFF_FFFF, what);
          if (!unique_seen)
            bench_fail($sformatf("%s: seq %0d is not a new block with its own placement", what, record.seq));
          entry_block = record.block;
        end else begin
          expect_outcome(record, FLAG_DUPLICATE, entry_block, what);
          if (!duplicate_seen)
            bench_fail($sformatf("%s: seq %0d is not a duplicate with one read-back", what, record.seq));
        end
        if (alignment >= 1 && alignment <= 2)
          reached[change][alignment] = 1;
        if (alignment < 1)
          below[change] = 1;
        if (alignment > 2)
          above[change] = 1;
      end

    // Both alignments and offsets on either side must have occurred
    for (int change = 0; change < 2; change++) begin
      for (int alignment = 1; alignment <= 2; alignment++)
        if (!reached[change][alignment])
          bench_fail($sformatf("no probe response came at n + %0d of a %s write", alignment, change_name[change]));
      if (!below[change] || !above[change])
        bench_fail($sformatf("the %s sweep has no response before n + 1 or none after n + 2", change_name[change]));
    end
    note("outcomes switch between n + 1 and n + 2 for a write that sets and one that clears");
    force_finish("FORCE_UNIQUE at the write");
  endtask

  //--------------------------------------------------------------------------
  // A re-probe waiting while the bit changes

  // Two blocks of one content against a stale entry. Both compares fail, and
  // the placements are held, so the younger block waits for its re-probe
  // while CTRL is written.
  task automatic held_reprobe(content_t content, bit clear_again, output int first);
    item_t item;
    int bursts;
    drain("before the pair", 20000);
    place_hold_until = 1 << 30;
    bursts = u_memory.bursts;
    first = next_idx;
    item = make_item(content);
    item.group_ok = 1;
    send(planned(item, 0, 0));
    send(planned(item, 0, !clear_again));
    while (u_memory.bursts < bursts + 2 || !records.exists(first) || !records[first].passed)
      @(posedge clk);
    wait_cycles(16);
    if (records[first + 1].described || pass_seen.exists(records[first + 1].seq))
      bench_fail("stimulus: younger block decided before the write");
    set_force(1);
    if (clear_again) begin
      wait_cycles(24);
      set_force(0);
    end
    wait_cycles(16);
    place_hold_until = 0;
    drain("pair against a stale entry", 20000);
    note($sformatf("younger block described at cycle %0d, FORCE_UNIQUE last written at cycle %0d",
                   records[first + 1].desc_at, ctrl_acted_at));
  endtask

  // Two blocks of one content, the bit set between their probe responses
  task automatic set_between(content_t content, output int first);
    item_t item;
    drain("before the pair", 20000);
    first = next_idx;
    item = make_item(content);
    item.group_ok = 1;
    send(planned(item, 0, 0));
    send(planned(item, 1, 1));
    wait_decided(first, 1, 20000);
    set_force(1);
    drain("pair around the write", 20000);
    note($sformatf("descriptors at cycles %0d and %0d, the write acted at cycle %0d", records[first].desc_at,
                   records[first + 1].desc_at, ctrl_acted_at));
  endtask

  task automatic force_reprobe();
    content_t stored [$];
    content_t content;
    record_t record;
    int first;
    force_defaults(40000);
    rb_latency_min = 60;
    rb_latency_max = 60;
    place_latency_min = 8;
    place_latency_max = 8;
    force_start(40'h07_0000_0000);
    store_fresh(2, stored);
    mark_counters();

    note("a re-probe waiting while FORCE_UNIQUE is set");
    content = differ_last(stored[0]);
    held_reprobe(content, 0, first);
    expect_outcome(records[first], FLAG_MISMATCH, 32'hFFFF_FFFF, "older block against a stale entry");
    expect_outcome(records[first + 1], FLAG_MISMATCH | FLAG_REPROBED, 32'hFFFF_FFFF, "re-probe with the bit set");
    if (records[first + 1].block == records[first].block)
      bench_fail("re-probe with the bit set names the older block's placement");

    note("a re-probe waiting while FORCE_UNIQUE is set and cleared again");
    set_force(0);
    content = differ_first(content);
    held_reprobe(content, 1, first);
    expect_outcome(records[first], FLAG_MISMATCH, 32'hFFFF_FFFF, "older block against a stale entry");
    expect_outcome(records[first + 1], FLAG_DUPLICATE | FLAG_MISMATCH | FLAG_REPROBED, records[first].block,
                   "re-probe after the bit was cleared");

    note("FORCE_UNIQUE set between the probes of two copies of a stored block");
    set_force(0);
    set_between(stored[1], first);
    expect_outcome(records[first], FLAG_DUPLICATE, records[1].block, "copy whose response came before the write");
    expect_outcome(records[first + 1], 16'h0, 32'hFFFF_FFFF, "copy whose response came after the write");

    note("FORCE_UNIQUE set between the probes of two blocks against a stale entry");
    set_force(0);
    content = differ_last(stored[1]);
    set_between(content, first);
    expect_outcome(records[first], FLAG_MISMATCH, 32'hFFFF_FFFF, "block whose response came before the write");
    expect_outcome(records[first + 1], 16'h0, 32'hFFFF_FFFF, "block whose response came after the write");

    // The entry names the younger block, which was inserted last
    set_force(0);
    send_alone(make_item(content), record);
    expect_outcome(record, FLAG_DUPLICATE, records[first + 1].block, "copy after the bit was cleared");
    expect_counted(CNT_UNIQUES, 6, "pairs around the writes");
    expect_counted(CNT_DUPLICATES, 3, "pairs around the writes");
    expect_counted(CNT_MISMATCHES, 5, "pairs around the writes");
    expect_counted(CNT_REPROBES, 2, "pairs around the writes");
    expect_counted(CNT_READ_ERRORS, 0, "pairs around the writes");
    force_finish("FORCE_UNIQUE against stale entries");
  endtask

  //--------------------------------------------------------------------------
  // Copies stored again while buckets fill by age
  task automatic force_fill();
    content_t fill [4][WAYS];
    content_t extra [4][6];
    content_t repeated [4];
    bit [31:0] original [4][WAYS];
    bit [31:0] latest [4][WAYS];
    bit [31:0] repeated_block [4];
    bit [31:0] extra_block [4][6];
    int bucket [4];
    int copied [$];
    int replaced [$];
    item_t item;
    int first;
    int position;
    bit [31:0] value;
    copied = {2, 5, 9};
    replaced = {0, 1, 3, 4, 6, 7, 8};
    force_defaults(90000);
    rb_latency_min = 8;
    rb_latency_max = 24;
    place_latency_min = 1;
    place_latency_max = 4;
    force_start(40'h00_0900_0000);
    set_force(1);

    // Fill tags have bit 4 clear, the other tags bit 4 set
    for (int bank = 0; bank < bank_count; bank++) begin
      bucket[bank] = rand_range(0, 255);
      for (int way = 0; way < way_count; way++) begin
        value = rand32();
        fill[bank][way] = forge_content(rand32(), bucket_crc(bank, bucket[bank], {value[16:0], 1'b0, 4'(way)}));
      end
      for (int index = 0; index < new_tags; index++) begin
        value = rand32();
        extra[bank][index] = forge_content(rand32(), bucket_crc(bank, bucket[bank], {value[16:0], 1'b1, 4'(index)}));
      end
      value = rand32();
      repeated[bank] = forge_content(rand32(), bucket_crc(bank, bucket[bank], {value[16:0], 1'b1, 4'hF}));
    end

    note("FORCE_UNIQUE set, 16 new tags in one bucket of each bank");
    first = next_idx;
    for (int way = 0; way < way_count; way++)
      for (int bank = 0; bank < bank_count; bank++)
        send_in_bucket(fill[bank][way], 0, 0);
    drain("filling the buckets", 30000);
    for (int way = 0; way < way_count; way++)
      for (int bank = 0; bank < bank_count; bank++) begin
        position = first + 4 * way + bank;
        expect_outcome(records[position], 16'h0, 32'hFFFF_FFFF, "new tag");
        original[bank][way] = records[position].block;
        latest[bank][way] = records[position].block;
      end

    // The full bucket ages, so the first block of the run takes way 0
    note("a run of four equal new blocks in each bank, held behind each other and each stored");
    first = next_idx;
    for (int bank = 0; bank < bank_count; bank++) begin
      item = make_item(repeated[bank]);
      item.bucket_alone = 1;
      send(item);
      item.bucket_alone = 0;
      item.group_ok = 1;
      repeat (3)
        send(item);
    end
    drain("runs of equal blocks", 30000);
    for (int bank = 0; bank < bank_count; bank++) begin
      for (int copy = 0; copy < run_length; copy++) begin
        position = first + 4 * bank + copy;
        expect_outcome(records[position], 16'h0, 32'hFFFF_FFFF, "equal block with FORCE_UNIQUE set");
        if (copy == 0)
          continue;
        if (records[position].block == records[position - 1].block)
          bench_fail($sformatf("seq %0d names the placement of the block before it", records[position].seq));

        // Check that a held block is placed after the block it was held behind
        if (records[position].place_at <= records[position - 1].place_at)
          bench_fail($sformatf("seq %0d placed at cycle %0d, not after seq %0d at cycle %0d", records[position].seq,
                               records[position].place_at, records[position - 1].seq, records[position - 1].place_at));
      end
      repeated_block[bank] = records[first + 4 * bank + 3].block;
    end

    note("copies of ways 2, 5 and 9 of each bank, each stored again in its way");
    first = next_idx;
    for (int index = 0; index < copied.size(); index++)
      for (int bank = 0; bank < bank_count; bank++)
        send_in_bucket(fill[bank][copied[index]], 0, 0);
    drain("copies with FORCE_UNIQUE set", 30000);
    for (int index = 0; index < copied.size(); index++)
      for (int bank = 0; bank < bank_count; bank++) begin
        position = first + 4 * index + bank;
        expect_outcome(records[position], 16'h0, 32'hFFFF_FFFF, "copy with FORCE_UNIQUE set");
        if (records[position].block == original[bank][copied[index]])
          bench_fail($sformatf("seq %0d names the stored block it copies", records[position].seq));
        latest[bank][copied[index]] = records[position].block;
      end

    note("six more new tags in each bank, which replace ways 1, 3, 4, 6, 7 and 8 by age");
    first = next_idx;
    for (int index = 0; index < new_tags; index++)
      for (int bank = 0; bank < bank_count; bank++)
        send_in_bucket(extra[bank][index], 0, 0);
    drain("new tags in full buckets", 30000);
    for (int index = 0; index < new_tags; index++)
      for (int bank = 0; bank < bank_count; bank++) begin
        position = first + 4 * index + bank;
        expect_outcome(records[position], 16'h0, 32'hFFFF_FFFF, "new tag in a full bucket");
        extra_block[bank][index] = records[position].block;
      end

    note("FORCE_UNIQUE cleared, the tags stored twice probed again");
    set_force(0);
    first = next_idx;
    for (int index = 0; index < copied.size(); index++)
      for (int bank = 0; bank < bank_count; bank++)
        send_in_bucket(fill[bank][copied[index]], 0, 0);
    for (int bank = 0; bank < bank_count; bank++)
      send_in_bucket(repeated[bank], 0, 0);
    drain("tags stored twice", 30000);
    for (int index = 0; index < copied.size(); index++)
      for (int bank = 0; bank < bank_count; bank++)
        expect_outcome(records[first + 4 * index + bank], FLAG_DUPLICATE, latest[bank][copied[index]],
                       "copy of a tag stored twice");
    for (int bank = 0; bank < bank_count; bank++)
      expect_outcome(records[first + 12 + bank], FLAG_DUPLICATE, repeated_block[bank], "copy of the run");

    // Touch the ways that survive before the replaced tags come back
    note("the other tags probed: new tags and ways 10 to 15 hit, the replaced ways miss");
    first = next_idx;
    for (int index = 0; index < new_tags; index++)
      for (int bank = 0; bank < bank_count; bank++)
        send_in_bucket(extra[bank][index], 0, 0);
    for (int way = 10; way < way_count; way++)
      for (int bank = 0; bank < bank_count; bank++)
        send_in_bucket(fill[bank][way], 0, 0);
    for (int index = 0; index < replaced.size(); index++)
      for (int bank = 0; bank < bank_count; bank++)
        send_in_bucket(fill[bank][replaced[index]], 0, 0);
    drain("the other tags", 30000);
    for (int index = 0; index < new_tags; index++)
      for (int bank = 0; bank < bank_count; bank++)
        expect_outcome(records[first + 4 * index + bank], FLAG_DUPLICATE, extra_block[bank][index],
                       "copy of a new tag");
    first += 24;
    for (int way = 10; way < way_count; way++)
      for (int bank = 0; bank < bank_count; bank++)
        expect_outcome(records[first + 4 * (way - 10) + bank], FLAG_DUPLICATE, original[bank][way],
                       $sformatf("copy of way %0d", way));
    first += 24;
    for (int index = 0; index < replaced.size(); index++)
      for (int bank = 0; bank < bank_count; bank++)
        expect_outcome(records[first + 4 * index + bank], 16'h0, 32'hFFFF_FFFF,
                       $sformatf("copy of replaced way %0d", replaced[index]));
    force_finish("FORCE_UNIQUE while buckets fill");
  endtask

  //--------------------------------------------------------------------------
  // ECC counters while the bit is set
  task automatic force_ecc();
    content_t wide [4][WAYS];
    content_t changed;
    record_t record;
    bit [31:0] forced_block [4];
    int first;
    force_defaults(60000);
    rb_latency_min = 8;
    rb_latency_max = 24;
    place_latency_min = 1;
    place_latency_max = 4;
    force_start(40'h00_0500_0000);

    note("one bucket filled in every bank, which identifies the index SRAMs");
    fill_every_bank(8'h71, wide, first);
    survey_index_rams(8'h71);
    set_force(1);
    mark_counters();

    note("FORCE_UNIQUE set: copies of a corrected way, an uncorrectable way and a way beside both");
    flip_bits(0, 8'h71, 3, 1);
    send_alone(make_item(wide[0][3]), record);
    expect_outcome(record, 16'h0, 32'hFFFF_FFFF, "copy of a corrected way");
    forced_block[0] = record.block;
    flip_bits(1, 8'h71, 6, 2);
    send_alone(make_item(wide[1][6]), record);
    expect_outcome(record, 16'h0, 32'hFFFF_FFFF, "copy of an uncorrectable way");
    forced_block[1] = record.block;
    csr_expect(REG_ERROR, 32'h2, "ECC_FATAL with FORCE_UNIQUE set");
    flip_bits(2, 8'h71, 1, 1);
    flip_bits(2, 8'h71, 12, 2);
    send_alone(make_item(wide[2][1]), record);
    expect_outcome(record, 16'h0, 32'hFFFF_FFFF, "copy of a corrected way beside an uncorrectable one");
    forced_block[2] = record.block;

    note("FORCE_UNIQUE set: a block that differs from its stored block at the last beat");
    changed = differ_last(wide[3][4]);
    send_alone(make_item(changed), record);
    expect_outcome(record, 16'h0, 32'hFFFF_FFFF, "block against a stale entry");
    forced_block[3] = record.block;

    expect_counted(CNT_UNIQUES, 4, "forced probes");
    expect_counted(CNT_DUPLICATES, 0, "forced probes");
    expect_counted(CNT_MISMATCHES, 0, "forced probes");
    expect_counted(CNT_REPROBES, 0, "forced probes");
    expect_counted(CNT_READ_ERRORS, 0, "forced probes");
    expect_counted(CNT_ECC_CORRECTED, 2, "forced probes");
    expect_counted(CNT_ECC_UNCORRECTABLE, 2, "forced probes");
    check_registers("after the forced probes");
    csr_write(REG_ERROR, 32'h2);

    // Way 12 of bank 2 stays uncorrectable, so its probe counts again
    note("FORCE_UNIQUE cleared: the same tags hit the blocks stored while it was set");
    set_force(0);
    mark_counters();
    send_alone(make_item(wide[0][3]), record);
    expect_outcome(record, FLAG_DUPLICATE, forced_block[0], "copy of a way corrected while forced");
    send_alone(make_item(wide[1][6]), record);
    expect_outcome(record, FLAG_DUPLICATE, forced_block[1], "copy of a way replaced while forced");
    send_alone(make_item(wide[2][1]), record);
    expect_outcome(record, FLAG_DUPLICATE, forced_block[2], "copy beside an uncorrectable way");
    send_alone(make_item(changed), record);
    expect_outcome(record, FLAG_DUPLICATE, forced_block[3], "copy of the changed block");
    expect_counted(CNT_DUPLICATES, 4, "probes after the clear");
    expect_counted(CNT_UNIQUES, 0, "probes after the clear");
    expect_counted(CNT_ECC_CORRECTED, 0, "probes after the clear");
    expect_counted(CNT_ECC_UNCORRECTABLE, 1, "probes after the clear");
    force_finish("FORCE_UNIQUE with ECC errors");
  endtask

  //--------------------------------------------------------------------------
  // CTRL.FORCE_UNIQUE written and read back
  task automatic force_register();
    force_defaults(20000);
    power_up();
    note("CTRL.FORCE_UNIQUE written and read back");
    csr_expect(REG_CTRL, 32'h0, "CTRL after rst_n");
    csr_write(REG_CTRL, 32'h2);
    csr_expect(REG_CTRL, 32'h2, "FORCE_UNIQUE alone");
    csr_write_full(REG_CTRL, 32'h0, 4'b1110, 1);
    csr_expect(REG_CTRL, 32'h2, "CTRL written without byte 0");
    csr_write_full(REG_CTRL, 32'hFFFF_FFFD, 4'hF, 2);
    csr_expect(REG_CTRL, 32'h1, "FORCE_UNIQUE cleared beside ENABLE");
    csr_write_full(REG_CTRL + 3, 32'h0000_0003, 4'h1, 0);
    csr_expect(REG_CTRL + 1, 32'h3, "both CTRL bits through ignored address bits");
    csr_write(REG_CTRL, 32'h2);
    wait_index_ready(600);
    force_finish("CTRL.FORCE_UNIQUE register");
  endtask

  //--------------------------------------------------------------------------
  // Both resets with the bit set
  task automatic force_resets();
    record_t record;
    record_t stored;
    force_defaults(60000);
    rb_latency_min = 20;
    rb_latency_max = 200;
    rb_gap_permille = 50;
    place_latency_min = 1;
    place_latency_max = 60;
    power_up();
    wait_index_ready(600);
    csr_write(REG_CACHE_BASE_LO, 32'h3000_0000);
    csr_write(REG_CTRL, 32'h3);
    csr_expect(REG_CTRL, 32'h3, "CTRL with FORCE_UNIQUE and ENABLE");

    note("traffic with FORCE_UNIQUE set");
    send_alone(unique_item(), stored);
    send_alone(copy_of(stored), record);
    expect_outcome(record, 16'h0, 32'hFFFF_FFFF, "copy with FORCE_UNIQUE set");
    traffic(16);
    wait_cycles(rand_range(400, 1200));

    note("axil_rst_n alone in mid-traffic");
    pulse_reset(0, 1);
    csr_expect(REG_CTRL, 32'h3, "CTRL after axil_rst_n alone");
    drain("traffic across axil_rst_n", 30000);
    send_alone(copy_of(stored), record);
    expect_outcome(record, 16'h0, 32'hFFFF_FFFF, "copy after axil_rst_n alone");
    check_registers("after axil_rst_n alone");

    note("rst_n in mid-traffic");
    traffic(16);
    wait_cycles(rand_range(400, 1200));
    source_queue.delete();
    pending_crc.delete();
    pulse_reset(1, 0);
    csr_expect(REG_CTRL, 32'h0, "CTRL after rst_n");
    wait_index_ready(800);
    csr_write(REG_CACHE_BASE_LO, 32'h3000_0000);
    csr_write(REG_CTRL, 32'h1);
    send_alone(unique_item(), stored);
    send_alone(copy_of(stored), record);
    expect_outcome(record, FLAG_DUPLICATE, stored.block, "copy after rst_n");
    force_finish("FORCE_UNIQUE across resets");
  endtask

  //--------------------------------------------------------------------------
  // Sustained mix with the bit set
  task automatic force_workload();
    int blocks;
    int window;
    int first;
    int last;
    real mean;
    item_t item;
    bit found;
    int roll;
    int bursts;
    blocks = 192;
    window = 32;
    void'($value$plusargs("blocks=%d", blocks));
    force_defaults(12000 + blocks * 200);
    rb_exact = 1;
    rb_latency_min = 1500;
    rb_latency_max = 1500;
    rb_gap_permille = 20;
    place_latency_min = 128;
    place_latency_max = 128;
    force_start(40'h3A_7C40_0000);
    set_force(1);
    mark_counters();
    bursts = u_memory.bursts;
    note("sustained workload with FORCE_UNIQUE set, placements at 128 cycles, outputs always ready");

    for (int count = 0; count < blocks; count++) begin
      wait_queue_room();
      roll = rand_range(0, 99);
      if (count < 16 || roll < 40)
        item = unique_item();
      else if (roll >= 75)
        item = stored_item(1, found);
      else
        item = stored_item(0, found);
      send(item);
      if (count % 32 == 31)
        note($sformatf("queued %0d of %0d blocks", count + 1, blocks));
    end
    drain("workload with FORCE_UNIQUE set", 20000);

    first = accept_times[window];
    last = accept_times[blocks - 1];
    mean = real'(last - first) / real'(blocks - 1 - window);
    note($sformatf("blocks %0d to %0d accepted from cycle %0d to %0d, %0.2f cycles per block against 128", window,
                   blocks - 1, first, last, mean));
    if (mean > 128.0)
      bench_fail($sformatf("workload with FORCE_UNIQUE set took %0.2f cycles per block, more than 128", mean));
    if (u_memory.bursts != bursts)
      bench_fail($sformatf("%0d read-backs with FORCE_UNIQUE set", u_memory.bursts - bursts));
    expect_counted(CNT_UNIQUES, blocks, "workload with FORCE_UNIQUE set");
    expect_counted(CNT_DUPLICATES, 0, "workload with FORCE_UNIQUE set");
    expect_counted(CNT_MISMATCHES, 0, "workload with FORCE_UNIQUE set");
    force_finish("sustained FORCE_UNIQUE");
  endtask

  //--------------------------------------------------------------------------
  // FORCE_UNIQUE phases of the runs
  // Each phase starts from a power-up after the run's own checks, so the run
  // is unchanged up to its last check.
  task automatic force_phases(string what);
    case (what)
      "unique": force_workload();
      "duplicate": begin
        force_traffic();
        force_edge();
      end
      "stale_run": force_reprobe();
      "aging": force_fill();
      "ecc": force_ecc();
      "csr": force_register();
      "resets": force_resets();
      default: ;
    endcase
  endtask

  initial begin
    wait (phase_wanted);
    force_phases(phase_run);
    phase_done = 1;
  end

  //--------------------------------------------------------------------------
  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    run_name = test;
    seed = 1;
    for (int index = 0; index < test.len(); index++)
      seed = seed * 31 + test[index];
    void'($value$plusargs("seed=%d", seed));
    rng_seed(seed);
    crc_setup();
    ref_reset();
    if ($test$plusargs("axil_late"))
      axil_skew_ns = 0.004;
    if ($test$plusargs("axil_early"))
      axil_skew_ns = -0.004;
    note($sformatf("seed %0d, clk period %0.4f ns, axil_clk skew %0.3f ns", seed, period_ns, axil_skew_ns));
    case (test)
      "workload": run_workload();
      "unique": run_unique();
      "duplicate": run_duplicate();
      "stale_run": run_stale_run();
      "rb_errors": run_rb_errors();
      "framing": run_framing();
      "backpressure": run_backpressure();
      "aging": run_aging();
      "ecc": run_ecc();
      "csr": run_csr();
      "resets": run_resets();
      "reuse": run_reuse();
      default: bench_fail({"unknown test ", test});
    endcase
  end

endmodule
