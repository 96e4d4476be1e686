// Pass-through of unique blocks

module pass_through
  import dde_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Requests from verify
  input  logic         pt_req_valid,
  input  logic [3:0]   pt_req_slot,
  input  logic [7:0]   pt_req_flags,
  output logic         pt_done_valid,
  output logic [3:0]   pt_done_slot,

  // Slot table
  output logic [3:0]   table_slot,
  input  logic [7:0]   table_beats,
  input  logic [1:0]   table_start,
  input  logic [1:0]   table_ferr,
  input  logic [47:0]  table_lba,
  input  logic [15:0]  table_seq,

  // Buffer read stream
  input  logic [1:0]   phase,
  output logic         read_valid,
  output logic [8:0]   read_row,
  input  logic [255:0] read_data,

  // Placement order
  output logic         expect_push,
  output logic [3:0]   expect_slot,
  output logic [15:0]  expect_seq,

  // Stream port
  output logic         pass_tvalid,
  input  logic         pass_tready,
  output logic [255:0] pass_tdata,
  output logic         pass_tlast,
  output logic [71:0]  pass_tuser,

  output logic         idle
);

  // Beats that may be on their way or waiting. A credit returns four
  // cycles after its data (FIFO, output register, handshake, count), and
  // this many credits keep the port at full rate. Every beat passes through
  // the FIFO, so that the FIFO's write enables never wait for pass_tready.
  localparam int CREDITS = BUF_LATENCY + 4;
  localparam logic [3:0] CREDIT_LIMIT = 4'(CREDITS);

  // Beat in the FIFO: block entry, last, data
  localparam int ENTRY_BITS = 256 + 1 + 1;

  // Request queue
  logic                  queue_empty;
  logic [11:0]           queue_head;
  logic                  queue_pop;

  // Slot fetch
  logic                  fetch_valid;
  logic [3:0]            fetch_slot;
  logic [7:0]            fetch_flags;

  // Next block
  logic                  next_valid;
  logic [3:0]            next_slot;
  logic [7:0]            next_flags;
  logic [7:0]            next_beats;
  logic [1:0]            next_start;
  logic [1:0]            next_ferr;
  logic [47:0]           next_lba;
  logic [15:0]           next_seq;

  // Block being read
  logic                  active;
  logic [3:0]            current_slot;
  logic [7:0]            current_beats;
  logic [1:0]            current_start;
  logic [6:0]            current_index;
  logic                  current_entry;
  logic                  new_entry;
  logic                  start;
  logic                  launch;
  logic                  launch_last;
  logic [3:0]            credits_used;
  logic [3:0]            credits_up;
  logic [3:0]            credits_down;

  // Block entries for the port
  logic [1:0]            entry_busy;
  logic [1:0][71:0]      entry_user;
  logic [1:0][3:0]       entry_slot;

  // Beats on their way back
  logic [BUF_LATENCY:0]  flight_valid;
  logic [BUF_LATENCY:0]  flight_last;
  logic [BUF_LATENCY:0]  flight_entry;
  logic                  arrive_valid;
  logic                  arrive_last;
  logic                  arrive_entry;

  // Output side
  logic                  pop;
  logic                  out_load;
  logic                  fifo_empty;
  logic                  fifo_full;
  logic                  fifo_push;
  logic                  fifo_pop;
  logic [ENTRY_BITS-1:0] fifo_head;
  logic [ENTRY_BITS-1:0] arrival;
  logic                  out_entry;

  // Queue the slots that verify passes through
  fifo #(
    .WIDTH(12),
    .DEPTH(SLOTS)
  ) u_requests (
    .clk(clk),
    .rst_n(rst_n),
    .push(pt_req_valid),
    .push_data({pt_req_slot, pt_req_flags}),
    .pop(queue_pop),
    .pop_data(queue_head),
    .empty(queue_empty),
    .full()
  );

  // Fetch the next slot ahead of the block being read
  assign queue_pop = !queue_empty && !fetch_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= queue_pop || (fetch_valid && next_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      {fetch_slot, fetch_flags} <= queue_head;
    end
  end

  assign table_slot = fetch_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= (fetch_valid && !next_valid) || (next_valid && !start);
    end
  end

  // Mark framing errors in the flags as well
  always_ff @(posedge clk) begin
    if (fetch_valid && !next_valid) begin
      next_slot <= fetch_slot;
      next_flags <= fetch_flags;
      next_flags[FLAG_SHORT] <= fetch_flags[FLAG_SHORT] || table_ferr[0];
      next_flags[FLAG_OVERLONG] <= fetch_flags[FLAG_OVERLONG] || table_ferr[1];
      next_beats <= table_beats;
      next_start <= table_start;
      next_ferr <= table_ferr;
      next_lba <= table_lba;
      next_seq <= table_seq;
    end
  end

  // Start a block once the last one has launched its last beat
  assign start = next_valid && (!active || launch_last) && !entry_busy[new_entry];

  // Read beat k from bank k + start bank when the pass stream gets there
  assign launch = active
              && credits_used != CREDIT_LIMIT
              && current_start + current_index[1:0] == phase + 2'd3;
  assign launch_last = launch && {1'b0, current_index} + 8'd1 == current_beats;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      new_entry <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        new_entry <= !new_entry;
      end else if (launch_last) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_slot <= next_slot;
      current_beats <= next_beats;
      current_start <= next_start;
      current_index <= 7'd0;
      current_entry <= new_entry;
    end else if (launch) begin
      current_index <= current_index + 7'd1;
    end
  end

  // Open the block's entry
  always_ff @(posedge clk) begin
    if (start) begin
      entry_user[new_entry] <= {next_flags, next_seq, next_lba};
      entry_slot[new_entry] <= next_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (!rst_n) begin
        entry_busy[entry] <= 1'b0;
      end else if (start && new_entry == 1'(entry)) begin
        entry_busy[entry] <= 1'b1;
      end else if (pop && pass_tlast && out_entry == 1'(entry)) begin
        entry_busy[entry] <= 1'b0;
      end
    end
  end

  // Expect a placement for every block without a framing error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_push <= 1'b0;
    end else begin
      expect_push <= start && next_ferr == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      expect_slot <= next_slot;
      expect_seq <= next_seq;
    end
  end

  // Present the read request
  always_ff @(posedge clk) begin
    if (launch) begin
      read_row <= {current_slot, current_index[6:2]};
    end
  end

  assign read_valid = flight_valid[0];

  // Follow each beat through the fixed read latency
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[BUF_LATENCY-1:0], launch};
    end
  end

  always_ff @(posedge clk) begin
    flight_last <= {flight_last[BUF_LATENCY-1:0], launch_last};
    flight_entry <= {flight_entry[BUF_LATENCY-1:0], current_entry};
  end

  assign arrive_valid = flight_valid[BUF_LATENCY];
  assign arrive_last = flight_last[BUF_LATENCY];
  assign arrive_entry = flight_entry[BUF_LATENCY];

  // Report the slot's last beat read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pt_done_valid <= 1'b0;
    end else begin
      pt_done_valid <= arrive_valid && arrive_last;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_valid && arrive_last) begin
      pt_done_slot <= entry_slot[arrive_entry];
    end
  end

  // Count beats launched and not yet out of the port
  assign credits_up = credits_used + 4'd1;
  assign credits_down = credits_used - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_used <= 4'd0;
    end else if (launch && !pop) begin
      credits_used <= credits_up;
    end else if (pop && !launch) begin
      credits_used <= credits_down;
    end
  end

  // Buffer the returned beats
  assign pop = pass_tvalid && pass_tready;
  assign out_load = !pass_tvalid || pass_tready;
  assign fifo_pop = out_load && !fifo_empty;
  assign fifo_push = arrive_valid;
  assign arrival = {arrive_entry, arrive_last, read_data};

  fifo #(
    .WIDTH(ENTRY_BITS),
    .DEPTH(CREDITS - 1)
  ) u_beats (
    .clk(clk),
    .rst_n(rst_n),
    .push(fifo_push),
    .push_data(arrival),
    .pop(fifo_pop),
    .pop_data(fifo_head),
    .empty(fifo_empty),
    .full(fifo_full)
  );

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_tvalid <= 1'b0;
    end else if (out_load) begin
      pass_tvalid <= fifo_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      {out_entry, pass_tlast, pass_tdata} <= fifo_head;
      pass_tuser <= entry_user[fifo_head[ENTRY_BITS-1]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= queue_empty && !fetch_valid && !next_valid && !active && credits_used == 4'd0;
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
    if (rst_n == 1'b0) begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= 7) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_cycles <= 0;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(fifo_push && fifo_full))
    else $error("pass-through beat arrived with no room");

endmodule
