// Verify partition

module dde_verify
  import dde_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [27:0]  cfg_cache_base,
  output logic         alloc_valid,
  output logic [3:0]   alloc_slot,
  input  logic         alloc_take,
  input  logic         blk_valid,
  input  logic [3:0]   blk_slot,
  input  logic [31:0]  blk_crc,
  input  logic [7:0]   blk_beats,
  input  logic [1:0]   blk_start,
  input  logic [1:0]   blk_ferr,
  input  logic [1:0]   buf_cmp_bank,
  output logic         cmp_rd_valid,
  output logic [8:0]   cmp_rd_row,
  input  logic [255:0] cmp_rd_data,
  output logic         idx_req_valid,
  output logic [1:0]   idx_req_bank,
  output logic [1:0]   idx_req_op,
  output logic [7:0]   idx_req_bucket,
  output logic [21:0]  idx_req_tag,
  output logic [31:0]  idx_req_block,
  output logic [3:0]   idx_req_way,
  input  logic         idx_rsp_valid,
  input  logic         idx_rsp_hit,
  input  logic [3:0]   idx_rsp_way,
  input  logic [31:0]  idx_rsp_block,
  input  logic [1:0]   idx_rsp_ecc,
  output logic         pt_req_valid,
  output logic [3:0]   pt_req_slot,
  output logic [7:0]   pt_req_flags,
  input  logic         pt_done_valid,
  input  logic [3:0]   pt_done_slot,
  input  logic         plc_valid,
  input  logic [3:0]   plc_slot,
  input  logic [31:0]  plc_block,
  output logic         res_valid,
  output logic [3:0]   res_slot,
  output logic [15:0]  res_flags,
  output logic [31:0]  res_block,
  input  logic         res_taken_valid,
  input  logic [3:0]   res_taken_slot,
  output logic         rb_arvalid,
  input  logic         rb_arready,
  output logic [39:0]  rb_araddr,
  output logic [7:0]   rb_arlen,
  output logic [2:0]   rb_arsize,
  output logic [1:0]   rb_arburst,
  input  logic         rb_rvalid,
  output logic         rb_rready,
  input  logic [255:0] rb_rdata,
  input  logic [1:0]   rb_rresp,
  input  logic         rb_rlast,
  output logic         idle
);

  logic                         reset_n;

  // Port registers
  logic                         take_q;
  logic                         blk_valid_q;
  logic [3:0]                   blk_slot_q;
  logic [31:0]                  blk_crc_q;
  logic [1:0]                   blk_start_q;
  logic [1:0]                   blk_ferr_q;
  logic [1:0]                   cmp_bank_q;
  logic                         rsp_valid_q;
  logic                         rsp_hit_q;
  logic [3:0]                   rsp_way_q;
  logic [31:0]                  rsp_block_q;
  logic                         pt_done_valid_q;
  logic [3:0]                   pt_done_slot_q;
  logic                         plc_valid_q;
  logic [3:0]                   plc_slot_q;
  logic [31:0]                  plc_block_q;
  logic                         taken_valid_q;
  logic [3:0]                   taken_slot_q;
  logic [27:0]                  cache_base_q;
  logic                         rvalid_q;
  logic                         rready_q;
  logic [255:0]                 rdata_q;
  logic [1:0]                   rresp_q;
  logic                         rlast_q;

  // Slot state
  logic [SLOTS-1:0]             taken;
  logic [SLOTS-1:0]             freed;
  logic [SLOTS-1:0]             released_slot;
  logic [SLOTS-1:0]             busy;
  logic [SLOTS-1:0][SLOTS-1:0]  older;
  logic [SLOTS-1:0][SLOTS-1:0]  older_same;
  logic [SLOTS-1:0][31:0]       crc;
  logic [SLOTS-1:0][1:0]        start;
  logic [SLOTS-1:0][31:0]       block;
  logic [SLOTS-1:0][3:0]        way;
  logic [SLOTS-1:0]             released;
  logic [SLOTS-1:0]             decided;
  logic [SLOTS-1:0]             unique_waiting;
  logic [SLOTS-1:0]             probed;
  logic [SLOTS-1:0]             failed;
  logic [SLOTS-1:0]             first_probe;
  logic [SLOTS-1:0]             turn_unique;

  // Slot events
  logic [SLOTS-1:0]             arriving;
  logic [1:0]                   arriving_ferr;
  logic [SLOTS-1:0]             pass_ended;
  logic [SLOTS-1:0]             placed;
  logic [31:0]                  placed_block;

  // Hold decision
  logic [SLOTS-1:0]             decision;
  logic                         decision_held;
  logic [3:0]                   decision_target;

  // Index operations
  logic [SLOTS-1:0]             pending;
  logic [SLOTS-1:0][1:0]        pending_op;
  logic [SLOTS-1:0]             sent;
  logic [SLOTS-1:0]             result;
  logic [3:0]                   result_slot;
  logic                         result_hit;
  logic [3:0]                   result_way;
  logic [31:0]                  result_block;

  // Read-back and compare
  logic                         head_valid;
  logic [3:0]                   head_slot;
  logic [1:0]                   head_start;
  logic                         head_done;
  logic [SLOTS-1:0]             outcome;
  logic                         outcome_mismatch;
  logic                         outcome_error;
  logic                         closing;

  // Re-probe evaluation
  logic [SLOTS-1:0]             evaluate;
  logic [SLOTS-1:0]             verdict;
  logic                         verdict_wait;
  logic                         verdict_reprobe;
  logic [3:0]                   verdict_target;

  // Register the reset once before it fans out
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // Register every input
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      take_q <= 1'b0;
      blk_valid_q <= 1'b0;
      rsp_valid_q <= 1'b0;
      pt_done_valid_q <= 1'b0;
      plc_valid_q <= 1'b0;
      taken_valid_q <= 1'b0;
      rvalid_q <= 1'b0;
      rready_q <= 1'b0;
    end else begin
      take_q <= alloc_take;
      blk_valid_q <= blk_valid;
      rsp_valid_q <= idx_rsp_valid;
      pt_done_valid_q <= pt_done_valid;
      plc_valid_q <= plc_valid;
      taken_valid_q <= res_taken_valid;
      rvalid_q <= rb_rvalid;
      rready_q <= rb_rready;
    end
  end

  always_ff @(posedge clk) begin
    blk_slot_q <= blk_slot;
    blk_crc_q <= blk_crc;
    blk_start_q <= blk_start;
    blk_ferr_q <= blk_ferr;
    cmp_bank_q <= buf_cmp_bank;
    rsp_hit_q <= idx_rsp_hit;
    rsp_way_q <= idx_rsp_way;
    rsp_block_q <= idx_rsp_block;
    pt_done_slot_q <= pt_done_slot;
    plc_slot_q <= plc_slot;
    plc_block_q <= plc_block;
    taken_slot_q <= res_taken_slot;
    cache_base_q <= cfg_cache_base;
    rdata_q <= rb_rdata;
    rresp_q <= rb_rresp;
    rlast_q <= rb_rlast;
  end

  // Decode the slot events
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!reset_n) begin
        arriving[slot] <= 1'b0;
        pass_ended[slot] <= 1'b0;
        placed[slot] <= 1'b0;
        freed[slot] <= 1'b0;
      end else begin
        arriving[slot] <= blk_valid_q && blk_slot_q == 4'(slot);
        pass_ended[slot] <= pt_done_valid_q && pt_done_slot_q == 4'(slot);
        placed[slot] <= plc_valid_q && plc_slot_q == 4'(slot);
        freed[slot] <= taken_valid_q && taken_slot_q == 4'(slot);
      end
    end
  end

  // Give the slot states their own copy of the release, because the other
  // copy fans out to every row and column of the matrices
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!reset_n) begin
        released_slot[slot] <= 1'b0;
      end else begin
        released_slot[slot] <= taken_valid_q && taken_slot_q == 4'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    arriving_ferr <= blk_ferr_q;
    placed_block <= plc_block_q;
  end

  verify_slot_table u_slot_table (
    .clk(clk),
    .reset_n(reset_n),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .take(take_q),
    .freed(freed),
    .taken(taken),
    .busy(busy),
    .older(older),
    .idle(idle)
  );

  verify_hold_check u_hold_check (
    .clk(clk),
    .reset_n(reset_n),
    .blk_valid(blk_valid_q),
    .blk_slot(blk_slot_q),
    .blk_crc(blk_crc_q),
    .blk_start(blk_start_q),
    .blk_ferr(blk_ferr_q),
    .taken(taken),
    .freed(freed),
    .older(older),
    .released(released),
    .crc(crc),
    .start(start),
    .older_same(older_same),
    .decision(decision),
    .decision_held(decision_held),
    .decision_target(decision_target)
  );

  verify_scheduler u_scheduler (
    .clk(clk),
    .reset_n(reset_n),
    .pending(pending),
    .pending_op(pending_op),
    .crc(crc),
    .block(block),
    .way(way),
    .older(older),
    .sent(sent),
    .idx_req_valid(idx_req_valid),
    .idx_req_bank(idx_req_bank),
    .idx_req_op(idx_req_op),
    .idx_req_bucket(idx_req_bucket),
    .idx_req_tag(idx_req_tag),
    .idx_req_block(idx_req_block),
    .idx_req_way(idx_req_way),
    .rsp_valid(rsp_valid_q),
    .rsp_hit(rsp_hit_q),
    .rsp_way(rsp_way_q),
    .rsp_block(rsp_block_q),
    .result(result),
    .result_slot(result_slot),
    .result_hit(result_hit),
    .result_way(result_way),
    .result_block(result_block)
  );

  verify_readback u_readback (
    .clk(clk),
    .reset_n(reset_n),
    .cache_base(cache_base_q),
    .hit_valid(result != '0 && result_hit),
    .hit_slot(result_slot),
    .hit_block(result_block),
    .start(start),
    .rb_arvalid(rb_arvalid),
    .rb_arready(rb_arready),
    .rb_araddr(rb_araddr),
    .rb_arlen(rb_arlen),
    .rb_arsize(rb_arsize),
    .rb_arburst(rb_arburst),
    .head_valid(head_valid),
    .head_slot(head_slot),
    .head_start(head_start),
    .head_done(head_done)
  );

  verify_compare u_compare (
    .clk(clk),
    .reset_n(reset_n),
    .rb_rready(rb_rready),
    .beat_valid(rvalid_q && rready_q),
    .beat_data(rdata_q),
    .beat_resp(rresp_q),
    .beat_last(rlast_q),
    .head_valid(head_valid),
    .head_slot(head_slot),
    .head_start(head_start),
    .head_done(head_done),
    .rotation_bank(cmp_bank_q),
    .cmp_rd_valid(cmp_rd_valid),
    .cmp_rd_row(cmp_rd_row),
    .buffer_data(cmp_rd_data),
    .outcome(outcome),
    .outcome_mismatch(outcome_mismatch),
    .outcome_error(outcome_error),
    .closing(closing)
  );

  verify_reprobe u_reprobe (
    .clk(clk),
    .reset_n(reset_n),
    .taken(taken),
    .freed(freed),
    .older(older),
    .older_same(older_same),
    .decided(decided),
    .unique_waiting(unique_waiting),
    .probed(probed),
    .failed(failed),
    .first_probe(first_probe),
    .turn_unique(turn_unique),
    .evaluate(evaluate),
    .verdict(verdict),
    .verdict_wait(verdict_wait),
    .verdict_reprobe(verdict_reprobe),
    .verdict_target(verdict_target)
  );

  verify_outcome u_outcome (
    .clk(clk),
    .reset_n(reset_n),
    .taken(taken),
    .freed(released_slot),
    .busy(busy),
    .older(older),
    .arriving(arriving),
    .arriving_ferr(arriving_ferr),
    .decision(decision),
    .decision_held(decision_held),
    .decision_target(decision_target),
    .sent(sent),
    .result(result),
    .result_hit(result_hit),
    .result_way(result_way),
    .result_block(result_block),
    .pending(pending),
    .pending_op(pending_op),
    .block(block),
    .way(way),
    .outcome(outcome),
    .outcome_mismatch(outcome_mismatch),
    .outcome_error(outcome_error),
    .closing(closing),
    .evaluate(evaluate),
    .verdict(verdict),
    .verdict_wait(verdict_wait),
    .verdict_reprobe(verdict_reprobe),
    .verdict_target(verdict_target),
    .released(released),
    .decided(decided),
    .unique_waiting(unique_waiting),
    .probed(probed),
    .failed(failed),
    .first_probe(first_probe),
    .turn_unique(turn_unique),
    .pt_req_valid(pt_req_valid),
    .pt_req_slot(pt_req_slot),
    .pt_req_flags(pt_req_flags),
    .pass_ended(pass_ended),
    .placed(placed),
    .placed_block(placed_block),
    .res_valid(res_valid),
    .res_slot(res_slot),
    .res_flags(res_flags),
    .res_block(res_block)
  );

  // Check only once a reset has acted
  // A random start state breaks the rules below until a reset of eight
  // cycles has reached every level. Synthesis drops this count, which
  // drives no logic.
  int unsigned reset_cycles;
  bit          reset_seen;

  initial begin
    reset_cycles = 0;
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset_n == 1'b0) begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= 7) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_cycles <= 0;
    end
  end

  // Check the block hand-off
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) blk_valid && blk_ferr == 2'd0 |-> blk_beats == 8'(BEATS));

endmodule
