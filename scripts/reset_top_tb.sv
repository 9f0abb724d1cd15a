// ============================================================================
// reset_top_tb.sv
// Four-state reset check of the top
// ============================================================================

`timescale 1ps/1ps

module reset_top_tb;
  import tdr_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Lane periods lie within the lane clock range, and every clock
  // starts at its own phase.
  localparam int CORE_PERIOD          = 941;
  localparam int RING_PERIOD          = 10000;
  localparam int RX_PERIOD [LANES]    = '{1000, 1005, 1003, 1001};
  localparam int RX_PHASE  [LANES]    = '{137, 389, 613, 811};

  // Minimum reset lengths
  localparam int CORE_RESET           = 40000;
  localparam int LANE_RESET           = 16000;
  localparam int RING_RESET           = 40000;

  localparam int TRAFFIC              = 300000;

  logic             core_clk = 1'b0;
  logic             ring_clk = 1'b0;
  logic [LANES-1:0] rx_clk   = '0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #4321;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_rx_clock
    initial begin
      #(RX_PHASE[k]);
      forever #(RX_PERIOD[k] / 2) rx_clk[k] = ~rx_clk[k];
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic                              core_rst_n;
  logic                              ring_rst_n;
  logic [LANES-1:0]                  rx_rst_n;
  logic [LANES-1:0][DEC_WIDTH-1:0]   lane_dec;
  logic [LANES-1:0][ERR_WIDTH-1:0]   lane_err;
  logic [LANES-1:0]                  lane_flit;
  logic [LANES-1:0]                  lane_valid;
  logic [LANES-1:0]                  seed_valid;
  logic [LANES-1:0]                  seed_ready;
  logic [LANES-1:0][LAG_WIDTH-1:0]   seed_lag;
  logic [LANES-1:0][COEF_WIDTH-1:0]  seed_coef;
  logic [RING_WIDTH-1:0]             ring_in;
  logic [RING_WIDTH-1:0]             ring_out;
  logic                              scan_en;
  logic [TOP_CHAINS-1:0]             scan_in;
  logic [TOP_CHAINS-1:0]             scan_out;

  sigtuna_tdr dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rx_clk0     (rx_clk[0]),
    .rx_rst_n0   (rx_rst_n[0]),
    .lane0_dec   (lane_dec[0]),
    .lane0_err   (lane_err[0]),
    .lane0_flit  (lane_flit[0]),
    .lane0_valid (lane_valid[0]),
    .rx_clk1     (rx_clk[1]),
    .rx_rst_n1   (rx_rst_n[1]),
    .lane1_dec   (lane_dec[1]),
    .lane1_err   (lane_err[1]),
    .lane1_flit  (lane_flit[1]),
    .lane1_valid (lane_valid[1]),
    .rx_clk2     (rx_clk[2]),
    .rx_rst_n2   (rx_rst_n[2]),
    .lane2_dec   (lane_dec[2]),
    .lane2_err   (lane_err[2]),
    .lane2_flit  (lane_flit[2]),
    .lane2_valid (lane_valid[2]),
    .rx_clk3     (rx_clk[3]),
    .rx_rst_n3   (rx_rst_n[3]),
    .lane3_dec   (lane_dec[3]),
    .lane3_err   (lane_err[3]),
    .lane3_flit  (lane_flit[3]),
    .lane3_valid (lane_valid[3]),
    .seed0_valid (seed_valid[0]),
    .seed0_ready (seed_ready[0]),
    .seed0_lag   (seed_lag[0]),
    .seed0_coef  (seed_coef[0]),
    .seed1_valid (seed_valid[1]),
    .seed1_ready (seed_ready[1]),
    .seed1_lag   (seed_lag[1]),
    .seed1_coef  (seed_coef[1]),
    .seed2_valid (seed_valid[2]),
    .seed2_ready (seed_ready[2]),
    .seed2_lag   (seed_lag[2]),
    .seed2_coef  (seed_coef[2]),
    .seed3_valid (seed_valid[3]),
    .seed3_ready (seed_ready[3]),
    .seed3_lag   (seed_lag[3]),
    .seed3_coef  (seed_coef[3]),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------

  // Every input changes on the falling edge of its own clock. A lane marks
  // every sixteenth word and drops about one word in sixteen.
  assign scan_en = 1'b0;
  assign scan_in = '0;

  for (genvar k = 0; k < LANES; k++) begin : g_lane_input
    int word = 0;

    initial begin
      lane_dec[k]   = '0;
      lane_err[k]   = '0;
      lane_flit[k]  = 1'b0;
      lane_valid[k] = 1'b0;
    end

    always @(negedge rx_clk[k]) begin
      for (int w = 0; w < DEC_WIDTH / 32; w++) begin
        lane_dec[k][32*w +: 32] = $urandom;
      end
      for (int w = 0; w < ERR_WIDTH / 32; w++) begin
        lane_err[k][32*w +: 32] = $urandom;
      end
      lane_valid[k] = ($urandom % 16) != 0;
      lane_flit[k]  = lane_valid[k] && (word % 16 == 0);
      word += lane_valid[k];
    end
  end

  initial begin
    seed_ready = '0;
    ring_in    = '0;
  end

  always @(negedge core_clk) begin
    seed_ready = LANES'($urandom);
  end

  // Idle ring bytes only: bit 7 stays low
  always @(negedge ring_clk) begin
    ring_in = {1'b0, 7'($urandom)};
  end

  // --------------------------------------------------------------------------
  // Unknown control outputs
  // --------------------------------------------------------------------------

  bit checking = 0;
  int samples  = 0;
  int unknown  = 0;
  int bytes    = 0;

  task automatic report_unknown(string name, string value);
    unknown++;
    if (unknown <= 20) begin
      $display("%0t ps: %s is %s", $time, name, value);
    end
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(seed_valid)) report_unknown("seed_valid", $sformatf("%b", seed_valid));
      if ($isunknown(scan_out))   report_unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(ring_out)) report_unknown("ring_out", $sformatf("%b", ring_out));
      bytes += ring_out != '0;
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_rst_n   = '0;

    // All together from the unknown start, each at its minimum length
    fork
      #CORE_RESET core_rst_n = 1'b1;
      #RING_RESET ring_rst_n = 1'b1;
      #LANE_RESET rx_rst_n   = '1;
    join
    checking = 1;
    $display("%0t ps: all resets released", $time);
    #TRAFFIC;

    // Each alone in traffic
    core_rst_n = 1'b0;
    #CORE_RESET core_rst_n = 1'b1;
    $display("%0t ps: core reset released", $time);
    #TRAFFIC;

    for (int k = 0; k < LANES; k++) begin
      rx_rst_n[k] = 1'b0;
      #LANE_RESET rx_rst_n[k] = 1'b1;
      $display("%0t ps: lane %0d reset released", $time, k);
      #(TRAFFIC / 4);
    end

    ring_rst_n = 1'b0;
    #RING_RESET ring_rst_n = 1'b1;
    $display("%0t ps: ring reset released", $time);
    #TRAFFIC;

    $display("reset check: %0d samples, %0d unknown, %0d ring bytes repeated", samples, unknown, bytes);
    if (unknown != 0) begin
      $error("reset check failed: control outputs unknown after reset");
    end
    if (bytes == 0) begin
      $error("reset check failed: the ring repeated no byte");
    end
    $finish;
  end

endmodule
