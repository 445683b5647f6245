// L0 issue choice of the bank with the queue space that every operation reserves.
module llc_bank_issue #(
  parameter int LANES = 8,
  parameter int TAG_BUFFER_DEPTH = 3,
  parameter int RSP_DEPTH = 4,
  parameter int MEM_HEADERS = 8,
  parameter int MEM_LINES = 3
) (
  input  logic       ready,                   // tags and counters are cleared
  input  logic       kill,                    // L2 replays, so nothing issues

  // Candidates
  input  logic       fill_valid,
  input  logic       replay_valid,
  input  logic       replay_pass2,
  input  logic       replay_config,
  input  logic       new_valid,
  input  logic       new_config,
  input  logic       clean_busy,
  input  logic       clean_candidate,

  // Space in use
  input  logic [$clog2(TAG_BUFFER_DEPTH+1)-1:0] tag_buffer_count,
  input  logic [$clog2(RSP_DEPTH+1)-1:0]        rsp_count,
  input  logic [2:0]                            rsp_in_flight,
  input  logic [$clog2(MEM_HEADERS+1)-1:0]      mem_header_count,
  input  logic [$clog2(MEM_LINES+1)-1:0]        mem_line_count,
  input  logic       l1_valid,
  input  logic       l1_tag_writer,
  input  logic       l1_respond,
  input  logic [1:0] l1_headers,
  input  logic       l1_line,
  input  logic       l2_tag_writer,
  input  logic       l2_respond,
  input  logic [1:0] l2_headers,
  input  logic       l2_line,

  // Choice
  output logic       pick_fill,               // candidate class, before the space checks
  output logic       pick_clean,
  output logic       pick_replay,
  output logic       choose_fill,
  output logic       choose_clean,
  output logic       chosen,
  output logic       issue,
  output logic       drain
);

  // SPACE
  logic [3:0] tags_used;
  logic [3:0] responses_used;
  logic [3:0] headers_used;
  logic [3:0] lines_used;
  logic       tag_space;
  logic       rsp_space;
  logic       lookup_space;
  logic       clean_space;

  assign tags_used = 4'(tag_buffer_count) + 4'(l1_tag_writer) + 4'(l2_tag_writer);
  assign responses_used = 4'(rsp_count) + 4'(rsp_in_flight) + 4'(l1_respond) + 4'(l2_respond);
  assign headers_used = 4'(mem_header_count) + 4'(l1_headers) + 4'(l2_headers);
  assign lines_used = 4'(mem_line_count) + 4'(l1_line) + 4'(l2_line);

  assign tag_space = tags_used < 4'(TAG_BUFFER_DEPTH);
  assign rsp_space = responses_used < 4'(RSP_DEPTH);
  assign lookup_space = tag_space & rsp_space & (headers_used <= 4'(MEM_HEADERS - 2)) & (lines_used < 4'(MEM_LINES));
  assign clean_space = (headers_used < 4'(MEM_HEADERS)) & (lines_used < 4'(MEM_LINES));

  // PRIORITY
  // Fills first, then the clean reads or replays, then a tag drain, then a
  // new request. The class is picked from the candidates alone and then
  // waits for its space, so the read address does not wait for the space
  // checks. Fills need no memory-side space, so they never wait for it.
  logic open;
  logic pick_new;
  logic space;

  assign pick_fill = fill_valid;
  assign pick_clean = ~fill_valid & clean_busy & clean_candidate;
  assign pick_replay = ~fill_valid & ~clean_busy & replay_valid;
  assign pick_new = ~fill_valid & ~clean_busy & ~replay_valid & new_valid & (tag_buffer_count == '0);

  always_comb begin
    if (pick_fill) begin
      space = tag_space & rsp_space;
    end else if (pick_clean) begin
      space = clean_space;
    end else if (pick_replay) begin
      space = replay_config ? rsp_space : (replay_pass2 ? (tag_space & rsp_space) : lookup_space);
    end else begin
      space = new_config ? rsp_space : lookup_space;
    end
  end

  assign open = ready & ((LANES >= 8) | ~l1_valid);
  assign chosen = open & space & (pick_fill | pick_clean | pick_replay | pick_new);
  assign choose_fill = chosen & pick_fill;
  assign choose_clean = chosen & pick_clean;
  assign issue = chosen & ~kill;
  assign drain = ready & ~chosen & (tag_buffer_count != '0);

endmodule
