// L4 SEC-DED decode of a line in one beat with 8 lanes or two beats with fewer.
module llc_bank_decode #(
  parameter int LANES = 8,
  parameter int CONTROL_BITS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // L3 stage
  input  logic                    valid_in,    // an operation is in L3
  input  logic [CONTROL_BITS-1:0] control_in,
  input  logic                    raw_in,

  // L4 stage, the line and check registers of the data array
  input  logic [511:0]            line,
  input  logic [63:0]             check,

  // L5 stage
  output logic                    valid_out,
  output logic [CONTROL_BITS-1:0] control_out,
  output logic [511:0]            line_out,
  output logic [7:0]              corrected_out,
  output logic [7:0]              uncorrectable_out
);

  // L4 CONTROL
  logic                    valid;
  logic                    raw;
  logic [CONTROL_BITS-1:0] control;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= valid_in;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_in) begin
      control <= control_in;
      raw <= raw_in;
    end
  end

  // LANES
  logic [LANES-1:0][63:0]  lane_data;
  logic [LANES-1:0][7:0]   lane_check;
  logic [LANES-1:0][63:0]  lane_fixed;
  logic [LANES-1:0]        lane_corrected;
  logic [LANES-1:0]        lane_uncorrectable;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    llc_secded64_dec u_decoder (
      .data           (lane_data[lane]),
      .check          (lane_check[lane]),
      .corrected_data (lane_fixed[lane]),
      .corrected      (lane_corrected[lane]),
      .uncorrectable  (lane_uncorrectable[lane])
    );
  end

  // L5 REGISTERS
  if (LANES >= 8) begin : g_one_beat
    for (genvar lane = 0; lane < LANES; lane++) begin : g_input
      assign lane_data[lane] = line[lane*64 +: 64];
      assign lane_check[lane] = check[lane*8 +: 8];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_out <= 1'b0;
      end else begin
        valid_out <= valid;
      end
    end

    logic out_clk;

    llc_clock_gate u_gate (
      .clk       (clk),
      .enable    (valid),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
      control_out <= control;
      for (int word = 0; word < 8; word++) begin
        line_out[word*64 +: 64] <= raw ? line[word*64 +: 64] : lane_fixed[word];
        corrected_out[word] <= ~raw & lane_corrected[word];
        uncorrectable_out[word] <= ~raw & lane_uncorrectable[word];
      end
    end
  end else begin : g_two_beats
    logic second;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_input
      if (lane < 8 - LANES) begin : g_shared
        assign lane_data[lane] = second ? line[(LANES+lane)*64 +: 64] : line[lane*64 +: 64];
        assign lane_check[lane] = second ? check[(LANES+lane)*8 +: 8] : check[lane*8 +: 8];
      end else begin : g_single
        assign lane_data[lane] = line[lane*64 +: 64];
        assign lane_check[lane] = check[lane*8 +: 8];
      end
    end

    // Issue keeps operations two cycles apart, so the line registers hold
    // through the second beat.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second <= 1'b0;
        valid_out <= 1'b0;
      end else begin
        second <= valid;
        valid_out <= second;
      end
    end

    logic first_clk;
    logic second_clk;

    llc_clock_gate u_first_gate (
      .clk       (clk),
      .enable    (valid),
      .scan_en   (scan_en),
      .gated_clk (first_clk)
    );

    llc_clock_gate u_second_gate (
      .clk       (clk),
      .enable    (second),
      .scan_en   (scan_en),
      .gated_clk (second_clk)
    );

    always_ff @(posedge first_clk) begin
      for (int word = 0; word < LANES; word++) begin
        line_out[word*64 +: 64] <= raw ? line[word*64 +: 64] : lane_fixed[word];
        corrected_out[word] <= ~raw & lane_corrected[word];
        uncorrectable_out[word] <= ~raw & lane_uncorrectable[word];
      end
    end

    always_ff @(posedge second_clk) begin
      control_out <= control;
      for (int word = LANES; word < 8; word++) begin
        line_out[word*64 +: 64] <= raw ? line[word*64 +: 64] : lane_fixed[word-LANES];
        corrected_out[word] <= ~raw & lane_corrected[word-LANES];
        uncorrectable_out[word] <= ~raw & lane_uncorrectable[word-LANES];
      end
    end
  end

endmodule
