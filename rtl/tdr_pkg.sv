// ============================================================================
// tdr_pkg.sv
// Shared sizes of the reflectometry engine
// ============================================================================

package tdr_pkg;

  // Sizing
  localparam int LAGS_PER_CYCLE = 12;
  localparam int SYMBOLS        = 32;
  localparam int LAGS           = 512;
  localparam int LAG_WIDTH      = 9;
  localparam int LANES          = 4;

  // Lane word
  localparam int DEC_WIDTH      = 2 * SYMBOLS;
  localparam int ERR_BITS       = 5;
  localparam int ERR_WIDTH      = ERR_BITS * SYMBOLS;
  localparam int WORD_WIDTH     = DEC_WIDTH + ERR_WIDTH + 1;

  // Correlator sums
  localparam int PRODUCT_WIDTH  = 7;
  localparam int TREE_WIDTH     = 12;
  localparam int SUM_WIDTH      = 22;
  localparam int WIN_WIDTH      = LAGS_PER_CYCLE * SUM_WIDTH;
  localparam int WINDOWS        = (LAGS + LAGS_PER_CYCLE - 1) / LAGS_PER_CYCLE;

  // Aggressor profiles are stored with this lag offset, in symbols
  localparam int AGGR_OFFSET    = 96;

  // Elastic buffer
  localparam int FIFO_DEPTH     = 8;
  localparam int PTR_WIDTH      = 4;

  // Profile memory
  localparam int RAM_WORDS      = 256;
  localparam int RAM_ADDR_WIDTH = 8;
  localparam int RAM_WIDTH      = 64;
  localparam int PROFILE_WIDTH  = 32;

  // Seeds
  localparam int SEEDS_PER_LANE = 4;
  localparam int COEF_WIDTH     = 16;

  // Ring
  localparam int RING_WIDTH     = 8;

  // Scan chains
  localparam int LANE_CHAINS    = 2;
  localparam int TOP_CHAINS     = 2 + LANES * LANE_CHAINS;

endpackage
