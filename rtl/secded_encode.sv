// =============================================================================
// secded_encode.sv  (72,64) Hsiao check-bit generator
// =============================================================================

module secded_encode
  import ddrc_pkg::*;
(
  input  logic [SECDED_DATA_BITS-1:0]  data,
  output logic [SECDED_CHECK_BITS-1:0] check
);

  always_comb begin
    for (int row = 0; row < SECDED_CHECK_BITS; row++) begin
      check[row] = ^(data & SECDED_ROWS[row]);
    end
  end

endmodule
