// Top level of the LLC slice: the hub and its eight bank partitions.
module llc_slice
  import llc_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [35:0]          scan_in,
  output logic [35:0]          scan_out,
  input  logic [447:0]         scan_bank_in,     // chain c of bank b at bit 56b+c
  output logic [447:0]         scan_bank_out,

  // REQUEST CHANNEL
  input  logic                 req_valid,
  input  logic [63:0]          req_header,
  input  logic [LINE_BITS-1:0] req_data,
  input  logic [63:0]          req_byte_en,
  output logic                 req_credit,
  output logic                 req_fill_credit,
  output logic                 req_active,

  // RESPONSE CHANNEL
  output logic                 rsp_valid,
  output logic [31:0]          rsp_header,
  output logic [LINE_BITS-1:0] rsp_data,
  input  logic                 rsp_credit,

  // MEMORY SIDE
  output logic                 mem_valid,
  output logic [63:0]          mem_header,
  output logic [LINE_BITS-1:0] mem_data,
  input  logic                 mem_ready,
  output logic                 mem_active
);

  // CLOCK
  logic core_clk;

  llc_clock_mux u_clock_mux (
    .clk_func (clk),
    .clk_scan (scan_clk),
    .select   (test_mode),
    .clk_out  (core_clk)
  );

  // RESET AND ACTIVITY
  logic run;
  logic [BANKS-1:0] bank_rst_n;
  logic [BANKS-1:0] bank_ready;
  logic [EPOCH_BITS-1:0] epoch;
  logic [EPOCH_BITS-1:0] epoch_next;

  llc_reset_control u_reset_control (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .bank_ready (bank_ready),
    .run        (run),
    .req_active (req_active),
    .mem_active (mem_active),
    .bank_rst_n (bank_rst_n),
    .epoch      (epoch),
    .epoch_next (epoch_next)
  );

  // REQUEST STEERING
  logic [BANKS-1:0] bus_valid;
  logic [63:0] bus_header;
  logic [LINE_BITS-1:0] bus_data;
  logic [63:0] bus_byte_en;
  logic [BANKS-1:0] bank_req_credit;
  logic [BANKS-1:0] bank_fill_credit;
  logic cfg_write_valid;
  logic [63:0] cfg_write_header;
  logic [INJECT_BITS-1:0] cfg_write_value;
  logic cfg_write_done;

  llc_request_steer u_request_steer (
    .clk              (core_clk),
    .run              (run),
    .scan_en          (scan_en),
    .epoch            (epoch),
    .epoch_next       (epoch_next),
    .req_valid        (req_valid),
    .req_header       (req_header),
    .req_data         (req_data),
    .req_byte_en      (req_byte_en),
    .req_credit       (req_credit),
    .req_fill_credit  (req_fill_credit),
    .bus_valid        (bus_valid),
    .bus_header       (bus_header),
    .bus_data         (bus_data),
    .bus_byte_en      (bus_byte_en),
    .bank_req_credit  (bank_req_credit),
    .bank_fill_credit (bank_fill_credit),
    .cfg_write_valid  (cfg_write_valid),
    .cfg_write_header (cfg_write_header),
    .cfg_write_value  (cfg_write_value),
    .cfg_write_done   (cfg_write_done)
  );

  // CONFIGURATION
  logic [BANKS-1:0] cfg_idle;
  logic cfg_drain;
  logic cfg_stale;
  logic [WAYS-1:0] cfg_guide_0;
  logic [WAYS-1:0] cfg_guide_1;
  logic [INJECT_BITS-1:0] cfg_inject;
  logic [BANKS-1:0] cfg_inject_arm;
  logic ack_request;
  logic ack_grant;
  logic ack_capture;
  logic [31:0] ack_header;

  llc_config_decoder u_config_decoder (
    .clk          (core_clk),
    .run          (run),
    .write_valid  (cfg_write_valid),
    .write_header (cfg_write_header),
    .write_value  (cfg_write_value),
    .write_done   (cfg_write_done),
    .bank_idle    (cfg_idle),
    .drain        (cfg_drain),
    .stale        (cfg_stale),
    .guide_0      (cfg_guide_0),
    .guide_1      (cfg_guide_1),
    .inject       (cfg_inject),
    .inject_arm   (cfg_inject_arm),
    .ack_request  (ack_request),
    .ack_grant    (ack_grant),
    .ack_capture  (ack_capture),
    .ack_header   (ack_header)
  );

  // RESPONSES
  logic [BANKS-1:0] rsp_notice;
  logic [BANKS-1:0] rsp_grant;
  logic [BANKS-1:0][31:0] bank_rsp_header;
  logic [BANKS-1:0][LINE_BITS-1:0] bank_rsp_data;

  llc_response_arbiter u_response_arbiter (
    .clk         (core_clk),
    .run         (run),
    .bank_notice (rsp_notice),
    .bank_grant  (rsp_grant),
    .bank_header (bank_rsp_header),
    .bank_data   (bank_rsp_data),
    .ack_request (ack_request),
    .ack_grant   (ack_grant),
    .ack_capture (ack_capture),
    .ack_header  (ack_header),
    .rsp_credit  (rsp_credit),
    .rsp_valid   (rsp_valid),
    .rsp_header  (rsp_header),
    .rsp_data    (rsp_data)
  );

  // MEMORY SIDE
  logic [BANKS-1:0] mem_notice;
  logic [BANKS-1:0] mem_notice_pair;
  logic [BANKS-1:0] mem_grant;
  logic [BANKS-1:0][63:0] bank_mem_header;
  logic [BANKS-1:0][LINE_BITS-1:0] bank_mem_data;

  llc_memory_mux u_memory_mux (
    .clk              (core_clk),
    .run              (run),
    .scan_en          (scan_en),
    .epoch            (epoch),
    .bank_notice      (mem_notice),
    .bank_notice_pair (mem_notice_pair),
    .bank_grant       (mem_grant),
    .bank_header      (bank_mem_header),
    .bank_data        (bank_mem_data),
    .mem_valid        (mem_valid),
    .mem_header       (mem_header),
    .mem_data         (mem_data),
    .mem_ready        (mem_ready)
  );

  // SCAN
  // The top's own chains are stitched by the flow after synthesis, so their
  // outputs are tied off here until then. Every bank chain runs between
  // slice ports of its own and never joins a top flop.
  logic [BANKS-1:0][55:0] bank_scan_in;
  logic [BANKS-1:0][55:0] bank_scan_out;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in;
  assign scan_out = '0;
  assign bank_scan_in = scan_bank_in;
  assign scan_bank_out = bank_scan_out;

  // The hub schedules every line by its grants, so the banks' own valid
  // flags on the response and memory paths are not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0] bank_rsp_valid;
  logic [BANKS-1:0] bank_mem_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  // BANKS
  llc_bank u_bank_0 (
    .clk             (core_clk),
    .rst_n           (bank_rst_n[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (bank_scan_in[0]),
    .scan_out        (bank_scan_out[0]),
    .req_valid       (bus_valid[0]),
    .req_header      (bus_header),
    .req_data        (bus_data),
    .req_byte_en     (bus_byte_en),
    .req_credit      (bank_req_credit[0]),
    .req_fill_credit (bank_fill_credit[0]),
    .rsp_notice      (rsp_notice[0]),
    .rsp_grant       (rsp_grant[0]),
    .rsp_valid       (bank_rsp_valid[0]),
    .rsp_header      (bank_rsp_header[0]),
    .rsp_data        (bank_rsp_data[0]),
    .mem_notice      (mem_notice[0]),
    .mem_notice_pair (mem_notice_pair[0]),
    .mem_grant       (mem_grant[0]),
    .mem_valid       (bank_mem_valid[0]),
    .mem_header      (bank_mem_header[0]),
    .mem_data        (bank_mem_data[0]),
    .cfg_guide_0     (cfg_guide_0),
    .cfg_guide_1     (cfg_guide_1),
    .cfg_stale       (cfg_stale),
    .cfg_drain       (cfg_drain),
    .cfg_idle        (cfg_idle[0]),
    .cfg_ready       (bank_ready[0]),
    .cfg_inject      (cfg_inject),
    .cfg_inject_arm  (cfg_inject_arm[0])
  );

  llc_bank u_bank_1 (
    .clk             (core_clk),
    .rst_n           (bank_rst_n[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (bank_scan_in[1]),
    .scan_out        (bank_scan_out[1]),
    .req_valid       (bus_valid[1]),
    .req_header      (bus_header),
    .req_data        (bus_data),
    .req_byte_en     (bus_byte_en),
    .req_credit      (bank_req_credit[1]),
    .req_fill_credit (bank_fill_credit[1]),
    .rsp_notice      (rsp_notice[1]),
    .rsp_grant       (rsp_grant[1]),
    .rsp_valid       (bank_rsp_valid[1]),
    .rsp_header      (bank_rsp_header[1]),
    .rsp_data        (bank_rsp_data[1]),
    .mem_notice      (mem_notice[1]),
    .mem_notice_pair (mem_notice_pair[1]),
    .mem_grant       (mem_grant[1]),
    .mem_valid       (bank_mem_valid[1]),
    .mem_header      (bank_mem_header[1]),
    .mem_data        (bank_mem_data[1]),
    .cfg_guide_0     (cfg_guide_0),
    .cfg_guide_1     (cfg_guide_1),
    .cfg_stale       (cfg_stale),
    .cfg_drain       (cfg_drain),
    .cfg_idle        (cfg_idle[1]),
    .cfg_ready       (bank_ready[1]),
    .cfg_inject      (cfg_inject),
    .cfg_inject_arm  (cfg_inject_arm[1])
  );

  llc_bank u_bank_2 (
    .clk             (core_clk),
    .rst_n           (bank_rst_n[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (bank_scan_in[2]),
    .scan_out        (bank_scan_out[2]),
    .req_valid       (bus_valid[2]),
    .req_header      (bus_header),
    .req_data        (bus_data),
    .req_byte_en     (bus_byte_en),
    .req_credit      (bank_req_credit[2]),
    .req_fill_credit (bank_fill_credit[2]),
    .rsp_notice      (rsp_notice[2]),
    .rsp_grant       (rsp_grant[2]),
    .rsp_valid       (bank_rsp_valid[2]),
    .rsp_header      (bank_rsp_header[2]),
    .rsp_data        (bank_rsp_data[2]),
    .mem_notice      (mem_notice[2]),
    .mem_notice_pair (mem_notice_pair[2]),
    .mem_grant       (mem_grant[2]),
    .mem_valid       (bank_mem_valid[2]),
    .mem_header      (bank_mem_header[2]),
    .mem_data        (bank_mem_data[2]),
    .cfg_guide_0     (cfg_guide_0),
    .cfg_guide_1     (cfg_guide_1),
    .cfg_stale       (cfg_stale),
    .cfg_drain       (cfg_drain),
    .cfg_idle        (cfg_idle[2]),
    .cfg_ready       (bank_ready[2]),
    .cfg_inject      (cfg_inject),
    .cfg_inject_arm  (cfg_inject_arm[2])
  );

  llc_bank u_bank_3 (
    .clk             (core_clk),
    .rst_n           (bank_rst_n[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (bank_scan_in[3]),
    .scan_out        (bank_scan_out[3]),
    .req_valid       (bus_valid[3]),
    .req_header      (bus_header),
    .req_data        (bus_data),
    .req_byte_en     (bus_byte_en),
    .req_credit      (bank_req_credit[3]),
    .req_fill_credit (bank_fill_credit[3]),
    .rsp_notice      (rsp_notice[3]),
    .rsp_grant       (rsp_grant[3]),
    .rsp_valid       (bank_rsp_valid[3]),
    .rsp_header      (bank_rsp_header[3]),
    .rsp_data        (bank_rsp_data[3]),
    .mem_notice      (mem_notice[3]),
    .mem_notice_pair (mem_notice_pair[3]),
    .mem_grant       (mem_grant[3]),
    .mem_valid       (bank_mem_valid[3]),
    .mem_header      (bank_mem_header[3]),
    .mem_data        (bank_mem_data[3]),
    .cfg_guide_0     (cfg_guide_0),
    .cfg_guide_1     (cfg_guide_1),
    .cfg_stale       (cfg_stale),
    .cfg_drain       (cfg_drain),
    .cfg_idle        (cfg_idle[3]),
    .cfg_ready       (bank_ready[3]),
    .cfg_inject      (cfg_inject),
    .cfg_inject_arm  (cfg_inject_arm[3])
  );

  llc_bank u_bank_4 (
    .clk             (core_clk),
    .rst_n           (bank_rst_n[4]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (bank_scan_in[4]),
    .scan_out        (bank_scan_out[4]),
    .req_valid       (bus_valid[4]),
    .req_header      (bus_header),
    .req_data        (bus_data),
    .req_byte_en     (bus_byte_en),
    .req_credit      (bank_req_credit[4]),
    .req_fill_credit (bank_fill_credit[4]),
    .rsp_notice      (rsp_notice[4]),
    .rsp_grant       (rsp_grant[4]),
    .rsp_valid       (bank_rsp_valid[4]),
    .rsp_header      (bank_rsp_header[4]),
    .rsp_data        (bank_rsp_data[4]),
    .mem_notice      (mem_notice[4]),
    .mem_notice_pair (mem_notice_pair[4]),
    .mem_grant       (mem_grant[4]),
    .mem_valid       (bank_mem_valid[4]),
    .mem_header      (bank_mem_header[4]),
    .mem_data        (bank_mem_data[4]),
    .cfg_guide_0     (cfg_guide_0),
    .cfg_guide_1     (cfg_guide_1),
    .cfg_stale       (cfg_stale),
    .cfg_drain       (cfg_drain),
    .cfg_idle        (cfg_idle[4]),
    .cfg_ready       (bank_ready[4]),
    .cfg_inject      (cfg_inject),
    .cfg_inject_arm  (cfg_inject_arm[4])
  );

  llc_bank u_bank_5 (
    .clk             (core_clk),
    .rst_n           (bank_rst_n[5]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (bank_scan_in[5]),
    .scan_out        (bank_scan_out[5]),
    .req_valid       (bus_valid[5]),
    .req_header      (bus_header),
    .req_data        (bus_data),
    .req_byte_en     (bus_byte_en),
    .req_credit      (bank_req_credit[5]),
    .req_fill_credit (bank_fill_credit[5]),
    .rsp_notice      (rsp_notice[5]),
    .rsp_grant       (rsp_grant[5]),
    .rsp_valid       (bank_rsp_valid[5]),
    .rsp_header      (bank_rsp_header[5]),
    .rsp_data        (bank_rsp_data[5]),
    .mem_notice      (mem_notice[5]),
    .mem_notice_pair (mem_notice_pair[5]),
    .mem_grant       (mem_grant[5]),
    .mem_valid       (bank_mem_valid[5]),
    .mem_header      (bank_mem_header[5]),
    .mem_data        (bank_mem_data[5]),
    .cfg_guide_0     (cfg_guide_0),
    .cfg_guide_1     (cfg_guide_1),
    .cfg_stale       (cfg_stale),
    .cfg_drain       (cfg_drain),
    .cfg_idle        (cfg_idle[5]),
    .cfg_ready       (bank_ready[5]),
    .cfg_inject      (cfg_inject),
    .cfg_inject_arm  (cfg_inject_arm[5])
  );

  llc_bank u_bank_6 (
    .clk             (core_clk),
    .rst_n           (bank_rst_n[6]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (bank_scan_in[6]),
    .scan_out        (bank_scan_out[6]),
    .req_valid       (bus_valid[6]),
    .req_header      (bus_header),
    .req_data        (bus_data),
    .req_byte_en     (bus_byte_en),
    .req_credit      (bank_req_credit[6]),
    .req_fill_credit (bank_fill_credit[6]),
    .rsp_notice      (rsp_notice[6]),
    .rsp_grant       (rsp_grant[6]),
    .rsp_valid       (bank_rsp_valid[6]),
    .rsp_header      (bank_rsp_header[6]),
    .rsp_data        (bank_rsp_data[6]),
    .mem_notice      (mem_notice[6]),
    .mem_notice_pair (mem_notice_pair[6]),
    .mem_grant       (mem_grant[6]),
    .mem_valid       (bank_mem_valid[6]),
    .mem_header      (bank_mem_header[6]),
    .mem_data        (bank_mem_data[6]),
    .cfg_guide_0     (cfg_guide_0),
    .cfg_guide_1     (cfg_guide_1),
    .cfg_stale       (cfg_stale),
    .cfg_drain       (cfg_drain),
    .cfg_idle        (cfg_idle[6]),
    .cfg_ready       (bank_ready[6]),
    .cfg_inject      (cfg_inject),
    .cfg_inject_arm  (cfg_inject_arm[6])
  );

  llc_bank u_bank_7 (
    .clk             (core_clk),
    .rst_n           (bank_rst_n[7]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (bank_scan_in[7]),
    .scan_out        (bank_scan_out[7]),
    .req_valid       (bus_valid[7]),
    .req_header      (bus_header),
    .req_data        (bus_data),
    .req_byte_en     (bus_byte_en),
    .req_credit      (bank_req_credit[7]),
    .req_fill_credit (bank_fill_credit[7]),
    .rsp_notice      (rsp_notice[7]),
    .rsp_grant       (rsp_grant[7]),
    .rsp_valid       (bank_rsp_valid[7]),
    .rsp_header      (bank_rsp_header[7]),
    .rsp_data        (bank_rsp_data[7]),
    .mem_notice      (mem_notice[7]),
    .mem_notice_pair (mem_notice_pair[7]),
    .mem_grant       (mem_grant[7]),
    .mem_valid       (bank_mem_valid[7]),
    .mem_header      (bank_mem_header[7]),
    .mem_data        (bank_mem_data[7]),
    .cfg_guide_0     (cfg_guide_0),
    .cfg_guide_1     (cfg_guide_1),
    .cfg_stale       (cfg_stale),
    .cfg_drain       (cfg_drain),
    .cfg_idle        (cfg_idle[7]),
    .cfg_ready       (bank_ready[7]),
    .cfg_inject      (cfg_inject),
    .cfg_inject_arm  (cfg_inject_arm[7])
  );

endmodule
