// Two-stage synchronizer that turns the asynchronous reset into a synchronous one.
module llc_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  // Both edges of the reset pass through the two stages, because the kit's
  // scan flops have no asynchronous clear. Assertion therefore reaches the
  // output on the second edge after the port falls.
  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk) begin
    stage_1 <= rst_async_n;
    stage_2 <= stage_1;
  end

  assign rst_sync_n = stage_2;

endmodule
