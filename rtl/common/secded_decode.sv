// SEC-DED (64,57) decoder

module secded_decode (
  input  logic [63:0] codeword,
  output logic [63:0] corrected_codeword,
  output logic        corrected,
  output logic        uncorrectable
);

  // Hamming position of a codeword bit: data bits fill the positions that
  // are not powers of two, and check bit k sits at position 2**k
  function automatic int position(int bit_index);
    int count;
    int result;
    count = 0;
    result = 0;
    for (int candidate = 3; candidate < 64; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (count == bit_index) begin
          result = candidate;
        end
        count++;
      end
    end
    if (bit_index >= 57) begin
      result = 1 << (bit_index - 57);
    end
    return result;
  endfunction

  // Select the codeword bits that syndrome bit k covers
  function automatic logic [62:0] cover_mask(int k);
    logic [62:0] mask;
    for (int index = 0; index < 63; index++) begin
      mask[index] = ((position(index) >> k) & 1) == 1;
    end
    return mask;
  endfunction

  logic [5:0] syndrome;
  logic       parity_error;

  for (genvar k = 0; k < 6; k++) begin : g_syndrome
    localparam logic [62:0] COVER = cover_mask(k);
    assign syndrome[k] = ^(codeword[62:0] & COVER);
  end

  assign parity_error = ^codeword;

  // Classify the error
  assign corrected = parity_error;
  assign uncorrectable = (syndrome != 6'd0) && !parity_error;

  // Flip the bit that the syndrome names
  for (genvar index = 0; index < 63; index++) begin : g_correct
    localparam logic [5:0] POSITION = 6'(position(index));
    assign corrected_codeword[index] = codeword[index] ^ (parity_error && syndrome == POSITION);
  end

  // A parity error with a zero syndrome is in the parity bit itself
  assign corrected_codeword[63] = codeword[63] ^ (parity_error && syndrome == 6'd0);

endmodule
