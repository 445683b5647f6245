// Choice of whether the transfer at the request ports goes straight onto the bank bus.
module llc_bypass_decision
  import llc_pkg::*;
(
  input  logic                     valid,
  input  logic [2:0]               opcode,
  input  logic [$clog2(BANKS)-1:0] bank,
  input  logic [EPOCH_BITS-1:0]    epoch,
  input  logic [EPOCH_BITS-1:0]    epoch_next,
  input  logic [BANKS-1:0]         fill_go,      // a current fill to this bank would go
  input  logic [BANKS-1:0]         request_go,   // a request to this bank would go
  output logic                     fill_bypass,
  output logic                     request_bypass
);

  logic fill;
  logic request;

  assign fill = valid & (opcode == OP_FILL) & (epoch == epoch_next);
  assign request = valid & (opcode == OP_READ | opcode == OP_WRITE | opcode == OP_CFG_READ);

  assign fill_bypass = fill & fill_go[bank];
  assign request_bypass = request & request_go[bank];

endmodule
