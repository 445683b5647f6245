// Hsiao SEC-DED check bits of a 64-bit word.
module llc_secded64_enc (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  logic [7:0][63:0] row_mask;

  for (genvar row = 0; row < 8; row++) begin : g_row
    for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_bit
      assign row_mask[row][bit_index] = llc_pkg::WORD_CODE_COLUMNS[bit_index * 8 + row];
    end
    assign check[row] = ^(data & row_mask[row]);
  end

endmodule
