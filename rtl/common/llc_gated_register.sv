// A register that loads on an enable through clock gates of at most eight
// flops each. A gate with a deep branch below it is clocked far ahead of
// its flops, since the tree balances its branch against the free-running
// registers, and an enable that comes late in the cycle then misses it.
// Small groups keep every gate within one cell delay of its flops.
module llc_gated_register #(
  parameter int WIDTH = 8,
  parameter int GROUP = 8
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GATES = (WIDTH + GROUP - 1) / GROUP;

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    localparam int LSB = gate * GROUP;
    localparam int BITS = (WIDTH - LSB < GROUP) ? (WIDTH - LSB) : GROUP;

    logic group_clk;

    llc_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      q[LSB +: BITS] <= d[LSB +: BITS];
    end
  end

endmodule
