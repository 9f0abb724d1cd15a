// ============================================================================
// tdr_toggle_rx.sv
// Receiver of a toggle-qualified crossing
// ============================================================================

module tdr_toggle_rx (
  input  logic clk,
  input  logic follow,
  input  logic toggle,
  output logic pulse
);

  logic       toggle_sync;
  logic       reference;
  logic [1:0] follow_tail;

  tdr_sync u_sync (
    .clk (clk),
    .d   (toggle),
    .q   (toggle_sync)
  );

  // The reference follows the synchronized toggle every cycle. An edge counts
  // only outside a reset of either side and the two cycles after it, so a
  // toggle that a reset moved is taken up without a pulse.
  always_ff @(posedge clk) begin
    reference   <= toggle_sync;
    follow_tail <= {follow_tail[0], follow};
  end

  assign pulse = (toggle_sync ^ reference) & ~follow & ~(|follow_tail);

endmodule
