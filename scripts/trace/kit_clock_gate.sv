// Behavioural models of the kit clock-gate cell, for the project's own simulations.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic latched;

  always_latch
    if (!CLK)
      latched = ENA | SE;

  assign GCLK = CLK & latched;
endmodule
