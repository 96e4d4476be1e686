// Block ingest

module ingest
  import dde_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         early_rst_n,

  // Stream port
  input  logic         ingest_tvalid,
  output logic         ingest_tready,
  input  logic [255:0] ingest_tdata,
  input  logic         ingest_tlast,
  input  logic [47:0]  ingest_tuser,

  // Engine state
  input  logic         enable,
  input  logic         index_ready,
  input  logic [1:0]   phase,

  // Slot allocation
  input  logic         alloc_valid,
  input  logic [3:0]   alloc_slot,
  output logic         alloc_take,

  // Buffer write stream
  output logic         write_valid,
  output logic [8:0]   write_row,
  output logic [255:0] write_data,

  // Block to verify
  output logic         blk_valid,
  output logic [3:0]   blk_slot,
  output logic [31:0]  blk_crc,
  output logic [7:0]   blk_beats,
  output logic [1:0]   blk_start,
  output logic [1:0]   blk_ferr,

  // Arrival order
  output logic         order_push,
  output logic [3:0]   order_slot,

  // Slot table reads
  input  logic [3:0]   pass_slot,
  output logic [7:0]   pass_beats,
  output logic [1:0]   pass_start,
  output logic [1:0]   pass_ferr,
  output logic [47:0]  pass_lba,
  output logic [15:0]  pass_seq,
  input  logic [3:0]   result_slot,
  output logic [47:0]  result_lba,

  // Events
  output logic         block_event,
  output logic         discard_event,
  output logic         idle
);

  // Hold off the next block for these cycles after a first beat, because
  // verify updates alloc_valid and alloc_slot a few cycles after a take.
  localparam logic [2:0] HOLDOFF = 3'd6;

  localparam logic [6:0] LAST_INDEX = 7'(BEATS - 1);

  // Port state
  logic         busy;
  logic         discard;
  logic [6:0]   next_index;
  logic [1:0]   next_bank;
  logic [2:0]   holdoff;

  logic         handshake;
  logic [6:0]   beat_index;
  logic         first;
  logic         kept;
  logic         block_end;
  logic         overlong;
  logic         short_block;
  logic         discarded;
  logic         busy_next;
  logic         discard_next;
  logic [2:0]   holdoff_next;
  logic [1:0]   bank_after_next;
  logic         start_ok;
  logic         ready_idle;
  logic         ready_after_last;
  logic         ready_next;

  // Beat stage
  logic         beat_valid;
  logic         beat_first;
  logic         beat_end;
  logic         beat_short;
  logic         beat_overlong;
  logic         beat_discarded;
  logic [6:0]   beat_number;
  logic [255:0] beat_data;
  logic [47:0]  block_lba;
  logic [3:0]   slot;
  logic [3:0]   beat_slot;
  logic [1:0]   start_bank;

  // Table stage
  logic         table_first;
  logic         table_end;
  logic [7:0]   table_beats;
  logic [1:0]   table_ferr;
  logic [15:0]  seq;

  // CRC stage
  logic         crc_valid;
  logic [31:0]  crc;
  logic [3:0]   done_slot;
  logic [7:0]   done_beats;
  logic [1:0]   done_start;
  logic [1:0]   done_ferr;

  // Slot table
  logic [47:0]  slot_lba [SLOTS];
  logic [15:0]  slot_seq [SLOTS];
  logic [1:0]   slot_start [SLOTS];
  logic [7:0]   slot_beats [SLOTS];
  logic [1:0]   slot_ferr [SLOTS];

  // Classify the beat at the port
  assign handshake = ingest_tvalid && ingest_tready;
  assign beat_index = busy ? next_index : 7'd0;
  assign first = handshake && !busy && !discard;
  assign kept = handshake && !discard;
  assign block_end = kept && (ingest_tlast || beat_index == LAST_INDEX);
  assign overlong = kept && !ingest_tlast && beat_index == LAST_INDEX;
  assign short_block = kept && ingest_tlast && beat_index != LAST_INDEX;
  assign discarded = handshake && discard;

  // Follow the block
  assign busy_next = kept ? !block_end : busy;
  assign discard_next = overlong || (discard && !(discarded && ingest_tlast));

  always_comb begin
    holdoff_next = holdoff;
    if (first) begin
      holdoff_next = HOLDOFF;
    end else if (holdoff != 3'd0) begin
      holdoff_next = holdoff - 3'd1;
    end
  end

  // A beat taken now is written with the ingest stream at bank phase + 1,
  // and the beat after it waits for bank phase + 2.
  assign bank_after_next = phase + 2'd2;
  assign start_ok = enable && index_ready && alloc_valid && holdoff <= 3'd1;

  // Prepare the ready for each outcome at the port, and let tvalid and
  // tlast only select among them. A beat taken without TLAST always leaves
  // the port ready for the next one.
  always_comb begin
    if (discard) begin
      ready_idle = 1'b1;
    end else if (busy) begin
      ready_idle = next_bank == bank_after_next;
    end else begin
      ready_idle = start_ok;
    end
  end

  assign ready_after_last = (busy || discard) && start_ok;
  assign ready_next = handshake ? (!ingest_tlast || ready_after_last) : ready_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      discard <= 1'b0;
      holdoff <= 3'd0;
    end else begin
      busy <= busy_next;
      discard <= discard_next;
      holdoff <= holdoff_next;
    end
  end

  always_ff @(posedge clk) begin
    if (kept) begin
      next_index <= beat_index + 7'd1;
      next_bank <= bank_after_next;
    end
  end

  // Close the port from the early reset
  always_ff @(posedge clk) begin
    if (!early_rst_n || !rst_n) begin
      ingest_tready <= 1'b0;
    end else begin
      ingest_tready <= ready_next;
    end
  end

  // Register the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_discarded <= 1'b0;
    end else begin
      beat_valid <= kept;
      beat_first <= first;
      beat_discarded <= discarded;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      beat_data <= ingest_tdata;
      beat_end <= block_end;
      beat_short <= short_block;
      beat_overlong <= overlong;
      beat_number <= beat_index;
    end
  end

  always_ff @(posedge clk) begin
    if (first) begin
      block_lba <= ingest_tuser;
    end
  end

  // Take the slot with the first beat
  assign alloc_take = beat_first;
  assign beat_slot = beat_first ? alloc_slot : slot;

  always_ff @(posedge clk) begin
    if (beat_first) begin
      slot <= alloc_slot;
      start_bank <= phase;
    end
  end

  // Write the beat into the buffer
  assign write_valid = beat_valid;
  assign write_row = {beat_slot, beat_number[6:2]};
  assign write_data = beat_data;

  // Checksum
  crc32c u_crc (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_last(beat_end),
    .beat_data(beat_data),
    .crc_valid(crc_valid),
    .crc(crc)
  );

  // Note the block's start and end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_first <= 1'b0;
      table_end <= 1'b0;
    end else begin
      table_first <= beat_first;
      table_end <= beat_valid && beat_end;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_end) begin
      table_beats <= {1'b0, beat_number} + 8'd1;
      table_ferr <= {beat_overlong, beat_short};
    end
  end

  // Fill the slot table
  always_ff @(posedge clk) begin
    if (table_first) begin
      slot_lba[slot] <= block_lba;
      slot_seq[slot] <= seq;
      slot_start[slot] <= start_bank;
    end
    if (table_end) begin
      slot_beats[slot] <= table_beats;
      slot_ferr[slot] <= table_ferr;
    end
  end

  // Number the blocks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq <= 16'd0;
    end else if (table_first) begin
      seq <= seq + 16'd1;
    end
  end

  assign order_push = table_first;
  assign order_slot = slot;

  // Hold the block until its CRC is out
  always_ff @(posedge clk) begin
    if (table_end) begin
      done_slot <= slot;
      done_beats <= table_beats;
      done_start <= start_bank;
      done_ferr <= table_ferr;
    end
  end

  // Hand the block to verify
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
    end else begin
      blk_valid <= crc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (crc_valid) begin
      blk_slot <= done_slot;
      blk_crc <= crc;
      blk_beats <= done_beats;
      blk_start <= done_start;
      blk_ferr <= done_ferr;
    end
  end

  // Read the slot table
  assign pass_beats = slot_beats[pass_slot];
  assign pass_start = slot_start[pass_slot];
  assign pass_ferr = slot_ferr[pass_slot];
  assign pass_lba = slot_lba[pass_slot];
  assign pass_seq = slot_seq[pass_slot];
  assign result_lba = slot_lba[result_slot];

  // Count blocks and discarded beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_event <= 1'b0;
      discard_event <= 1'b0;
    end else begin
      block_event <= table_first;
      discard_event <= beat_discarded;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !busy && !discard && !beat_valid && !table_end && !crc_valid && !blk_valid;
    end
  end

endmodule
