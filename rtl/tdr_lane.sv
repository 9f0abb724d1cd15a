// ============================================================================
// tdr_lane.sv
// Lane partition: elastic buffer and correlator
// ============================================================================

module tdr_lane
  import tdr_pkg::*;
(
  // Lane receiver, rx_clk
  input  logic                     rx_clk,
  input  logic                     rx_rst_n,
  input  logic [DEC_WIDTH-1:0]     lane_dec,
  input  logic [ERR_WIDTH-1:0]     lane_err,
  input  logic                     lane_flit,
  input  logic                     lane_valid,

  // Core clock and synchronized core reset
  input  logic                     core_clk,
  input  logic                     core_rst,

  // Deskew
  output logic                     dsk_avail,
  output logic                     dsk_flit,
  output logic                     dsk_ovf,
  output logic                     dsk_down,
  input  logic                     dsk_pop,
  input  logic                     dsk_flush,

  // Reference decisions
  output logic [DEC_WIDTH-1:0]     ref_dec_out,
  input  logic [DEC_WIDTH-1:0]     ref_dec_in,

  // Window control
  input  logic                     ctl_word,
  input  logic                     ctl_first,
  input  logic                     ctl_last,
  input  logic [LAG_WIDTH-1:0]     ctl_lag_base,
  input  logic                     ctl_aggr,

  // Window sums
  output logic                     win_valid,
  output logic [LAG_WIDTH-1:0]     win_lag_base,
  output logic [WIN_WIDTH-1:0]     win_sum,

  // Scan
  input  logic                     scan_en,
  input  logic [LANE_CHAINS-1:0]   scan_in,
  output logic [LANE_CHAINS-1:0]   scan_out
);

endmodule
