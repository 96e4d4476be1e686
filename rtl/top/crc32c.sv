// CRC-32C of a block

module crc32c (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [255:0] beat_data,
  output logic         crc_valid,
  output logic [31:0]  crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  // Shift one beat through the reflected register, byte 0 and bit 0 first
  function automatic logic [31:0] advance(logic [31:0] state, logic [255:0] data);
    logic [31:0] result;
    logic        feedback;
    result = state;
    for (int index = 0; index < 256; index++) begin
      feedback = result[0] ^ data[index];
      result = result >> 1;
      if (feedback) begin
        result = result ^ POLYNOMIAL;
      end
    end
    return result;
  endfunction

  // Collect the data bits that feed CRC bit k
  function automatic logic [255:0] data_cover(int k);
    logic [255:0] mask;
    logic [31:0]  column;
    for (int index = 0; index < 256; index++) begin
      column = advance(32'd0, 256'd1 << index);
      mask[index] = column[k];
    end
    return mask;
  endfunction

  // Collect the state bits that feed CRC bit k
  function automatic logic [31:0] state_cover(int k);
    logic [31:0] mask;
    logic [31:0] column;
    for (int index = 0; index < 32; index++) begin
      column = advance(32'd1 << index, 256'd0);
      mask[index] = column[k];
    end
    return mask;
  endfunction

  // The first beat starts from the all-ones register
  localparam logic [31:0] FIRST_STATE = advance(32'hFFFFFFFF, 256'd0);

  logic        term_valid;
  logic        term_first;
  logic        term_last;
  logic [31:0] data_term;
  logic [31:0] state_term;
  logic [31:0] state;

  // Reduce the beat to its data term
  for (genvar k = 0; k < 32; k++) begin : g_data_term
    localparam logic [255:0] COVER = data_cover(k);
    always_ff @(posedge clk) begin
      data_term[k] <= ^(beat_data & COVER);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_first <= beat_first;
    term_last <= beat_last;
  end

  // Advance the state by one beat of zeros
  for (genvar k = 0; k < 32; k++) begin : g_state_term
    localparam logic [31:0] COVER = state_cover(k);
    assign state_term[k] = ^(state & COVER);
  end

  // Fold the data term into the state
  always_ff @(posedge clk) begin
    if (term_valid) begin
      state <= (term_first ? FIRST_STATE : state_term) ^ data_term;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_valid <= 1'b0;
    end else begin
      crc_valid <= term_valid && term_last;
    end
  end

  assign crc = ~state;

endmodule
