// Round-robin pick from a given last pick, in a flat form for late requests.
module llc_round_robin_pick #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0] request,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] last_pick,   // the top bit leaves no requester above it
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [WIDTH-1:0] pick
);

  // Requesters above the last pick go first, then the rest from the bottom.
  // Each requester is blocked by a mask that depends
  // on the last pick alone, so a request bit passes one AND-OR level. The
  // last pick is one-hot, so the requesters above it are a prefix OR rather
  // than the subtraction, which maps to a ripple chain.
  logic [WIDTH-1:0] above_last;

  assign above_last[0] = 1'b0;

  for (genvar index = 1; index < WIDTH; index++) begin : g_above
    assign above_last[index] = |last_pick[index-1:0];
  end

  for (genvar index = 0; index < WIDTH; index++) begin : g_pick
    logic [WIDTH-1:0] below;
    logic [WIDTH-1:0] ahead;

    assign below = (WIDTH'(1) << index) - WIDTH'(1);
    assign ahead = above_last[index] ? (above_last & below) : (above_last | below);
    assign pick[index] = request[index] & ~|(request & ahead);
  end

endmodule
