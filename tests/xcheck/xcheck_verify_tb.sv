// Verify partition reset check

`timescale 1ps/1ps

module xcheck_verify_tb;

  import xcheck_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;
  localparam int PROBE_LATENCY = 10;
  localparam int PASS_CYCLES = 24;
  localparam int PLACE_CYCLES = 8;
  localparam int ACCEPT_CYCLES = 3;
  localparam int RUN_LIMIT = 3000;
  localparam logic [31:0] STORED_CRC = 32'h5eed_1e55;

  logic         clk = 1'b0;
  int           cycle = 0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  logic [27:0]  cfg_cache_base = 28'h0123456;
  wire          alloc_valid;
  wire  [3:0]   alloc_slot;
  logic         alloc_take = 1'b0;
  logic         blk_valid = 1'b0;
  logic [3:0]   blk_slot = '0;
  logic [31:0]  blk_crc = '0;
  logic [7:0]   blk_beats = '0;
  logic [1:0]   blk_start = '0;
  logic [1:0]   blk_ferr = '0;
  logic [1:0]   buf_cmp_bank = '0;
  wire          cmp_rd_valid;
  wire  [8:0]   cmp_rd_row;
  logic [255:0] cmp_rd_data = '0;
  wire          idx_req_valid;
  wire  [1:0]   idx_req_bank;
  wire  [1:0]   idx_req_op;
  wire  [7:0]   idx_req_bucket;
  wire  [21:0]  idx_req_tag;
  wire  [31:0]  idx_req_block;
  wire  [3:0]   idx_req_way;
  logic         idx_rsp_valid = 1'b0;
  logic         idx_rsp_hit = 1'b0;
  logic [3:0]   idx_rsp_way = '0;
  logic [31:0]  idx_rsp_block = '0;
  logic [1:0]   idx_rsp_ecc = '0;
  wire          pt_req_valid;
  wire  [3:0]   pt_req_slot;
  wire  [7:0]   pt_req_flags;
  logic         pt_done_valid = 1'b0;
  logic [3:0]   pt_done_slot = '0;
  logic         plc_valid = 1'b0;
  logic [3:0]   plc_slot = '0;
  logic [31:0]  plc_block = '0;
  wire          res_valid;
  wire  [3:0]   res_slot;
  wire  [15:0]  res_flags;
  wire  [31:0]  res_block;
  logic         res_taken_valid = 1'b0;
  logic [3:0]   res_taken_slot = '0;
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
  wire          idle;

  bit           watching = 1'b0;
  int           probe_due [$];
  bit           probe_hit [$];
  int           read_bursts = 0;
  int           read_beat = 0;
  bit           read_taken = 1'b0;
  int           touches = 0;
  int           pass_due [$];
  int           pass_slot [$];
  int           place_due [$];
  int           place_slot [$];
  int           accept_due [$];
  int           accept_slot [$];
  bit           slot_unique [16];
  int           probes = 0;
  int           inserts = 0;
  int           results = 0;
  int           result_flags [$];

  // Core clock, 740 ps
  always #370 clk = ~clk;

  dde_verify u_dut (.*);

  // Watch the control outputs and the data their valids qualify
  always @(posedge clk) begin
    cycle <= cycle + 1;
    read_taken <= rb_rvalid && rb_rready === 1'b1;
    if (watching) begin
      watch(0, "alloc_valid", alloc_valid, 1'b1, cycle);
      watch(1, "cmp_rd_valid", cmp_rd_valid, 1'b1, cycle);
      watch(2, "idx_req_valid", idx_req_valid, 1'b1, cycle);
      watch(3, "pt_req_valid", pt_req_valid, 1'b1, cycle);
      watch(4, "res_valid", res_valid, 1'b1, cycle);
      watch(5, "rb_arvalid", rb_arvalid, 1'b1, cycle);
      watch(6, "rb_rready", rb_rready, 1'b1, cycle);
      watch(7, "idle", idle, 1'b1, cycle);
      watch(8, "alloc_slot while valid", alloc_slot, alloc_valid === 1'b1, cycle);
      watch(9, "cmp_rd_row while valid", cmp_rd_row, cmp_rd_valid === 1'b1, cycle);
      watch(10, "idx_req_{bank,op,bucket,tag} while valid",
            {idx_req_bank, idx_req_op, idx_req_bucket, idx_req_tag}, idx_req_valid === 1'b1, cycle);
      watch(14, "idx_req_block while inserting", idx_req_block,
            idx_req_valid === 1'b1 && idx_req_op === 2'd1, cycle);
      watch(15, "idx_req_way while touching", idx_req_way,
            idx_req_valid === 1'b1 && idx_req_op === 2'd2, cycle);
      watch(11, "pt_req_{slot,flags} while valid", {pt_req_slot, pt_req_flags}, pt_req_valid === 1'b1, cycle);
      watch(12, "res_{slot,flags,block} while valid", {res_slot, res_flags, res_block},
            res_valid === 1'b1, cycle);
      watch(13, "rb_ar{addr,len,size,burst} while valid", {rb_araddr, rb_arlen, rb_arsize, rb_arburst},
            rb_arvalid === 1'b1, cycle);
    end
  end

  // Answer the partition like the top, in the middle of each cycle
  always @(negedge clk) begin
    idx_rsp_valid <= 1'b0;
    pt_done_valid <= 1'b0;
    plc_valid <= 1'b0;
    res_taken_valid <= 1'b0;
    buf_cmp_bank <= buf_cmp_bank + 2'd1;

    // Answer every probe after the link latency, a hit for the stored tag
    if (idx_req_valid === 1'b1) begin
      if (idx_req_op == 2'd0) begin
        probes++;
        probe_due.push_back(cycle + PROBE_LATENCY - 1);
        probe_hit.push_back(idx_req_tag == STORED_CRC[31:10]);
      end else if (idx_req_op == 2'd1) begin
        inserts++;
      end else if (idx_req_op == 2'd2) begin
        touches++;
      end
    end
    if (probe_due.size() > 0 && probe_due[0] <= cycle) begin
      void'(probe_due.pop_front());
      idx_rsp_valid <= 1'b1;
      idx_rsp_hit <= probe_hit[0];
      idx_rsp_way <= 4'd3;
      idx_rsp_block <= 32'h0000_0077;
      void'(probe_hit.pop_front());
    end

    // Return each read-back as 128 zero beats, equal to the buffer
    if (read_taken) begin
      read_beat++;
      if (read_beat == 128) begin
        read_beat = 0;
        read_bursts--;
      end
    end
    if (rb_arvalid === 1'b1) read_bursts++;
    rb_rvalid <= read_bursts > 0;
    rb_rlast <= read_bursts > 0 && read_beat == 127;

    // Pass each block through, then place the unique ones
    if (pt_req_valid === 1'b1) begin
      pass_due.push_back(cycle + PASS_CYCLES);
      pass_slot.push_back(pt_req_slot);
    end
    if (pass_due.size() > 0 && pass_due[0] <= cycle) begin
      void'(pass_due.pop_front());
      pt_done_valid <= 1'b1;
      pt_done_slot <= 4'(pass_slot[0]);
      if (slot_unique[pass_slot[0]]) begin
        place_due.push_back(cycle + PLACE_CYCLES);
        place_slot.push_back(pass_slot[0]);
      end
      void'(pass_slot.pop_front());
    end
    if (place_due.size() > 0 && place_due[0] <= cycle) begin
      void'(place_due.pop_front());
      plc_valid <= 1'b1;
      plc_slot <= 4'(place_slot[0]);
      plc_block <= 32'h0000_0400 + 32'(place_slot[0]);
      void'(place_slot.pop_front());
    end

    // Accept each result a few cycles after it is offered
    if (res_valid === 1'b1) begin
      results++;
      result_flags.push_back(int'(res_flags));
      accept_due.push_back(cycle + ACCEPT_CYCLES);
      accept_slot.push_back(res_slot);
    end
    if (accept_due.size() > 0 && accept_due[0] <= cycle) begin
      void'(accept_due.pop_front());
      res_taken_valid <= 1'b1;
      res_taken_slot <= 4'(accept_slot[0]);
      void'(accept_slot.pop_front());
    end
  end

  // Take a slot like ingest and report the block a few cycles later
  task automatic send_block(logic [31:0] crc, logic [1:0] ferr, logic [7:0] beats);
    int slot;
    while (alloc_valid !== 1'b1) @(negedge clk);
    slot = int'(alloc_slot);
    slot_unique[slot] = ferr == 2'b00;
    alloc_take = 1'b1;
    @(negedge clk);
    alloc_take = 1'b0;
    repeat (8) @(negedge clk);
    blk_valid = 1'b1;
    blk_slot = 4'(slot);
    blk_crc = crc;
    blk_beats = beats;
    blk_start = 2'(slot);
    blk_ferr = ferr;
    @(negedge clk);
    blk_valid = 1'b0;
    $display("xcheck: block in slot %0d reported in cycle %0d", slot, cycle);
  endtask

  initial begin
    int start;

    // Hold reset for its minimum length from an unknown start
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    start = cycle;
    $display("xcheck: dde_verify reset released in cycle %0d", cycle);
    repeat (300) @(negedge clk);
    check(alloc_valid === 1'b1 && idle === 1'b1,
          $sformatf("alloc_valid %b and idle %b 300 cycles after reset", alloc_valid, idle));

    // Walk a unique, a short and a duplicate block through their slots
    send_block(32'h8badf00d, 2'b00, 8'd128);
    send_block(32'h1234_5679, 2'b01, 8'd5);
    send_block(STORED_CRC, 2'b00, 8'd128);
    while (results < 3 && cycle < start + RUN_LIMIT) @(negedge clk);
    repeat (20) @(negedge clk);

    check(probes == 2 && inserts == 1 && touches == 1,
          $sformatf("%0d probes, %0d insert and %0d touch sent", probes, inserts, touches));
    check(results == 3, $sformatf("%0d of 3 results offered", results));
    check(result_flags.size() == 3 && result_flags[2] == 1,
          $sformatf("the stored block's result flags are %04x", result_flags.size() == 3 ? result_flags[2] : -1));
    check(idle === 1'b1, $sformatf("idle %b after the last result was taken", idle));
    report_watches(SETTLE_CYCLES, cycle);
    finish();
    $finish;
  end

  // Start watching once reset has acted
  initial begin
    repeat (SETTLE_CYCLES) @(negedge clk);
    watching = 1'b1;
  end

endmodule
