// Queue of one bank's memory-side notices, with the pop selected late.
module llc_notice_queue #(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic push_pair,
  input  logic pop_ready,     // pop if mem_ready is high
  input  logic pop_stalled,   // pop if mem_ready is low
  input  logic ready,
  output logic head_pair,
  output logic empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0] storage;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0] entries;
  logic full;

  assign empty = entries == '0;
  assign full = entries == COUNT_BITS'(DEPTH);
  assign head_pair = storage[read_pointer];

  // NEXT STATE FOR EITHER POP
  // A pop of an empty queue is ignored, and so is a push into a full one
  // unless the same cycle pops. Both outcomes are formed ahead of the pop,
  // which depends on mem_ready and is applied last.
  logic pop;
  logic push_popped;
  logic push_held;
  logic [POINTER_BITS-1:0] read_after;
  logic [POINTER_BITS-1:0] write_after;
  logic [COUNT_BITS-1:0] entries_popped;
  logic [COUNT_BITS-1:0] entries_held;

  assign pop = ready ? pop_ready : pop_stalled;
  assign push_popped = push & (~full | ~empty);
  assign push_held = push & ~full;
  assign read_after = read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
  assign write_after = write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
  assign entries_popped = entries + COUNT_BITS'(push_popped) - COUNT_BITS'(!empty);
  assign entries_held = entries + COUNT_BITS'(push_held);

  // STORAGE
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic write_popped;
    logic write_held;

    assign write_popped = push_popped && write_pointer == POINTER_BITS'(entry);
    assign write_held = push_held && write_pointer == POINTER_BITS'(entry);

    always_ff @(posedge clk) begin
      if (pop ? write_popped : write_held) begin
        storage[entry] <= push_pair;
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      entries <= '0;
    end else begin
      read_pointer <= pop && !empty ? read_after : read_pointer;
      write_pointer <= (pop ? push_popped : push_held) ? write_after : write_pointer;
      entries <= pop ? entries_popped : entries_held;
    end
  end

endmodule
