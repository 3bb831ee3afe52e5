// Reset synchronizer: both edges of the raw reset are taken on the clock.
// reset_pins is asserted first and clears the pin handshake registers, and
// reset_logic follows one cycle later, so a handshake completing at the first
// edge still lands in logic that is running. On release, reset_pins is held
// until reset_logic falls, so no pin handshake starts while logic is in reset.
module cdict_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset_pins,
  output logic reset_logic
);

  logic rst_n_sync;
  logic logic_q;

  cdict_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  always_ff @(posedge clk) begin
    logic_q <= ~rst_n_sync;
  end

  // held inactive during scan
  assign reset_pins = (~rst_n_sync | logic_q) & ~scan_mode;
  assign reset_logic = logic_q & ~scan_mode;

endmodule
