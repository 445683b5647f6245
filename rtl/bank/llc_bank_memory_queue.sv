// Memory-side queue of the bank with its notices and output register.
module llc_bank_memory_queue #(
  parameter int HEADERS = 8,
  parameter int LINES = 3
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // L2 allocation
  input  logic          first,
  input  logic [63:0]   first_header,
  input  logic          first_line,            // the message carries a line
  input  logic          first_ready,           // and the line is known now
  input  logic          first_pair,            // first beat of a WRITE_PARTIAL
  input  logic          second,
  input  logic [63:0]   second_header,
  input  logic [511:0]  ready_line,
  output logic [$clog2(HEADERS)-1:0] first_slot,
  output logic [$clog2(LINES)-1:0]   line_slot,

  // L5 completion of a writeback read
  input  logic          complete,
  input  logic [$clog2(HEADERS)-1:0] complete_slot,
  input  logic [$clog2(LINES)-1:0]   complete_line_slot,
  input  logic [511:0]  complete_line,
  input  logic          complete_poison,

  // Reservation counts
  output logic [$clog2(HEADERS+1)-1:0] header_count,
  output logic [$clog2(LINES+1)-1:0]   line_count,

  // Hub
  input  logic          grant,
  output logic          mem_notice,
  output logic          mem_notice_pair,
  output logic          mem_valid,
  output logic [63:0]   mem_header,
  output logic [511:0]  mem_data
);

  import llc_pkg::*;

  localparam int SLOT_BITS = $clog2(HEADERS);
  localparam int LINE_BITS_INDEX = LINES > 1 ? $clog2(LINES) : 1;
  localparam int HEADER_COUNT_BITS = $clog2(HEADERS + 1);
  localparam int LINE_COUNT_BITS = $clog2(LINES + 1);

  // HEADER SLOTS
  logic [HEADERS-1:0][63:0] header;
  logic [HEADERS-1:0]       has_line;
  logic [HEADERS-1:0]       ready;
  logic [HEADERS-1:0]       pair;
  logic [SLOT_BITS-1:0]     head;
  logic [SLOT_BITS-1:0]     tail;
  logic [SLOT_BITS-1:0]     notice_slot;
  logic [HEADER_COUNT_BITS-1:0] headers_used;
  logic [HEADER_COUNT_BITS-1:0] unnoticed;
  logic [SLOT_BITS-1:0]     second_slot;

  assign first_slot = tail;
  assign second_slot = tail + 1'b1;
  assign header_count = headers_used;

  // LINE SLOTS
  logic [LINES-1:0][511:0]      line;
  logic [LINE_BITS_INDEX-1:0]   line_head;
  logic [LINE_BITS_INDEX-1:0]   line_tail;
  logic [LINE_COUNT_BITS-1:0]   lines_used;
  logic                         take_line;

  assign line_slot = line_tail;
  assign line_count = lines_used;
  assign take_line = first & first_line;

  // NOTICES
  // Notices follow the slot order, and a slot is noticed once its line is in.
  logic notice;
  logic notice_two;

  assign notice = (unnoticed != '0) & ready[notice_slot];
  assign notice_two = pair[notice_slot];

  // POP
  logic pop;
  logic pop_line;

  assign pop = grant;
  assign pop_line = grant & has_line[head];

  // POINTERS AND COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      notice_slot <= '0;
      headers_used <= '0;
      unnoticed <= '0;
      line_head <= '0;
      line_tail <= '0;
      lines_used <= '0;
    end else begin
      tail <= tail + SLOT_BITS'(first) + SLOT_BITS'(second);
      head <= head + SLOT_BITS'(pop);
      headers_used <= headers_used + HEADER_COUNT_BITS'(first) + HEADER_COUNT_BITS'(second) - HEADER_COUNT_BITS'(pop);
      unnoticed <= unnoticed + HEADER_COUNT_BITS'(first) + HEADER_COUNT_BITS'(second)
                 - (notice ? (notice_two ? HEADER_COUNT_BITS'(2) : HEADER_COUNT_BITS'(1)) : HEADER_COUNT_BITS'(0));
      if (notice) begin
        notice_slot <= notice_slot + (notice_two ? SLOT_BITS'(2) : SLOT_BITS'(1));
      end
      if (take_line) begin
        line_tail <= (line_tail == LINE_BITS_INDEX'(LINES - 1)) ? '0 : line_tail + 1'b1;
      end
      if (pop_line) begin
        line_head <= (line_head == LINE_BITS_INDEX'(LINES - 1)) ? '0 : line_head + 1'b1;
      end
      lines_used <= lines_used + LINE_COUNT_BITS'(take_line) - LINE_COUNT_BITS'(pop_line);
    end
  end

  // SLOT CONTENTS
  for (genvar slot = 0; slot < HEADERS; slot++) begin : g_slot
    logic write_first;
    logic write_second;

    assign write_first = first & (tail == SLOT_BITS'(slot));
    assign write_second = second & (second_slot == SLOT_BITS'(slot));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready[slot] <= 1'b0;
      end else if (write_first) begin
        ready[slot] <= ~first_line | first_ready;
      end else if (write_second) begin
        ready[slot] <= 1'b1;
      end else if (complete && complete_slot == SLOT_BITS'(slot)) begin
        ready[slot] <= 1'b1;
      end
    end

    // The poison bit is completed in L5 and keeps its own load logic.
    logic slot_clk;

    llc_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_first | write_second),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      header[slot][63] <= write_first ? first_header[63] : second_header[63];
      header[slot][HDR_POISON-1:0] <= write_first ? first_header[HDR_POISON-1:0] : second_header[HDR_POISON-1:0];
      has_line[slot] <= write_first & first_line;
      pair[slot] <= write_first & first_pair;
    end

    always_ff @(posedge clk) begin
      if (write_first) begin
        header[slot][HDR_POISON] <= first_header[HDR_POISON];
      end else if (write_second) begin
        header[slot][HDR_POISON] <= second_header[HDR_POISON];
      end else if (complete && complete_slot == SLOT_BITS'(slot)) begin
        header[slot][HDR_POISON] <= complete_poison;
      end
    end
  end

  // Line slots load rarely, so each has its own clock gate.
  for (genvar slot = 0; slot < LINES; slot++) begin : g_line
    logic load_ready;
    logic load_complete;
    logic line_clk;

    assign load_ready = take_line & first_ready & (line_tail == LINE_BITS_INDEX'(slot));
    assign load_complete = complete & (complete_line_slot == LINE_BITS_INDEX'(slot));

    llc_clock_gate u_gate (
      .clk       (clk),
      .enable    (load_ready | load_complete),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    logic [511:0] stored;

    always_ff @(posedge line_clk) begin
      stored <= load_complete ? complete_line : ready_line;
    end

    assign line[slot] = stored;
  end

  // OUTPUT REGISTER
  logic [HEADERS-1:0] head_select;
  logic [LINES-1:0]   line_select;
  logic [63:0]        head_header;
  logic [511:0]       head_line;

  for (genvar slot = 0; slot < HEADERS; slot++) begin : g_head
    assign head_select[slot] = head == SLOT_BITS'(slot);
  end

  for (genvar slot = 0; slot < LINES; slot++) begin : g_line_head
    assign line_select[slot] = has_line[head] & (line_head == LINE_BITS_INDEX'(slot));
  end

  always_comb begin
    head_header = 64'd0;
    head_line = 512'd0;
    for (int slot = 0; slot < HEADERS; slot++) begin
      head_header |= head_select[slot] ? header[slot] : 64'd0;
    end
    for (int slot = 0; slot < LINES; slot++) begin
      head_line |= line_select[slot] ? line[slot] : 512'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_valid <= 1'b0;
      mem_notice <= 1'b0;
      mem_notice_pair <= 1'b0;
      mem_header <= 64'd0;
    end else begin
      mem_valid <= pop;
      mem_notice <= notice;
      mem_notice_pair <= notice & notice_two;
      if (pop) begin
        mem_header <= head_header;
      end
    end
  end

  logic data_clk;

  llc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    mem_data <= head_line;
  end

endmodule
