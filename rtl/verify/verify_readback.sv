// Verify read-back engine

module verify_readback
  import dde_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic [27:0]             cache_base,

  // Probe results
  input  logic                    hit_valid,
  input  logic [3:0]              hit_slot,
  input  logic [31:0]             hit_block,
  input  logic [SLOTS-1:0][1:0]   start,

  // Read address port
  output logic                    rb_arvalid,
  input  logic                    rb_arready,
  output logic [39:0]             rb_araddr,
  output logic [7:0]              rb_arlen,
  output logic [2:0]              rb_arsize,
  output logic [1:0]              rb_arburst,

  // Burst at the head of the read data, for the compare
  output logic                    head_valid,
  output logic [3:0]              head_slot,
  output logic [1:0]              head_start,
  input  logic                    head_done
);

  logic        address_valid;
  logic [3:0]  address_slot;
  logic [1:0]  address_start;
  logic [27:0] address_block;

  logic [3:0]  entry_slot [SLOTS];
  logic [1:0]  entry_start [SLOTS];
  logic [27:0] entry_block [SLOTS];
  logic [4:0]  write_index;
  logic [4:0]  send_index;
  logic [4:0]  head_index;
  logic        send_load;
  logic        head_load;

  // Add the cache base
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_slot <= hit_slot;
    address_start <= start[hit_slot];
    address_block <= cache_base + hit_block[27:0];
  end

  // Queue the read-backs in hit order
  always_ff @(posedge clk) begin
    if (address_valid) begin
      entry_slot[write_index[3:0]] <= address_slot;
      entry_start[write_index[3:0]] <= address_start;
      entry_block[write_index[3:0]] <= address_block;
    end
  end

  // Load the address register only while it is empty, so that rb_arready
  // does no more than clear rb_arvalid. A read-back address then leaves at
  // most every second cycle.
  assign send_load = !rb_arvalid && send_index != write_index;

  // Load the next head burst in the cycle that the compare takes the last
  // beat, because at full rate its first beat is due in the next cycle
  assign head_load = (!head_valid || head_done) && head_index != write_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= 5'd0;
      send_index <= 5'd0;
      head_index <= 5'd0;
      rb_arvalid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (address_valid) begin
        write_index <= write_index + 5'd1;
      end
      if (send_load) begin
        send_index <= send_index + 5'd1;
      end
      if (rb_arvalid) begin
        rb_arvalid <= !rb_arready;
      end else begin
        rb_arvalid <= send_load;
      end
      if (head_load) begin
        head_index <= head_index + 5'd1;
      end
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (head_done) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_load) begin
      rb_araddr <= {entry_block[send_index[3:0]], 12'h000};
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_slot <= entry_slot[head_index[3:0]];
      head_start <= entry_start[head_index[3:0]];
    end
  end

  // Every read-back is one INCR burst of 128 beats of 32 bytes
  assign rb_arlen = 8'(BEATS - 1);
  assign rb_arsize = 3'b101;
  assign rb_arburst = 2'b01;

endmodule
