// Hsiao SEC-DED check bits of a 29-bit tag entry.
module llc_secded29_enc (
  input  logic [28:0] data,
  output logic [6:0]  check
);

  logic [6:0][28:0] row_mask;

  for (genvar row = 0; row < 7; row++) begin : g_row
    for (genvar bit_index = 0; bit_index < 29; bit_index++) begin : g_bit
      assign row_mask[row][bit_index] = llc_pkg::TAG_CODE_COLUMNS[bit_index * 7 + row];
    end
    assign check[row] = ^(data & row_mask[row]);
  end

endmodule
