// Index bank partition

module dde_bank
  import dde_pkg::*;
#(
  parameter int WAYS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         idx_req_valid,
  input  logic [1:0]   idx_req_op,
  input  logic [7:0]   idx_req_bucket,
  input  logic [21:0]  idx_req_tag,
  input  logic [31:0]  idx_req_block,
  input  logic [3:0]   idx_req_way,
  output logic         idx_rsp_valid,
  output logic         idx_rsp_hit,
  output logic [3:0]   idx_rsp_way,
  output logic [31:0]  idx_rsp_block,
  output logic [1:0]   idx_rsp_ecc,
  output logic         idx_ready,

  input  logic         buf_valid,
  input  logic         buf_write,
  input  logic [8:0]   buf_row,
  input  logic [255:0] buf_write_data,
  output logic         buf_read_valid,
  output logic [255:0] buf_read_data
);

  localparam int INDEX_RAMS = (WAYS + 1) / 2;

  logic                      reset_n;
  logic                      clear_active;
  logic [7:0]                clear_row;
  logic                      index_enable;
  logic                      index_write;
  logic [7:0]                index_address;
  logic [INDEX_RAMS*128-1:0] index_write_data;
  logic [INDEX_RAMS*128-1:0] index_read_data;
  logic [3:0]                buffer_enable;
  logic                      buffer_write;
  logic [7:0]                buffer_address;
  logic [255:0]              buffer_write_data;
  logic [511:0]              buffer_read_data;

  // Register the reset once before it fans out
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // Clear sequencer
  dde_bank_clear u_clear (
    .clk(clk),
    .reset_n(reset_n),
    .clear_active(clear_active),
    .clear_row(clear_row),
    .ready(idx_ready)
  );

  // Index
  dde_bank_index #(
    .WAYS(WAYS)
  ) u_index (
    .clk(clk),
    .reset_n(reset_n),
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
    .clear_active(clear_active),
    .clear_row(clear_row),
    .ram_enable(index_enable),
    .ram_write(index_write),
    .ram_address(index_address),
    .ram_write_data(index_write_data),
    .ram_read_data(index_read_data)
  );

  // Two ways in each index SRAM word
  for (genvar ram = 0; ram < INDEX_RAMS; ram++) begin : g_index_ram
    sram_256x128 u_ram (
      .clk(clk),
      .enable(index_enable),
      .write(index_write),
      .address(index_address),
      .write_data(index_write_data[ram*128 +: 128]),
      .read_data(index_read_data[ram*128 +: 128]),
      .scan_en(scan_en)
    );
  end

  // Buffer quarter
  dde_bank_buffer u_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .buf_valid(buf_valid),
    .buf_write(buf_write),
    .buf_row(buf_row),
    .buf_write_data(buf_write_data),
    .buf_read_valid(buf_read_valid),
    .buf_read_data(buf_read_data),
    .ram_enable(buffer_enable),
    .ram_write(buffer_write),
    .ram_address(buffer_address),
    .ram_write_data(buffer_write_data),
    .ram_read_data(buffer_read_data)
  );

  // Rank buf_row[8], half 0 holds bits 127:0
  for (genvar ram = 0; ram < 4; ram++) begin : g_buffer_ram
    sram_256x128 u_ram (
      .clk(clk),
      .enable(buffer_enable[ram]),
      .write(buffer_write),
      .address(buffer_address),
      .write_data(buffer_write_data[(ram % 2)*128 +: 128]),
      .read_data(buffer_read_data[ram*128 +: 128]),
      .scan_en(scan_en)
    );
  end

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

  // Operation rules of the index port
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) idx_req_valid |-> idx_ready)
    else $error("index operation before the index is cleared");

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) idx_req_valid |-> idx_req_op != 2'd3)
    else $error("index operation code 3");

  for (genvar distance = 1; distance < IDX_RMW_GAP; distance++) begin : g_rmw_gap
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
                     idx_req_valid |-> !$past(idx_req_valid && idx_req_op != OP_PROBE, distance))
      else $error("index operation %0d cycles after an insert or touch", distance);
  end

  assert property (@(posedge clk) WAYS >= 8 && WAYS <= 16)
    else $error("WAYS must lie in 8 to 16");

endmodule
