// Partition link latencies

`timescale 1ps/1ps

module latency_tb;

  localparam int BANKS = 4;
  localparam int BLOCK_BEATS = 128;
  localparam int RESET_CYCLES = 16;
  localparam int BUFFER_LIMIT = 9;
  localparam int PROBE_LIMIT = 12;
  localparam int MATCH_WINDOW = 32;
  localparam int RUN_LIMIT = 20000;
  localparam logic [39:0] CACHE_BASE = 40'h00_4560_0000;
  localparam logic [31:0] FIRST_PLACEMENT = 32'h0000_0100;
  localparam int PLACE_DELAY = 20;

  // Clocks, axil_clk at half the core clock with aligned rising edges
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  int   cycle = 0;

  always begin
    #370;
    clk = 1'b1;
    axil_clk = ~axil_clk;
    #370;
    clk = 1'b0;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Top ports
  logic         rst_n = 1'b0;
  logic         axil_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  logic         ingest_tvalid = 1'b0;
  wire          ingest_tready;
  logic [255:0] ingest_tdata = '0;
  logic         ingest_tlast = 1'b0;
  logic [47:0]  ingest_tuser = '0;
  wire          pass_tvalid;
  logic         pass_tready = 1'b1;
  wire  [255:0] pass_tdata;
  wire          pass_tlast;
  wire  [71:0]  pass_tuser;
  logic         place_valid = 1'b0;
  wire          place_ready;
  logic [47:0]  place_data = '0;
  wire          desc_valid;
  logic         desc_ready = 1'b1;
  wire  [95:0]  desc_data;
  wire          rb_arvalid;
  logic         rb_arready = 1'b1;
  wire  [39:0]  rb_araddr;
  wire  [7:0]   rb_arlen;
  wire  [2:0]   rb_arsize;
  wire  [1:0]   rb_arburst;
  logic         rb_rvalid = 1'b0;
  wire          rb_rready;
  logic [255:0] rb_rdata = '0;
  logic [1:0]   rb_rresp = '0;
  logic         rb_rlast = 1'b0;
  logic         csr_awvalid = 1'b0;
  wire          csr_awready;
  logic [7:0]   csr_awaddr = '0;
  logic         csr_wvalid = 1'b0;
  wire          csr_wready;
  logic [31:0]  csr_wdata = '0;
  logic [3:0]   csr_wstrb = '0;
  wire          csr_bvalid;
  logic         csr_bready = 1'b1;
  wire  [1:0]   csr_bresp;
  logic         csr_arvalid = 1'b0;
  wire          csr_arready;
  logic [7:0]   csr_araddr = '0;
  wire          csr_rvalid;
  logic         csr_rready = 1'b1;
  wire  [31:0]  csr_rdata;
  wire  [1:0]   csr_rresp;

  dde_top u_dut (.*);

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
      $display("latency: pass  %s", what);
    end else begin
      failed++;
      $display("latency: FAIL  %s", what);
    end
  endfunction

  // Block contents, every beat of every content distinct
  function automatic logic [255:0] beat_data(int content, int beat);
    logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      data[word*32 +: 32] = {16'(content), 8'(beat), 8'(word)} ^ (32'(word) * 32'h9e37_79b1);
    end
    return data;
  endfunction

  // CRC-32C of a block, first byte in tdata[7:0]
  function automatic logic [31:0] block_crc(int content);
    logic [31:0]  crc;
    logic [255:0] data;
    crc = 32'hffff_ffff;
    for (int beat = 0; beat < BLOCK_BEATS; beat++) begin
      data = beat_data(content, beat);
      for (int byte_index = 0; byte_index < 32; byte_index++) begin
        crc ^= 32'(data[byte_index*8 +: 8]);
        repeat (8) crc = (crc >> 1) ^ (crc[0] ? 32'h82f6_3b78 : 32'h0);
      end
    end
    return ~crc;
  endfunction

  // Register access on axil_clk
  task automatic csr_write(logic [7:0] address, logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    @(negedge clk);
    csr_awvalid = 1'b1;
    csr_awaddr = address;
    csr_wvalid = 1'b1;
    csr_wdata = data;
    csr_wstrb = 4'hf;
    while (!(address_done && data_done)) begin
      @(posedge axil_clk);
      if (csr_awvalid && csr_awready === 1'b1) address_done = 1'b1;
      if (csr_wvalid && csr_wready === 1'b1) data_done = 1'b1;
      @(negedge clk);
      if (address_done) csr_awvalid = 1'b0;
      if (data_done) csr_wvalid = 1'b0;
    end
    do @(posedge axil_clk); while (csr_bvalid !== 1'b1);
  endtask

  task automatic csr_read(logic [7:0] address, output logic [31:0] data);
    @(negedge clk);
    csr_arvalid = 1'b1;
    csr_araddr = address;
    do @(posedge axil_clk); while (csr_arready !== 1'b1);
    @(negedge clk);
    csr_arvalid = 1'b0;
    do @(posedge axil_clk); while (csr_rvalid !== 1'b1);
    data = csr_rdata;
  endtask

  // Send one block on the ingest stream
  task automatic send_block(int content, logic [47:0] lba);
    for (int beat = 0; beat < BLOCK_BEATS; beat++) begin
      @(negedge clk);
      ingest_tvalid = 1'b1;
      ingest_tdata = beat_data(content, beat);
      ingest_tlast = beat == BLOCK_BEATS - 1;
      ingest_tuser = lba;
      do @(posedge clk); while (ingest_tready !== 1'b1);
    end
    @(negedge clk);
    ingest_tvalid = 1'b0;
    ingest_tlast = 1'b0;
  endtask

  // Return a placement for every unique block passed through
  int          stored_content [int];
  int          seq_content [int];
  logic [47:0] place_queue [$];
  int          place_due [$];
  int          placement_count = 0;

  always @(posedge clk) begin
    if (pass_tvalid === 1'b1 && pass_tready && pass_tlast === 1'b1) begin
      int seq;
      seq = int'(pass_tuser[63:48]);
      stored_content[int'(FIRST_PLACEMENT) + placement_count] = seq_content[seq];
      place_queue.push_back({16'(seq), FIRST_PLACEMENT + 32'(placement_count)});
      place_due.push_back(cycle + PLACE_DELAY);
      placement_count++;
    end
  end

  bit place_taken = 1'b0;
  always @(posedge clk) place_taken <= place_valid && place_ready === 1'b1;

  always @(negedge clk) begin
    if (place_taken) begin
      place_valid <= 1'b0;
      void'(place_queue.pop_front());
      void'(place_due.pop_front());
    end else if (!place_valid && place_queue.size() > 0 && cycle >= place_due[0]) begin
      place_valid <= 1'b1;
      place_data <= place_queue[0];
    end
  end

  // Answer each read-back with the stored block, in order
  int read_number [$];
  int read_beat = 0;
  bit read_taken = 1'b0;

  always @(posedge clk) begin
    read_taken <= rb_rvalid && rb_rready === 1'b1;
    if (rb_arvalid === 1'b1 && rb_arready) begin
      read_number.push_back(int'(rb_araddr[39:12] - CACHE_BASE[39:12]));
    end
  end

  always @(negedge clk) begin
    if (read_taken) begin
      read_beat++;
      if (read_beat == BLOCK_BEATS) begin
        read_beat = 0;
        void'(read_number.pop_front());
      end
    end
    if (read_number.size() > 0) begin
      rb_rvalid <= 1'b1;
      rb_rdata <= stored_content.exists(read_number[0]) ? beat_data(stored_content[read_number[0]], read_beat) : '0;
      rb_rresp <= stored_content.exists(read_number[0]) ? 2'b00 : 2'b10;
      rb_rlast <= read_beat == BLOCK_BEATS - 1;
    end else begin
      rb_rvalid <= 1'b0;
      rb_rlast <= 1'b0;
    end
  end

  // Descriptors
  logic [95:0] descriptors [$];

  always @(posedge clk) begin
    if (desc_valid === 1'b1 && desc_ready) descriptors.push_back(desc_data);
  end

  // Buffer contents as written at the bank ports
  logic [255:0] buffer [BANKS][512];

  `define LATENCY_BUFFER_WRITES(BANK) \
    always @(posedge clk) begin \
      if (u_dut.u_bank``BANK``.buf_valid === 1'b1 && u_dut.u_bank``BANK``.buf_write === 1'b1) \
        buffer[BANK][u_dut.u_bank``BANK``.buf_row] = u_dut.u_bank``BANK``.buf_write_data; \
    end

  `LATENCY_BUFFER_WRITES(0)
  `LATENCY_BUFFER_WRITES(1)
  `LATENCY_BUFFER_WRITES(2)
  `LATENCY_BUFFER_WRITES(3)

  // Requests and data at the ports of u_verify
  logic [255:0] compare_data [int];
  int           read_cycle [$];
  int           read_bank [$];
  logic [255:0] read_expect [$];
  int           probe_cycle [$];
  int           probe_bank [$];
  int           buffer_latency [BANKS][$];
  int           probe_latency [BANKS][$];
  int           unmatched_probes = 0;
  int           hits = 0;

  always @(posedge clk) begin
    compare_data[cycle] = u_dut.u_verify.cmp_rd_data;
    if (u_dut.u_verify.cmp_rd_valid === 1'b1) begin
      read_cycle.push_back(cycle);
      read_bank.push_back(int'(u_dut.u_verify.buf_cmp_bank));
      read_expect.push_back(buffer[u_dut.u_verify.buf_cmp_bank][u_dut.u_verify.cmp_rd_row]);
    end
    if (u_dut.u_verify.idx_req_valid === 1'b1 && u_dut.u_verify.idx_req_op === 2'd0) begin
      probe_cycle.push_back(cycle);
      probe_bank.push_back(int'(u_dut.u_verify.idx_req_bank));
    end
    if (u_dut.u_verify.idx_rsp_valid === 1'b1) begin
      if (probe_cycle.size() == 0) begin
        unmatched_probes++;
      end else begin
        probe_latency[probe_bank[0]].push_back(cycle - probe_cycle[0] + 1);
        void'(probe_cycle.pop_front());
        void'(probe_bank.pop_front());
      end
      if (u_dut.u_verify.idx_rsp_hit === 1'b1) hits++;
    end
  end

  // Pair each compare read with the first cycle its row's data is at the port
  task automatic match_buffer_reads(output int unmatched);
    unmatched = 0;
    foreach (read_cycle[index]) begin
      int found;
      found = -1;
      for (int delay = 1; delay <= MATCH_WINDOW && found < 0; delay++) begin
        if (compare_data.exists(read_cycle[index] + delay) &&
            compare_data[read_cycle[index] + delay] === read_expect[index]) begin
          found = delay;
        end
      end
      if (found < 0) unmatched++;
      else buffer_latency[read_bank[index]].push_back(found + 1);
    end
  endtask

  // Summarize one latency of every bank
  task automatic report(string name, int limit, ref int samples [BANKS][$], output int figure);
    int low [BANKS];
    int high [BANKS];
    figure = -1;
    for (int bank = 0; bank < BANKS; bank++) begin
      low[bank] = -1;
      high[bank] = -1;
      for (int index = 0; index < samples[bank].size(); index++) begin
        if (low[bank] < 0 || samples[bank][index] < low[bank]) low[bank] = samples[bank][index];
        if (samples[bank][index] > high[bank]) high[bank] = samples[bank][index];
      end
      if (samples[bank].size() == 0) begin
        check(0, $sformatf("%s latency of bank %0d: never measured", name, bank));
      end else begin
        check(low[bank] == high[bank] && high[bank] <= limit,
              $sformatf("%s latency of bank %0d: %0d to %0d cycles over %0d samples, limit %0d",
                        name, bank, low[bank], high[bank], samples[bank].size(), limit));
      end
      if (high[bank] > figure) figure = high[bank];
    end
    check(low[0] >= 0 && low[0] == high[0] && low[1] == low[0] && high[1] == low[0] &&
          low[2] == low[0] && high[2] == low[0] && low[3] == low[0] && high[3] == low[0],
          $sformatf("%s latency equal in the four banks", name));
  endtask

  initial begin
    logic [31:0] status;
    int          contents [BANKS];
    int          found;
    int          unmatched_reads;
    int          buffer_figure;
    int          probe_figure;
    int          duplicates;
    int          start;

    // Pick one content for each bank, crc[1:0]
    found = 0;
    for (int bank = 0; bank < BANKS; bank++) contents[bank] = -1;
    for (int content = 1; found < BANKS; content++) begin
      logic [31:0] crc;
      crc = block_crc(content);
      if (contents[crc[1:0]] < 0) begin
        contents[crc[1:0]] = content;
        found++;
        $display("latency: content %0d has CRC %08x, bank %0d", content, crc, crc[1:0]);
      end
    end

    // Reset both domains from an unknown start
    // The design's assertions stay off until the reset pipeline has filled,
    // because disable iff sees an unknown reset before that.
    $assertoff;
    repeat (RESET_CYCLES) @(negedge clk);
    $asserton;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    start = cycle;

    // Wait for the index clear, then configure and enable
    status = '0;
    while (status[0] !== 1'b1 && cycle < start + 1000) begin
      repeat (16) @(negedge clk);
      csr_read(8'h04, status);
    end
    check(status[0] === 1'b1, $sformatf("INDEX_READY in cycle %0d", cycle));
    csr_write(8'h0c, {CACHE_BASE[31:12], 12'h000});
    csr_write(8'h10, {24'h0, CACHE_BASE[39:32]});
    csr_write(8'h00, 32'h1);
    $display("latency: enabled in cycle %0d", cycle);

    // Store one block in each bank, then send each again as a duplicate
    for (int round = 0; round < 2; round++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        seq_content[round * BANKS + bank] = contents[bank];
        send_block(contents[bank], 48'(round * BANKS + bank));
      end
      while (descriptors.size() < (round + 1) * BANKS && cycle < start + RUN_LIMIT) @(negedge clk);
      $display("latency: round %0d done in cycle %0d", round, cycle);
    end
    repeat (40) @(negedge clk);

    // Check the traffic itself
    duplicates = 0;
    foreach (descriptors[index]) begin
      if (index >= BANKS && descriptors[index][80] === 1'b1 &&
          descriptors[index][79:48] === FIRST_PLACEMENT + 32'(index - BANKS)) duplicates++;
    end
    check(descriptors.size() == 2 * BANKS,
          $sformatf("%0d of %0d descriptors", descriptors.size(), 2 * BANKS));
    check(duplicates == BANKS, $sformatf("%0d of %0d second copies reported as duplicates", duplicates, BANKS));
    check(hits == BANKS && unmatched_probes == 0,
          $sformatf("%0d probe hits, %0d responses without a probe", hits, unmatched_probes));

    // Pair requests with data and summarize
    match_buffer_reads(unmatched_reads);
    check(read_cycle.size() == BANKS * BLOCK_BEATS && unmatched_reads == 0,
          $sformatf("%0d compare reads, %0d without their data within %0d cycles",
                    read_cycle.size(), unmatched_reads, MATCH_WINDOW));
    report("buffer read", BUFFER_LIMIT, buffer_latency, buffer_figure);
    report("index probe", PROBE_LIMIT, probe_latency, probe_figure);

    $display("latency: bank   buffer read   index probe   (cycles, with the verify input register)");
    for (int bank = 0; bank < BANKS; bank++) begin
      $display("latency: %4d   %11s   %11s", bank,
               buffer_latency[bank].size() ? $sformatf("%0d", buffer_latency[bank][0]) : "-",
               probe_latency[bank].size() ? $sformatf("%0d", probe_latency[bank][0]) : "-");
    end
    $display("FIGURE buffer_read_latency %0d", buffer_figure);
    $display("FIGURE probe_latency %0d", probe_figure);
    $display("latency: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
