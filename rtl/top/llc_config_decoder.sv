// Configuration registers of the slice and the bank drain for a guide write.
module llc_config_decoder
  import llc_pkg::*;
(
  input  logic                   clk,
  input  logic                   run,

  // CONFIGURATION WRITES
  input  logic                   write_valid,
  input  logic [63:0]            write_header,
  input  logic [INJECT_BITS-1:0] write_value,
  output logic                   write_done,

  // BANKS
  input  logic [BANKS-1:0]       bank_idle,
  output logic                   drain,
  output logic                   stale,
  output logic [WAYS-1:0]        guide_0,
  output logic [WAYS-1:0]        guide_1,
  output logic [INJECT_BITS-1:0] inject,
  output logic [BANKS-1:0]       inject_arm,

  // ACKNOWLEDGE
  output logic                   ack_request,
  input  logic                   ack_grant,
  input  logic                   ack_capture,
  output logic [31:0]            ack_header
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    RELEASE
  } state_t;

  state_t state;
  logic [1:0] settle;
  logic ack_pending;
  logic ack_granted;
  logic [ID_BITS-1:0] ack_id;
  logic [3:0] select;
  logic start;
  logic start_guide;
  logic drained;
  logic arm_any;

  assign select = write_header[HDR_ADDR_LSB +: 4];
  assign start = (state == IDLE) & write_valid & ~ack_pending;
  assign start_guide = start & (select == CFG_SELECT_GUIDE);
  assign arm_any = |write_value[INJECT_TAG_DOUBLE:INJECT_DATA_SINGLE];

  // The banks' idle outputs are registered here first, since a far bank's
  // takes most of a cycle to reach the hub. The drain is judged three
  // cycles after it starts, once every bank has registered cfg_drain and
  // its answer on cfg_idle has passed this register.
  logic [BANKS-1:0] idle_held;

  always_ff @(posedge clk) begin
    if (!run) begin
      idle_held <= '0;
    end else begin
      idle_held <= bank_idle;
    end
  end

  assign drained = (state == DRAIN) & (settle == 2'd3) & (&idle_held);

  // Guide writes are released one cycle after the update, so the request
  // behind them reaches its bank after the new guide and the stale pulse.
  assign write_done = (start & ~start_guide) | (state == RELEASE);

  // DRAIN SEQUENCE
  always_ff @(posedge clk) begin
    if (!run) begin
      state <= IDLE;
      settle <= '0;
      drain <= 1'b0;
      stale <= 1'b0;
    end else begin
      stale <= drained;
      case (state)
        IDLE: begin
          settle <= '0;
          if (start_guide) begin
            state <= DRAIN;
            drain <= 1'b1;
          end
        end
        DRAIN: begin
          if (settle != 2'd3) begin
            settle <= settle + 1'b1;
          end
          if (drained) begin
            state <= RELEASE;
          end
        end
        default: begin
          state <= IDLE;
          drain <= 1'b0;
        end
      endcase
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!run) begin
      guide_0 <= GUIDE_0_RESET;
      guide_1 <= GUIDE_1_RESET;
      inject <= '0;
      inject_arm <= '0;
    end else begin
      inject_arm <= '0;
      if (drained) begin
        if (write_header[HDR_DOMAIN]) begin
          guide_1 <= write_value[WAYS-1:0];
        end else begin
          guide_0 <= write_value[WAYS-1:0];
        end
      end
      if (start && select == CFG_SELECT_INJECT) begin
        inject <= write_value[INJECT_BITS-1:0];
        inject_arm[write_value[INJECT_BANK_MSB:INJECT_BANK_LSB]] <= arm_any;
      end
    end
  end

  // ACKNOWLEDGE
  // The ACK is held from the grant until the response register takes it,
  // three cycles later, and the next configuration write waits for that.
  always_ff @(posedge clk) begin
    if (!run) begin
      ack_pending <= 1'b0;
      ack_granted <= 1'b0;
    end else begin
      if (start) begin
        ack_pending <= ~start_guide;
      end else if (drained) begin
        ack_pending <= 1'b1;
      end else if (ack_capture) begin
        ack_pending <= 1'b0;
      end
      if (ack_grant) begin
        ack_granted <= 1'b1;
      end else if (ack_capture) begin
        ack_granted <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      ack_id <= write_header[HDR_ID_MSB:HDR_ID_LSB];
    end
  end

  assign ack_request = ack_pending & ~ack_granted;
  assign ack_header = {12'd0, 1'b0, 1'b0, ack_id, RSP_ACK};

endmodule
