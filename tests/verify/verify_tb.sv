// Verify partition unit test

module verify_tb;
  import dde_pkg::*;

  localparam int MAX_BLOCKS = 64;
  localparam int MAX_NUMBERS = 4096;
  localparam int MAX_ENTRIES = 64;
  localparam int MAX_READS = 64;
  localparam int MAX_OPS = 512;
  localparam int FIRST_PLACEMENT = 2048;
  localparam logic [27:0] CACHE_BASE = 28'h0123456;
  localparam int NEVER = 32'h7FFF_FFFF;
  localparam int READY_LOW_LIMIT = 3;

  // Outcome kinds of the expectations
  localparam int UNIQUE = 0;
  localparam int DUP_NUMBER = 1;
  localparam int DUP_PLACEMENT = 2;
  localparam int FRAMED = 3;

  // Flag values
  localparam int F_DUP = 1;
  localparam int F_SHORT = 2;
  localparam int F_OVERLONG = 4;
  localparam int F_MISMATCH = 8;
  localparam int F_ERROR = 16;
  localparam int F_REPROBED = 32;

  logic         clk = 1'b0;
  logic         rst_n;
  logic [7:0]   scan_out;
  logic         alloc_valid;
  logic [3:0]   alloc_slot;
  logic         alloc_take;
  logic         blk_valid;
  logic [3:0]   blk_slot;
  logic [31:0]  blk_crc;
  logic [7:0]   blk_beats;
  logic [1:0]   blk_start;
  logic [1:0]   blk_ferr;
  logic [1:0]   buf_cmp_bank;
  logic         cmp_rd_valid;
  logic [8:0]   cmp_rd_row;
  logic [255:0] cmp_rd_data;
  logic         idx_req_valid;
  logic [1:0]   idx_req_bank;
  logic [1:0]   idx_req_op;
  logic [7:0]   idx_req_bucket;
  logic [21:0]  idx_req_tag;
  logic [31:0]  idx_req_block;
  logic [3:0]   idx_req_way;
  logic         idx_rsp_valid;
  logic         idx_rsp_hit;
  logic [3:0]   idx_rsp_way;
  logic [31:0]  idx_rsp_block;
  logic [1:0]   idx_rsp_ecc;
  logic         pt_req_valid;
  logic [3:0]   pt_req_slot;
  logic [7:0]   pt_req_flags;
  logic         pt_done_valid;
  logic [3:0]   pt_done_slot;
  logic         plc_valid;
  logic [3:0]   plc_slot;
  logic [31:0]  plc_block;
  logic         res_valid;
  logic [3:0]   res_slot;
  logic [15:0]  res_flags;
  logic [31:0]  res_block;
  logic         res_taken_valid;
  logic [3:0]   res_taken_slot;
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
  logic         idle;

  always #0.5 clk = ~clk;

  dde_verify u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .cfg_cache_base(CACHE_BASE),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_take(alloc_take),
    .blk_valid(blk_valid),
    .blk_slot(blk_slot),
    .blk_crc(blk_crc),
    .blk_beats(blk_beats),
    .blk_start(blk_start),
    .blk_ferr(blk_ferr),
    .buf_cmp_bank(buf_cmp_bank),
    .cmp_rd_valid(cmp_rd_valid),
    .cmp_rd_row(cmp_rd_row),
    .cmp_rd_data(cmp_rd_data),
    .idx_req_valid(idx_req_valid),
    .idx_req_bank(idx_req_bank),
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
    .pt_req_valid(pt_req_valid),
    .pt_req_slot(pt_req_slot),
    .pt_req_flags(pt_req_flags),
    .pt_done_valid(pt_done_valid),
    .pt_done_slot(pt_done_slot),
    .plc_valid(plc_valid),
    .plc_slot(plc_slot),
    .plc_block(plc_block),
    .res_valid(res_valid),
    .res_slot(res_slot),
    .res_flags(res_flags),
    .res_block(res_block),
    .res_taken_valid(res_taken_valid),
    .res_taken_slot(res_taken_slot),
    .rb_arvalid(rb_arvalid),
    .rb_arready(rb_arready),
    .rb_araddr(rb_araddr),
    .rb_arlen(rb_arlen),
    .rb_arsize(rb_arsize),
    .rb_arburst(rb_arburst),
    .rb_rvalid(rb_rvalid),
    .rb_rready(rb_rready),
    .rb_rdata(rb_rdata),
    .rb_rresp(rb_rresp),
    .rb_rlast(rb_rlast),
    .idle(idle)
  );

  // Test state
  int cycle;
  int errors;
  int passed;
  int failed;
  int seed;

  // Blocks of the current test, numbered in seq order
  int block_count;
  int block_slot [MAX_BLOCKS];
  int block_content [MAX_BLOCKS];
  logic [31:0] block_crc [MAX_BLOCKS];
  int block_ferr [MAX_BLOCKS];
  int block_beats [MAX_BLOCKS];
  int block_start [MAX_BLOCKS];
  int block_take_cycle [MAX_BLOCKS];
  int block_crc_cycle [MAX_BLOCKS];
  int block_accept_cycle [MAX_BLOCKS];
  int block_pass_cycle [MAX_BLOCKS];
  int block_placement [MAX_BLOCKS];
  int block_result_cycle [MAX_BLOCKS];
  int block_result_flags [MAX_BLOCKS];
  int block_result_number [MAX_BLOCKS];
  bit block_has_result [MAX_BLOCKS];
  int expect_kind [MAX_BLOCKS];
  int expect_flags [MAX_BLOCKS];
  int expect_value [MAX_BLOCKS];
  int slot_block [SLOTS];
  bit slot_busy [SLOTS];
  int slot_free_cycle [SLOTS];

  // Blocks waiting for their CRC hand-off
  int blk_due [MAX_BLOCKS];
  int blk_next;

  // Buffer quarters
  logic [255:0] buffer [4][BUF_ROWS];
  logic [1:0] phase;
  logic [255:0] buffer_pipe [BUF_LATENCY];
  bit buffer_pipe_valid [BUF_LATENCY];

  // Index model, one entry per stored tag
  bit entry_valid [MAX_ENTRIES];
  logic [31:0] entry_crc [MAX_ENTRIES];
  int entry_number [MAX_ENTRIES];
  int entry_way [MAX_ENTRIES];
  int entry_touches [MAX_ENTRIES];
  int entry_count;
  int last_rewrite [4];
  bit rsp_pipe_valid [IDX_LATENCY];
  bit rsp_pipe_hit [IDX_LATENCY];
  int rsp_pipe_way [IDX_LATENCY];
  int rsp_pipe_number [IDX_LATENCY];

  // Index operation log
  int op_count;
  int op_cycle [MAX_OPS];
  int op_kind [MAX_OPS];
  logic [31:0] op_crc [MAX_OPS];
  bit op_hit [MAX_OPS];

  // Stored blocks behind the read-back port
  int number_content [MAX_NUMBERS];
  bit number_error [MAX_NUMBERS];
  bit number_first_error [MAX_NUMBERS];
  int number_flip_beat [MAX_NUMBERS];

  // Read-back bursts in address order
  int read_count;
  int read_done;
  int read_number [MAX_READS];
  int read_ar_cycle [MAX_READS];
  int read_first_cycle [MAX_READS];
  int read_last_cycle [MAX_READS];
  int read_error_beat [MAX_READS];
  int read_own_delay [MAX_READS];
  int read_beat;
  int read_next_cycle;
  int read_first_delay;
  int read_tail_delay;
  int read_gap_percent;
  int arready_percent;
  logic [39:0] address_seen;
  bit address_valid_seen;
  bit address_ready_seen;
  bit data_valid_seen;
  bit data_ready_seen;

  // rb_rready low runs after the startup hold
  bit ready_opened;
  int ready_low_run;
  int ready_low_longest;
  int ready_low_worst;
  string ready_low_worst_test;
  int read_stalls;

  // Pass-through and placement
  int pass_count;
  int pass_block [MAX_BLOCKS];
  int pass_done_cycle [MAX_BLOCKS];
  int pass_served;
  int pass_busy_until;
  int pass_time;
  int placement_delay;
  int placement_queue [MAX_BLOCKS];
  int placement_due [MAX_BLOCKS];
  int placement_count;
  int placement_served;
  int next_number;

  // Descriptor acceptance
  int next_descriptor;
  int accept_delay;
  int accept_due;
  int hold_block;
  int hold_reference;
  int hold_offset;

  function automatic logic [255:0] beat_value(int content, int beat);
    logic [255:0] value;
    for (int lane = 0; lane < 8; lane++) begin
      value[lane*32 +: 32] = 32'(content) * 32'h9E3779B1 ^ 32'(beat) * 32'h85EBCA6B ^ 32'(lane) * 32'hC2B2AE35;
    end
    return value;
  endfunction

  function automatic int find_entry(logic [31:0] crc);
    for (int entry = 0; entry < entry_count; entry++) begin
      if (entry_valid[entry] && entry_crc[entry] == crc) begin
        return entry;
      end
    end
    return -1;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("  ERROR cycle %0d: %s", cycle, message);
  endtask

  // Models of the top, run in the middle of each cycle
  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      blk_valid <= 1'b0;
      idx_rsp_valid <= 1'b0;
      pt_done_valid <= 1'b0;
      plc_valid <= 1'b0;
      res_taken_valid <= 1'b0;
      rb_arready <= 1'b0;
      rb_rvalid <= 1'b0;
      rb_rlast <= 1'b0;
      ready_opened = 1'b0;
      ready_low_run = 0;
    end else begin
      model_ingest();
      model_buffer();
      model_index();
      model_memory();
      model_pass();
      model_results();
    end
  end

  // Hand each block's CRC to verify when it is due
  task automatic model_ingest();
    blk_valid <= 1'b0;
    blk_slot <= 4'hx;
    blk_crc <= 32'hx;
    if (blk_next < block_count && blk_due[blk_next] >= 0 && cycle >= blk_due[blk_next]) begin
      blk_valid <= 1'b1;
      blk_slot <= 4'(block_slot[blk_next]);
      blk_crc <= block_crc[blk_next];
      blk_beats <= 8'(block_beats[blk_next]);
      blk_start <= 2'(block_start[blk_next]);
      blk_ferr <= 2'(block_ferr[blk_next]);
      block_crc_cycle[blk_next] = cycle;
      blk_next++;
    end
  endtask

  // Serve compare reads through the rotation
  task automatic model_buffer();
    logic [255:0] data;
    phase = phase + 2'd1;
    buf_cmp_bank <= phase;
    if (cmp_rd_valid) begin
      data = buffer[phase][cmp_rd_row];
    end
    cmp_rd_data <= buffer_pipe_valid[BUF_LATENCY-1] ? buffer_pipe[BUF_LATENCY-1] : {8{32'hDEADBEEF}};
    for (int stage = BUF_LATENCY - 1; stage > 0; stage--) begin
      buffer_pipe[stage] = buffer_pipe[stage-1];
      buffer_pipe_valid[stage] = buffer_pipe_valid[stage-1];
    end
    buffer_pipe[0] = data;
    buffer_pipe_valid[0] = cmp_rd_valid;
  endtask

  // Answer probes after the fixed latency and apply every operation in request order
  task automatic model_index();
    int entry;
    logic [31:0] crc;
    idx_rsp_valid <= rsp_pipe_valid[IDX_LATENCY-1];
    idx_rsp_hit <= rsp_pipe_valid[IDX_LATENCY-1] ? rsp_pipe_hit[IDX_LATENCY-1] : 1'bx;
    idx_rsp_way <= 4'(rsp_pipe_way[IDX_LATENCY-1]);
    idx_rsp_block <= 32'(rsp_pipe_number[IDX_LATENCY-1]);
    idx_rsp_ecc <= 2'd0;
    for (int stage = IDX_LATENCY - 1; stage > 0; stage--) begin
      rsp_pipe_valid[stage] = rsp_pipe_valid[stage-1];
      rsp_pipe_hit[stage] = rsp_pipe_hit[stage-1];
      rsp_pipe_way[stage] = rsp_pipe_way[stage-1];
      rsp_pipe_number[stage] = rsp_pipe_number[stage-1];
    end
    rsp_pipe_valid[0] = 1'b0;
    if (idx_req_valid) begin
      crc = {idx_req_tag, idx_req_bucket, idx_req_bank};
      if (cycle - last_rewrite[idx_req_bank] < IDX_RMW_GAP) begin
        fail($sformatf("operation on bank %0d %0d cycles after an insert or touch", idx_req_bank,
                       cycle - last_rewrite[idx_req_bank]));
      end
      entry = find_entry(crc);
      if (op_count < MAX_OPS) begin
        op_cycle[op_count] = cycle;
        op_kind[op_count] = int'(idx_req_op);
        op_crc[op_count] = crc;
        op_hit[op_count] = entry >= 0;
        op_count++;
      end
      case (idx_req_op)
        OP_PROBE: begin
          rsp_pipe_valid[0] = 1'b1;
          rsp_pipe_hit[0] = entry >= 0;
          rsp_pipe_way[0] = entry >= 0 ? entry_way[entry] : 0;
          rsp_pipe_number[0] = entry >= 0 ? entry_number[entry] : 0;
        end
        OP_INSERT: begin
          last_rewrite[idx_req_bank] = cycle;
          if (entry < 0) begin
            entry = entry_count;
            entry_count++;
            entry_valid[entry] = 1'b1;
            entry_crc[entry] = crc;
            entry_way[entry] = entry % 16;
            entry_touches[entry] = 0;
          end
          entry_number[entry] = int'(idx_req_block);
        end
        OP_TOUCH: begin
          last_rewrite[idx_req_bank] = cycle;
          if (entry < 0 || entry_way[entry] != int'(idx_req_way)) begin
            fail($sformatf("touch of crc %08x way %0d matches no entry", crc, idx_req_way));
          end else begin
            entry_touches[entry]++;
          end
        end
        default: begin
          fail("unknown index operation");
        end
      endcase
    end
  endtask

  // Take read addresses and return bursts in order, never interleaved. A
  // handshake is judged one cycle later from the values of its cycle.
  task automatic model_memory();
    int number;
    bit error;
    if (address_valid_seen && address_ready_seen) begin
      if (address_seen[11:0] != 12'd0) begin
        fail("read address not 4 KB aligned");
      end
      number = int'(address_seen[39:12] - CACHE_BASE);
      if (read_count < MAX_READS) begin
        read_number[read_count] = number;
        read_ar_cycle[read_count] = cycle - 1;
        read_last_cycle[read_count] = -1;
        read_count++;
      end
      if (read_count - read_done > SLOTS) begin
        fail("more than 16 read-backs outstanding");
      end
    end else if (address_valid_seen && (!rb_arvalid || rb_araddr != address_seen)) begin
      fail("read address changed before its handshake");
    end
    if (rb_arvalid && (rb_arlen != 8'd127 || rb_arsize != 3'b101 || rb_arburst != 2'b01)) begin
      fail("read address attributes");
    end
    address_valid_seen = rb_arvalid;
    address_seen = rb_araddr;
    address_ready_seen = $urandom_range(99) < arready_percent;
    rb_arready <= address_ready_seen;

    // Advance after a beat taken at the last edge
    if (data_valid_seen && data_ready_seen) begin
      if (read_beat == 127) begin
        read_last_cycle[read_done] = cycle - 1;
        read_done++;
        read_beat = 0;
        read_next_cycle = -1;
      end else begin
        read_beat++;
        if (read_beat == 1 && read_tail_delay > 0) begin
          read_next_cycle = cycle + read_tail_delay;
        end else if ($urandom_range(99) < read_gap_percent) begin
          read_next_cycle = cycle + 1 + $urandom_range(3);
        end else begin
          read_next_cycle = cycle;
        end
      end
      data_valid_seen = 1'b0;
    end
    if (!data_valid_seen && read_done < read_count) begin
      if (read_beat == 0 && read_next_cycle < 0) begin
        read_next_cycle = read_ar_cycle[read_done]
                          + (read_own_delay[read_done] >= 0 ? read_own_delay[read_done] : read_first_delay);
      end
      if (cycle >= read_next_cycle) begin
        number = read_number[read_done];
        error = number_error[number] || (number_first_error[number] && read_beat == 0)
                || read_error_beat[read_done] == read_beat;
        if (read_beat == 0) begin
          read_first_cycle[read_done] = cycle;
        end
        data_valid_seen = 1'b1;
        rb_rdata <= beat_value(number_content[number], read_beat) ^ 256'(number_flip_beat[number] == read_beat);
        rb_rresp <= error ? 2'b10 : 2'b00;
        rb_rlast <= read_beat == 127;
      end
    end
    rb_rvalid <= data_valid_seen;
    data_ready_seen = rb_rready;

    // Time rb_rready low once it has first risen after reset
    if (rb_rready) begin
      ready_opened = 1'b1;
      ready_low_run = 0;
    end else if (ready_opened) begin
      ready_low_run++;
      if (ready_low_run > ready_low_longest) begin
        ready_low_longest = ready_low_run;
      end
      if (data_valid_seen) begin
        read_stalls++;
      end
    end
  endtask

  // Pass blocks through one after another, then return their placements
  task automatic model_pass();
    int id;
    pt_done_valid <= 1'b0;
    plc_valid <= 1'b0;
    if (pt_req_valid) begin
      id = slot_block[pt_req_slot];
      if (!slot_busy[pt_req_slot]) begin
        fail($sformatf("pass-through of free slot %0d", pt_req_slot));
      end
      pass_block[pass_count] = id;
      pass_count++;
      block_pass_cycle[id] = cycle;
      if (int'(pt_req_flags) != (expect_flags[id] & 8'hFE)) begin
        fail($sformatf("block %0d passed with flags %02x, expected %02x", id, pt_req_flags,
                       expect_flags[id] & 8'hFE));
      end
    end
    if (pass_served < pass_count && cycle >= pass_busy_until) begin
      id = pass_block[pass_served];
      pass_busy_until = cycle + pass_time;
      pass_done_cycle[pass_served] = pass_busy_until;
      pass_served++;
    end
    for (int entry = 0; entry < pass_served; entry++) begin
      if (pass_done_cycle[entry] == cycle) begin
        id = pass_block[entry];
        pt_done_valid <= 1'b1;
        pt_done_slot <= 4'(block_slot[id]);
        if (block_ferr[id] == 0) begin
          placement_queue[placement_count] = id;
          placement_due[placement_count] = cycle + placement_delay;
          placement_count++;
        end
      end
    end
    if (placement_served < placement_count && cycle >= placement_due[placement_served]) begin
      id = placement_queue[placement_served];
      block_placement[id] = next_number;
      number_content[next_number] = block_content[id];
      number_error[next_number] = 1'b0;
      number_first_error[next_number] = 1'b0;
      number_flip_beat[next_number] = -1;
      plc_valid <= 1'b1;
      plc_slot <= 4'(block_slot[id]);
      plc_block <= 32'(next_number);
      next_number++;
      placement_served++;
    end
  endtask

  // Collect results and accept descriptors in seq order
  task automatic model_results();
    int id;
    res_taken_valid <= 1'b0;
    if (res_valid) begin
      id = slot_block[res_slot];
      if (!slot_busy[res_slot] || block_has_result[id]) begin
        fail($sformatf("result for slot %0d that has none due", res_slot));
      end else begin
        block_has_result[id] = 1'b1;
        block_result_cycle[id] = cycle;
        block_result_flags[id] = int'(res_flags);
        block_result_number[id] = int'(res_block);
      end
    end
    if (next_descriptor < block_count && block_has_result[next_descriptor]) begin
      if (next_descriptor == hold_block) begin
        accept_due = blk_due[hold_reference] < 0 ? NEVER : blk_due[hold_reference] + hold_offset;
      end
      if (accept_due < 0) begin
        accept_due = cycle + accept_delay;
      end else if (cycle >= accept_due) begin
        id = next_descriptor;
        res_taken_valid <= 1'b1;
        res_taken_slot <= 4'(block_slot[id]);
        slot_busy[block_slot[id]] = 1'b0;
        slot_free_cycle[block_slot[id]] = cycle;
        block_accept_cycle[id] = cycle;
        check_descriptor(id);
        next_descriptor++;
        accept_due = -1;
      end
    end
  endtask

  task automatic check_descriptor(int id);
    int number;
    case (expect_kind[id])
      UNIQUE: number = block_placement[id];
      DUP_NUMBER: number = expect_value[id];
      DUP_PLACEMENT: number = block_placement[expect_value[id]];
      default: number = 0;
    endcase
    if (block_result_flags[id] != expect_flags[id] || block_result_number[id] != number) begin
      fail($sformatf("block %0d: flags %02x block %0d, expected flags %02x block %0d", id,
                     block_result_flags[id], block_result_number[id], expect_flags[id], number));
    end
  endtask

  // Check the slot offered against the slots freed at least 4 cycles ago
  task automatic check_offer(int slot);
    if (slot_busy[slot]) begin
      fail($sformatf("slot %0d offered while in use", slot));
    end
    for (int lower = 0; lower < slot; lower++) begin
      if (!slot_busy[lower] && cycle - slot_free_cycle[lower] > 4) begin
        fail($sformatf("slot %0d offered while slot %0d is free", slot, lower));
      end
    end
  endtask

  // Start a test from reset with empty models
  task automatic start_test(string name);
    $display("test %s", name);
    rst_n = 1'b0;
    alloc_take = 1'b0;
    errors = 0;
    block_count = 0;
    blk_next = 0;
    entry_count = 0;
    op_count = 0;
    read_count = 0;
    read_done = 0;
    read_beat = 0;
    read_next_cycle = -1;
    read_first_delay = 20;
    read_tail_delay = 0;
    read_gap_percent = 10;
    arready_percent = 60;
    address_valid_seen = 1'b0;
    address_ready_seen = 1'b0;
    data_valid_seen = 1'b0;
    data_ready_seen = 1'b0;
    pass_count = 0;
    pass_served = 0;
    pass_busy_until = 0;
    pass_time = 140;
    placement_delay = 128;
    placement_count = 0;
    placement_served = 0;
    next_number = FIRST_PLACEMENT;
    next_descriptor = 0;
    accept_delay = 3;
    accept_due = -1;
    hold_block = -1;
    hold_reference = 0;
    hold_offset = 0;
    ready_low_longest = 0;
    read_stalls = 0;
    for (int bank = 0; bank < 4; bank++) begin
      last_rewrite[bank] = -100;
    end
    for (int stage = 0; stage < IDX_LATENCY; stage++) begin
      rsp_pipe_valid[stage] = 1'b0;
    end
    for (int stage = 0; stage < BUF_LATENCY; stage++) begin
      buffer_pipe_valid[stage] = 1'b0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_busy[slot] = 1'b0;
      slot_free_cycle[slot] = -100;
    end
    for (int id = 0; id < MAX_BLOCKS; id++) begin
      block_has_result[id] = 1'b0;
      block_placement[id] = -1;
      block_pass_cycle[id] = -1;
      blk_due[id] = -1;
      block_crc_cycle[id] = -1;
      block_accept_cycle[id] = -1;
    end
    for (int read = 0; read < MAX_READS; read++) begin
      read_error_beat[read] = -1;
      read_own_delay[read] = -1;
    end
    for (int number = 0; number < MAX_NUMBERS; number++) begin
      number_content[number] = -1 - number;
      number_error[number] = 1'b0;
      number_first_error[number] = 1'b0;
      number_flip_beat[number] = -1;
    end
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(300);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Preload the index with a stored block
  task automatic preload(logic [31:0] crc, int number, int content);
    entry_valid[entry_count] = 1'b1;
    entry_crc[entry_count] = crc;
    entry_number[entry_count] = number;
    entry_way[entry_count] = (entry_count * 5 + 3) % 16;
    entry_touches[entry_count] = 0;
    entry_count++;
    number_content[number] = content;
  endtask

  // Take a slot like ingest, write the block and hand over its CRC later
  task automatic send_block(int content, logic [31:0] crc, int kind, int flags, int value,
                            int crc_delay = 133, int ferr = 0, int beats = 128);
    int id;
    int slot;
    int start;
    id = block_count;
    while (!alloc_valid) begin
      @(negedge clk);
    end
    slot = int'(alloc_slot);
    check_offer(slot);
    alloc_take = 1'b1;
    start = cycle % 4;
    block_take_cycle[id] = cycle;
    block_slot[id] = slot;
    block_content[id] = content;
    block_crc[id] = crc;
    block_ferr[id] = ferr;
    block_beats[id] = beats;
    block_start[id] = start;
    expect_kind[id] = kind;
    expect_flags[id] = flags;
    expect_value[id] = value;
    slot_block[slot] = id;
    slot_busy[slot] = 1'b1;
    for (int beat = 0; beat < 128; beat++) begin
      buffer[(beat + start) % 4][slot * 32 + beat / 4] = beat < beats ? beat_value(content, beat) : 'x;
    end
    blk_due[id] = cycle + crc_delay;
    block_count++;
    @(negedge clk);
    alloc_take = 1'b0;
    wait_cycles(6);
  endtask

  // Wait until every descriptor of the test has been accepted
  task automatic finish_test(string name, int limit = 8000);
    int waited;
    waited = 0;
    while (next_descriptor < block_count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(20);
    if (next_descriptor < block_count) begin
      fail($sformatf("%s: %0d of %0d descriptors after %0d cycles", name, next_descriptor, block_count, limit));
    end
    if (!idle) begin
      fail("idle low after the last descriptor");
    end
    check_ready_runs(name);
  endtask

  // Check the longest rb_rready low run of the test outside the startup hold
  task automatic check_ready_runs(string name);
    if (!ready_opened) begin
      fail("rb_rready never rose after reset");
    end else if (ready_low_longest > READY_LOW_LIMIT) begin
      fail($sformatf("rb_rready low for %0d cycles running, limit %0d", ready_low_longest, READY_LOW_LIMIT));
    end
    if (ready_low_longest > ready_low_worst) begin
      ready_low_worst = ready_low_longest;
      ready_low_worst_test = name;
    end
  endtask

  // Count the test once its own checks are done
  task automatic end_test(string name);
    if (errors == 0) begin
      passed++;
      $display("  pass %s: %0d blocks, %0d index operations, %0d read-backs, cycle %0d", name,
               block_count, op_count, read_count, cycle);
    end else begin
      failed++;
      $display("  FAIL %s (%0d errors)", name, errors);
    end
  endtask

  // Index operation queries for the checks
  function automatic int find_op(int kind, logic [31:0] crc, int nth);
    int seen;
    seen = 0;
    for (int op = 0; op < op_count; op++) begin
      if (op_kind[op] == kind && op_crc[op] == crc) begin
        if (seen == nth) begin
          return op;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic int count_ops(int kind, logic [31:0] crc);
    int seen;
    seen = 0;
    for (int op = 0; op < op_count; op++) begin
      if (op_kind[op] == kind && op_crc[op] == crc) begin
        seen++;
      end
    end
    return seen;
  endfunction

  function automatic int passes_of(int content);
    int seen;
    seen = 0;
    for (int entry = 0; entry < pass_count; entry++) begin
      if (block_content[pass_block[entry]] == content) begin
        seen++;
      end
    end
    return seen;
  endfunction

  // Tests

  task automatic test_unique();
    start_test("unique");
    send_block(100, 32'h1234_5671, UNIQUE, 0, 0);
    send_block(101, 32'h0BAD_F00D, UNIQUE, 0, 0, 133, 0, 128);
    finish_test("unique");
    end_test("unique");
  endtask

  task automatic test_duplicate();
    logic [31:0] crc;
    crc = 32'hCAFE_0002;
    start_test("duplicate");
    preload(crc, 77, 200);
    send_block(200, crc, DUP_NUMBER, F_DUP, 77);
    finish_test("duplicate");
    if (count_ops(OP_TOUCH, crc) != 1 || entry_touches[0] != 1) begin
      fail("duplicate without exactly one touch of its way");
    end
    if (read_count != 1 || read_number[0] != 77) begin
      fail("duplicate without one read-back of its stored block");
    end
    end_test("duplicate");
  endtask

  task automatic test_hold_hit();
    logic [31:0] crc;
    int first_probe;
    int second_probe;
    crc = 32'hB0B0_1113;
    start_test("hold_release_on_hit");
    preload(crc, 88, 300);
    send_block(300, crc, DUP_NUMBER, F_DUP, 88, 20);
    send_block(300, crc, DUP_NUMBER, F_DUP, 88, 20);
    finish_test("hold_release_on_hit");
    first_probe = find_op(OP_PROBE, crc, 0);
    second_probe = find_op(OP_PROBE, crc, 1);
    if (first_probe < 0 || second_probe < 0) begin
      fail("missing probes");
    end else if (op_cycle[second_probe] <= op_cycle[first_probe] + IDX_LATENCY) begin
      fail($sformatf("second probe at %0d before the first hit at %0d", op_cycle[second_probe],
                     op_cycle[first_probe] + IDX_LATENCY));
    end
    end_test("hold_release_on_hit");
  endtask

  task automatic test_hold_insert();
    logic [31:0] crc;
    int insert;
    int second_probe;
    crc = 32'h5EED_0004;
    start_test("hold_release_on_insert");
    send_block(400, crc, UNIQUE, 0, 0, 20);
    send_block(400, crc, DUP_PLACEMENT, F_DUP, 0, 20);
    finish_test("hold_release_on_insert");
    insert = find_op(OP_INSERT, crc, 0);
    second_probe = find_op(OP_PROBE, crc, 1);
    if (insert < 0 || second_probe < 0) begin
      fail("missing insert or second probe");
    end else if (op_cycle[second_probe] - op_cycle[insert] != IDX_RMW_GAP || !op_hit[second_probe]) begin
      fail($sformatf("probe %0d cycles after the insert, hit %0d, expected %0d and a hit",
                     op_cycle[second_probe] - op_cycle[insert], op_hit[second_probe], IDX_RMW_GAP));
    end
    if (passes_of(400) != 1) begin
      fail("content passed through more than once");
    end
    end_test("hold_release_on_insert");
  endtask

  task automatic test_read_error_tail();
    logic [31:0] crc;
    start_test("read_error_late_tail");
    crc = 32'hE770_0005;
    preload(crc, 99, 500);
    number_first_error[99] = 1'b1;
    read_tail_delay = 600;
    read_first_delay = 4;
    send_block(500, crc, UNIQUE, F_ERROR, 0);
    for (int block = 0; block < 6; block++) begin
      send_block(510 + block, 32'h7000_0000 + 32'(block * 4 + 1), UNIQUE, 0, 0, 133, 0, 128);
      wait_cycles(120);
    end
    finish_test("read_error_late_tail", 12000);
    if (read_last_cycle[0] < 0 || block_result_cycle[0] <= read_last_cycle[0]) begin
      fail($sformatf("result at %0d before the last beat at %0d", block_result_cycle[0], read_last_cycle[0]));
    end
    end_test("read_error_late_tail");
  endtask

  task automatic test_framing();
    start_test("framing");
    send_block(600, 32'hF000_0006, FRAMED, F_SHORT, 0, 60, 1, 50);
    send_block(601, 32'hF000_0006, FRAMED, F_OVERLONG, 0, 133, 2, 128);
    send_block(602, 32'hF000_0006, UNIQUE, 0, 0);
    finish_test("framing");
    if (count_ops(OP_PROBE, 32'hF000_0006) != 1) begin
      fail("a framing block was probed");
    end
    if (placement_count != 1 || pass_count != 3) begin
      fail("framing blocks must pass through without a placement");
    end
    end_test("framing");
  endtask

  // Stale entry S for content Z, Z2 probes after Z1 turned unique and
  // before Z1's insert
  task automatic test_late_second_copy(bit other_data);
    logic [31:0] crc;
    int z1_unique;
    int z1_insert;
    int z2_probe;
    int failure;
    string name;
    name = other_data ? "late_second_copy_mismatch" : "late_second_copy_error";
    failure = other_data ? F_MISMATCH : F_ERROR;
    crc = 32'h2222_0007;
    start_test(name);
    preload(crc, 55, other_data ? 999 : 700);
    number_error[55] = !other_data;
    read_first_delay = 4;
    read_gap_percent = 0;
    send_block(700, crc, UNIQUE, failure, 0);
    wait_cycles(128 + 100);
    send_block(700, crc, DUP_PLACEMENT, F_DUP | F_REPROBED | failure, 0);
    finish_test(name);
    z1_unique = block_pass_cycle[0];
    z1_insert = find_op(OP_INSERT, crc, 0);
    z2_probe = find_op(OP_PROBE, crc, 1);
    if (z1_insert < 0 || z2_probe < 0 || !(op_cycle[z2_probe] > z1_unique && op_cycle[z2_probe] < op_cycle[z1_insert])) begin
      fail("Z2's first probe not between Z1 turning unique and Z1's insert");
    end
    if (passes_of(700) != 1) begin
      fail($sformatf("%0d copies passed through", passes_of(700)));
    end
    end_test(name);
  endtask

  // Z1, Z2 unheld after Z1 turned unique, Z3 held behind Z2
  task automatic test_reprobe_run();
    logic [31:0] crc;
    int z2_probe;
    int z3_probe;
    crc = 32'h3333_0008;
    start_test("reprobe_three_copies");
    preload(crc, 66, 800);
    number_error[66] = 1'b1;
    read_first_delay = 4;
    read_gap_percent = 0;
    send_block(800, crc, UNIQUE, F_ERROR, 0);
    wait_cycles(128 + 100);
    send_block(800, crc, DUP_PLACEMENT, F_DUP | F_REPROBED | F_ERROR, 0);
    send_block(800, crc, DUP_PLACEMENT, F_DUP | F_REPROBED | F_ERROR, 0);
    finish_test("reprobe_three_copies");
    z2_probe = find_op(OP_PROBE, crc, 1);
    z3_probe = find_op(OP_PROBE, crc, 2);
    if (z2_probe < 0 || z3_probe < 0 || op_cycle[z3_probe] <= op_cycle[z2_probe] + IDX_LATENCY) begin
      fail("Z3 not held behind Z2's hit");
    end
    if (z2_probe < 0 || op_cycle[z2_probe] <= block_pass_cycle[0]
        || op_cycle[z2_probe] >= op_cycle[find_op(OP_INSERT, crc, 0)]) begin
      fail("Z2's first probe not between Z1 turning unique and Z1's insert");
    end
    if (passes_of(800) != 1) begin
      fail($sformatf("%0d copies passed through", passes_of(800)));
    end
    end_test("reprobe_three_copies");
  endtask

  // Eight identical blocks back to back behind a stale entry
  task automatic test_stale_run();
    logic [31:0] crc;
    crc = 32'h4444_0009;
    start_test("stale_run");
    preload(crc, 44, 900);
    number_flip_beat[44] = 127;
    read_first_delay = 30;
    send_block(900, crc, UNIQUE, F_MISMATCH, 0);
    for (int copy = 1; copy < 8; copy++) begin
      send_block(900, crc, DUP_PLACEMENT, F_DUP | F_REPROBED | F_MISMATCH, 0);
      wait_cycles(33);
    end
    finish_test("stale_run", 20000);
    if (passes_of(900) != 1) begin
      fail($sformatf("%0d copies passed through", passes_of(900)));
    end
    end_test("stale_run");
  endtask

  // Inserts and probes crowding one bank
  task automatic test_bank_gap();
    start_test("rmw_gap");
    placement_delay = 5;
    pass_time = 2;
    for (int block = 0; block < 6; block++) begin
      send_block(1000 + block, {24'h00AB00 + 24'(block), 8'h01}, UNIQUE, 0, 0, 20);
    end
    for (int block = 0; block < 3; block++) begin
      send_block(1000 + block, {24'h00AB00 + 24'(block), 8'h01}, DUP_PLACEMENT, F_DUP, block, 20);
    end
    finish_test("rmw_gap");
    end_test("rmw_gap");
  endtask

  // More blocks than slots, freed in seq order, with the lowest free slot taken
  task automatic test_slot_reuse();
    logic [31:0] crc;
    start_test("slot_reuse");
    crc = 32'h6666_000A;
    preload(crc, 33, 1100);
    placement_delay = 200;
    for (int block = 0; block < 24; block++) begin
      if (block % 3 == 1) begin
        send_block(1100, crc, DUP_NUMBER, F_DUP, 33, 20);
      end else begin
        send_block(1200 + block, 32'h8000_0000 + 32'(block << 4), UNIQUE, 0, 0, 20);
      end
    end
    finish_test("slot_reuse", 20000);
    end_test("slot_reuse");
  endtask

  // Block 0 leaves near the cycle in which block 2's CRC reaches the hold
  // check, and block 4 takes its slot. Blocks 1 to 4 have block 0's CRC and
  // either other data or read errors on the read-backs of blocks 2 and 4.
  task automatic test_leaving_slot(bit collision, int offset);
    logic [31:0] crc;
    int content;
    int other;
    int expect_reads;
    int last_first_probe;
    int second_insert;
    string kind;
    string name;
    kind = collision ? "collision" : "read_error";
    name = $sformatf("leaving_slot_%s_%0d", kind, offset);
    crc = collision ? 32'h7777_000B : 32'h7777_000C;
    content = collision ? 1300 : 1400;
    other = collision ? 1301 : content;
    start_test(name);
    read_first_delay = 380;
    placement_delay = 70;

    // Accept block 0's descriptor offset cycles after block 2's CRC hand-off
    hold_block = 0;
    hold_reference = 2;
    hold_offset = offset;

    // Send five blocks at full rate
    send_block(content, crc, UNIQUE, 0, 0);
    wait_cycles(121);
    if (collision) begin
      send_block(other, crc, UNIQUE, F_MISMATCH, 0);
      for (int block = 2; block < 5; block++) begin
        wait_cycles(121);
        send_block(other, crc, DUP_PLACEMENT, F_DUP | F_MISMATCH | F_REPROBED, 1);
      end
      expect_reads = 7;
    end else begin
      // Block 1's read-back is the first, so blocks 2 and 4 have the second and fourth
      read_error_beat[1] = 64;
      read_error_beat[3] = 64;
      send_block(content, crc, DUP_PLACEMENT, F_DUP, 0);
      wait_cycles(121);
      send_block(content, crc, UNIQUE, F_ERROR, 0);
      wait_cycles(121);
      send_block(content, crc, DUP_PLACEMENT, F_DUP, 0);
      wait_cycles(121);
      send_block(content, crc, DUP_PLACEMENT, F_DUP | F_ERROR | F_REPROBED, 2);
      expect_reads = 5;
    end
    finish_test(name, 12000);

    // Check the set-up
    if (block_result_cycle[0] >= blk_due[2] + offset || block_accept_cycle[0] != blk_due[2] + offset
        || block_crc_cycle[2] != blk_due[2]) begin
      fail($sformatf("block 0 ready in %0d and accepted in %0d, block 2's CRC in %0d, expected offset %0d",
                     block_result_cycle[0], block_accept_cycle[0], block_crc_cycle[2], offset));
    end
    if (block_slot[4] != block_slot[0]) begin
      fail($sformatf("block 4 took slot %0d, block 0 had slot %0d", block_slot[4], block_slot[0]));
    end
    last_first_probe = find_op(OP_PROBE, crc, 4);
    second_insert = find_op(OP_INSERT, crc, 1);
    if (last_first_probe < 0 || second_insert < 0 || op_cycle[last_first_probe] >= op_cycle[second_insert]) begin
      fail("blocks 2 to 4 did not all probe before the second insert");
    end
    if (!collision) begin
      for (int read = 1; read < 4; read++) begin
        if (read_ar_cycle[read] <= block_crc_cycle[read + 1]
            || (read < 3 && read_ar_cycle[read] >= block_crc_cycle[read + 2])) begin
          fail($sformatf("read-back %0d in %0d is not the first after block %0d's CRC in %0d", read,
                         read_ar_cycle[read], read + 1, block_crc_cycle[read + 1]));
        end
      end
    end

    // Check the outcome
    if (read_count != expect_reads) begin
      fail($sformatf("%0d read-backs, expected %0d", read_count, expect_reads));
    end
    if (collision && (passes_of(content) != 1 || passes_of(other) != 1)) begin
      fail($sformatf("contents A and B passed through %0d and %0d times", passes_of(content), passes_of(other)));
    end
    if (!collision && passes_of(content) != 2) begin
      fail($sformatf("content passed through %0d times, expected 2", passes_of(content)));
    end
    end_test(name);
  endtask

  // Duplicates at full rate, whose read-back bursts follow each other
  // without a gap
  task automatic test_readback_rate();
    int blocks;
    int limit;
    int longest;
    int slowest;
    int joined;
    blocks = 48;
    start_test("readback_full_rate");
    read_first_delay = 10;
    read_gap_percent = 0;
    arready_percent = 100;
    for (int block = 0; block < blocks; block++) begin
      preload(32'hA5A5_0000 + 32'(block * 5), 300 + block, 3000 + block);
    end

    // Take a slot every 128 cycles
    for (int block = 0; block < blocks; block++) begin
      send_block(3000 + block, 32'hA5A5_0000 + 32'(block * 5), DUP_NUMBER, F_DUP, 300 + block);
      wait_cycles(121);
    end
    finish_test("readback_full_rate");

    // Check the set-up
    for (int block = 1; block < blocks; block++) begin
      if (block_take_cycle[block] - block_take_cycle[block - 1] != 128) begin
        fail($sformatf("block %0d taken %0d cycles after block %0d", block,
                       block_take_cycle[block] - block_take_cycle[block - 1], block - 1));
      end
    end
    joined = 0;
    for (int read = 1; read < read_count; read++) begin
      if (read_first_cycle[read] == read_last_cycle[read - 1] + 1) begin
        joined++;
      end
    end
    if (read_count != blocks || joined < blocks - 8) begin
      fail($sformatf("%0d read-backs, %0d of them right after the one before", read_count, joined));
    end

    // Check the read data port
    if (read_stalls != 0) begin
      fail($sformatf("rb_rready low in %0d cycles with rb_rvalid high", read_stalls));
    end
    // Allow the first-beat delay, 128 beats and one bank alignment of 3 cycles
    limit = read_first_delay + 128 + 3;
    longest = 0;
    slowest = 0;
    for (int read = 0; read < read_count; read++) begin
      if (read_last_cycle[read] - read_ar_cycle[read] > longest) begin
        longest = read_last_cycle[read] - read_ar_cycle[read];
        slowest = read;
      end
    end
    if (longest > limit) begin
      fail($sformatf("read-back %0d took %0d cycles to rb_rlast, limit %0d, first %0d, last %0d", slowest, longest,
                     limit, read_last_cycle[0] - read_ar_cycle[0],
                     read_last_cycle[read_count - 1] - read_ar_cycle[read_count - 1]));
    end
    end_test("readback_full_rate");
  endtask

  // Duplicates taken alternately 128 and 131 cycles apart behind a late first
  // read-back. The queued bursts follow each other, and every second head
  // change waits 3 cycles for its bank while the skid buffer is nearly full.
  task automatic test_bank_turns();
    int blocks;
    int joined;
    int spacing;
    int slow;
    int longest;
    blocks = 40;
    start_test("readback_bank_turns");
    read_first_delay = 10;
    read_own_delay[0] = 1200;
    read_gap_percent = 0;
    arready_percent = 100;
    for (int block = 0; block < blocks; block++) begin
      preload(32'hB6B6_0000 + 32'(block * 5), 400 + block, 4000 + block);
    end

    // Turn the start bank back by one every second block
    for (int block = 0; block < blocks; block++) begin
      send_block(4000 + block, 32'hB6B6_0000 + 32'(block * 5), DUP_NUMBER, F_DUP, 400 + block);
      wait_cycles((block % 2 == 0 ? 128 : 131) - 7);
    end
    finish_test("readback_bank_turns", 12000);

    // Check the set-up
    for (int block = 1; block < blocks; block++) begin
      spacing = block % 2 == 1 ? 128 : 131;
      if (block_take_cycle[block] - block_take_cycle[block - 1] != spacing) begin
        fail($sformatf("block %0d taken %0d cycles after block %0d, expected %0d", block,
                       block_take_cycle[block] - block_take_cycle[block - 1], block - 1, spacing));
      end
    end
    joined = 0;
    for (int read = 1; read < read_count; read++) begin
      if (read_first_cycle[read] == read_last_cycle[read - 1] + 1) begin
        joined++;
      end
    end
    if (read_count != blocks || joined < blocks - 8) begin
      fail($sformatf("%0d read-backs, %0d of them right after the one before", read_count, joined));
    end
    if (read_stalls == 0) begin
      fail("rb_rready never low with rb_rvalid high, so the skid buffer never filled");
    end
    for (int read = 0; read < read_count; read++) begin
      if (read_last_cycle[read] - read_ar_cycle[read] > 1500) begin
        fail($sformatf("read-back %0d took %0d cycles to rb_rlast, over the 1,500 of the throughput rule", read,
                       read_last_cycle[read] - read_ar_cycle[read]));
      end
    end

    // Check that each burst waits at most once for its bank
    slow = 0;
    longest = 0;
    for (int read = 0; read < read_count; read++) begin
      if (read_last_cycle[read] - read_first_cycle[read] > 127 + 3) begin
        slow++;
      end
      if (read_last_cycle[read] - read_first_cycle[read] > longest) begin
        longest = read_last_cycle[read] - read_first_cycle[read];
      end
    end
    if (slow != 0) begin
      fail($sformatf("%0d read-backs over %0d cycles from the first beat to rb_rlast, longest %0d", slow, 127 + 3,
                     longest));
    end
    end_test("readback_bank_turns");
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycle = 0;
    passed = 0;
    failed = 0;
    phase = 2'd0;
    ready_low_worst = 0;
    ready_low_worst_test = "none";
    test_unique();
    test_duplicate();
    test_hold_hit();
    test_hold_insert();
    test_read_error_tail();
    test_framing();
    test_late_second_copy(1'b0);
    test_late_second_copy(1'b1);
    test_reprobe_run();
    test_stale_run();
    test_bank_gap();
    test_slot_reuse();
    for (int offset = -4; offset <= 4; offset++) begin
      test_leaving_slot(1'b1, offset);
    end
    for (int offset = -4; offset <= 4; offset++) begin
      test_leaving_slot(1'b0, offset);
    end
    test_readback_rate();
    test_bank_turns();
    $display("longest rb_rready low run %0d cycles, in %s", ready_low_worst, ready_low_worst_test);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("VERIFY PASS");
      $finish;
    end else begin
      $display("VERIFY FAIL");
      $fatal(1, "verify unit test failed");
    end
  end

endmodule
