// Index bank with an unreset ready

module dde_bank (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,
  input  wire         idx_req_valid,
  input  wire [1:0]   idx_req_op,
  input  wire [7:0]   idx_req_bucket,
  input  wire [21:0]  idx_req_tag,
  input  wire [31:0]  idx_req_block,
  input  wire [3:0]   idx_req_way,
  output wire         idx_rsp_valid,
  output wire         idx_rsp_hit,
  output wire [3:0]   idx_rsp_way,
  output wire [31:0]  idx_rsp_block,
  output wire [1:0]   idx_rsp_ecc,
  output wire         idx_ready,
  input  wire         buf_valid,
  input  wire         buf_write,
  input  wire [8:0]   buf_row,
  input  wire [255:0] buf_write_data,
  output wire         buf_read_valid,
  output wire [255:0] buf_read_data
);

  reg ready_q;

  always @(posedge clk) ready_q <= ready_q | idx_req_valid;

  assign idx_ready = ready_q;
  assign scan_out = 8'd0;
  assign idx_rsp_valid = 1'b0;
  assign idx_rsp_hit = 1'b0;
  assign idx_rsp_way = 4'd0;
  assign idx_rsp_block = 32'd0;
  assign idx_rsp_ecc = 2'd0;
  assign buf_read_valid = 1'b0;
  assign buf_read_data = 256'd0;

endmodule
