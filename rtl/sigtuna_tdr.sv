// ============================================================================
// sigtuna_tdr.sv
// Quad link monitor and reflectometry engine
// ============================================================================

module sigtuna_tdr
  import tdr_pkg::*;
(
  // Core clock, southwest corner
  input  logic                     core_clk,
  input  logic                     core_rst_n,

  // Lane 0
  input  logic                     rx_clk0,
  input  logic                     rx_rst_n0,
  input  logic [DEC_WIDTH-1:0]     lane0_dec,
  input  logic [ERR_WIDTH-1:0]     lane0_err,
  input  logic                     lane0_flit,
  input  logic                     lane0_valid,

  // Lane 1
  input  logic                     rx_clk1,
  input  logic                     rx_rst_n1,
  input  logic [DEC_WIDTH-1:0]     lane1_dec,
  input  logic [ERR_WIDTH-1:0]     lane1_err,
  input  logic                     lane1_flit,
  input  logic                     lane1_valid,

  // Lane 2
  input  logic                     rx_clk2,
  input  logic                     rx_rst_n2,
  input  logic [DEC_WIDTH-1:0]     lane2_dec,
  input  logic [ERR_WIDTH-1:0]     lane2_err,
  input  logic                     lane2_flit,
  input  logic                     lane2_valid,

  // Lane 3
  input  logic                     rx_clk3,
  input  logic                     rx_rst_n3,
  input  logic [DEC_WIDTH-1:0]     lane3_dec,
  input  logic [ERR_WIDTH-1:0]     lane3_err,
  input  logic                     lane3_flit,
  input  logic                     lane3_valid,

  // Tap seeds
  output logic                     seed0_valid,
  input  logic                     seed0_ready,
  output logic [LAG_WIDTH-1:0]     seed0_lag,
  output logic [COEF_WIDTH-1:0]    seed0_coef,
  output logic                     seed1_valid,
  input  logic                     seed1_ready,
  output logic [LAG_WIDTH-1:0]     seed1_lag,
  output logic [COEF_WIDTH-1:0]    seed1_coef,
  output logic                     seed2_valid,
  input  logic                     seed2_ready,
  output logic [LAG_WIDTH-1:0]     seed2_lag,
  output logic [COEF_WIDTH-1:0]    seed2_coef,
  output logic                     seed3_valid,
  input  logic                     seed3_ready,
  output logic [LAG_WIDTH-1:0]     seed3_lag,
  output logic [COEF_WIDTH-1:0]    seed3_coef,

  // Configuration ring, west edge
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic [RING_WIDTH-1:0]    ring_in,
  output logic [RING_WIDTH-1:0]    ring_out,

  // Scan
  input  logic                     scan_en,
  input  logic [TOP_CHAINS-1:0]    scan_in,
  output logic [TOP_CHAINS-1:0]    scan_out
);

endmodule
