// Register FIFO

module fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty,
  output logic             full
);

  // Pointers of four bits hold a DEPTH of up to 16
  localparam logic [3:0] LAST = 4'(DEPTH - 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [3:0]       write_index;
  logic [3:0]       read_index;
  logic [4:0]       count;
  logic [4:0]       count_up;
  logic [4:0]       count_down;

  // Store on push
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= push_data;
    end
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 4'd0;
      read_index <= 4'd0;
    end else begin
      if (push) begin
        write_index <= (write_index == LAST) ? 4'd0 : write_index + 4'd1;
      end
      if (pop) begin
        read_index <= (read_index == LAST) ? 4'd0 : read_index + 4'd1;
      end
    end
  end

  // Prepare both neighbors of the count for a late push or pop
  assign count_up = count + 5'd1;
  assign count_down = count - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 5'd0;
    end else if (push && !pop) begin
      count <= count_up;
    end else if (pop && !push) begin
      count <= count_down;
    end
  end

  // Read through a select of the entries alone
  always_comb begin
    pop_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_index == 4'(index)) begin
        pop_data = entry[index];
      end
    end
  end

  assign empty = count == 5'd0;
  assign full = count == 5'(DEPTH);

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
    if (rst_n == 1'b0) begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= 7) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_cycles <= 0;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(push && full && !pop))
    else $error("push into a full FIFO");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(pop && empty))
    else $error("pop from an empty FIFO");

endmodule
