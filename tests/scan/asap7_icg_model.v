// Behavioural model of the kit's integrated clock gate for gate-level simulation.
module asap7_icg_model (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // Open while the clock is low, as the cell's statetable gives
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
