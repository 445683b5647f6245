// Request channel input, opcode decode, buffering and steering onto the registered bank bus.
module llc_request_steer
  import llc_pkg::*;
(
  input  logic                   clk,
  input  logic                   run,
  input  logic                   scan_en,
  input  logic [EPOCH_BITS-1:0]  epoch,
  input  logic [EPOCH_BITS-1:0]  epoch_next,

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
  logic in_epoch_current;
  logic in_fill;
  logic in_stale_fill;
  logic in_request;
  logic in_cfg_write;
  logic in_reserved;

  assign in_opcode = in_header[HDR_OPCODE_LSB +: 3];
  assign in_epoch_current = in_header[HDR_EPOCH_MSB:HDR_EPOCH_LSB] == epoch;
  assign in_fill = in_valid & (in_opcode == OP_FILL) & in_epoch_current;
  assign in_stale_fill = in_valid & (in_opcode == OP_FILL) & ~in_epoch_current;
  assign in_request = in_valid & (in_opcode == OP_READ | in_opcode == OP_WRITE | in_opcode == OP_CFG_READ);
  assign in_cfg_write = in_valid & (in_opcode == OP_CFG_WRITE);
  assign in_reserved = in_valid & (in_opcode > OP_CFG_READ);

  // BUS DECISIONS
  // Every choice about the bus is made one cycle ahead and registered with
  // the bus itself, so that in this cycle the buffers and counts only
  // follow the registered choice.
  logic fill_bypass;                // the input register's fill is on the bus
  logic request_bypass;             // the input register's request is on the bus
  logic fifo_send;                  // the request FIFO head is on the bus
  logic fill_buffer_send;           // a fill buffer entry is on the bus
  logic [BANKS-1:0] request_sent;
  logic [BANKS-1:0] fill_sent;

  // CREDITS FROM THE BANKS
  // A far bank's credit takes most of a cycle to reach the hub, and the
  // fill pick, the bypass decision and the word select behind it most of
  // another, so the credits are registered here first and applied one
  // cycle after they arrive. A later credit only delays a transfer.
  logic [BANKS-1:0] request_credit_held;
  logic [BANKS-1:0] fill_credit_held;

  always_ff @(posedge clk) begin
    if (!run) begin
      request_credit_held <= '0;
      fill_credit_held <= '0;
    end else begin
      request_credit_held <= bank_req_credit;
      fill_credit_held <= bank_fill_credit;
    end
  end

  // BANK ENTRY COUNTS
  // A returned credit always leaves room in its bank, so the room after
  // this edge is the credit or the count less what is sent now. The
  // registered credits are applied last.
  logic [BANKS-1:0][2:0] request_free;
  logic [BANKS-1:0][1:0] fill_free;
  logic [BANKS-1:0] request_room_next;
  logic [BANKS-1:0] fill_room_next;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_count
    logic [2:0] request_left;
    logic [1:0] fill_left;
    logic [2:0] request_free_next;
    logic [1:0] fill_free_next;

    assign request_left = request_free[bank] - 3'(request_sent[bank]);
    assign fill_left = fill_free[bank] - 2'(fill_sent[bank]);

    llc_late_select #(
      .WIDTH (4)
    ) u_request_credit (
      .select    (request_credit_held[bank]),
      .when_high ({request_left != 3'd7, request_left + 3'd1}),
      .when_low  ({request_left != '0, request_left}),
      .out       ({request_room_next[bank], request_free_next})
    );

    llc_late_select #(
      .WIDTH (3)
    ) u_fill_credit (
      .select    (fill_credit_held[bank]),
      .when_high ({fill_left != 2'd3, fill_left + 2'd1}),
      .when_low  ({fill_left != '0, fill_left}),
      .out       ({fill_room_next[bank], fill_free_next})
    );

    always_ff @(posedge clk) begin
      if (!run) begin
        request_free[bank] <= 3'(BANK_REQUEST_ENTRIES);
        fill_free[bank] <= 2'(BANK_FILL_ENTRIES);
      end else begin
        request_free[bank] <= request_free_next;
        fill_free[bank] <= fill_free_next;
      end
    end
  end

  // INPUT FOR THE NEXT CYCLE
  logic in_valid_next;
  logic [2:0] in_opcode_next;
  logic [BANK_BITS-1:0] in_bank_next;
  logic [EPOCH_BITS-1:0] in_epoch_next;

  assign in_valid_next = run & req_valid;
  assign in_opcode_next = req_header[HDR_OPCODE_LSB +: 3];
  assign in_bank_next = req_header[HDR_BANK_MSB:HDR_BANK_LSB];
  assign in_epoch_next = req_header[HDR_EPOCH_MSB:HDR_EPOCH_LSB];

  // FILL BUFFER
  localparam int FILL_ENTRIES = 4;

  logic fill_buffer_empty_next;
  logic fill_buffer_send_next;
  logic fill_written_next;
  logic [FILL_ENTRIES-1:0] fill_entry_next;
  logic [FILL_ENTRIES-1:0] fill_eligible_next;
  logic [FILL_ENTRIES-1:0] fill_last_pick_next;
  logic [FILL_ENTRIES-1:0] fill_written;
  logic [FILL_ENTRIES-1:0][63:0] fill_entry_header;
  logic [FILL_ENTRIES-1:0][LINE_BITS-1:0] fill_entry_data;

  llc_fill_buffer #(
    .ENTRIES (FILL_ENTRIES)
  ) u_fill_buffer (
    .clk              (clk),
    .rst_n            (run),
    .scan_en          (scan_en),
    .push             (in_fill & ~fill_bypass),
    .push_header      (in_header),
    .push_data        (in_data),
    .bank_room_next   (fill_room_next),
    .send             (fill_buffer_send),
    .empty_next       (fill_buffer_empty_next),
    .send_next         (fill_buffer_send_next),
    .send_written_next (fill_written_next),
    .send_entry_next   (fill_entry_next),
    .eligible_next     (fill_eligible_next),
    .last_pick_next    (fill_last_pick_next),
    .written           (fill_written),
    .entry_header      (fill_entry_header),
    .entry_data        (fill_entry_data)
  );

  // REQUEST FIFO
  logic fifo_empty;
  logic fifo_push;
  logic fifo_pop;
  logic [ENTRY_BITS-1:0] fifo_head;
  logic [63:0] head_header;
  logic fifo_empty_next;
  logic [ENTRY_BITS-1:0] fifo_head_next;
  logic [63:0] head_header_next;
  logic [LINE_BITS-1:0] head_data_next;
  logic [63:0] head_byte_en_next;
  logic [BANK_BITS-1:0] head_bank_next;
  logic head_cfg_write_next;

  // Only the configuration path reads the current head.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LINE_BITS-1:0] head_data;
  logic [63:0] head_byte_en;
  /* verilator lint_on UNUSEDSIGNAL */

  assign fifo_push = (in_request & ~request_bypass) | in_cfg_write;
  assign fifo_pop = fifo_send | cfg_write_done;

  llc_request_fifo #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (HUB_CREDITS)
  ) u_request_fifo (
    .clk        (clk),
    .rst_n      (run),
    .scan_en    (scan_en),
    .push       (fifo_push),
    .push_data  ({in_byte_en, in_data, in_header}),
    .pop        (fifo_pop),
    .head       (fifo_head),
    .empty      (fifo_empty),
    .head_next  (fifo_head_next),
    .empty_next (fifo_empty_next)
  );

  assign {head_byte_en, head_data, head_header} = fifo_head;
  assign {head_byte_en_next, head_data_next, head_header_next} = fifo_head_next;
  assign head_bank_next = head_header_next[HDR_BANK_MSB:HDR_BANK_LSB];
  assign head_cfg_write_next = head_header_next[HDR_OPCODE_LSB +: 3] == OP_CFG_WRITE;

  assign cfg_write_valid = ~fifo_empty & (head_header[HDR_OPCODE_LSB +: 3] == OP_CFG_WRITE);
  assign cfg_write_header = head_header;
  assign cfg_write_value = head_data[INJECT_BITS-1:0];

  // DECISIONS FOR THE NEXT CYCLE
  // Fills take the bus first. A request goes straight from the input
  // register only while the FIFO is empty, to keep requests in order. A
  // reset leaves every source empty, so nothing is chosen after it.
  // Everything except the port header is reduced first to one go bit per
  // bank and class, so the header only selects among them.
  logic [BANKS-1:0] fill_go_next;
  logic [BANKS-1:0] request_go_next;
  logic head_ready_next;
  logic fill_bypass_next;
  logic request_bypass_next;
  logic fifo_send_next;
  logic [BANK_BITS-1:0] fill_buffer_bank_next;
  logic [BANKS-1:0] request_sent_next;
  logic [BANKS-1:0] fill_sent_next;

  assign fill_go_next = fill_buffer_empty_next ? fill_room_next : '0;
  assign request_go_next = (fifo_empty_next & ~fill_buffer_send_next) ? request_room_next : '0;
  assign head_ready_next = ~fifo_empty_next & ~head_cfg_write_next & request_room_next[head_bank_next];

  llc_bypass_decision u_decision (
    .valid          (in_valid_next),
    .opcode         (in_opcode_next),
    .bank           (in_bank_next),
    .epoch          (in_epoch_next),
    .epoch_next     (epoch_next),
    .fill_go        (fill_go_next),
    .request_go     (request_go_next),
    .fill_bypass    (fill_bypass_next),
    .request_bypass (request_bypass_next)
  );

  assign fifo_send_next = head_ready_next & ~fill_buffer_send_next & ~fill_bypass_next;

  always_comb begin
    fill_buffer_bank_next = fill_written_next ? in_header[HDR_BANK_MSB:HDR_BANK_LSB] : '0;
    for (int entry = 0; entry < FILL_ENTRIES; entry++) begin
      fill_buffer_bank_next |= fill_entry_next[entry] ? fill_entry_header[entry][HDR_BANK_MSB:HDR_BANK_LSB] : '0;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_sent_next
    assign fill_sent_next[bank] = (fill_bypass_next & in_bank_next == BANK_BITS'(bank))
                                | (fill_buffer_send_next & fill_buffer_bank_next == BANK_BITS'(bank));
    assign request_sent_next[bank] = (request_bypass_next & in_bank_next == BANK_BITS'(bank))
                                   | (fifo_send_next & head_bank_next == BANK_BITS'(bank));
  end

  always_ff @(posedge clk) begin
    fill_bypass <= fill_bypass_next;
    request_bypass <= request_bypass_next;
    fifo_send <= fifo_send_next;
    request_sent <= request_sent_next;
    fill_sent <= fill_sent_next;
    bus_valid <= request_sent_next | fill_sent_next;
  end

  // BANK BUS
  // The bus leaves registers. The sources never drive it together, and it
  // is zero when none does. A fill chosen from the buffer comes from its
  // entry, or from the input register when it is pushed in this cycle.
  // Each 64-bit word, with its byte enables and one header byte, has its
  // own copy of the choice, to keep the port header's fan-out small.
  logic [63:0] bus_header_next;
  logic [LINE_BITS-1:0] bus_data_next;
  logic [63:0] bus_byte_en_next;

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    logic [FILL_ENTRIES-1:0][7:0] entry_header_byte;
    logic [FILL_ENTRIES-1:0][63:0] entry_data_word;

    for (genvar entry = 0; entry < FILL_ENTRIES; entry++) begin : g_entry
      assign entry_header_byte[entry] = fill_entry_header[entry][8*word +: 8];
      assign entry_data_word[entry] = fill_entry_data[entry][64*word +: 64];
    end

    llc_bus_word_select #(
      .FILL_ENTRIES (FILL_ENTRIES)
    ) u_select (
      .input_valid    (in_valid_next),
      .input_opcode   (in_opcode_next),
      .input_bank     (in_bank_next),
      .input_epoch    (in_epoch_next),
      .epoch_next     (epoch_next),
      .fill_go        (fill_go_next),
      .request_go     (request_go_next),
      .port_header    (req_header[8*word +: 8]),
      .port_data      (req_data[64*word +: 64]),
      .port_byte_en   (req_byte_en[8*word +: 8]),
      .fill_eligible  (fill_eligible_next),
      .fill_last_pick (fill_last_pick_next),
      .fill_written   (fill_written),
      .held_header    (in_header[8*word +: 8]),
      .held_data      (in_data[64*word +: 64]),
      .entry_header   (entry_header_byte),
      .entry_data     (entry_data_word),
      .head_ready     (head_ready_next),
      .head_header    (head_header_next[8*word +: 8]),
      .head_data      (head_data_next[64*word +: 64]),
      .head_byte_en   (head_byte_en_next[8*word +: 8]),
      .bus_header     (bus_header_next[8*word +: 8]),
      .bus_data       (bus_data_next[64*word +: 64]),
      .bus_byte_en    (bus_byte_en_next[8*word +: 8])
    );
  end

  always_ff @(posedge clk) begin
    bus_header <= bus_header_next;
    bus_data <= bus_data_next;
    bus_byte_en <= bus_byte_en_next;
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
