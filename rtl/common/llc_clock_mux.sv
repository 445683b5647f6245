// Static 2:1 clock mux that selects the scan clock in test mode.
module llc_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select,
  output logic clk_out
);

  // The library has no 2:1 mux cell, so an AO22 with its own select inverter
  // is instantiated. As kit cells they stay whole through synthesis and give
  // the clock tree one fixed root. The select only changes between modes.
  logic select_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_scan),
    .A2 (select),
    .B1 (clk_func),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
