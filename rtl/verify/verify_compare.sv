// Verify compare engine

module verify_compare
  import dde_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  // Read data from the port registers
  output logic         rb_rready,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [1:0]   beat_resp,
  input  logic         beat_last,

  // Burst at the head of the read data
  input  logic         head_valid,
  input  logic [3:0]   head_slot,
  input  logic [1:0]   head_start,
  output logic         head_done,

  // Buffer read, with the bank rotation seen one cycle late and the
  // read data straight from the port
  input  logic [1:0]   rotation_bank,
  output logic         cmp_rd_valid,
  output logic [8:0]   cmp_rd_row,
  input  logic [255:0] buffer_data,

  // Outcome at the last beat
  output logic [SLOTS-1:0] outcome,
  output logic         outcome_mismatch,
  output logic         outcome_error,

  // Head burst near its decision
  output logic         closing
);

  localparam int SKID_DEPTH = 16;
  localparam int DELAY = BUF_LATENCY + 2;
  localparam int GROUPS = 16;
  localparam int CLOSE_BEAT = 32;

  // rb_rready stays low until the banks have cleared the index, since the
  // partition has no view of the banks' ready. The count covers the
  // clear of 256 rows and the top's ready pipeline, with margin.
  localparam logic [8:0] STARTUP = 9'd272;

  logic [8:0]        startup;
  logic              started;

  logic [255:0]      skid_data [SKID_DEPTH];
  logic              skid_error [SKID_DEPTH];
  logic              skid_last [SKID_DEPTH];
  logic [3:0]        skid_write;
  logic [3:0]        skid_read;
  logic [4:0]        skid_count;
  logic [4:0]        skid_after;
  logic              skid_empty;

  logic [6:0]        beat_index;
  logic [1:0]        next_bank;
  logic              go;

  logic [DELAY-1:0]  line_valid;
  logic [3:0]        line_slot [DELAY];
  logic              line_last [DELAY];
  logic              line_error [DELAY];
  logic [255:0]      line_data [DELAY];

  logic [255:0]      buffer_beat;
  logic [255:0]      difference;
  logic              group_valid;
  logic [3:0]        group_slot;
  logic              group_last;
  logic              group_error;
  logic [GROUPS-1:0] group_differs;

  logic              burst_mismatch;
  logic              burst_error;
  logic              beat_mismatch;

  logic              burst_decided;

  // Hold the read port closed after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      startup <= 9'd0;
      started <= 1'b0;
    end else if (!started) begin
      startup <= startup + 9'd1;
      started <= startup == STARTUP;
    end
  end

  // Skid buffer. rb_rready falls while the beats in the buffer, in the
  // port register and possibly on the port fill all but one entry.
  assign skid_empty = skid_count == 5'd0;
  assign skid_after = skid_count + 5'(beat_valid) + 5'(rb_rready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rb_rready <= 1'b0;
    end else begin
      rb_rready <= started && skid_after < 5'(SKID_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      skid_data[skid_write] <= beat_data;
      skid_error[skid_write] <= beat_resp != 2'b00;
      skid_last[skid_write] <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_write <= 4'd0;
      skid_read <= 4'd0;
      skid_count <= 5'd0;
    end else begin
      if (beat_valid) begin
        skid_write <= skid_write + 4'd1;
      end
      if (go) begin
        skid_read <= skid_read + 4'd1;
      end
      skid_count <= skid_count + 5'(beat_valid) - 5'(go);
    end
  end

  // Present beat k of the head burst when the compare stream reaches
  // bank (k + start) mod 4 in the next cycle
  assign next_bank = rotation_bank + 2'd2;
  assign go = head_valid && !skid_empty && beat_index[1:0] + head_start == next_bank;
  assign head_done = go && skid_last[skid_read];

  always_ff @(posedge clk) begin
    if (!reset_n || head_done) begin
      beat_index <= 7'd0;
    end else if (go) begin
      beat_index <= beat_index + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmp_rd_valid <= 1'b0;
    end else begin
      cmp_rd_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    cmp_rd_row <= {head_slot, beat_index[6:2]};
  end

  // Carry the read beat until its buffer beat arrives
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[DELAY-2:0], go};
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      line_slot[0] <= head_slot;
      line_last[0] <= skid_last[skid_read];
      line_error[0] <= skid_error[skid_read];
      line_data[0] <= skid_data[skid_read];
    end
    for (int stage = 1; stage < DELAY; stage++) begin
      if (line_valid[stage-1]) begin
        line_slot[stage] <= line_slot[stage-1];
        line_last[stage] <= line_last[stage-1];
        line_error[stage] <= line_error[stage-1];
        line_data[stage] <= line_data[stage-1];
      end
    end
  end

  // Register the buffer beat in the cycle it arrives
  always_ff @(posedge clk) begin
    if (line_valid[DELAY-2]) begin
      buffer_beat <= buffer_data;
    end
  end

  // Compare in two stages, 16 bytes per group first
  assign difference = line_data[DELAY-1] ^ buffer_beat;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= line_valid[DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    group_slot <= line_slot[DELAY-1];
    group_last <= line_last[DELAY-1];
    group_error <= line_error[DELAY-1];
    for (int group = 0; group < GROUPS; group++) begin
      group_differs[group] <= |difference[group*16 +: 16];
    end
  end

  // Decide at the last beat
  assign beat_mismatch = |group_differs;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      burst_mismatch <= 1'b0;
      burst_error <= 1'b0;
    end else if (group_valid) begin
      burst_mismatch <= !group_last && (burst_mismatch || beat_mismatch);
      burst_error <= !group_last && (burst_error || group_error);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!reset_n) begin
        outcome[slot] <= 1'b0;
      end else begin
        outcome[slot] <= group_valid && group_last && group_slot == 4'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    outcome_mismatch <= burst_mismatch || beat_mismatch;
    outcome_error <= burst_error || group_error;
  end

  // Mark the head burst from beat CLOSE_BEAT to its decision. Decisions are
  // at least 128 cycles apart, so a pass started before that beat has
  // issued its last beat within about 30 cycles of the decision.
  assign burst_decided = group_valid && group_last;

  always_ff @(posedge clk) begin
    if (!reset_n || burst_decided) begin
      closing <= 1'b0;
    end else if (go && beat_index == 7'(CLOSE_BEAT)) begin
      closing <= 1'b1;
    end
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

  // Check the burst length and the buffer room
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) go |-> skid_last[skid_read] == (beat_index == 7'(BEATS - 1)));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) skid_count + 5'(beat_valid) <= 5'(SKID_DEPTH));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(burst_decided && go && beat_index == 7'(CLOSE_BEAT)));

endmodule
