// Register FIFO for wide entries, each entry written through its own clock gate.
module llc_gated_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic                       empty,
  output logic                       full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0] entries;
  logic do_push;
  logic do_pop;

  assign empty = entries == '0;
  assign full = entries == COUNT_BITS'(DEPTH);
  assign count = entries;

  // A pop of an empty FIFO is ignored, and so is a push into a full one
  // unless the same cycle pops.
  assign do_pop = pop & ~empty;
  assign do_push = push & (~full | do_pop);

  // STORAGE
  // The gates replace a load mux on every stored bit.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry_data;

    llc_clock_gate u_gate (
      .clk       (clk),
      .enable    (do_push && write_pointer == POINTER_BITS'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign storage[entry] = entry_data;
  end

  // HEAD
  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head |= read_pointer == POINTER_BITS'(entry) ? storage[entry] : '0;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      entries <= '0;
    end else begin
      if (do_pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      if (do_push) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (do_push != do_pop) begin
        entries <= do_push ? entries + 1'b1 : entries - 1'b1;
      end
    end
  end

endmodule
