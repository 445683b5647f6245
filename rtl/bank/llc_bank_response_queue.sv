// Response queue of the bank and its output register, bypassed when the queue is empty.
module llc_bank_response_queue #(
  parameter int DEPTH = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // L5 stage
  input  logic          valid,
  input  logic [19:0]   header,             // kind, id and the two flags
  input  logic [511:0]  data,
  output logic [$clog2(DEPTH+1)-1:0] count,

  // Hub
  input  logic          grant,
  output logic          rsp_valid,
  output logic [31:0]   rsp_header,
  output logic [511:0]  rsp_data
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // POINTERS
  // One-hot pointers drive the entry gates and the head select directly.
  logic [DEPTH-1:0]      write_select;
  logic [DEPTH-1:0]      read_select;
  logic [COUNT_BITS-1:0] entries;
  logic                  empty;
  logic                  full;
  logic                  push;
  logic                  pop;

  assign empty = entries == '0;
  assign full = entries == COUNT_BITS'(DEPTH);
  assign count = entries;

  // A push into a full queue is ignored unless the same cycle pops.
  assign pop = grant & ~empty;
  assign push = valid & ~(grant & empty) & (~full | pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      entries <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push != pop) begin
        entries <= push ? entries + 1'b1 : entries - 1'b1;
      end
    end
  end

  // STORAGE
  logic [DEPTH-1:0][19:0]  stored_header;
  logic [DEPTH-1:0][511:0] stored_data;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    llc_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & write_select[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_header[entry] <= header;
      stored_data[entry] <= data;
    end
  end

  // OUTPUT SELECT
  logic [19:0]  next_header;
  logic [511:0] next_data;

  always_comb begin
    next_header = empty ? header : 20'd0;
    next_data = empty ? data : 512'd0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      next_header |= (~empty & read_select[entry]) ? stored_header[entry] : 20'd0;
      next_data |= (~empty & read_select[entry]) ? stored_data[entry] : 512'd0;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_header <= 32'd0;
    end else begin
      rsp_valid <= grant;
      if (grant) begin
        rsp_header <= {12'd0, next_header};
      end
    end
  end

  logic data_clk;

  llc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (grant),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rsp_data <= next_data;
  end

endmodule
