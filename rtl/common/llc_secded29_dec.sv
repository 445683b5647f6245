// Hsiao SEC-DED decoder and corrector of a 29-bit tag entry.
module llc_secded29_dec (
  input  logic [28:0] data,
  input  logic [6:0]  check,
  output logic [28:0] corrected_data,
  output logic        corrected,
  output logic        uncorrectable
);

  // SYNDROME
  logic [6:0] expected_check;
  logic [6:0] syndrome;

  llc_secded29_enc u_encoder (
    .data  (data),
    .check (expected_check)
  );

  assign syndrome = expected_check ^ check;

  // CORRECTION
  logic [28:0] data_flip;
  logic [6:0] check_flip;

  for (genvar bit_index = 0; bit_index < 29; bit_index++) begin : g_data
    assign data_flip[bit_index] = syndrome == llc_pkg::TAG_CODE_COLUMNS[bit_index * 7 +: 7];
  end

  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_check
    assign check_flip[bit_index] = syndrome == 7'(1 << bit_index);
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
