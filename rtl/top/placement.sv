// Placement return

module placement
  import dde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        early_rst_n,
  input  logic        index_ready,

  // Blocks passed through, in port order
  input  logic        expect_push,
  input  logic [3:0]  expect_slot,
  input  logic [15:0] expect_seq,

  // Return port
  input  logic        place_valid,
  output logic        place_ready,
  input  logic [47:0] place_data,

  // Placement to verify
  output logic        plc_valid,
  output logic [3:0]  plc_slot,
  output logic [31:0] plc_block,

  output logic        seq_error_event,
  output logic        idle
);

  logic        expect_empty;
  logic [19:0] expect_head;
  logic [3:0]  head_slot;
  logic [15:0] head_seq;
  logic        return_valid;
  logic [15:0] return_seq;
  logic [31:0] return_block;
  logic        apply;

  fifo #(
    .WIDTH(20),
    .DEPTH(SLOTS)
  ) u_expected (
    .clk(clk),
    .rst_n(rst_n),
    .push(expect_push),
    .push_data({expect_slot, expect_seq}),
    .pop(apply),
    .pop_data(expect_head),
    .empty(expect_empty),
    .full()
  );

  assign {head_slot, head_seq} = expect_head;

  // Take a return in every cycle once the index is ready
  always_ff @(posedge clk) begin
    if (!early_rst_n || !rst_n) begin
      place_ready <= 1'b0;
    end else begin
      place_ready <= index_ready;
    end
  end

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= place_valid && place_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (place_valid && place_ready) begin
      {return_seq, return_block} <= place_data;
    end
  end

  // Apply the return to the oldest block expected, whatever its seq. A
  // return with nothing expected is dropped and flagged.
  assign apply = return_valid && !expect_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plc_valid <= 1'b0;
      seq_error_event <= 1'b0;
    end else begin
      plc_valid <= apply;
      seq_error_event <= return_valid && (expect_empty || return_seq != head_seq);
    end
  end

  always_ff @(posedge clk) begin
    if (apply) begin
      plc_slot <= head_slot;
      plc_block <= return_block;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= expect_empty && !return_valid && !plc_valid;
    end
  end

endmodule
