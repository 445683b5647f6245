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
  // The grant decides the count's step, so both steps are formed ahead and
  // the grant selects at the register.
  logic credit_in;
  logic [3:0] credits;
  logic credits_left;
  logic [3:0] credits_kept;
  logic [3:0] credits_spent;
  logic [SOURCES-1:0] pick;
  logic [SOURCES-1:0] grant_next;
  logic granted;

  assign credits_left = credits != '0;
  assign credits_kept = credits + 4'(credit_in);
  assign credits_spent = credits_kept - 4'd1;

  always_ff @(posedge clk) begin
    if (!run) begin
      credit_in <= 1'b0;
      credits <= '0;
    end else begin
      credit_in <= rsp_credit;
      credits <= granted ? credits_spent : credits_kept;
    end
  end

  // NOTICE COUNTS
  // A bank may give notices faster than it is granted. The count holds 15,
  // and a bank must never have more notices waiting. The notice and the
  // grant arrive late, so they select among the three possible counts.
  logic [BANKS-1:0][3:0] waiting;
  logic [SOURCES-1:0] request;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_waiting
    logic [3:0] waiting_up;
    logic [3:0] waiting_down;
    logic [3:0] waiting_next;

    assign request[bank] = bank_notice[bank] | (waiting[bank] != '0);
    assign waiting_up = waiting[bank] + 4'd1;
    assign waiting_down = waiting[bank] - 4'd1;

    always_comb begin
      case ({bank_notice[bank], grant_next[bank]})
        2'b10: waiting_next = waiting_up;
        2'b01: waiting_next = waiting_down;
        default: waiting_next = waiting[bank];
      endcase
    end

    always_ff @(posedge clk) begin
      if (!run) begin
        waiting[bank] <= '0;
      end else begin
        waiting[bank] <= waiting_next;
      end
    end
  end

  assign request[ACK_SOURCE] = ack_request;

  // GRANT
  // The notice is used in the cycle it arrives, so that the grant leaves
  // the hub on the next edge and the line reaches the response register
  // three edges after that.
  logic [SOURCES-1:0] last_pick;

  llc_round_robin_pick #(
    .WIDTH (SOURCES)
  ) u_pick (
    .request   (request),
    .last_pick (last_pick),
    .pick      (pick)
  );

  assign grant_next = credits_left ? pick : '0;
  assign granted = credits_left & (|request);
  assign ack_grant = grant_next[ACK_SOURCE];

  always_ff @(posedge clk) begin
    if (!run) begin
      last_pick <= SOURCES'(1) << (SOURCES - 1);
    end else if (granted) begin
      last_pick <= pick;
    end
  end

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

  // COLUMN PRE-MERGE
  // Banks 2c and 2c+1 stand in column c, one in each row. Each column's
  // pair is merged on its own, so that placement can put the merge in the
  // spine between the two banks and only four lines reach the hub.
  localparam int COLUMNS = BANKS / 2;
  localparam int ITEM_BITS = 32 + LINE_BITS;

  logic [COLUMNS-1:0][ITEM_BITS-1:0] column_item;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    llc_line_merge #(
      .WIDTH (ITEM_BITS)
    ) u_merge (
      .select_north (slot_2[2 * column]),
      .line_north   ({bank_data[2 * column], bank_header[2 * column]}),
      .select_south (slot_2[2 * column + 1]),
      .line_south   ({bank_data[2 * column + 1], bank_header[2 * column + 1]}),
      .line         (column_item[column])
    );
  end

  // LINE MUX AND RESPONSE REGISTER
  logic [31:0] header_next;
  logic [LINE_BITS-1:0] data_next;

  always_comb begin
    header_next = slot_2[ACK_SOURCE] ? ack_header : '0;
    data_next = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      header_next |= column_item[column][31:0];
      data_next |= column_item[column][ITEM_BITS-1:32];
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
