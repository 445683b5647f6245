// One-hot select of the bank bus sources, with selects that arrive late.

// The hierarchy is kept so that each select stays one AND-OR level in front
// of the bus register and synthesis does not merge the credit logic into it.
(* keep_hierarchy *)
module llc_bus_select #(
  parameter int WIDTH = 8,
  parameter int SOURCES = 2
) (
  input  logic [SOURCES-1:0]            select,
  input  logic [SOURCES-1:0][WIDTH-1:0] source,
  output logic [WIDTH-1:0]              out
);

  always_comb begin
    out = '0;
    for (int index = 0; index < SOURCES; index++) begin
      out |= {WIDTH{select[index]}} & source[index];
    end
  end

endmodule
