// SEC-DED (64,57) encoder

module secded_encode (
  input  logic [56:0] data,
  output logic [63:0] codeword
);

  // Place data bits at the Hamming positions that are not powers of two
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
    return result;
  endfunction

  // Select the data bits that check bit k covers
  function automatic logic [56:0] cover_mask(int k);
    logic [56:0] mask;
    for (int index = 0; index < 57; index++) begin
      mask[index] = ((position(index) >> k) & 1) == 1;
    end
    return mask;
  endfunction

  logic [5:0] check;

  for (genvar k = 0; k < 6; k++) begin : g_check
    localparam logic [56:0] COVER = cover_mask(k);
    assign check[k] = ^(data & COVER);
  end

  // Keep the data in the low bits, then the checks and overall parity
  assign codeword[56:0] = data;
  assign codeword[62:57] = check;
  assign codeword[63] = ^{check, data};

endmodule
