// Register FIFO with a registered head and an entry count.
module llc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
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

  logic [WIDTH-1:0] storage [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0] entries;
  logic do_push;
  logic do_pop;

  assign empty = entries == '0;
  assign full = entries == COUNT_BITS'(DEPTH);
  assign count = entries;
  assign head = storage[read_pointer];

  // A pop of an empty FIFO is ignored, and so is a push into a full one
  // unless the same cycle pops.
  assign do_pop = pop & ~empty;
  assign do_push = push & (~full | do_pop);

  // STORAGE
  always_ff @(posedge clk) begin
    if (do_push) begin
      storage[write_pointer] <= push_data;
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
