// Write counters of the bank, one byte per way in the two-port register file.
module llc_bank_counters (
  input  logic         clk,

  // L0 read
  input  logic         read,
  input  logic [5:0]   read_set,

  // L1 stage
  input  logic         bypass,                // the L3 operation wrote this set as the read was taken
  input  logic [63:0]  bypass_row,
  output logic [63:0]  counters,

  // L2 write
  input  logic         write,
  input  logic [5:0]   write_set,
  input  logic [63:0]  write_mask,
  input  logic [63:0]  write_data,

  // Clear after reset
  input  logic         clear,
  input  logic [5:0]   clear_set
);

  logic [63:0] read_data;

  llc_rf_counter u_file (
    .clk           (clk),
    .read_enable   (read),
    .read_address  (read_set),
    .read_data     (read_data),
    .write_enable  (write | clear),
    .write_address (clear ? clear_set : write_set),
    .write_data    (clear ? 64'd0 : write_data),
    .write_mask    (clear ? {64{1'b1}} : write_mask)
  );

  // L2 REGISTER
  always_ff @(posedge clk) begin
    counters <= bypass ? bypass_row : read_data;
  end

endmodule
