// Request channel input, opcode decode, buffering and steering onto the bank bus.
module llc_request_steer
  import llc_pkg::*;
(
  input  logic                   clk,
  input  logic                   run,
  input  logic                   scan_en,
  input  logic [EPOCH_BITS-1:0]  epoch,

  // REQUEST CHANNEL
  input  logic                   req_valid,
  input  logic [63:0]            req_header,
  input  logic [LINE_BITS-1:0]   req_data,
  input  logic [63:0]            req_byte_en,
  output logic                   req_credit,
  output logic                   req_fill_credit,

  // BANK BUS
  output logic [BANKS-1:0]       bus_valid,
  output logic [63:0]            bus_header,
  output logic [LINE_BITS-1:0]   bus_data,
  output logic [63:0]            bus_byte_en,
  input  logic [BANKS-1:0]       bank_req_credit,
  input  logic [BANKS-1:0]       bank_fill_credit,

  // CONFIGURATION WRITES
  output logic                   cfg_write_valid,
  output logic [63:0]            cfg_write_header,
  output logic [INJECT_BITS-1:0] cfg_write_value,
  input  logic                   cfg_write_done
);

  localparam int BANK_REQUEST_ENTRIES = 4;
  localparam int BANK_FILL_ENTRIES = 2;
  localparam int HUB_CREDITS = 4;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int ENTRY_BITS = 64 + LINE_BITS + 64;

  // INPUT REGISTER
  logic                 in_valid;
  logic [63:0]          in_header;
  logic [LINE_BITS-1:0] in_data;
  logic [63:0]          in_byte_en;

  always_ff @(posedge clk) begin
    if (!run) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_header <= req_header;
    in_data <= req_data;
    in_byte_en <= req_byte_en;
  end

  // OPCODE DECODE
  logic [2:0] in_opcode;
  logic [BANK_BITS-1:0] in_bank;
  logic in_epoch_current;
  logic in_fill;
  logic in_stale_fill;
  logic in_request;
  logic in_cfg_write;
  logic in_reserved;

  assign in_opcode = in_header[HDR_OPCODE_LSB +: 3];
  assign in_bank = in_header[HDR_BANK_MSB:HDR_BANK_LSB];
  assign in_epoch_current = in_header[HDR_EPOCH_MSB:HDR_EPOCH_LSB] == epoch;
  assign in_fill = in_valid & (in_opcode == OP_FILL) & in_epoch_current;
  assign in_stale_fill = in_valid & (in_opcode == OP_FILL) & ~in_epoch_current;
  assign in_request = in_valid & (in_opcode == OP_READ | in_opcode == OP_WRITE | in_opcode == OP_CFG_READ);
  assign in_cfg_write = in_valid & (in_opcode == OP_CFG_WRITE);
  assign in_reserved = in_valid & (in_opcode > OP_CFG_READ);

  // BANK ENTRY COUNTS
  logic [BANKS-1:0][2:0] request_free;
  logic [BANKS-1:0][1:0] fill_free;
  logic [BANKS-1:0] request_room;
  logic [BANKS-1:0] fill_room;
  logic [BANKS-1:0] request_sent;
  logic [BANKS-1:0] fill_sent;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_count
    assign request_room[bank] = request_free[bank] != '0;
    assign fill_room[bank] = fill_free[bank] != '0;

    always_ff @(posedge clk) begin
      if (!run) begin
        request_free[bank] <= 3'(BANK_REQUEST_ENTRIES);
        fill_free[bank] <= 2'(BANK_FILL_ENTRIES);
      end else begin
        request_free[bank] <= request_free[bank] + 3'(bank_req_credit[bank]) - 3'(request_sent[bank]);
        fill_free[bank] <= fill_free[bank] + 2'(bank_fill_credit[bank]) - 2'(fill_sent[bank]);
      end
    end
  end

  // FILL BUFFER
  logic fill_buffer_empty;
  logic fill_buffer_send;
  logic [63:0] fill_buffer_header;
  logic [LINE_BITS-1:0] fill_buffer_data;
  logic fill_bypass;

  assign fill_bypass = in_fill & fill_buffer_empty & fill_room[in_bank];

  llc_fill_buffer u_fill_buffer (
    .clk         (clk),
    .rst_n       (run),
    .scan_en     (scan_en),
    .push        (in_fill & ~fill_bypass),
    .push_header (in_header),
    .push_data   (in_data),
    .bank_room   (fill_room),
    .empty       (fill_buffer_empty),
    .send        (fill_buffer_send),
    .send_header (fill_buffer_header),
    .send_data   (fill_buffer_data)
  );

  // REQUEST FIFO
  logic fifo_empty;
  logic fifo_push;
  logic fifo_pop;
  logic fifo_send;
  logic [ENTRY_BITS-1:0] fifo_head;
  logic [63:0] head_header;
  logic [LINE_BITS-1:0] head_data;
  logic [63:0] head_byte_en;
  logic [BANK_BITS-1:0] head_bank;
  logic head_cfg_write;
  logic request_bypass;
  logic fill_on_bus;

  /* verilator lint_off UNUSEDSIGNAL */
  logic fifo_full;
  logic [2:0] fifo_count;
  /* verilator lint_on UNUSEDSIGNAL */

  assign {head_byte_en, head_data, head_header} = fifo_head;
  assign head_bank = head_header[HDR_BANK_MSB:HDR_BANK_LSB];
  assign head_cfg_write = head_header[HDR_OPCODE_LSB +: 3] == OP_CFG_WRITE;

  // Fills take the bus first. A request goes straight from the input
  // register only while the FIFO is empty, to keep requests in order.
  assign fill_on_bus = fill_bypass | fill_buffer_send;
  assign fifo_send = ~fifo_empty & ~head_cfg_write & ~fill_on_bus & request_room[head_bank];
  assign request_bypass = in_request & fifo_empty & ~fill_on_bus & request_room[in_bank];
  assign fifo_push = (in_request & ~request_bypass) | in_cfg_write;
  assign fifo_pop = fifo_send | cfg_write_done;

  llc_gated_fifo #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (HUB_CREDITS)
  ) u_request_fifo (
    .clk       (clk),
    .rst_n     (run),
    .scan_en   (scan_en),
    .push      (fifo_push),
    .push_data ({in_byte_en, in_data, in_header}),
    .pop       (fifo_pop),
    .head      (fifo_head),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .count     (fifo_count)
  );

  assign cfg_write_valid = ~fifo_empty & head_cfg_write;
  assign cfg_write_header = head_header;
  assign cfg_write_value = head_data[INJECT_BITS-1:0];

  // BANK BUS
  logic from_input;

  assign from_input = fill_bypass | request_bypass;

  // The three sources never drive the bus in the same cycle.
  assign bus_header = ({64{from_input}} & in_header)
                    | ({64{fill_buffer_send}} & fill_buffer_header)
                    | ({64{fifo_send}} & head_header);
  assign bus_data = ({LINE_BITS{from_input}} & in_data)
                  | ({LINE_BITS{fill_buffer_send}} & fill_buffer_data)
                  | ({LINE_BITS{fifo_send}} & head_data);
  assign bus_byte_en = ({64{from_input}} & in_byte_en)
                     | ({64{fifo_send}} & head_byte_en);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bus_valid
    assign fill_sent[bank] = (fill_bypass & in_bank == BANK_BITS'(bank))
                           | (fill_buffer_send & fill_buffer_header[HDR_BANK_MSB:HDR_BANK_LSB] == BANK_BITS'(bank));
    assign request_sent[bank] = (request_bypass & in_bank == BANK_BITS'(bank))
                              | (fifo_send & head_bank == BANK_BITS'(bank));
    assign bus_valid[bank] = fill_sent[bank] | request_sent[bank];
  end

  // CREDIT RETURN
  // Two credits of a class can free in one cycle (one from the input
  // register, one from a buffer), so the returns queue in a count. The
  // count starts at the four initial credits of each class.
  logic [2:0] request_owed;
  logic [2:0] fill_owed;
  logic [2:0] request_total;
  logic [2:0] fill_total;

  assign request_total = request_owed + 3'(request_bypass | in_reserved) + 3'(fifo_pop);
  assign fill_total = fill_owed + 3'(fill_bypass | in_stale_fill) + 3'(fill_buffer_send);

  always_ff @(posedge clk) begin
    if (!run) begin
      request_owed <= 3'(HUB_CREDITS);
      fill_owed <= 3'(HUB_CREDITS);
      req_credit <= 1'b0;
      req_fill_credit <= 1'b0;
    end else begin
      request_owed <= request_total - 3'(request_total != '0);
      fill_owed <= fill_total - 3'(fill_total != '0);
      req_credit <= request_total != '0;
      req_fill_credit <= fill_total != '0;
    end
  end

endmodule
