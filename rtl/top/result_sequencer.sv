// Result sequencer

module result_sequencer
  import dde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Arrival order
  input  logic        order_push,
  input  logic [3:0]  order_slot,

  // Slot outcomes from verify
  input  logic        res_valid,
  input  logic [3:0]  res_slot,
  input  logic [15:0] res_flags,
  input  logic [31:0] res_block,
  output logic        res_taken_valid,
  output logic [3:0]  res_taken_slot,

  // Slot table
  output logic [3:0]  lba_slot,
  input  logic [47:0] lba,

  // Descriptor port
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [95:0] desc_data,

  // Events
  output logic        duplicate_event,
  output logic        unique_event,
  output logic        framing_event,
  output logic        read_error_event,
  output logic        mismatch_event,
  output logic        reprobe_event,
  output logic        idle
);

  logic              order_empty;
  logic [3:0]        order_head;
  logic              order_pop;

  logic              head_valid;
  logic [3:0]        head_slot;
  logic              head_take;

  logic [SLOTS-1:0]  result_valid;
  logic [15:0]       result_flags [SLOTS];
  logic [31:0]       result_block [SLOTS];

  logic              staged_valid;
  logic [3:0]        staged_slot;
  logic [95:0]       staged_data;

  logic              out_load;
  logic              handshake;
  logic [3:0]        out_slot;
  logic [15:0]       out_flags;

  // Slots in seq order
  fifo #(
    .WIDTH(4),
    .DEPTH(SLOTS)
  ) u_order (
    .clk(clk),
    .rst_n(rst_n),
    .push(order_push),
    .push_data(order_slot),
    .pop(order_pop),
    .pop_data(order_head),
    .empty(order_empty),
    .full()
  );

  // Keep the oldest slot in a register
  assign head_take = head_valid && !staged_valid && result_valid[head_slot];
  assign order_pop = !order_empty && (!head_valid || head_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= order_pop || (head_valid && !head_take);
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      head_slot <= order_head;
    end
  end

  // Store each slot's outcome until its turn
  always_ff @(posedge clk) begin
    if (res_valid) begin
      result_flags[res_slot] <= res_flags;
      result_block[res_slot] <= res_block;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!rst_n) begin
        result_valid[slot] <= 1'b0;
      end else if (res_valid && res_slot == 4'(slot)) begin
        result_valid[slot] <= 1'b1;
      end else if (head_take && head_slot == 4'(slot)) begin
        result_valid[slot] <= 1'b0;
      end
    end
  end

  // Stage the descriptor of the head slot
  assign lba_slot = head_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= head_take || (staged_valid && !out_load);
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      staged_slot <= head_slot;
      staged_data <= {result_flags[head_slot], result_block[head_slot], lba};
    end
  end

  // Output registers
  assign out_load = staged_valid && (!desc_valid || desc_ready);
  assign handshake = desc_valid && desc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= out_load || (desc_valid && !desc_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      desc_data <= staged_data;
      out_slot <= staged_slot;
    end
  end

  // Release the slot to verify
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_taken_valid <= 1'b0;
    end else begin
      res_taken_valid <= handshake;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      res_taken_slot <= out_slot;
    end
  end

  // Count descriptors by outcome
  assign out_flags = desc_data[95:80];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      duplicate_event <= 1'b0;
      unique_event <= 1'b0;
      framing_event <= 1'b0;
      read_error_event <= 1'b0;
      mismatch_event <= 1'b0;
      reprobe_event <= 1'b0;
    end else begin
      duplicate_event <= handshake && out_flags[FLAG_DUPLICATE];
      unique_event <= handshake && !out_flags[FLAG_DUPLICATE] && !out_flags[FLAG_SHORT]
                      && !out_flags[FLAG_OVERLONG];
      framing_event <= handshake && (out_flags[FLAG_SHORT] || out_flags[FLAG_OVERLONG]);
      read_error_event <= handshake && out_flags[FLAG_READ_ERROR];
      mismatch_event <= handshake && out_flags[FLAG_MISMATCH];
      reprobe_event <= handshake && out_flags[FLAG_REPROBED];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= order_empty && !head_valid && !staged_valid && !desc_valid;
    end
  end

endmodule
