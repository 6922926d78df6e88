// =============================================================================
// secded_encode.sv
// (64,57) SEC-DED check bit generator
// =============================================================================

module secded_encode (
  input  logic [56:0] data,
  output logic [63:0] codeword
);

  // ---------------------------------------------------------------------------
  // Code matrix
  // ---------------------------------------------------------------------------

  // Data bit j sits at the (j+1)-th Hamming position from 3 up that is not a
  // power of two; check bit k covers the positions with bit k set.
  function automatic logic [56:0] check_mask(input int unsigned k);
    logic [56:0] mask;
    int unsigned bit_index;
    mask = '0;
    bit_index = 0;
    for (int unsigned position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[bit_index] = ((position >> k) & 1) != 0;
        bit_index++;
      end
    end
    return mask;
  endfunction

  // ---------------------------------------------------------------------------
  // Check and parity bits
  // ---------------------------------------------------------------------------

  logic [5:0] check;

  for (genvar k = 0; k < 6; k++) begin : g_check
    assign check[k] = ^(data & check_mask(k));
  end

  assign codeword[56:0]  = data;
  assign codeword[62:57] = check;
  assign codeword[63]    = ^{check, data};

endmodule
