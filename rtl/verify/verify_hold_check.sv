// Verify hold check

module verify_hold_check
  import dde_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,

  // Block with its CRC
  input  logic                         blk_valid,
  input  logic [3:0]                   blk_slot,
  input  logic [31:0]                  blk_crc,
  input  logic [1:0]                   blk_start,
  input  logic [1:0]                   blk_ferr,

  // Slot state
  input  logic [SLOTS-1:0]             taken,
  input  logic [SLOTS-1:0]             freed,
  input  logic [SLOTS-1:0][SLOTS-1:0]  older,
  input  logic [SLOTS-1:0]             released,

  // Stored block facts
  output logic [SLOTS-1:0][31:0]       crc,
  output logic [SLOTS-1:0][1:0]        start,
  output logic [SLOTS-1:0][SLOTS-1:0]  older_same,

  // Hold decision, two cycles after the block
  output logic [SLOTS-1:0]             decision,
  output logic                         decision_held,
  output logic [3:0]                   decision_target
);

  logic [SLOTS-1:0] known;
  logic [SLOTS-1:0] framing;
  logic [SLOTS-1:0] match;
  logic [SLOTS-1:0] arriving;

  logic             check_valid;
  logic [3:0]       check_slot;
  logic [SLOTS-1:0] check_match;
  logic [SLOTS-1:0] youngest;
  logic [3:0]       youngest_slot;

  // Compare the new CRC with every older block in flight. Blocks report
  // their CRC in seq order, so every known slot is older than this one. A
  // slot freed in this cycle has left, although known clears only at its end.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      match[slot] = known[slot] && !freed[slot] && !framing[slot] && crc[slot] == blk_crc && blk_ferr == 2'd0;
      arriving[slot] = blk_valid && blk_slot == 4'(slot);
    end
  end

  // Store the block facts
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!reset_n || taken[slot] || freed[slot]) begin
        known[slot] <= 1'b0;
      end else if (arriving[slot]) begin
        known[slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (arriving[slot]) begin
        crc[slot] <= blk_crc;
        start[slot] <= blk_start;
        framing[slot] <= blk_ferr != 2'd0;
      end
    end
  end

  // Register the matches
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= blk_valid && blk_ferr == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    check_slot <= blk_slot;
    check_match <= match;
  end

  // Keep the older same-CRC blocks of each slot, clearing a column also
  // when its slot is taken again
  always_ff @(posedge clk) begin
    for (int row = 0; row < SLOTS; row++) begin
      for (int column = 0; column < SLOTS; column++) begin
        if (!reset_n || freed[row] || freed[column] || taken[row] || taken[column]) begin
          older_same[row][column] <= 1'b0;
        end else if (check_valid && check_slot == 4'(row)) begin
          older_same[row][column] <= check_match[column];
        end
      end
    end
  end

  // Pick the youngest match
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      youngest[slot] = check_match[slot];
      for (int other = 0; other < SLOTS; other++) begin
        if (check_match[other] && older[other][slot]) begin
          youngest[slot] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    youngest_slot = 4'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (youngest[slot]) begin
        youngest_slot = youngest_slot | 4'(slot);
      end
    end
  end

  // Hold unless the target has already hit or sent its insert
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!reset_n) begin
        decision[slot] <= 1'b0;
      end else begin
        decision[slot] <= check_valid && check_slot == 4'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    decision_held <= |(youngest & ~released);
    decision_target <= youngest_slot;
  end

endmodule
