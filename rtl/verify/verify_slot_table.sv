// Verify slot table

module verify_slot_table
  import dde_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,

  // Allocation port
  output logic                         alloc_valid,
  output logic [3:0]                   alloc_slot,
  input  logic                         take,

  // Release
  input  logic [SLOTS-1:0]             freed,

  // Slot state
  output logic [SLOTS-1:0]             taken,
  output logic [SLOTS-1:0]             busy,
  output logic [SLOTS-1:0][SLOTS-1:0]  older,
  output logic                         idle
);

  logic [3:0]       offered_slot;
  logic [SLOTS-1:0] busy_next;
  logic [SLOTS-1:0] available;
  logic [3:0]       lowest;

  // Remember which slot ingest saw when it took one
  always_ff @(posedge clk) begin
    offered_slot <= alloc_slot;
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      taken[slot] = take && offered_slot == 4'(slot);
    end
  end

  assign busy_next = (busy | taken) & ~freed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= '0;
    end else begin
      busy <= busy_next;
    end
  end

  // Offer the lowest free slot, counting this cycle's take
  assign available = ~busy & ~taken;

  always_comb begin
    lowest = 4'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (available[slot]) begin
        lowest = 4'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alloc_valid <= 1'b0;
      alloc_slot <= 4'd0;
      idle <= 1'b1;
    end else begin
      alloc_valid <= |available;
      alloc_slot <= lowest;
      idle <= busy_next == '0;
    end
  end

  // Age matrix: older[i][j] means slot j was taken before slot i. A slot
  // freed in the cycle of the take has left and is not older.
  always_ff @(posedge clk) begin
    for (int row = 0; row < SLOTS; row++) begin
      for (int column = 0; column < SLOTS; column++) begin
        if (taken[row]) begin
          older[row][column] <= busy[column] && !freed[column] && column != row;
        end else if (taken[column]) begin
          older[row][column] <= 1'b0;
        end
      end
    end
  end

endmodule
