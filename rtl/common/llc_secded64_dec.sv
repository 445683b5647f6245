// Hsiao SEC-DED decoder and corrector of a 64-bit word.
module llc_secded64_dec (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected_data,
  output logic        corrected,
  output logic        uncorrectable
);

  // SYNDROME
  logic [7:0] expected_check;
  logic [7:0] syndrome;

  llc_secded64_enc u_encoder (
    .data  (data),
    .check (expected_check)
  );

  assign syndrome = expected_check ^ check;

  // CORRECTION
  logic [63:0] data_flip;
  logic [7:0] check_flip;

  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_data
    assign data_flip[bit_index] = syndrome == llc_pkg::WORD_CODE_COLUMNS[bit_index * 8 +: 8];
  end

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_check
    assign check_flip[bit_index] = syndrome == 8'(1 << bit_index);
  end

  assign corrected_data = data ^ data_flip;

  // FLAGS
  // An odd syndrome that matches no column comes from three or more errors
  // and is reported as uncorrectable.
  logic single_error;

  assign single_error = (|data_flip) | (|check_flip);
  assign corrected = single_error;
  assign uncorrectable = (|syndrome) & ~single_error;

endmodule
