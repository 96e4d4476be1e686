// Verify index scheduler

module verify_scheduler
  import dde_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,

  // Operations waiting in the slots
  input  logic [SLOTS-1:0]             pending,
  input  logic [SLOTS-1:0][1:0]        pending_op,
  input  logic [SLOTS-1:0][31:0]       crc,
  input  logic [SLOTS-1:0][31:0]       block,
  input  logic [SLOTS-1:0][3:0]        way,
  input  logic [SLOTS-1:0][SLOTS-1:0]  older,

  // Operation sent, in the cycle it leaves for the port
  output logic [SLOTS-1:0]             sent,

  // Index request port
  output logic                         idx_req_valid,
  output logic [1:0]                   idx_req_bank,
  output logic [1:0]                   idx_req_op,
  output logic [7:0]                   idx_req_bucket,
  output logic [21:0]                  idx_req_tag,
  output logic [31:0]                  idx_req_block,
  output logic [3:0]                   idx_req_way,

  // Probe response from the port register
  input  logic                         rsp_valid,
  input  logic                         rsp_hit,
  input  logic [3:0]                   rsp_way,
  input  logic [31:0]                  rsp_block,

  // Probe result, routed to its slot
  output logic [SLOTS-1:0]             result,
  output logic [3:0]                   result_slot,
  output logic                         result_hit,
  output logic [3:0]                   result_way,
  output logic [31:0]                  result_block
);

  localparam logic [2:0] WINDOW = 3'(IDX_RMW_GAP - 1);

  logic [SLOTS-1:0]            queued;
  logic [SLOTS-1:0]            arrival;
  logic [SLOTS-1:0][SLOTS-1:0] cause_older;
  logic [SLOTS-1:0]            eligible;
  logic [SLOTS-1:0]            pick;
  logic [SLOTS-1:0][3:0]       rewrite_bank;
  logic [3:0]                  rewrite_now;
  logic [3:0][2:0]             window;
  logic [3:0][2:0]             window_next;
  logic [3:0]                  bank_free;

  logic [1:0]                  sent_op;
  logic [31:0]                 sent_crc;
  logic [31:0]                 sent_block;
  logic [3:0]                  sent_way;
  logic [3:0]                  sent_slot;
  logic                        sent_probe;
  logic [SLOTS-1:0]            sent_select;
  logic [SLOTS-1:0]            probe_waiting;
  logic [3:0]                  picked_slot;

  logic [3:0]                  probe_slot [SLOTS];
  logic [3:0]                  probe_write;
  logic [3:0]                  probe_read;

  // Queue an operation one cycle after its slot raises it, so that its
  // cause order is known before it can be picked
  assign arrival = pending & ~queued & ~sent;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queued <= '0;
    end else begin
      queued <= pending & ~pick & ~sent;
    end
  end

  // Cause order: cause_older[i][j] means slot j's operation was raised
  // before slot i's. Operations raised together go in seq order.
  always_ff @(posedge clk) begin
    for (int row = 0; row < SLOTS; row++) begin
      for (int column = 0; column < SLOTS; column++) begin
        if (arrival[row]) begin
          cause_older[row][column] <= queued[column] || (arrival[column] && older[row][column]);
        end else if (arrival[column]) begin
          cause_older[row][column] <= 1'b0;
        end
      end
    end
  end

  // Keep each bank's read-modify-write window. The free flag is registered
  // beside the count to keep the count's decode out of the pick.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (rewrite_now[bank]) begin
        window_next[bank] = WINDOW;
      end else if (!bank_free[bank]) begin
        window_next[bank] = window[bank] - 3'd1;
      end else begin
        window_next[bank] = 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!reset_n) begin
        window[bank] <= 3'd0;
        bank_free[bank] <= 1'b1;
      end else begin
        window[bank] <= window_next[bank];
        bank_free[bank] <= window_next[bank] == 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int bank = 0; bank < 4; bank++) begin
        rewrite_bank[slot][bank] <= pending_op[slot] != OP_PROBE && crc[slot][1:0] == 2'(bank);
      end
      probe_waiting[slot] <= pending_op[slot] == OP_PROBE;
    end
  end

  // Pick the oldest cause whose bank is free
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      eligible[slot] = queued[slot] && bank_free[crc[slot][1:0]];
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      pick[slot] = eligible[slot];
      for (int other = 0; other < SLOTS; other++) begin
        if (eligible[other] && cause_older[slot][other]) begin
          pick[slot] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    rewrite_now = 4'd0;
    picked_slot = 4'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      rewrite_now = rewrite_now | ({4{pick[slot]}} & rewrite_bank[slot]);
      picked_slot = picked_slot | ({4{pick[slot]}} & 4'(slot));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sent <= '0;
      sent_probe <= 1'b0;
    end else begin
      sent <= pick;
      sent_probe <= |(pick & probe_waiting);
    end
  end

  // Keep a second copy of the pick for the wide field select, so that the
  // copy that steps the slots carries a light load
  always_ff @(posedge clk) begin
    sent_select <= pick;
  end

  always_ff @(posedge clk) begin
    sent_slot <= picked_slot;
  end

  // Gather the picked operation
  always_comb begin
    sent_op = 2'd0;
    sent_crc = 32'd0;
    sent_block = 32'd0;
    sent_way = 4'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      sent_op = sent_op | ({2{sent_select[slot]}} & pending_op[slot]);
      sent_crc = sent_crc | ({32{sent_select[slot]}} & crc[slot]);
      sent_block = sent_block | ({32{sent_select[slot]}} & block[slot]);
      sent_way = sent_way | ({4{sent_select[slot]}} & way[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idx_req_valid <= 1'b0;
    end else begin
      idx_req_valid <= |sent;
    end
  end

  always_ff @(posedge clk) begin
    idx_req_bank <= sent_crc[1:0];
    idx_req_op <= sent_op;
    idx_req_bucket <= sent_crc[9:2];
    idx_req_tag <= sent_crc[31:10];
    idx_req_block <= sent_block;
    idx_req_way <= sent_way;
  end

  // Route responses by the order of the probes
  always_ff @(posedge clk) begin
    if (sent_probe) begin
      probe_slot[probe_write] <= sent_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      probe_write <= 4'd0;
      probe_read <= 4'd0;
    end else begin
      if (sent_probe) begin
        probe_write <= probe_write + 4'd1;
      end
      if (rsp_valid) begin
        probe_read <= probe_read + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!reset_n) begin
        result[slot] <= 1'b0;
      end else begin
        result[slot] <= rsp_valid && probe_slot[probe_read] == 4'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    result_slot <= probe_slot[probe_read];
    result_hit <= rsp_hit;
    result_way <= rsp_way;
    result_block <= rsp_block;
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

  // Check the window at the port
  for (genvar bank = 0; bank < 4; bank++) begin : g_window_check
    for (genvar distance = 1; distance < IDX_RMW_GAP; distance++) begin : g_distance
      assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
        idx_req_valid && idx_req_bank == 2'(bank)
        |-> !$past(idx_req_valid && idx_req_op != OP_PROBE && idx_req_bank == 2'(bank), distance));
    end
  end

endmodule
