// Fill buffer that sends any fill whose bank has a free fill entry, chosen one cycle ahead.
module llc_fill_buffer
  import llc_pkg::*;
#(
  parameter int ENTRIES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [63:0]           push_header,
  input  logic [LINE_BITS-1:0]  push_data,
  input  logic [BANKS-1:0]      bank_room_next,   // room in each bank after the coming edge
  output logic                  send,             // an entry is on the bus in this cycle
  output logic                  empty_next,
  output logic                  send_next,
  output logic                  send_written_next,  // the pushed fill goes next
  output logic [ENTRIES-1:0]    send_entry_next,    // a stored fill goes next
  output logic [ENTRIES-1:0]    eligible_next,
  output logic [ENTRIES-1:0]    last_pick_next,
  output logic [ENTRIES-1:0]    written,            // the entry that the push fills
  output logic [ENTRIES-1:0][63:0]          entry_header,
  output logic [ENTRIES-1:0][LINE_BITS-1:0] entry_data
);

  localparam int BANK_BITS = $clog2(BANKS);

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] picked;
  logic [ENTRIES-1:0] last_pick;
  logic [ENTRIES-1:0] free_slot;
  logic [ENTRIES-1:0] valid_next;

  assign send = |picked;

  // STORAGE
  // A push takes the lowest free entry. The fill credits keep it from
  // arriving while all four are taken.
  assign free_slot = ~valid & (valid + 1'b1);

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [63:0] stored_header;
    logic [LINE_BITS-1:0] stored_data;

    llc_gated_register #(
      .WIDTH (64 + LINE_BITS)
    ) u_entry (
      .clk     (clk),
      .enable  (push & free_slot[entry]),
      .scan_en (scan_en),
      .d       ({push_data, push_header}),
      .q       ({stored_data, stored_header})
    );

    assign entry_header[entry] = stored_header;
    assign entry_data[entry] = stored_data;
  end

  assign valid_next = !rst_n ? '0 : (valid & ~picked) | (push ? free_slot : '0);
  assign last_pick_next = !rst_n ? ENTRIES'(1) << (ENTRIES - 1) : (send ? picked : last_pick);
  assign empty_next = ~|valid_next;

  always_ff @(posedge clk) begin
    valid <= valid_next;
    last_pick <= last_pick_next;
  end

  // SELECTION FOR THE NEXT CYCLE
  // The entry to send is chosen from the entries and the bank rooms as
  // they will be after this edge, and registered with the bus. A fill
  // pushed now can be chosen, so its data comes from the input register.
  logic [ENTRIES-1:0] pick_next;

  assign written = push ? free_slot : '0;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_next
    logic [BANK_BITS-1:0] bank_next;

    assign bank_next = written[entry] ? push_header[HDR_BANK_MSB:HDR_BANK_LSB]
                                      : entry_header[entry][HDR_BANK_MSB:HDR_BANK_LSB];
    assign eligible_next[entry] = valid_next[entry] & bank_room_next[bank_next];
  end

  llc_round_robin_pick #(
    .WIDTH (ENTRIES)
  ) u_pick (
    .request   (eligible_next),
    .last_pick (last_pick_next),
    .pick      (pick_next)
  );

  // The bus takes the chosen entry, or the pushed fill from the input
  // register, by these selects.
  assign send_next = |eligible_next;
  assign send_written_next = |(pick_next & written);
  assign send_entry_next = pick_next & ~written;

  always_ff @(posedge clk) begin
    picked <= pick_next;
  end

endmodule
