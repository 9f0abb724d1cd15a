// ============================================================================
// tdr_tb_if.sv
// Testbench signals of the quad engine's ports
// ============================================================================

// Lanes have their own named signals, because a class writes them through
// a virtual interface, where an element of an unpacked array does not wake
// the design in every simulator.
interface tdr_tb_if;

  import tdr_pkg::*;

  // Core
  logic                    core_clk;
  logic                    core_rst_n;

  // Lane receivers
  logic                    rx_clk0;
  logic                    rx_clk1;
  logic                    rx_clk2;
  logic                    rx_clk3;
  logic                    rx_rst_n0;
  logic                    rx_rst_n1;
  logic                    rx_rst_n2;
  logic                    rx_rst_n3;
  logic [DEC_WIDTH-1:0]    lane0_dec;
  logic [DEC_WIDTH-1:0]    lane1_dec;
  logic [DEC_WIDTH-1:0]    lane2_dec;
  logic [DEC_WIDTH-1:0]    lane3_dec;
  logic [ERR_WIDTH-1:0]    lane0_err;
  logic [ERR_WIDTH-1:0]    lane1_err;
  logic [ERR_WIDTH-1:0]    lane2_err;
  logic [ERR_WIDTH-1:0]    lane3_err;
  logic                    lane0_flit;
  logic                    lane1_flit;
  logic                    lane2_flit;
  logic                    lane3_flit;
  logic                    lane0_valid;
  logic                    lane1_valid;
  logic                    lane2_valid;
  logic                    lane3_valid;

  // Tap seeds
  logic                    seed0_valid;
  logic                    seed1_valid;
  logic                    seed2_valid;
  logic                    seed3_valid;
  logic                    seed0_ready;
  logic                    seed1_ready;
  logic                    seed2_ready;
  logic                    seed3_ready;
  logic [LAG_WIDTH-1:0]    seed0_lag;
  logic [LAG_WIDTH-1:0]    seed1_lag;
  logic [LAG_WIDTH-1:0]    seed2_lag;
  logic [LAG_WIDTH-1:0]    seed3_lag;
  logic [COEF_WIDTH-1:0]   seed0_coef;
  logic [COEF_WIDTH-1:0]   seed1_coef;
  logic [COEF_WIDTH-1:0]   seed2_coef;
  logic [COEF_WIDTH-1:0]   seed3_coef;

  // Configuration ring
  logic                    ring_clk;
  logic                    ring_rst_n;
  logic [RING_WIDTH-1:0]   ring_in;
  logic [RING_WIDTH-1:0]   ring_out;

  // Scan
  logic                    scan_en;
  logic [TOP_CHAINS-1:0]   scan_in;
  logic [TOP_CHAINS-1:0]   scan_out;

endinterface
