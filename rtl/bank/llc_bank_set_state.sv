// Ages and update flags of the 64 sets, read at L1 and written at L2.
module llc_bank_set_state (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // L1 read
  input  logic [63:0]  read_select,           // one-hot set of the L1 operation
  input  logic         stale_clear,
  output logic [23:0]  ages,
  output logic [27:0]  order,
  output logic         flag,

  // L2 write
  input  logic [63:0]  write_select,          // one-hot set of the L2 operation
  input  logic         write_enable,
  input  logic [23:0]  write_ages,
  input  logic         flag_set,

  // Clear after reset
  input  logic         clear,
  input  logic [63:0]  clear_select
);

  localparam logic [23:0] RESET_AGES = {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};

  function automatic int pair_index(input int first, input int second);
    return first * (15 - first) / 2 + (second - first - 1);
  endfunction

  // STATE FLOPS
  // Every set loads the one shared write value through its own clock gate.
  // The loop from L2 then ends at the flop inputs with no hold mux.
  logic [63:0][23:0] set_ages;
  logic [63:0]       set_flag;
  logic [23:0]       ages_in;

  assign ages_in = clear ? RESET_AGES : write_ages;

  for (genvar set = 0; set < 64; set++) begin : g_set
    logic ages_clk;

    llc_clock_gate u_gate (
      .clk       (clk),
      .enable    ((clear & clear_select[set]) | (write_enable & write_select[set])),
      .scan_en   (scan_en),
      .gated_clk (ages_clk)
    );

    always_ff @(posedge ages_clk) begin
      set_ages[set] <= ages_in;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        set_flag[set] <= 1'b1;
      end else if (stale_clear) begin
        set_flag[set] <= 1'b0;
      end else if (flag_set & write_select[set]) begin
        set_flag[set] <= 1'b1;
      end
    end
  end

  // L1 READ
  logic [23:0] row_ages;
  logic        row_flag;

  always_comb begin
    row_ages = 24'd0;
    row_flag = 1'b0;
    for (int set = 0; set < 64; set++) begin
      row_ages = row_ages | ({24{read_select[set]}} & set_ages[set]);
      row_flag = row_flag | (read_select[set] & set_flag[set]);
    end
  end

  // AGE ORDER
  logic [27:0] row_order;

  for (genvar first = 0; first < 7; first++) begin : g_order_row
    for (genvar second = first + 1; second < 8; second++) begin : g_order_column
      assign row_order[pair_index(first, second)] = row_ages[first*3 +: 3] > row_ages[second*3 +: 3];
    end
  end

  // L2 REGISTERS
  always_ff @(posedge clk) begin
    ages <= row_ages;
    order <= row_order;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag <= 1'b0;
    end else begin
      flag <= row_flag & ~stale_clear;
    end
  end

endmodule
