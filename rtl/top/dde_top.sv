// Trochus-DDE top level

module dde_top
  import dde_pkg::*;
(
  input  logic         clk,
  input  logic         axil_clk,
  input  logic         rst_n,
  input  logic         axil_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Ingest stream
  input  logic         ingest_tvalid,
  output logic         ingest_tready,
  input  logic [255:0] ingest_tdata,
  input  logic         ingest_tlast,
  input  logic [47:0]  ingest_tuser,

  // Pass-through stream
  output logic         pass_tvalid,
  input  logic         pass_tready,
  output logic [255:0] pass_tdata,
  output logic         pass_tlast,
  output logic [71:0]  pass_tuser,

  // Placement return
  input  logic         place_valid,
  output logic         place_ready,
  input  logic [47:0]  place_data,

  // Result descriptors
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [95:0]  desc_data,

  // Read-back port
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

  // Registers
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [7:0]   csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [7:0]   csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp
);

  // Partition destinations of the core reset: banks 0 to 3, verify, top
  localparam int RESET_COPIES = 6;
  localparam int VERIFY_COPY = 4;
  localparam int TOP_COPY = 5;

  // Resets
  logic                    core_sync_n;
  logic                    axil_sync_n;
  logic [RESET_COPIES-1:0] reset_stage1;
  logic [RESET_COPIES-1:0] reset_stage2;
  logic                    top_rst_n;

  // Scan
  logic [4:0][7:0]         chain_in;
  logic [4:0][7:0]         chain_out;

  // Configuration and status
  logic                    enable;
  logic                    force_unique;
  logic [27:0]             cache_base;
  logic                    index_ready;
  logic                    idle;
  logic                    verify_idle;
  logic                    ingest_idle;
  logic                    pass_idle;
  logic                    placement_idle;
  logic                    sequencer_idle;

  // Events
  logic                    place_seq_event;
  logic                    block_event;
  logic                    discard_event;
  logic                    duplicate_event;
  logic                    unique_event;
  logic                    framing_event;
  logic                    read_error_event;
  logic                    mismatch_event;
  logic                    reprobe_event;
  logic                    corrected_event;
  logic                    uncorrectable_event;

  // Rotation
  logic [1:0]              phase;
  logic [1:0]              buf_cmp_bank;

  // Slot allocation and block hand-off
  logic                    alloc_valid;
  logic [3:0]              alloc_slot;
  logic                    alloc_take;
  logic                    blk_valid;
  logic [3:0]              blk_slot;
  logic [31:0]             blk_crc;
  logic [7:0]              blk_beats;
  logic [1:0]              blk_start;
  logic [1:0]              blk_ferr;

  // Buffer streams
  logic                    write_valid;
  logic [8:0]              write_row;
  logic [255:0]            write_data;
  logic                    cmp_rd_valid;
  logic [8:0]              cmp_rd_row;
  logic [255:0]            cmp_rd_data;
  logic                    pass_read_valid;
  logic [8:0]              pass_read_row;
  logic [255:0]            pass_read_data;

  // Bank buffer pins
  logic [3:0]              bank_buf_valid;
  logic [3:0]              bank_buf_write;
  logic [3:0][8:0]         bank_buf_row;
  logic [1:0][255:0]       arm_write_data;
  logic [3:0]              bank_read_valid;
  logic [3:0][255:0]       bank_read_data;

  // Index operations
  logic                    idx_req_valid;
  logic [1:0]              idx_req_bank;
  logic [1:0]              idx_req_op;
  logic [7:0]              idx_req_bucket;
  logic [21:0]             idx_req_tag;
  logic [31:0]             idx_req_block;
  logic [3:0]              idx_req_way;
  logic                    idx_rsp_valid;
  logic                    idx_rsp_hit;
  logic [3:0]              idx_rsp_way;
  logic [31:0]             idx_rsp_block;
  logic [1:0]              idx_rsp_ecc;

  // Bank index pins
  logic [3:0]              bank_req_valid;
  logic [3:0][1:0]         bank_req_op;
  logic [3:0][7:0]         bank_req_bucket;
  logic [3:0][21:0]        bank_req_tag;
  logic [3:0][31:0]        bank_req_block;
  logic [3:0][3:0]         bank_req_way;
  logic [3:0]              bank_rsp_valid;
  logic [3:0]              bank_rsp_hit;
  logic [3:0][3:0]         bank_rsp_way;
  logic [3:0][31:0]        bank_rsp_block;
  logic [3:0][1:0]         bank_rsp_ecc;
  logic [3:0]              bank_ready;

  // Pass-through, placement and results
  logic                    pt_req_valid;
  logic [3:0]              pt_req_slot;
  logic [7:0]              pt_req_flags;
  logic                    pt_done_valid;
  logic [3:0]              pt_done_slot;
  logic                    expect_push;
  logic [3:0]              expect_slot;
  logic [15:0]             expect_seq;
  logic                    plc_valid;
  logic [3:0]              plc_slot;
  logic [31:0]             plc_block;
  logic                    res_valid;
  logic [3:0]              res_slot;
  logic [15:0]             res_flags;
  logic [31:0]             res_block;
  logic                    res_taken_valid;
  logic [3:0]              res_taken_slot;
  logic                    order_push;
  logic [3:0]              order_slot;

  // Slot table reads
  logic [3:0]              table_slot;
  logic [7:0]              table_beats;
  logic [1:0]              table_start;
  logic [1:0]              table_ferr;
  logic [47:0]             table_lba;
  logic [15:0]             table_seq;
  logic [3:0]              lba_slot;
  logic [47:0]             lba;

  // Synchronize both resets
  reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_async(rst_n),
    .rst_n_sync(core_sync_n)
  );

  reset_sync u_axil_reset_sync (
    .clk(axil_clk),
    .rst_n_async(axil_rst_n),
    .rst_n_sync(axil_sync_n)
  );

  // Pipeline the core reset through one register pair for each
  // destination, to be placed at that partition. The top logic adds a third
  // register to match the one inside each partition, and every level
  // leaves reset in the same cycle. The handshake ports close on the
  // synchronizer output instead, which stops them within four cycles of
  // rst_n falling.
  always_ff @(posedge clk) begin
    reset_stage1 <= {RESET_COPIES{core_sync_n}};
    reset_stage2 <= reset_stage1;
    top_rst_n <= reset_stage2[TOP_COPY];
  end

  // Chain each scan index through the partitions in turn
  assign chain_in[0] = scan_in;
  for (genvar partition = 1; partition < 5; partition++) begin : g_chain
    assign chain_in[partition] = chain_out[partition-1];
  end
  assign scan_out = chain_out[4];

  // Index banks, which share one write bus in each arm
  dde_bank u_bank0 (
    .clk(clk),
    .rst_n(reset_stage2[0]),
    .scan_en(scan_en),
    .scan_in(chain_in[0]),
    .scan_out(chain_out[0]),
    .idx_req_valid(bank_req_valid[0]),
    .idx_req_op(bank_req_op[0]),
    .idx_req_bucket(bank_req_bucket[0]),
    .idx_req_tag(bank_req_tag[0]),
    .idx_req_block(bank_req_block[0]),
    .idx_req_way(bank_req_way[0]),
    .idx_rsp_valid(bank_rsp_valid[0]),
    .idx_rsp_hit(bank_rsp_hit[0]),
    .idx_rsp_way(bank_rsp_way[0]),
    .idx_rsp_block(bank_rsp_block[0]),
    .idx_rsp_ecc(bank_rsp_ecc[0]),
    .idx_ready(bank_ready[0]),
    .buf_valid(bank_buf_valid[0]),
    .buf_write(bank_buf_write[0]),
    .buf_row(bank_buf_row[0]),
    .buf_write_data(arm_write_data[0]),
    .buf_read_valid(bank_read_valid[0]),
    .buf_read_data(bank_read_data[0])
  );

  dde_bank u_bank1 (
    .clk(clk),
    .rst_n(reset_stage2[1]),
    .scan_en(scan_en),
    .scan_in(chain_in[1]),
    .scan_out(chain_out[1]),
    .idx_req_valid(bank_req_valid[1]),
    .idx_req_op(bank_req_op[1]),
    .idx_req_bucket(bank_req_bucket[1]),
    .idx_req_tag(bank_req_tag[1]),
    .idx_req_block(bank_req_block[1]),
    .idx_req_way(bank_req_way[1]),
    .idx_rsp_valid(bank_rsp_valid[1]),
    .idx_rsp_hit(bank_rsp_hit[1]),
    .idx_rsp_way(bank_rsp_way[1]),
    .idx_rsp_block(bank_rsp_block[1]),
    .idx_rsp_ecc(bank_rsp_ecc[1]),
    .idx_ready(bank_ready[1]),
    .buf_valid(bank_buf_valid[1]),
    .buf_write(bank_buf_write[1]),
    .buf_row(bank_buf_row[1]),
    .buf_write_data(arm_write_data[0]),
    .buf_read_valid(bank_read_valid[1]),
    .buf_read_data(bank_read_data[1])
  );

  dde_bank u_bank2 (
    .clk(clk),
    .rst_n(reset_stage2[2]),
    .scan_en(scan_en),
    .scan_in(chain_in[2]),
    .scan_out(chain_out[2]),
    .idx_req_valid(bank_req_valid[2]),
    .idx_req_op(bank_req_op[2]),
    .idx_req_bucket(bank_req_bucket[2]),
    .idx_req_tag(bank_req_tag[2]),
    .idx_req_block(bank_req_block[2]),
    .idx_req_way(bank_req_way[2]),
    .idx_rsp_valid(bank_rsp_valid[2]),
    .idx_rsp_hit(bank_rsp_hit[2]),
    .idx_rsp_way(bank_rsp_way[2]),
    .idx_rsp_block(bank_rsp_block[2]),
    .idx_rsp_ecc(bank_rsp_ecc[2]),
    .idx_ready(bank_ready[2]),
    .buf_valid(bank_buf_valid[2]),
    .buf_write(bank_buf_write[2]),
    .buf_row(bank_buf_row[2]),
    .buf_write_data(arm_write_data[1]),
    .buf_read_valid(bank_read_valid[2]),
    .buf_read_data(bank_read_data[2])
  );

  dde_bank u_bank3 (
    .clk(clk),
    .rst_n(reset_stage2[3]),
    .scan_en(scan_en),
    .scan_in(chain_in[3]),
    .scan_out(chain_out[3]),
    .idx_req_valid(bank_req_valid[3]),
    .idx_req_op(bank_req_op[3]),
    .idx_req_bucket(bank_req_bucket[3]),
    .idx_req_tag(bank_req_tag[3]),
    .idx_req_block(bank_req_block[3]),
    .idx_req_way(bank_req_way[3]),
    .idx_rsp_valid(bank_rsp_valid[3]),
    .idx_rsp_hit(bank_rsp_hit[3]),
    .idx_rsp_way(bank_rsp_way[3]),
    .idx_rsp_block(bank_rsp_block[3]),
    .idx_rsp_ecc(bank_rsp_ecc[3]),
    .idx_ready(bank_ready[3]),
    .buf_valid(bank_buf_valid[3]),
    .buf_write(bank_buf_write[3]),
    .buf_row(bank_buf_row[3]),
    .buf_write_data(arm_write_data[1]),
    .buf_read_valid(bank_read_valid[3]),
    .buf_read_data(bank_read_data[3])
  );

  // Verify partition
  dde_verify u_verify (
    .clk(clk),
    .rst_n(reset_stage2[VERIFY_COPY]),
    .scan_en(scan_en),
    .scan_in(chain_in[4]),
    .scan_out(chain_out[4]),
    .cfg_cache_base(cache_base),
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
    .rb_arlen(),
    .rb_arsize(),
    .rb_arburst(),
    .rb_rvalid(rb_rvalid),
    .rb_rready(rb_rready),
    .rb_rdata(rb_rdata),
    .rb_rresp(rb_rresp),
    .rb_rlast(rb_rlast),
    .idle(verify_idle)
  );

  // Read-back bursts are always 128 beats of 32 bytes, incrementing.
  // The top drives these fields itself, because constant outputs of the
  // verify partition have no timing arcs in its views.
  assign rb_arlen = 8'd127;
  assign rb_arsize = 3'd5;
  assign rb_arburst = 2'b01;

  // Ingest and slot table
  ingest u_ingest (
    .clk(clk),
    .rst_n(top_rst_n),
    .early_rst_n(core_sync_n),
    .ingest_tvalid(ingest_tvalid),
    .ingest_tready(ingest_tready),
    .ingest_tdata(ingest_tdata),
    .ingest_tlast(ingest_tlast),
    .ingest_tuser(ingest_tuser),
    .enable(enable),
    .index_ready(index_ready),
    .phase(phase),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_take(alloc_take),
    .write_valid(write_valid),
    .write_row(write_row),
    .write_data(write_data),
    .blk_valid(blk_valid),
    .blk_slot(blk_slot),
    .blk_crc(blk_crc),
    .blk_beats(blk_beats),
    .blk_start(blk_start),
    .blk_ferr(blk_ferr),
    .order_push(order_push),
    .order_slot(order_slot),
    .pass_slot(table_slot),
    .pass_beats(table_beats),
    .pass_start(table_start),
    .pass_ferr(table_ferr),
    .pass_lba(table_lba),
    .pass_seq(table_seq),
    .result_slot(lba_slot),
    .result_lba(lba),
    .block_event(block_event),
    .discard_event(discard_event),
    .idle(ingest_idle)
  );

  // Buffer crossbar
  buffer_crossbar u_crossbar (
    .clk(clk),
    .rst_n(top_rst_n),
    .phase(phase),
    .compare_bank(buf_cmp_bank),
    .ingest_valid(write_valid),
    .ingest_row(write_row),
    .ingest_data(write_data),
    .compare_valid(cmp_rd_valid),
    .compare_row(cmp_rd_row),
    .compare_data(cmp_rd_data),
    .pass_valid(pass_read_valid),
    .pass_row(pass_read_row),
    .pass_data(pass_read_data),
    .bank_valid(bank_buf_valid),
    .bank_write(bank_buf_write),
    .bank_row(bank_buf_row),
    .arm_write_data(arm_write_data),
    .bank_read_valid(bank_read_valid),
    .bank_read_data(bank_read_data)
  );

  // Index router
  index_router u_router (
    .clk(clk),
    .rst_n(top_rst_n),
    .force_unique(force_unique),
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
    .bank_req_valid(bank_req_valid),
    .bank_req_op(bank_req_op),
    .bank_req_bucket(bank_req_bucket),
    .bank_req_tag(bank_req_tag),
    .bank_req_block(bank_req_block),
    .bank_req_way(bank_req_way),
    .bank_rsp_valid(bank_rsp_valid),
    .bank_rsp_hit(bank_rsp_hit),
    .bank_rsp_way(bank_rsp_way),
    .bank_rsp_block(bank_rsp_block),
    .bank_rsp_ecc(bank_rsp_ecc),
    .bank_ready(bank_ready),
    .index_ready(index_ready),
    .corrected_event(corrected_event),
    .uncorrectable_event(uncorrectable_event)
  );

  // Pass-through
  pass_through u_pass (
    .clk(clk),
    .rst_n(top_rst_n),
    .pt_req_valid(pt_req_valid),
    .pt_req_slot(pt_req_slot),
    .pt_req_flags(pt_req_flags),
    .pt_done_valid(pt_done_valid),
    .pt_done_slot(pt_done_slot),
    .table_slot(table_slot),
    .table_beats(table_beats),
    .table_start(table_start),
    .table_ferr(table_ferr),
    .table_lba(table_lba),
    .table_seq(table_seq),
    .phase(phase),
    .read_valid(pass_read_valid),
    .read_row(pass_read_row),
    .read_data(pass_read_data),
    .expect_push(expect_push),
    .expect_slot(expect_slot),
    .expect_seq(expect_seq),
    .pass_tvalid(pass_tvalid),
    .pass_tready(pass_tready),
    .pass_tdata(pass_tdata),
    .pass_tlast(pass_tlast),
    .pass_tuser(pass_tuser),
    .idle(pass_idle)
  );

  // Placement return
  placement u_placement (
    .clk(clk),
    .rst_n(top_rst_n),
    .early_rst_n(core_sync_n),
    .index_ready(index_ready),
    .expect_push(expect_push),
    .expect_slot(expect_slot),
    .expect_seq(expect_seq),
    .place_valid(place_valid),
    .place_ready(place_ready),
    .place_data(place_data),
    .plc_valid(plc_valid),
    .plc_slot(plc_slot),
    .plc_block(plc_block),
    .seq_error_event(place_seq_event),
    .idle(placement_idle)
  );

  // Result sequencer
  result_sequencer u_sequencer (
    .clk(clk),
    .rst_n(top_rst_n),
    .order_push(order_push),
    .order_slot(order_slot),
    .res_valid(res_valid),
    .res_slot(res_slot),
    .res_flags(res_flags),
    .res_block(res_block),
    .res_taken_valid(res_taken_valid),
    .res_taken_slot(res_taken_slot),
    .lba_slot(lba_slot),
    .lba(lba),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .duplicate_event(duplicate_event),
    .unique_event(unique_event),
    .framing_event(framing_event),
    .read_error_event(read_error_event),
    .mismatch_event(mismatch_event),
    .reprobe_event(reprobe_event),
    .idle(sequencer_idle)
  );

  // Engine idle
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= verify_idle && ingest_idle && pass_idle && placement_idle && sequencer_idle;
    end
  end

  // Registers
  csr u_csr (
    .clk(clk),
    .rst_n(top_rst_n),
    .early_rst_n(core_sync_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_sync_n),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_awaddr(csr_awaddr),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_bresp(csr_bresp),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_araddr(csr_araddr),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .enable(enable),
    .force_unique(force_unique),
    .cache_base(cache_base),
    .index_ready(index_ready),
    .idle(idle),
    .place_seq_event(place_seq_event),
    .block_event(block_event),
    .duplicate_event(duplicate_event),
    .unique_event(unique_event),
    .framing_event(framing_event),
    .discard_event(discard_event),
    .read_error_event(read_error_event),
    .mismatch_event(mismatch_event),
    .reprobe_event(reprobe_event),
    .corrected_event(corrected_event),
    .uncorrectable_event(uncorrectable_event)
  );

endmodule
