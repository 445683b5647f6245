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
  logic [BANKS-1:0] first_grant_ready;
  logic [BANKS-1:0] first_grant_stalled;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_waiting
    llc_notice_queue #(
      .DEPTH (NOTICE_DEPTH)
    ) u_waiting (
      .clk         (clk),
      .rst_n       (run),
      .push        (bank_notice[bank]),
      .push_pair   (bank_notice_pair[bank]),
      .pop_ready   (first_grant_ready[bank]),
      .pop_stalled (first_grant_stalled[bank]),
      .ready       (mem_ready),
      .head_pair   (waiting_pair[bank]),
      .empty       (waiting_empty[bank])
    );
  end

  // OUTPUT SPACE
  // A granted beat reaches the output FIFO three edges after its grant
  // leaves the hub. Grants are made only against entries that are free
  // once those beats land. A pop in this cycle counts, so that the FIFO can
  // sustain one beat per cycle. The room is worked out for mem_ready high
  // and low alike, and mem_ready picks one at the registers.
  logic output_empty;
  logic [2:0] output_count;
  logic [2:0] occupied;
  logic room_single_ready;
  logic room_single_stalled;
  logic room_pair_ready;
  logic room_pair_stalled;

  logic [BANKS-1:0] grant;
  logic grant_second;
  logic [BANKS-1:0] slot_1;
  logic slot_1_second;
  logic [BANKS-1:0] slot_2;
  logic slot_2_second;

  assign occupied = output_count + 3'(|grant) + 3'(|slot_1) + 3'(|slot_2);
  assign room_single_stalled = occupied < 3'(OUTPUT_DEPTH);
  assign room_single_ready = room_single_stalled | ~output_empty;
  assign room_pair_stalled = occupied < 3'(OUTPUT_DEPTH - 1);
  assign room_pair_ready = room_pair_stalled | (~output_empty & occupied < 3'(OUTPUT_DEPTH));

  // GRANT
  // The second beat of a WRITE_PARTIAL is granted in the cycle after the
  // first, to the same bank, on the space reserved with the first.
  logic [BANKS-1:0] last_pick;
  logic [BANKS-1:0] pick;
  logic pick_pair;
  logic second_due;
  logic grant_first_ready;
  logic grant_first_stalled;

  llc_round_robin_pick #(
    .WIDTH (BANKS)
  ) u_pick (
    .request   (~waiting_empty),
    .last_pick (last_pick),
    .pick      (pick)
  );

  assign pick_pair = |(pick & waiting_pair);
  assign grant_first_ready = ~second_due & (|pick) & (pick_pair ? room_pair_ready : room_single_ready);
  assign grant_first_stalled = ~second_due & (|pick) & (pick_pair ? room_pair_stalled : room_single_stalled);
  assign first_grant_ready = grant_first_ready ? pick : '0;
  assign first_grant_stalled = grant_first_stalled ? pick : '0;

  // The grant registers' next values are formed for both values of
  // mem_ready, which picks one at the registers.
  localparam int GRANT_STATE_BITS = 2 * BANKS + 1;

  logic [1:0][GRANT_STATE_BITS-1:0] grant_state_for;
  logic [BANKS-1:0] last_pick_next;
  logic second_due_next;
  logic [BANKS-1:0] grant_next;

  for (genvar ready_case = 0; ready_case < 2; ready_case++) begin : g_grant_case
    logic grant_first;

    assign grant_first = ready_case == 1 ? grant_first_ready : grant_first_stalled;
    assign grant_state_for[ready_case] = {grant_first ? pick : last_pick,
                                          grant_first & pick_pair,
                                          second_due ? grant : (grant_first ? pick : '0)};
  end

  llc_late_select #(
    .WIDTH (GRANT_STATE_BITS)
  ) u_grant_ready (
    .select    (mem_ready),
    .when_high (grant_state_for[1]),
    .when_low  (grant_state_for[0]),
    .out       ({last_pick_next, second_due_next, grant_next})
  );

  always_ff @(posedge clk) begin
    if (!run) begin
      last_pick <= BANKS'(1) << (BANKS - 1);
      second_due <= 1'b0;
      grant <= '0;
      grant_second <= 1'b0;
      slot_1 <= '0;
      slot_1_second <= 1'b0;
      slot_2 <= '0;
      slot_2_second <= 1'b0;
    end else begin
      last_pick <= last_pick_next;
      second_due <= second_due_next;
      grant <= grant_next;
      grant_second <= second_due;
      slot_1 <= grant;
      slot_1_second <= grant_second;
      slot_2 <= slot_1;
      slot_2_second <= slot_1_second;
    end
  end

  assign bank_grant = grant;

  // COLUMN PRE-MERGE
  // Banks 2c and 2c+1 stand in column c, one in each row. Each column's
  // pair is merged on its own, so that placement can put the merge in the
  // spine between the two banks and only four lines reach the hub.
  localparam int COLUMNS = BANKS / 2;

  logic [COLUMNS-1:0][BEAT_BITS-1:0] column_beat;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    llc_line_merge #(
      .WIDTH (BEAT_BITS)
    ) u_merge (
      .select_north (slot_2[2 * column]),
      .line_north   ({bank_data[2 * column], bank_header[2 * column]}),
      .select_south (slot_2[2 * column + 1]),
      .line_south   ({bank_data[2 * column + 1], bank_header[2 * column + 1]}),
      .line         (column_beat[column])
    );
  end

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
    for (int column = 0; column < COLUMNS; column++) begin
      header_selected |= column_beat[column][63:0];
      data_selected |= column_beat[column][BEAT_BITS-1:64];
    end
    for (int bank = 0; bank < BANKS; bank++) begin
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
  llc_memory_output #(
    .WIDTH (BEAT_BITS),
    .DEPTH (OUTPUT_DEPTH)
  ) u_output (
    .clk       (clk),
    .rst_n     (run),
    .scan_en   (scan_en),
    .push      (|slot_2),
    .push_data ({data_selected, header_captured}),
    .ready     (mem_ready),
    .valid     (mem_valid),
    .head      ({mem_data, mem_header}),
    .empty     (output_empty),
    .count     (output_count)
  );

endmodule
