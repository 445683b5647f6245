// Round-robin pick among requesters, the last one served having the lowest priority.
module llc_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] pick
);

  logic [WIDTH-1:0] last_pick;
  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_pick;
  logic [WIDTH-1:0] plain_pick;

  // Requesters above the last pick go first. After reset the last pick is
  // the top requester, so requester 0 leads.
  assign above_last = ~((last_pick << 1) - WIDTH'(1));
  assign masked_request = request & above_last;
  assign masked_pick = masked_request & (~masked_request + WIDTH'(1));
  assign plain_pick = request & (~request + WIDTH'(1));
  assign pick = |masked_request ? masked_pick : plain_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pick <= WIDTH'(1) << (WIDTH - 1);
    end else if (advance && |request) begin
      last_pick <= pick;
    end
  end

endmodule
