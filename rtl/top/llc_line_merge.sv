// Two-to-one merge of the lines of the two banks in one column.

// The hierarchy is kept because synthesis otherwise pairs the eight banks
// at random when it flattens the line mux, and the pairs then span columns.
(* keep_hierarchy *)
module llc_line_merge #(
  parameter int WIDTH = 8
) (
  input  logic             select_north,
  input  logic [WIDTH-1:0] line_north,
  input  logic             select_south,
  input  logic [WIDTH-1:0] line_south,
  output logic [WIDTH-1:0] line
);

  assign line = ({WIDTH{select_north}} & line_north) | ({WIDTH{select_south}} & line_south);

endmodule
