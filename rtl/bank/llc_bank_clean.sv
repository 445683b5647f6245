// Writeback sequencer for the dirty lines that a stale-set clean invalidated.
module llc_bank_clean (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Load from L2
  input  logic          start,
  input  logic [5:0]    start_set,
  input  logic [7:0]    start_mask,
  input  logic [199:0]  start_tags,
  input  logic [7:0]    start_domains,

  // Issue
  output logic          busy,                  // request issue is held
  output logic          candidate,
  output logic [2:0]    candidate_way,
  output logic [5:0]    candidate_set,
  input  logic          issued,
  input  logic          killed,                // the issued read left the pipeline in L1

  // L2 completion
  input  logic          finished,
  input  logic [2:0]    finished_way,
  output logic [24:0]   finished_tag,
  output logic          finished_domain
);

  logic [7:0]        mask;
  logic              in_flight;
  logic [5:0]        set;
  logic [7:0][24:0]  tags;
  logic [7:0]        domains;

  assign busy = |mask;
  assign candidate = busy & ~in_flight;
  assign candidate_set = set;
  assign finished_tag = tags[finished_way];
  assign finished_domain = domains[finished_way];

  // Ways go out in order of way number, one read in flight at a time.
  always_comb begin
    candidate_way = 3'd0;
    for (int way = 7; way >= 0; way--) begin
      if (mask[way]) begin
        candidate_way = 3'(way);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= 8'd0;
      in_flight <= 1'b0;
    end else if (start) begin
      mask <= start_mask;
      in_flight <= 1'b0;
    end else begin
      if (finished) begin
        mask[finished_way] <= 1'b0;
      end
      if (finished | killed) begin
        in_flight <= 1'b0;
      end else if (issued) begin
        in_flight <= 1'b1;
      end
    end
  end

  logic start_clk;

  llc_clock_gate u_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    set <= start_set;
    tags <= start_tags;
    domains <= start_domains;
  end

endmodule
