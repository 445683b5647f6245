// Tag macros of the bank with their write buffer and the L1 tag stage.
module llc_bank_tag_array #(
  parameter int BUFFER_DEPTH = 3
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // L0 access
  input  logic          read,
  input  logic [5:0]    read_set,
  input  logic          drain,
  input  logic          clear,
  input  logic [5:0]    clear_set,

  // L1 stage
  input  logic [5:0]    lookup_set,
  input  logic [24:0]   lookup_tag,
  input  logic [2:0]    lookup_way,
  input  logic          lookup_domain,
  output logic [287:0]  entries,
  output logic [7:0]    equal,
  output logic [7:0]    error,
  output logic [7:0]    double,
  output logic [231:0]  fixed,
  output logic          owned,                 // the way is pending with the tag and domain

  // L2 write
  input  logic          push,
  input  logic [5:0]    push_set,
  input  logic [287:0]  push_row,
  output logic [$clog2(BUFFER_DEPTH+1)-1:0] buffer_count
);

  localparam int COUNT_BITS = $clog2(BUFFER_DEPTH + 1);

  // WRITE BUFFER
  // Entry 0 is the newest. A push shifts every entry up by one through a
  // single clock gate, and no entry needs an input mux. A drain writes entry
  // count-1.
  logic [BUFFER_DEPTH-1:0][5:0]   buffer_set;
  logic [BUFFER_DEPTH-1:0][287:0] buffer_row;
  logic [COUNT_BITS-1:0]          count;
  logic                           buffer_clk;

  assign buffer_count = count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(drain);
    end
  end

  llc_clock_gate u_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_set[0] <= push_set;
    buffer_row[0] <= push_row;
    for (int slot = 1; slot < BUFFER_DEPTH; slot++) begin
      buffer_set[slot] <= buffer_set[slot-1];
      buffer_row[slot] <= buffer_row[slot-1];
    end
  end

  // OLDEST ENTRY
  logic [BUFFER_DEPTH-1:0] oldest;
  logic [5:0]              oldest_set;
  logic [287:0]            oldest_row;

  always_comb begin
    oldest_set = 6'd0;
    oldest_row = 288'd0;
    for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
      oldest[slot] = count == COUNT_BITS'(slot + 1);
      oldest_set |= oldest[slot] ? buffer_set[slot] : 6'd0;
      oldest_row |= oldest[slot] ? buffer_row[slot] : 288'd0;
    end
  end

  // MACROS
  // Macro m holds ways 4m to 4m+3 of a set, 36 bits each, in the low 144 bits.
  logic         macro_enable;
  logic         macro_write;
  logic [5:0]   macro_address;
  logic [287:0] write_row;
  logic [1:0][255:0] read_data;

  assign macro_enable = read | drain | clear;
  assign macro_write = drain | clear;
  assign macro_address = clear ? clear_set : (drain ? oldest_set : read_set);
  assign write_row = clear ? 288'd0 : oldest_row;

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    llc_sram_tag u_sram (
      .clk        (clk),
      .enable     (macro_enable),
      .write      (macro_write),
      .address    (macro_address),
      .write_data ({112'd0, write_row[macro*144 +: 144]}),
      .read_data  (read_data[macro])
    );
  end

  // L1 BYPASS
  // Rows still in the buffer are newer than the macro, the newest match first.
  logic [BUFFER_DEPTH-1:0] match;
  logic [BUFFER_DEPTH-1:0] take;
  logic                    from_macro;
  logic [287:0]            row;

  for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : g_match
    assign match[slot] = (COUNT_BITS'(slot) < count) & (buffer_set[slot] == lookup_set);
    if (slot == 0) begin : g_newest
      assign take[slot] = match[slot];
    end else begin : g_older
      assign take[slot] = match[slot] & ~(|match[slot-1:0]);
    end
  end

  assign from_macro = ~(|match);

  always_comb begin
    row = from_macro ? {read_data[1][143:0], read_data[0][143:0]} : 288'd0;
    for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
      row |= take[slot] ? buffer_row[slot] : 288'd0;
    end
  end

  // L1 CHECK AND COMPARE
  logic [7:0] row_equal;
  logic [7:0] row_error;
  logic [7:0] row_double;
  logic [231:0] row_fixed;

  for (genvar way = 0; way < 8; way++) begin : g_way
    logic corrected;
    logic uncorrectable;

    llc_secded29_dec u_decoder (
      .data           (row[way*36 +: 29]),
      .check          (row[way*36+29 +: 7]),
      .corrected_data (row_fixed[way*29 +: 29]),
      .corrected      (corrected),
      .uncorrectable  (uncorrectable)
    );

    assign row_error[way] = corrected | uncorrectable;
    assign row_double[way] = uncorrectable;
    assign row_equal[way] = row[way*36+4 +: 25] == lookup_tag;
  end

  // SECOND PASS WAY
  // Checked here, a cycle ahead of its use, to keep it off the L2 paths.
  logic [7:0] row_pending;
  logic [7:0] row_domain;
  logic [7:0] lookup_select;
  logic       row_owned;

  for (genvar way = 0; way < 8; way++) begin : g_owned
    assign row_pending[way] = row[way*36];
    assign row_domain[way] = row[way*36+1] == lookup_domain;
  end

  assign lookup_select = 8'd1 << lookup_way;
  assign row_owned = |(lookup_select & row_pending & row_domain & row_equal);

  // L2 REGISTERS
  always_ff @(posedge clk) begin
    entries <= row;
    equal <= row_equal;
    error <= row_error;
    double <= row_double;
    fixed <= row_fixed;
    owned <= row_owned;
  end

endmodule
