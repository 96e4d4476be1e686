// Verify slot outcome

module verify_outcome
  import dde_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,

  // Slot table
  input  logic [SLOTS-1:0]             taken,
  input  logic [SLOTS-1:0]             freed,
  input  logic [SLOTS-1:0]             busy,
  input  logic [SLOTS-1:0][SLOTS-1:0]  older,

  // Block with its CRC
  input  logic [SLOTS-1:0]             arriving,
  input  logic [1:0]                   arriving_ferr,

  // Hold decision
  input  logic [SLOTS-1:0]             decision,
  input  logic                         decision_held,
  input  logic [3:0]                   decision_target,

  // Index operations
  input  logic [SLOTS-1:0]             sent,
  input  logic [SLOTS-1:0]             result,
  input  logic                         result_hit,
  input  logic [3:0]                   result_way,
  input  logic [31:0]                  result_block,
  output logic [SLOTS-1:0]             pending,
  output logic [SLOTS-1:0][1:0]        pending_op,
  output logic [SLOTS-1:0][31:0]       block,
  output logic [SLOTS-1:0][3:0]        way,

  // Compare outcome
  input  logic [SLOTS-1:0]             outcome,
  input  logic                         outcome_mismatch,
  input  logic                         outcome_error,
  input  logic                         closing,

  // Re-probe tracking
  input  logic [SLOTS-1:0]             evaluate,
  input  logic [SLOTS-1:0]             verdict,
  input  logic                         verdict_wait,
  input  logic                         verdict_reprobe,
  input  logic [3:0]                   verdict_target,
  output logic [SLOTS-1:0]             released,
  output logic [SLOTS-1:0]             decided,
  output logic [SLOTS-1:0]             unique_waiting,
  output logic [SLOTS-1:0]             probed,
  output logic [SLOTS-1:0]             failed,
  output logic [SLOTS-1:0]             first_probe,
  output logic [SLOTS-1:0]             turn_unique,

  // Pass-through and placement
  output logic                         pt_req_valid,
  output logic [3:0]                   pt_req_slot,
  output logic [7:0]                   pt_req_flags,
  input  logic [SLOTS-1:0]             pass_ended,
  input  logic [SLOTS-1:0]             placed,
  input  logic [31:0]                  placed_block,

  // Result
  output logic                         res_valid,
  output logic [3:0]                   res_slot,
  output logic [15:0]                  res_flags,
  output logic [31:0]                  res_block
);

  typedef enum logic [3:0] {
    FREE,
    INGEST,
    CHECK,
    HELD,
    PROBE,
    PROBING,
    READ,
    FAILED,
    EVALUATE,
    REWAIT,
    TOUCH,
    PASS,
    INSERT,
    FRAME,
    RESULT,
    DONE
  } state_t;

  // Pass request pacing
  localparam int SPACING = 120;
  localparam int WAIT_LIMIT = 256;

  state_t           state [SLOTS];
  logic [3:0]       target [SLOTS];
  logic [1:0]       framing [SLOTS];
  logic [SLOTS-1:0] duplicate;
  logic [SLOTS-1:0] is_unique;
  logic [SLOTS-1:0] inserted;
  logic [SLOTS-1:0] mismatch;
  logic [SLOTS-1:0] read_error;
  logic [SLOTS-1:0] reprobed;
  logic [SLOTS-1:0] pass_waiting;
  logic [SLOTS-1:0] pass_done;
  logic [SLOTS-1:0] urgent;
  logic [SLOTS-1:0] overdue;
  logic [7:0]       waited [SLOTS];

  logic [15:0]      flags [SLOTS];
  logic [SLOTS-1:0] hold_over;
  logic [SLOTS-1:0] wait_over;
  logic [SLOTS-1:0] result_ready;
  logic [SLOTS-1:0] pass_pick;
  logic [SLOTS-1:0] urgent_waiting;
  logic [SLOTS-1:0] normal_waiting;
  logic [SLOTS-1:0] urgent_first;
  logic [SLOTS-1:0] normal_first;
  logic [SLOTS-1:0] deciding;
  logic             hold_normal;
  logic [1:0]       requests;
  logic [6:0]       gap;
  logic             room;
  logic             normal_open;
  logic             send_urgent;
  logic             send_normal;
  logic [SLOTS-1:0] result_pick;
  logic [SLOTS-1:0] result_sent;
  logic             outcome_good;
  logic [3:0]       pass_slot;
  logic [7:0]       pass_flags;
  logic [3:0]       result_slot_chosen;
  logic [15:0]      result_flags;
  logic [31:0]      result_number;

  assign outcome_good = !outcome_mismatch && !outcome_error;

  // Look up the targets
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      hold_over[slot] = released[target[slot]];
      wait_over[slot] = inserted[target[slot]] || !busy[target[slot]];
    end
  end

  // Report the events that the re-probe marks follow
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      first_probe[slot] = sent[slot] && state[slot] == PROBE && !probed[slot];
      turn_unique[slot] = (result[slot] && state[slot] == PROBING && !result_hit)
                        || (outcome[slot] && !outcome_good && reprobed[slot])
                        || (verdict[slot] && !verdict_wait && !verdict_reprobe);
    end
  end

  // Step each slot through its life
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!reset_n) begin
        state[slot] <= FREE;
      end else begin
        case (state[slot])
          FREE: begin
            if (taken[slot]) begin
              state[slot] <= INGEST;
            end
          end
          INGEST: begin
            if (arriving[slot]) begin
              state[slot] <= arriving_ferr != 2'd0 ? FRAME : CHECK;
            end
          end
          CHECK: begin
            if (decision[slot]) begin
              state[slot] <= decision_held ? HELD : PROBE;
            end
          end
          HELD: begin
            if (hold_over[slot]) begin
              state[slot] <= PROBE;
            end
          end
          PROBE: begin
            if (sent[slot]) begin
              state[slot] <= PROBING;
            end
          end
          PROBING: begin
            if (result[slot]) begin
              state[slot] <= result_hit ? READ : PASS;
            end
          end
          READ: begin
            if (outcome[slot]) begin
              if (outcome_good) begin
                state[slot] <= TOUCH;
              end else if (reprobed[slot]) begin
                state[slot] <= PASS;
              end else begin
                state[slot] <= FAILED;
              end
            end
          end
          FAILED: begin
            if (evaluate[slot]) begin
              state[slot] <= EVALUATE;
            end
          end
          EVALUATE: begin
            if (verdict[slot]) begin
              if (verdict_wait) begin
                state[slot] <= REWAIT;
              end else if (verdict_reprobe) begin
                state[slot] <= PROBE;
              end else begin
                state[slot] <= PASS;
              end
            end
          end
          REWAIT: begin
            if (wait_over[slot]) begin
              state[slot] <= PROBE;
            end
          end
          TOUCH: begin
            if (sent[slot]) begin
              state[slot] <= RESULT;
            end
          end
          PASS: begin
            if (placed[slot]) begin
              state[slot] <= INSERT;
            end
          end
          INSERT: begin
            if (sent[slot]) begin
              state[slot] <= RESULT;
            end
          end
          FRAME: begin
            if (pass_ended[slot]) begin
              state[slot] <= RESULT;
            end
          end
          RESULT: begin
            if (result_sent[slot]) begin
              state[slot] <= DONE;
            end
          end
          DONE: begin
            if (freed[slot]) begin
              state[slot] <= FREE;
            end
          end
          default: begin
            state[slot] <= FREE;
          end
        endcase
      end
    end
  end

  // Keep the hold or re-probe target
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (decision[slot]) begin
        target[slot] <= decision_target;
      end else if (verdict[slot]) begin
        target[slot] <= verdict_target;
      end
    end
  end

  // Keep the flags of each slot
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!reset_n || taken[slot]) begin
        probed[slot] <= 1'b0;
        released[slot] <= 1'b0;
        inserted[slot] <= 1'b0;
        duplicate[slot] <= 1'b0;
        is_unique[slot] <= 1'b0;
        mismatch[slot] <= 1'b0;
        read_error[slot] <= 1'b0;
        reprobed[slot] <= 1'b0;
        pass_waiting[slot] <= 1'b0;
        pass_done[slot] <= 1'b0;
        urgent[slot] <= 1'b0;
      end else begin
        if (first_probe[slot]) begin
          probed[slot] <= 1'b1;
        end
        if ((result[slot] && result_hit) || (sent[slot] && state[slot] == INSERT)) begin
          released[slot] <= 1'b1;
        end
        if (sent[slot] && state[slot] == INSERT) begin
          inserted[slot] <= 1'b1;
        end
        if (outcome[slot] && outcome_good) begin
          duplicate[slot] <= 1'b1;
        end
        if (turn_unique[slot]) begin
          is_unique[slot] <= 1'b1;
        end
        if (outcome[slot] && outcome_error) begin
          read_error[slot] <= 1'b1;
        end
        if (outcome[slot] && outcome_mismatch && !outcome_error) begin
          mismatch[slot] <= 1'b1;
        end
        if ((verdict[slot] && (verdict_wait || verdict_reprobe))) begin
          reprobed[slot] <= 1'b1;
        end
        if (turn_unique[slot] || (arriving[slot] && arriving_ferr != 2'd0)) begin
          pass_waiting[slot] <= 1'b1;
        end else if (pass_pick[slot]) begin
          pass_waiting[slot] <= 1'b0;
        end
        if (pass_ended[slot]) begin
          pass_done[slot] <= 1'b1;
        end
        if (turn_unique[slot] && (state[slot] != PROBING || reprobed[slot])) begin
          urgent[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (taken[slot]) begin
        framing[slot] <= 2'd0;
      end else if (arriving[slot]) begin
        framing[slot] <= arriving_ferr;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (result[slot] && result_hit) begin
        block[slot] <= result_block;
        way[slot] <= result_way;
      end else if (placed[slot]) begin
        block[slot] <= placed_block;
      end
    end
  end

  // Export the slot summaries
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      pending[slot] = state[slot] == PROBE || state[slot] == TOUCH || state[slot] == INSERT;
      pending_op[slot] = state[slot] == TOUCH ? OP_TOUCH : state[slot] == INSERT ? OP_INSERT : OP_PROBE;
      failed[slot] = state[slot] == FAILED;
    end
  end

  assign decided = duplicate | is_unique;
  assign unique_waiting = is_unique & ~inserted;

  // Gather the flags of each slot
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      flags[slot] = 16'd0;
      flags[slot][FLAG_DUPLICATE] = duplicate[slot];
      flags[slot][FLAG_SHORT] = framing[slot][0];
      flags[slot][FLAG_OVERLONG] = framing[slot][1];
      flags[slot][FLAG_MISMATCH] = mismatch[slot];
      flags[slot][FLAG_READ_ERROR] = read_error[slot];
      flags[slot][FLAG_REPROBED] = reprobed[slot];
    end
  end

  // Count the pass requests in flight
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      requests <= 2'd0;
    end else begin
      requests <= requests + 2'(pt_req_valid) - 2'(|pass_ended);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gap <= 7'd0;
    end else if (pt_req_valid) begin
      gap <= 7'd1;
    end else if (gap != 7'h7F) begin
      gap <= gap + 7'd1;
    end
  end

  // A normal request may join a single one in flight only once that one has
  // nearly passed, which keeps the pass unit busy on an all-unique stream.
  assign room = requests == 2'd0 || (requests == 2'd1 && !pt_req_valid);
  assign normal_open = !pt_req_valid && (requests == 2'd0 || (requests == 2'd1 && gap >= 7'(SPACING - 1)));

  // Time the wait of each request
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!reset_n || !pass_waiting[slot]) begin
        waited[slot] <= 8'd0;
        overdue[slot] <= 1'b0;
      end else begin
        waited[slot] <= waited[slot] + 8'd1;
        if (waited[slot] == 8'(WAIT_LIMIT - 1)) begin
          overdue[slot] <= 1'b1;
        end
      end
    end
  end

  // Hold normal requests while a burst nears the decision that may turn its
  // block unique. The pass unit serves in order, so a normal block taken then
  // would delay the urgent one by a whole block.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      deciding[slot] = state[slot] == FAILED || state[slot] == EVALUATE;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_normal <= 1'b0;
    end else begin
      hold_normal <= closing || |outcome || |deciding;
    end
  end

  // Pick the oldest of each class
  assign urgent_waiting = pass_waiting & urgent;
  assign normal_waiting = pass_waiting & ~urgent;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      urgent_first[slot] = urgent_waiting[slot];
      normal_first[slot] = normal_waiting[slot];
      for (int other = 0; other < SLOTS; other++) begin
        if (urgent_waiting[other] && older[slot][other]) begin
          urgent_first[slot] = 1'b0;
        end
        if (normal_waiting[other] && older[slot][other]) begin
          normal_first[slot] = 1'b0;
        end
      end
    end
  end

  // Send urgent requests first
  assign send_urgent = |urgent_waiting && room;
  assign send_normal = !(|urgent_waiting) && |normal_waiting
                     && ((normal_open && !hold_normal) || (room && |(normal_waiting & overdue)));
  assign pass_pick = send_urgent ? urgent_first : send_normal ? normal_first : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pt_req_valid <= 1'b0;
    end else begin
      pt_req_valid <= |pass_pick;
    end
  end

  always_comb begin
    pass_slot = 4'd0;
    pass_flags = 8'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      pass_slot = pass_slot | ({4{pass_pick[slot]}} & 4'(slot));
      pass_flags = pass_flags | ({8{pass_pick[slot]}} & flags[slot][7:0]);
    end
  end

  always_ff @(posedge clk) begin
    pt_req_slot <= pass_slot;
    pt_req_flags <= pass_flags;
  end

  // Report one finished slot per cycle, lowest slot first. The ready slots
  // and the pick are registered to keep the pick off the state logic, so a
  // slot is masked for the two cycles before its state moves on.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!reset_n) begin
        result_ready[slot] <= 1'b0;
      end else begin
        result_ready[slot] <= state[slot] == RESULT && (duplicate[slot] || pass_done[slot]) && !result_pick[slot]
                              && !result_sent[slot];
      end
    end
  end

  always_comb begin
    result_pick = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (result_ready[slot]) begin
        result_pick = SLOTS'(1) << slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      result_sent <= '0;
    end else begin
      res_valid <= |result_pick;
      result_sent <= result_pick;
    end
  end

  always_comb begin
    result_slot_chosen = 4'd0;
    result_flags = 16'd0;
    result_number = 32'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      result_slot_chosen = result_slot_chosen | ({4{result_pick[slot]}} & 4'(slot));
      result_flags = result_flags | ({16{result_pick[slot]}} & flags[slot]);
      result_number = result_number | ({32{result_pick[slot] && framing[slot] == 2'd0}} & block[slot]);
    end
  end

  always_ff @(posedge clk) begin
    res_slot <= result_slot_chosen;
    res_flags <= result_flags;
    res_block <= result_number;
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

  // Check that every event meets the state that expects it
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_checks
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) freed[slot] |-> state[slot] == DONE);
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) result[slot] |-> state[slot] == PROBING);
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) outcome[slot] |-> state[slot] == READ);
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) placed[slot] |-> state[slot] == PASS);
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) arriving[slot] |-> state[slot] == INGEST);
  end

  // Check the pass requests in flight
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) 3'(requests) + 3'(pt_req_valid) <= 3'd2);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) |pass_ended |-> requests != 2'd0);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) $onehot0(pass_pick));

endmodule
