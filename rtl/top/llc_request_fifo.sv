// Request FIFO with gated entries that also gives its head and emptiness for the next cycle.
module llc_request_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic [WIDTH-1:0] head_next,   // head after the coming edge
  output logic             empty_next
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0] entries;
  logic [COUNT_BITS-1:0] entries_next;
  logic full;
  logic do_push;
  logic do_pop;

  assign empty = entries == '0;
  assign full = entries == COUNT_BITS'(DEPTH);

  // A pop of an empty FIFO is ignored, and so is a push into a full one
  // unless the same cycle pops.
  assign do_pop = pop & ~empty;
  assign do_push = push & (~full | do_pop);

  // STORAGE
  // The gates replace a load mux on every stored bit.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [WIDTH-1:0] entry_data;

    llc_gated_register #(
      .WIDTH (WIDTH)
    ) u_entry (
      .clk     (clk),
      .enable  (do_push && write_pointer == POINTER_BITS'(entry)),
      .scan_en (scan_en),
      .d       (push_data),
      .q       (entry_data)
    );

    assign storage[entry] = entry_data;
  end

  // HEAD
  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head |= read_pointer == POINTER_BITS'(entry) ? storage[entry] : '0;
    end
  end

  // NEXT HEAD
  // The entry that the read pointer will address after this edge, or the
  // transfer pushed into it now. A reset empties the FIFO, so the head that
  // follows a reset is never used.
  logic [POINTER_BITS-1:0] read_after;
  logic [POINTER_BITS-1:0] write_after;
  logic [POINTER_BITS-1:0] read_next;

  assign read_after = read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
  assign write_after = write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
  assign read_next = do_pop ? read_after : read_pointer;

  always_comb begin
    head_next = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_next |= read_next == POINTER_BITS'(entry) ? storage[entry] : '0;
    end
    if (do_push && write_pointer == read_next) begin
      head_next = push_data;
    end
  end

  assign entries_next = !rst_n ? '0 : entries + COUNT_BITS'(do_push) - COUNT_BITS'(do_pop);
  assign empty_next = entries_next == '0;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      entries <= '0;
    end else begin
      read_pointer <= read_next;
      if (do_push) begin
        write_pointer <= write_after;
      end
      entries <= entries_next;
    end
  end

endmodule
