// Verify re-probe tracking

module verify_reprobe
  import dde_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,

  // Slot state
  input  logic [SLOTS-1:0]             taken,
  input  logic [SLOTS-1:0]             freed,
  input  logic [SLOTS-1:0][SLOTS-1:0]  older,
  input  logic [SLOTS-1:0][SLOTS-1:0]  older_same,
  input  logic [SLOTS-1:0]             decided,
  input  logic [SLOTS-1:0]             unique_waiting,
  input  logic [SLOTS-1:0]             probed,
  input  logic [SLOTS-1:0]             failed,

  // Events of this cycle
  input  logic [SLOTS-1:0]             first_probe,
  input  logic [SLOTS-1:0]             turn_unique,

  // Evaluation after a failed compare
  output logic [SLOTS-1:0]             evaluate,
  output logic [SLOTS-1:0]             verdict,
  output logic                         verdict_wait,
  output logic                         verdict_reprobe,
  output logic [3:0]                   verdict_target
);

  logic [SLOTS-1:0][SLOTS-1:0] mark;
  logic [SLOTS-1:0]            mark_gone;
  logic [SLOTS-1:0]            older_undecided;
  logic [SLOTS-1:0]            ready;

  logic                        chosen_valid;
  logic                        marks_valid;
  logic [SLOTS-1:0]            marks;
  logic                        marks_gone;
  logic [SLOTS-1:0]            marks_slot;
  logic [SLOTS-1:0]            chosen;
  logic [SLOTS-1:0]            chosen_marks;
  logic                        chosen_gone;
  logic [SLOTS-1:0]            youngest;
  logic [3:0]                  youngest_slot;

  // Mark a slot behind every older same-CRC block that is unique and not
  // yet inserted when its first probe leaves, or that turns unique after
  // that. A slot freed after its insert drops out of the marks, and a
  // column taken again starts clear.
  always_ff @(posedge clk) begin
    for (int row = 0; row < SLOTS; row++) begin
      for (int column = 0; column < SLOTS; column++) begin
        if (!reset_n || taken[row] || freed[column] || taken[column]) begin
          mark[row][column] <= 1'b0;
        end else if (older_same[row][column]) begin
          if (first_probe[row] && unique_waiting[column]) begin
            mark[row][column] <= 1'b1;
          end
          if (turn_unique[column] && (probed[row] || first_probe[row])) begin
            mark[row][column] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < SLOTS; row++) begin
      if (!reset_n || taken[row]) begin
        mark_gone[row] <= 1'b0;
      end else if (|(mark[row] & freed)) begin
        mark_gone[row] <= 1'b1;
      end
    end
  end

  // Find the slots with an older same-CRC block still undecided
  always_ff @(posedge clk) begin
    for (int row = 0; row < SLOTS; row++) begin
      older_undecided[row] <= |(older_same[row] & ~decided);
    end
  end

  // Evaluate one failed slot at a time, lowest slot first
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= '0;
    end else begin
      ready <= failed & ~older_undecided & ~evaluate;
    end
  end

  always_comb begin
    evaluate = '0;
    if (!chosen_valid && !marks_valid && verdict == '0) begin
      for (int slot = SLOTS - 1; slot >= 0; slot--) begin
        if (ready[slot]) begin
          evaluate = SLOTS'(1) << slot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= |evaluate;
    end
  end

  always_ff @(posedge clk) begin
    chosen <= evaluate;
  end

  // Read the marks of the chosen slot
  always_comb begin
    chosen_marks = '0;
    chosen_gone = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      chosen_marks = chosen_marks | ({SLOTS{chosen[slot]}} & mark[slot]);
      chosen_gone = chosen_gone | (chosen[slot] && mark_gone[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marks_valid <= 1'b0;
    end else begin
      marks_valid <= chosen_valid;
    end
  end

  always_ff @(posedge clk) begin
    marks <= chosen_marks;
    marks_gone <= chosen_gone;
    marks_slot <= chosen;
  end

  // Take the youngest marking block as the target
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      youngest[slot] = marks[slot];
      for (int other = 0; other < SLOTS; other++) begin
        if (marks[other] && older[other][slot]) begin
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

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      verdict <= '0;
    end else begin
      verdict <= marks_valid ? marks_slot : '0;
    end
  end

  // Without a marking block in flight the slot probes again at once if
  // one was inserted and freed meanwhile, else it is unique
  always_ff @(posedge clk) begin
    verdict_wait <= marks != '0;
    verdict_reprobe <= marks_gone;
    verdict_target <= youngest_slot;
  end

endmodule
