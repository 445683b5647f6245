// Two-to-one select for a select input that arrives late in the cycle.

// The hierarchy is kept so that synthesis leaves the select next to the
// registers and does not fold the late input back into the logic ahead.
(* keep_hierarchy *)
module llc_late_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] when_high,
  input  logic [WIDTH-1:0] when_low,
  output logic [WIDTH-1:0] out
);

  assign out = select ? when_high : when_low;

endmodule
