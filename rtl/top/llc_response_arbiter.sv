// Response arbiter over the banks and the configuration decoder, with the line mux and response register.
module llc_response_arbiter
  import llc_pkg::*;
(
  input  logic                             clk,
  input  logic                             run,

  // BANKS
  input  logic [BANKS-1:0]                 bank_notice,
  output logic [BANKS-1:0]                 bank_grant,
  input  logic [BANKS-1:0][31:0]           bank_header,
  input  logic [BANKS-1:0][LINE_BITS-1:0]  bank_data,

  // CONFIGURATION DECODER
  input  logic                             ack_request,
  output logic                             ack_grant,
  output logic                             ack_capture,
  input  logic [31:0]                      ack_header,

  // RESPONSE CHANNEL
  input  logic                             rsp_credit,
  output logic                             rsp_valid,
  output logic [31:0]                      rsp_header,
  output logic [LINE_BITS-1:0]             rsp_data
);

  localparam int SOURCES = BANKS + 1;
  localparam int ACK_SOURCE = BANKS;

  // RESPONSE CREDITS
  logic credit_in;
  logic [3:0] credits;
  logic [SOURCES-1:0] pick;
  logic [SOURCES-1:0] grant_next;
  logic granted;

  always_ff @(posedge clk) begin
    if (!run) begin
      credit_in <= 1'b0;
      credits <= '0;
    end else begin
      credit_in <= rsp_credit;
      credits <= credits + 4'(credit_in) - 4'(granted);
    end
  end

  // NOTICE COUNTS
  // A bank may give notices faster than it is granted. The count holds 15,
  // and a bank must never have more notices waiting.
  logic [BANKS-1:0][3:0] waiting;
  logic [SOURCES-1:0] request;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_waiting
    assign request[bank] = bank_notice[bank] | (waiting[bank] != '0);

    always_ff @(posedge clk) begin
      if (!run) begin
        waiting[bank] <= '0;
      end else begin
        waiting[bank] <= waiting[bank] + 4'(bank_notice[bank]) - 4'(grant_next[bank]);
      end
    end
  end

  assign request[ACK_SOURCE] = ack_request;

  // GRANT
  // The notice is used in the cycle it arrives, so that the grant leaves
  // the hub on the next edge and the line reaches the response register
  // three edges after that.
  llc_round_robin #(
    .WIDTH (SOURCES)
  ) u_pick (
    .clk     (clk),
    .rst_n   (run),
    .request (request),
    .advance (credits != '0),
    .pick    (pick)
  );

  assign grant_next = credits != '0 ? pick : '0;
  assign granted = |grant_next;
  assign ack_grant = grant_next[ACK_SOURCE];

  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] slot_1;
  logic [SOURCES-1:0] slot_2;

  always_ff @(posedge clk) begin
    if (!run) begin
      grant <= '0;
      slot_1 <= '0;
      slot_2 <= '0;
    end else begin
      grant <= grant_next;
      slot_1 <= grant;
      slot_2 <= slot_1;
    end
  end

  assign bank_grant = grant[BANKS-1:0];
  assign ack_capture = slot_2[ACK_SOURCE];

  // LINE MUX AND RESPONSE REGISTER
  logic [31:0] header_next;
  logic [LINE_BITS-1:0] data_next;

  always_comb begin
    header_next = slot_2[ACK_SOURCE] ? ack_header : '0;
    data_next = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      header_next |= slot_2[bank] ? bank_header[bank] : '0;
      data_next |= slot_2[bank] ? bank_data[bank] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= |slot_2;
    end
  end

  always_ff @(posedge clk) begin
    rsp_header <= header_next;
    rsp_data <= data_next;
  end

endmodule
