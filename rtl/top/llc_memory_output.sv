// Memory-side output FIFO whose head is held in a register that drives the ports.
module llc_memory_output #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       ready,
  output logic                       valid,
  output logic [WIDTH-1:0]           head,
  output logic                       empty,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0] entries;
  logic full;

  assign empty = entries == '0;
  assign full = entries == COUNT_BITS'(DEPTH);
  assign count = entries;

  // NEXT STATE FOR EITHER READY
  // The head pops when it is offered and mem_ready is high. A push into a
  // full FIFO is ignored unless the same cycle pops. Both outcomes are
  // formed ahead, and mem_ready selects between them at the registers.
  logic push_popped;
  logic push_held;
  logic [POINTER_BITS-1:0] read_after;
  logic [POINTER_BITS-1:0] write_after;
  logic [POINTER_BITS-1:0] read_popped;
  logic [POINTER_BITS-1:0] read_held;
  logic [COUNT_BITS-1:0] entries_popped;
  logic [COUNT_BITS-1:0] entries_held;

  assign push_popped = push & (~full | ~empty);
  assign push_held = push & ~full;
  assign read_after = read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
  assign write_after = write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
  assign read_popped = !rst_n ? '0 : (empty ? read_pointer : read_after);
  assign read_held = !rst_n ? '0 : read_pointer;
  assign entries_popped = entries + COUNT_BITS'(push_popped) - COUNT_BITS'(!empty);
  assign entries_held = entries + COUNT_BITS'(push_held);

  // STORAGE
  // The gates replace a load mux on every stored bit.
  logic [DEPTH-1:0] write_popped;
  logic [DEPTH-1:0] write_held;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry_data;

    assign write_popped[entry] = push_popped && write_pointer == POINTER_BITS'(entry);
    assign write_held[entry] = push_held && write_pointer == POINTER_BITS'(entry);

    llc_clock_gate u_gate (
      .clk       (clk),
      .enable    (ready ? write_popped[entry] : write_held[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign storage[entry] = entry_data;
  end

  // HEAD REGISTER
  // The register is loaded on every edge with the entry that the read
  // pointer will address, or with the pushed beat when that beat lands in
  // it, so it always equals the entry at the read pointer. The ports show
  // that entry also while the FIFO is empty.
  logic [DEPTH-1:0] select_popped;
  logic [DEPTH-1:0] select_held;
  logic [DEPTH-1:0] select_next;
  logic hit_next;
  logic [WIDTH-1:0] stored_next;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_select
    assign select_popped[entry] = read_popped == POINTER_BITS'(entry);
    assign select_held[entry] = read_held == POINTER_BITS'(entry);
  end

  assign select_next = ready ? select_popped : select_held;
  assign hit_next = ready ? |(write_popped & select_popped) : |(write_held & select_held);

  always_comb begin
    stored_next = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      stored_next |= select_next[entry] ? storage[entry] : '0;
    end
  end

  always_ff @(posedge clk) begin
    head <= hit_next ? push_data : stored_next;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      entries <= '0;
      valid <= 1'b0;
    end else begin
      read_pointer <= ready && !empty ? read_after : read_pointer;
      write_pointer <= (ready ? push_popped : push_held) ? write_after : write_pointer;
      entries <= ready ? entries_popped : entries_held;
      valid <= ready ? entries_popped != '0 : entries_held != '0;
    end
  end

endmodule
