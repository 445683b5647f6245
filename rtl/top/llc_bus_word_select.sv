// One word of the bank bus with its byte enables and header byte, chosen for the next cycle.

// The hierarchy is kept so that each word has its own copy of the bypass
// decision and the fill pick, and the late port header drives only the 80
// select bits of one word. Synthesis would otherwise merge the eight copies.
(* keep_hierarchy *)
module llc_bus_word_select
  import llc_pkg::*;
#(
  parameter int FILL_ENTRIES = 4
) (
  // REQUEST PORTS
  input  logic                     input_valid,
  input  logic [2:0]               input_opcode,
  input  logic [$clog2(BANKS)-1:0] input_bank,
  input  logic [EPOCH_BITS-1:0]    input_epoch,
  input  logic [EPOCH_BITS-1:0]    epoch_next,
  input  logic [BANKS-1:0]         fill_go,
  input  logic [BANKS-1:0]         request_go,
  input  logic [7:0]               port_header,
  input  logic [63:0]              port_data,
  input  logic [7:0]               port_byte_en,

  // FILL BUFFER
  input  logic [FILL_ENTRIES-1:0]        fill_eligible,
  input  logic [FILL_ENTRIES-1:0]        fill_last_pick,
  input  logic [FILL_ENTRIES-1:0]        fill_written,   // the slot that the input register fills now
  input  logic [7:0]                     held_header,
  input  logic [63:0]                    held_data,
  input  logic [FILL_ENTRIES-1:0][7:0]   entry_header,
  input  logic [FILL_ENTRIES-1:0][63:0]  entry_data,

  // REQUEST FIFO
  input  logic                     head_ready,   // the next head is a request with room in its bank
  input  logic [7:0]               head_header,
  input  logic [63:0]              head_data,
  input  logic [7:0]               head_byte_en,

  output logic [7:0]               bus_header,
  output logic [63:0]              bus_data,
  output logic [7:0]               bus_byte_en
);

  localparam int SOURCES = 2 + FILL_ENTRIES;
  localparam int WIDTH = 8 + 64;

  // BYPASS DECISION
  logic fill_bypass;
  logic request_bypass;
  logic from_input;

  llc_bypass_decision u_decision (
    .valid          (input_valid),
    .opcode         (input_opcode),
    .bank           (input_bank),
    .epoch          (input_epoch),
    .epoch_next     (epoch_next),
    .fill_go        (fill_go),
    .request_go     (request_go),
    .fill_bypass    (fill_bypass),
    .request_bypass (request_bypass)
  );

  assign from_input = fill_bypass | request_bypass;

  // FILL PICK
  logic [FILL_ENTRIES-1:0] pick;
  logic [FILL_ENTRIES-1:0] entry_select;
  logic written_select;
  logic head_select;

  llc_round_robin_pick #(
    .WIDTH (FILL_ENTRIES)
  ) u_pick (
    .request   (fill_eligible),
    .last_pick (fill_last_pick),
    .pick      (pick)
  );

  assign written_select = |(pick & fill_written);
  assign entry_select = pick & ~fill_written;
  assign head_select = head_ready & ~|fill_eligible;

  // BUFFERED SOURCES
  // Only a fill bypass can overlap a FIFO send, and the port select below
  // takes precedence over it, so the FIFO head needs no term of the header.
  logic [SOURCES-1:0] select;
  logic [SOURCES-1:0][WIDTH-1:0] source;
  logic [WIDTH-1:0] buffered;
  logic [7:0] buffered_byte_en;

  assign select[0] = written_select;
  assign source[0] = {held_header, held_data};

  for (genvar entry = 0; entry < FILL_ENTRIES; entry++) begin : g_entry
    assign select[entry + 1] = entry_select[entry];
    assign source[entry + 1] = {entry_header[entry], entry_data[entry]};
  end

  assign select[SOURCES - 1] = head_select;
  assign source[SOURCES - 1] = {head_header, head_data};

  llc_bus_select #(
    .WIDTH   (WIDTH),
    .SOURCES (SOURCES)
  ) u_buffered_select (
    .select (select),
    .source (source),
    .out    (buffered)
  );

  assign buffered_byte_en = head_select ? head_byte_en : '0;

  // PORT OR BUFFERS
  llc_late_select #(
    .WIDTH (WIDTH + 8)
  ) u_port_select (
    .select    (from_input),
    .when_high ({port_byte_en, port_header, port_data}),
    .when_low  ({buffered_byte_en, buffered}),
    .out       ({bus_byte_en, bus_header, bus_data})
  );

endmodule
