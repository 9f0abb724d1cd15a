// ============================================================================
// tdr_xbar.sv
// Reference decision crossbar, two register stages
// ============================================================================

module tdr_xbar
  import tdr_pkg::*;
(
  input  logic                            clk,

  // Source select per destination lane, static during a run
  input  logic [LANES-1:0][1:0]           select,

  input  logic [LANES-1:0][DEC_WIDTH-1:0] ref_out,
  output logic [LANES-1:0][DEC_WIDTH-1:0] ref_in
);

  // Stage 1 sits above the source partition, stage 2 above the destination.
  // The crossbar owns exactly two of the four cycles that the reference
  // word may take between partitions, so no stage may be added here.
  logic [LANES-1:0][DEC_WIDTH-1:0] source_q;
  logic [LANES-1:0][DEC_WIDTH-1:0] dest_q;
  logic [LANES-1:0][1:0]           select_early_q;
  logic [LANES-1:0][1:0]           select_q;

  // The select follows the run's mode two cycles late. A word's mode tag
  // reaches the partition from the pop one cycle after the pop, and its
  // reference passes the multiplexer three cycles after the pop, so this
  // delay makes the new select apply from the first word tagged with the
  // new mode.
  always_ff @(posedge clk) begin
    select_early_q <= select;
    select_q       <= select_early_q;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      source_q[k] <= ref_out[k];
      dest_q[k]   <= source_q[select_q[k]];
    end
  end

  assign ref_in = dest_q;

endmodule
