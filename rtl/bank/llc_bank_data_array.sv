// Data and check-bit macros of the bank with the write encoders and the L3 line register.
module llc_bank_data_array (
  input  logic          clk,
  input  logic          scan_en,

  // L2 access
  input  logic          enable,
  input  logic          write,
  input  logic [2:0]    way,
  input  logic [5:0]    set,
  input  logic [511:0]  write_data,
  input  logic [7:0]    word_poison,
  input  logic          inject_single,
  input  logic          inject_double,
  input  logic [2:0]    inject_word,
  output logic          injected,

  // L3 stage
  input  logic          load,                  // an operation is in L3
  input  logic          raw,                   // and carries its own line
  input  logic [511:0]  raw_data,
  output logic [511:0]  line,
  output logic [63:0]   check
);

  import llc_pkg::*;

  // ENCODE AND INJECT
  logic [511:0] stored_data;
  logic [63:0]  stored_check;

  assign injected = enable & write & (inject_single | inject_double);

  for (genvar word = 0; word < 8; word++) begin : g_word
    logic [7:0] word_check;
    logic [1:0] flip;

    llc_secded64_enc u_encoder (
      .data  (write_data[word*64 +: 64]),
      .check (word_check)
    );

    assign flip = (inject_word == 3'(word)) ? {inject_double, inject_single | inject_double} : 2'd0;
    assign stored_data[word*64 +: 64] = write_data[word*64 +: 64] ^ {62'd0, flip};
    assign stored_check[word*8 +: 8] = word_check ^ (word_poison[word] ? WORD_CHECK_POISON : 8'd0);
  end

  // MACROS
  // Group g holds ways 4g to 4g+3 at row set*4 + way%4, and macro k of the
  // group holds bits 128k to 128k+127 of the line.
  logic [7:0]  address;
  logic [1:0]  group_enable;
  logic [1:0][511:0] group_line;
  logic [1:0][63:0]  group_check;

  assign address = {set, way[1:0]};
  assign group_enable = {enable & way[2], enable & ~way[2]};

  for (genvar group = 0; group < 2; group++) begin : g_group
    for (genvar part = 0; part < 4; part++) begin : g_part
      llc_sram_data u_data (
        .clk        (clk),
        .enable     (group_enable[group]),
        .write      (write),
        .address    (address),
        .write_data (stored_data[part*128 +: 128]),
        .read_data  (group_line[group][part*128 +: 128])
      );
    end

    llc_sram_check u_check (
      .clk        (clk),
      .enable     (group_enable[group]),
      .write      (write),
      .address    (address),
      .write_data (stored_check),
      .read_data  (group_check[group])
    );
  end

  // L3 REGISTER
  logic group_read;

  always_ff @(posedge clk) begin
    if (enable) begin
      group_read <= way[2];
    end
  end

  // The register holds between operations, so that a two-beat decode reads
  // it twice.
  logic line_clk;

  llc_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line <= (raw ? raw_data : 512'd0)
          | ((~raw & ~group_read) ? group_line[0] : 512'd0)
          | ((~raw & group_read) ? group_line[1] : 512'd0);
    check <= group_check[group_read];
  end

endmodule
