// =============================================================================
// secded_decode.sv  (72,64) Hsiao syndrome check and correction
// =============================================================================

module secded_decode
  import ddrc_pkg::*;
(
  input  logic [SECDED_DATA_BITS-1:0]  data,
  input  logic [SECDED_CHECK_BITS-1:0] check,
  output logic [SECDED_DATA_BITS-1:0]  corrected,
  output logic                         single_error,
  output logic                         double_error
);

  logic [SECDED_CHECK_BITS-1:0] syndrome;
  logic [SECDED_DATA_BITS-1:0]  data_flip;
  logic [SECDED_CHECK_BITS-1:0] check_flip;

  // ---------------------------------------------------------------------------
  // Syndrome
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int row = 0; row < SECDED_CHECK_BITS; row++) begin
      syndrome[row] = check[row] ^ (^(data & SECDED_ROWS[row]));
    end
  end

  // ---------------------------------------------------------------------------
  // Column match
  // ---------------------------------------------------------------------------
  always_comb begin
    logic [SECDED_CHECK_BITS-1:0] column;
    for (int position = 0; position < SECDED_DATA_BITS; position++) begin
      for (int row = 0; row < SECDED_CHECK_BITS; row++) begin
        column[row] = SECDED_ROWS[row][position];
      end
      data_flip[position] = (syndrome == column);
    end
  end

  always_comb begin
    for (int row = 0; row < SECDED_CHECK_BITS; row++) begin
      check_flip[row] = (syndrome == SECDED_CHECK_BITS'(1 << row));
    end
  end

  // ---------------------------------------------------------------------------
  // Correction and flags
  // ---------------------------------------------------------------------------
  // An odd syndrome that matches no column comes from three or more flipped
  // bits, so it is reported as uncorrectable rather than left as a single error.
  assign corrected    = data ^ data_flip;
  assign single_error = (|data_flip) | (|check_flip);
  assign double_error = (|syndrome) & ~single_error;

endmodule
