// Fill buffer that sends any fill whose bank has a free fill entry.
module llc_fill_buffer
  import llc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic [63:0]          push_header,
  input  logic [LINE_BITS-1:0] push_data,
  input  logic [BANKS-1:0]     bank_room,
  output logic                 empty,
  output logic                 send,
  output logic [63:0]          send_header,
  output logic [LINE_BITS-1:0] send_data
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0][63:0] entry_header;
  logic [ENTRIES-1:0][LINE_BITS-1:0] entry_data;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] pick;
  logic [ENTRIES-1:0] free_slot;

  // SELECTION
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_eligible
    assign eligible[entry] = valid[entry] & bank_room[entry_header[entry][HDR_BANK_MSB:HDR_BANK_LSB]];
  end

  llc_round_robin #(
    .WIDTH (ENTRIES)
  ) u_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .advance (1'b1),
    .pick    (pick)
  );

  assign empty = ~|valid;
  assign send = |eligible;

  always_comb begin
    send_header = '0;
    send_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      send_header |= pick[entry] ? entry_header[entry] : '0;
      send_data |= pick[entry] ? entry_data[entry] : '0;
    end
  end

  // STORAGE
  // A push takes the lowest free entry. The fill credits keep it from
  // arriving while all four are taken.
  assign free_slot = ~valid & (valid + 1'b1);

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clk;
    logic [63:0] stored_header;
    logic [LINE_BITS-1:0] stored_data;

    llc_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & free_slot[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_header <= push_header;
      stored_data <= push_data;
    end

    assign entry_header[entry] = stored_header;
    assign entry_data[entry] = stored_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~pick) | (push ? free_slot : '0);
    end
  end

endmodule
