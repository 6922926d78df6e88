// =============================================================================
// secded_decode.sv
// (64,57) SEC-DED syndrome decoder and corrector
// =============================================================================

module secded_decode (
  input  logic [63:0] codeword,
  output logic [56:0] data,
  output logic        single_error,
  output logic        double_error
);

  // ---------------------------------------------------------------------------
  // Code matrix
  // ---------------------------------------------------------------------------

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

  function automatic logic [5:0] data_position(input int unsigned j);
    logic [5:0] found;
    int unsigned bit_index;
    found = '0;
    bit_index = 0;
    for (int unsigned position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (bit_index == j) begin
          found = 6'(position);
        end
        bit_index++;
      end
    end
    return found;
  endfunction

  // ---------------------------------------------------------------------------
  // Syndrome and parity
  // ---------------------------------------------------------------------------

  logic [5:0] syndrome;
  logic       parity_error;

  for (genvar k = 0; k < 6; k++) begin : g_syndrome
    assign syndrome[k] = ^(codeword[56:0] & check_mask(k)) ^ codeword[57 + k];
  end

  assign parity_error = ^codeword;

  // ---------------------------------------------------------------------------
  // Correction
  // ---------------------------------------------------------------------------

  // A flip of a check bit or of the parity bit leaves the data as it is.
  logic [56:0] flip;

  for (genvar j = 0; j < 57; j++) begin : g_flip
    assign flip[j] = parity_error & (syndrome == data_position(j));
  end

  assign data         = codeword[56:0] ^ flip;
  assign single_error = parity_error;
  assign double_error = ~parity_error & (syndrome != 6'd0);

endmodule
