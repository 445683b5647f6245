// Tag macros of the bank with their write buffer and the L1 tag stage.
module llc_bank_tag_array #(
  parameter int BUFFER_DEPTH = 3
) (
  input  logic          clk,
  input  logic          rst_n,

  // L0 access
  input  logic          read,
  input  logic [5:0]    read_set,
  input  logic          drain,
  input  logic          clear,
  input  logic [5:0]    clear_set,

  // L1 stage
  input  logic [5:0]    lookup_set,
  input  logic [24:0]   lookup_tag,
  output logic [287:0]  entries,
  output logic [7:0]    equal,
  output logic [7:0]    error,
  output logic [7:0]    double,
  output logic [231:0]  fixed,

  // L2 write
  input  logic          push,
  input  logic [5:0]    push_set,
  input  logic [287:0]  push_row,
  output logic [$clog2(BUFFER_DEPTH+1)-1:0] buffer_count
);

  localparam int COUNT_BITS = $clog2(BUFFER_DEPTH + 1);

  // WRITE BUFFER
  // Entry 0 is the oldest. A drain writes it and shifts the rest down.
  logic [BUFFER_DEPTH-1:0][5:0]   buffer_set;
  logic [BUFFER_DEPTH-1:0][287:0] buffer_row;
  logic [COUNT_BITS-1:0]          count;
  logic [COUNT_BITS-1:0]          push_slot;

  assign buffer_count = count;
  assign push_slot = count - COUNT_BITS'(drain);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(drain);
    end
  end

  for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (push && push_slot == COUNT_BITS'(slot)) begin
        buffer_set[slot] <= push_set;
        buffer_row[slot] <= push_row;
      end else if (drain) begin
        if (slot < BUFFER_DEPTH - 1) begin
          buffer_set[slot] <= buffer_set[(slot + 1) % BUFFER_DEPTH];
          buffer_row[slot] <= buffer_row[(slot + 1) % BUFFER_DEPTH];
        end
      end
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
  assign macro_address = clear ? clear_set : (drain ? buffer_set[0] : read_set);
  assign write_row = clear ? 288'd0 : buffer_row[0];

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
  logic [287:0] row;

  always_comb begin
    row = {read_data[1][143:0], read_data[0][143:0]};
    for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
      if (COUNT_BITS'(slot) < count && buffer_set[slot] == lookup_set) begin
        row = buffer_row[slot];
      end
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

  // L2 REGISTERS
  always_ff @(posedge clk) begin
    entries <= row;
    equal <= row_equal;
    error <= row_error;
    double <= row_double;
    fixed <= row_fixed;
  end

endmodule
