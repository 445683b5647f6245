// Reset synchronization, bank reset pipeline, port activity and reset epoch of the slice.
module llc_reset_control
  import llc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [BANKS-1:0]      bank_ready,
  output logic                  run,
  output logic                  req_active,
  output logic                  mem_active,
  output logic [BANKS-1:0]      bank_rst_n,
  output logic [EPOCH_BITS-1:0] epoch,
  output logic [EPOCH_BITS-1:0] epoch_next    // value after the coming edge
);

  // SYNCHRONIZER
  logic rst_sync_n;

  llc_reset_sync u_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (rst_sync_n)
  );

  // BANK RESET PIPELINE
  // One register per bank at the end, so that each copy can be placed at its
  // bank's reset pin. The keep attribute stops synthesis from merging the
  // eight equal registers into one.
  logic bank_stage_n;

  always_ff @(posedge clk) begin
    bank_stage_n <= rst_sync_n;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_reset
    (* keep *)
    always_ff @(posedge clk) begin
      bank_rst_n[bank] <= bank_stage_n;
    end
  end

  // RELEASE COUNT
  // rst_n is taken by the synchronizer on edge 1 and leaves it on edge 2,
  // so the count reaches 68 on edge 70 and active can rise on edge 71. The
  // ports therefore stay inactive for the 70 cycles after rst_n rises, even
  // if every bank is ready earlier.
  localparam int RELEASE_CYCLES = 68;

  logic [6:0] release_count;
  logic released;

  assign released = release_count == 7'(RELEASE_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      release_count <= '0;
    end else if (!released) begin
      release_count <= release_count + 1'b1;
    end
  end

  // PORT ACTIVITY
  // The hub's run and each of the two port pins take copies of one
  // register, so that each copy can be placed at its own load. The keep
  // attribute stops synthesis from merging them.
  // The banks' ready outputs are registered here first, since a far bank's
  // takes most of a cycle to reach the hub.
  logic active;
  logic active_next;
  logic [BANKS-1:0] ready_held;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_held <= '0;
    end else begin
      ready_held <= bank_ready;
    end
  end

  assign active_next = !rst_sync_n ? 1'b0 : (active | (released & &ready_held));

  always_ff @(posedge clk) begin
    active <= active_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    req_active <= active_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    mem_active <= active_next;
  end

  // The hub is held in reset until the ports are active, so no bank output
  // from before the reset and no transfer at an inactive port reaches it.
  assign run = rst_sync_n & active;

  // RESET EPOCH
  // Kept through reset on purpose. It steps in the first cycle after the
  // synchronized reset ends.
  assign epoch_next = rst_sync_n && !bank_stage_n ? epoch + 1'b1 : epoch;

  always_ff @(posedge clk) begin
    epoch <= epoch_next;
  end

endmodule
