// Memory-side arbiter over the banks, with the epoch insert and the output FIFO.
module llc_memory_mux
  import llc_pkg::*;
(
  input  logic                             clk,
  input  logic                             run,
  input  logic                             scan_en,
  input  logic [EPOCH_BITS-1:0]            epoch,

  // BANKS
  input  logic [BANKS-1:0]                 bank_notice,
  input  logic [BANKS-1:0]                 bank_notice_pair,
  output logic [BANKS-1:0]                 bank_grant,
  input  logic [BANKS-1:0][63:0]           bank_header,
  input  logic [BANKS-1:0][LINE_BITS-1:0]  bank_data,

  // MEMORY SIDE
  output logic                             mem_valid,
  output logic [63:0]                      mem_header,
  output logic [LINE_BITS-1:0]             mem_data,
  input  logic                             mem_ready
);

  localparam int NOTICE_DEPTH = 8;
  localparam int OUTPUT_DEPTH = 4;
  localparam int BEAT_BITS = 64 + LINE_BITS;
  localparam int BANK_BITS = $clog2(BANKS);

  // NOTICE QUEUES
  // Each bank's notices wait in order with their pair flag, so the arbiter
  // knows how many beats the next message of every bank takes. A bank must
  // never have more than eight messages waiting.
  logic [BANKS-1:0] waiting_empty;
  logic [BANKS-1:0] waiting_pair;
  logic [BANKS-1:0] first_grant;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0] waiting_full;
  logic [BANKS-1:0][3:0] waiting_count;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_waiting
    llc_fifo #(
      .WIDTH (1),
      .DEPTH (NOTICE_DEPTH)
    ) u_waiting (
      .clk       (clk),
      .rst_n     (run),
      .push      (bank_notice[bank]),
      .push_data (bank_notice_pair[bank]),
      .pop       (first_grant[bank]),
      .head      (waiting_pair[bank]),
      .empty     (waiting_empty[bank]),
      .full      (waiting_full[bank]),
      .count     (waiting_count[bank])
    );
  end

  // OUTPUT SPACE
  // A granted beat reaches the output FIFO three edges after its grant
  // leaves the hub. Grants are made only against entries that are free
  // once those beats land. A pop in this cycle counts, so that the FIFO can
  // sustain one beat per cycle.
  logic output_empty;
  logic [2:0] output_count;
  logic output_pop;
  logic [2:0] occupied;
  logic room_single;
  logic room_pair;

  logic [BANKS-1:0] grant;
  logic grant_second;
  logic [BANKS-1:0] slot_1;
  logic slot_1_second;
  logic [BANKS-1:0] slot_2;
  logic slot_2_second;

  assign output_pop = ~output_empty & mem_ready;
  assign occupied = output_count + 3'(|grant) + 3'(|slot_1) + 3'(|slot_2);
  assign room_single = occupied < 3'(OUTPUT_DEPTH) | output_pop;
  assign room_pair = occupied < 3'(OUTPUT_DEPTH - 1) | (output_pop & occupied < 3'(OUTPUT_DEPTH));

  // GRANT
  // The second beat of a WRITE_PARTIAL is granted in the cycle after the
  // first, to the same bank, on the space reserved with the first.
  logic [BANKS-1:0] pick;
  logic pick_pair;
  logic second_due;
  logic grant_first;
  logic [BANKS-1:0] grant_next;

  llc_round_robin #(
    .WIDTH (BANKS)
  ) u_pick (
    .clk     (clk),
    .rst_n   (run),
    .request (~waiting_empty),
    .advance (grant_first),
    .pick    (pick)
  );

  assign pick_pair = |(pick & waiting_pair);
  assign grant_first = ~second_due & (|pick) & (pick_pair ? room_pair : room_single);
  assign first_grant = grant_first ? pick : '0;
  assign grant_next = second_due ? grant : first_grant;

  always_ff @(posedge clk) begin
    if (!run) begin
      second_due <= 1'b0;
      grant <= '0;
      grant_second <= 1'b0;
      slot_1 <= '0;
      slot_1_second <= 1'b0;
      slot_2 <= '0;
      slot_2_second <= 1'b0;
    end else begin
      second_due <= grant_first & pick_pair;
      grant <= grant_next;
      grant_second <= second_due;
      slot_1 <= grant;
      slot_1_second <= grant_second;
      slot_2 <= slot_1;
      slot_2_second <= slot_1_second;
    end
  end

  assign bank_grant = grant;

  // BEAT MUX, BANK AND EPOCH
  // A bank does not know its own number and leaves the bank field of every
  // header open, and the epoch field of a READ. The hub fills both here. A
  // second beat carries a byte mask in the header, so it is never changed.
  logic [63:0] header_selected;
  logic [LINE_BITS-1:0] data_selected;
  logic [BANK_BITS-1:0] bank_selected;
  logic [63:0] header_captured;

  always_comb begin
    header_selected = '0;
    data_selected = '0;
    bank_selected = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      header_selected |= slot_2[bank] ? bank_header[bank] : '0;
      data_selected |= slot_2[bank] ? bank_data[bank] : '0;
      bank_selected |= slot_2[bank] ? BANK_BITS'(bank) : '0;
    end
  end

  always_comb begin
    header_captured = header_selected;
    if (!slot_2_second) begin
      header_captured[HDR_BANK_MSB:HDR_BANK_LSB] = bank_selected;
      if (header_selected[HDR_OPCODE_LSB +: 3] == MEM_READ) begin
        header_captured[HDR_EPOCH_MSB:HDR_EPOCH_LSB] = epoch;
      end
    end
  end

  // OUTPUT FIFO
  logic [BEAT_BITS-1:0] output_head;

  /* verilator lint_off UNUSEDSIGNAL */
  logic output_full;
  /* verilator lint_on UNUSEDSIGNAL */

  llc_gated_fifo #(
    .WIDTH (BEAT_BITS),
    .DEPTH (OUTPUT_DEPTH)
  ) u_output (
    .clk       (clk),
    .rst_n     (run),
    .scan_en   (scan_en),
    .push      (|slot_2),
    .push_data ({data_selected, header_captured}),
    .pop       (output_pop),
    .head      (output_head),
    .empty     (output_empty),
    .full      (output_full),
    .count     (output_count)
  );

  assign mem_valid = ~output_empty;
  assign {mem_data, mem_header} = output_head;

endmodule
