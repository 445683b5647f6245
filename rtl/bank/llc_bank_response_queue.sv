// Response queue of the bank and its output register, bypassed when the queue is empty.
module llc_bank_response_queue #(
  parameter int DEPTH = 4
) (
  input  logic          clk,
  input  logic          rst_n,

  // L5 stage
  input  logic          valid,
  input  logic [19:0]   header,             // kind, id and the two flags
  input  logic [511:0]  data,
  output logic [$clog2(DEPTH+1)-1:0] count,

  // Hub
  input  logic          grant,
  output logic          rsp_valid,
  output logic [31:0]   rsp_header,
  output logic [511:0]  rsp_data
);

  localparam int WIDTH = 20 + 512;

  logic             empty;
  logic [WIDTH-1:0] head;
  logic             take_direct;
  logic             push;

  assign take_direct = grant & empty;
  assign push = valid & ~take_direct;

  llc_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data ({header, data}),
    .pop       (grant & ~empty),
    .head      (head),
    .empty     (empty),
    .full      (),
    .count     (count)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_header <= 32'd0;
    end else begin
      rsp_valid <= grant;
      if (grant) begin
        rsp_header <= take_direct ? {12'd0, header} : {12'd0, head[WIDTH-1:512]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      rsp_data <= take_direct ? data : head[511:0];
    end
  end

endmodule
