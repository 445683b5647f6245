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
  // unless the same cycle pops. The whole next state is formed for both
  // values of mem_ready, which picks one at the registers.
  logic push_popped;
  logic push_held;
  logic [POINTER_BITS-1:0] read_after;
  logic [POINTER_BITS-1:0] write_after;
  logic [COUNT_BITS-1:0] entries_popped;
  logic [COUNT_BITS-1:0] entries_held;

  assign push_popped = push & (~full | ~empty);
  assign push_held = push & ~full;
  assign read_after = read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
  assign write_after = write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
  assign entries_popped = entries + COUNT_BITS'(push_popped) - COUNT_BITS'(!empty);
  assign entries_held = entries + COUNT_BITS'(push_held);

  localparam int STATE_BITS = DEPTH + 2 * POINTER_BITS + COUNT_BITS;

  logic [1:0][STATE_BITS-1:0] state_for;
  logic [STATE_BITS-1:0] state_next;
  logic [DEPTH-1:0] storage_next;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [COUNT_BITS-1:0] entries_next;

  for (genvar ready_case = 0; ready_case < 2; ready_case++) begin : g_case
    logic pop;
    logic [DEPTH-1:0] storage_case;

    assign pop = ready_case == 1 ? pop_ready : pop_stalled;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic write;

      assign write = pop ? push_popped && write_pointer == POINTER_BITS'(entry)
                         : push_held && write_pointer == POINTER_BITS'(entry);
      assign storage_case[entry] = write ? push_pair : storage[entry];
    end

    assign state_for[ready_case] = {storage_case,
                                    pop && !empty ? read_after : read_pointer,
                                    (pop ? push_popped : push_held) ? write_after : write_pointer,
                                    pop ? entries_popped : entries_held};
  end

  llc_late_select #(
    .WIDTH (STATE_BITS)
  ) u_ready (
    .select    (ready),
    .when_high (state_for[1]),
    .when_low  (state_for[0]),
    .out       (state_next)
  );

  assign {storage_next, read_pointer_next, write_pointer_next, entries_next} = state_next;

  // REGISTERS
  always_ff @(posedge clk) begin
    storage <= storage_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      entries <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      write_pointer <= write_pointer_next;
      entries <= entries_next;
    end
  end

endmodule
