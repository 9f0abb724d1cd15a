// ============================================================================
// reset_lane_tb.sv
// Four-state reset check of the lane partition
// ============================================================================

`timescale 1ps/1ps

module reset_lane_tb;
  import tdr_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  localparam int CORE_PERIOD = 941;
  localparam int RX_PERIOD   = 1005;
  localparam int RX_PHASE    = 389;

  // Minimum reset lengths
  localparam int CORE_RESET  = 40000;
  localparam int LANE_RESET  = 16000;

  localparam int TRAFFIC     = 300000;

  logic core_clk = 1'b0;
  logic rx_clk   = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #RX_PHASE;
    forever #(RX_PERIOD / 2) rx_clk = ~rx_clk;
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic                   rx_rst_n;
  logic [DEC_WIDTH-1:0]   lane_dec;
  logic [ERR_WIDTH-1:0]   lane_err;
  logic                   lane_flit;
  logic                   lane_valid;
  logic                   core_rst;
  logic                   dsk_avail;
  logic                   dsk_flit;
  logic                   dsk_ovf;
  logic                   dsk_down;
  logic                   dsk_pop;
  logic                   dsk_flush;
  logic [DEC_WIDTH-1:0]   ref_dec_out;
  logic [DEC_WIDTH-1:0]   ref_dec_in;
  logic                   ctl_word;
  logic                   ctl_first;
  logic                   ctl_last;
  logic [LAG_WIDTH-1:0]   ctl_lag_base;
  logic                   ctl_aggr;
  logic                   win_valid;
  logic [LAG_WIDTH-1:0]   win_lag_base;
  logic [WIN_WIDTH-1:0]   win_sum;
  logic                   scan_en;
  logic [LANE_CHAINS-1:0] scan_in;
  logic [LANE_CHAINS-1:0] scan_out;

  tdr_lane dut (
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_n),
    .lane_dec     (lane_dec),
    .lane_err     (lane_err),
    .lane_flit    (lane_flit),
    .lane_valid   (lane_valid),
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .dsk_avail    (dsk_avail),
    .dsk_flit     (dsk_flit),
    .dsk_ovf      (dsk_ovf),
    .dsk_down     (dsk_down),
    .dsk_pop      (dsk_pop),
    .dsk_flush    (dsk_flush),
    .ref_dec_out  (ref_dec_out),
    .ref_dec_in   (ref_dec_in),
    .ctl_word     (ctl_word),
    .ctl_first    (ctl_first),
    .ctl_last     (ctl_last),
    .ctl_lag_base (ctl_lag_base),
    .ctl_aggr     (ctl_aggr),
    .win_valid    (win_valid),
    .win_lag_base (win_lag_base),
    .win_sum      (win_sum),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------

  // Aggressor mode keeps the reference decisions free of the lane's own
  // words, so the crossbar is not modelled and ref_dec_in is random.
  assign scan_en  = 1'b0;
  assign scan_in  = '0;
  assign ctl_aggr = 1'b1;

  int word = 0;

  initial begin
    lane_dec   = '0;
    lane_err   = '0;
    lane_flit  = 1'b0;
    lane_valid = 1'b0;
  end

  always @(negedge rx_clk) begin
    for (int w = 0; w < DEC_WIDTH / 32; w++) begin
      lane_dec[32*w +: 32] = $urandom;
    end
    for (int w = 0; w < ERR_WIDTH / 32; w++) begin
      lane_err[32*w +: 32] = $urandom;
    end
    lane_valid = ($urandom % 16) != 0;
    lane_flit  = lane_valid && (word % 16 == 0);
    word += lane_valid;
  end

  // Pops at random, a flush now and then, and windows of about 32 words
  initial begin
    dsk_pop      = 1'b0;
    dsk_flush    = 1'b0;
    ref_dec_in   = '0;
    ctl_word     = 1'b0;
    ctl_first    = 1'b0;
    ctl_last     = 1'b0;
    ctl_lag_base = '0;
  end

  always @(negedge core_clk) begin
    dsk_pop      = $urandom % 2;
    dsk_flush    = ($urandom % 64) == 0;
    ref_dec_in   = {$urandom, $urandom};
    ctl_word     = $urandom % 2;
    ctl_first    = ctl_word && ($urandom % 32) == 0;
    ctl_last     = ctl_word && !ctl_first && ($urandom % 32) == 0;
    ctl_lag_base = LAG_WIDTH'(LAGS_PER_CYCLE * ($urandom % WINDOWS));
  end

  // --------------------------------------------------------------------------
  // Unknown control outputs
  // --------------------------------------------------------------------------

  bit checking = 0;
  int samples  = 0;
  int unknown  = 0;
  int heads    = 0;
  int windows  = 0;

  always @(posedge core_clk) begin
    if (checking) begin
      samples++;
      heads   += dsk_avail === 1'b1;
      windows += win_valid === 1'b1;
      if ($isunknown({dsk_avail, dsk_flit, dsk_ovf, dsk_down, win_valid, scan_out})) begin
        unknown++;
        if (unknown <= 20) begin
          $display("%0t ps: dsk_avail %b dsk_flit %b dsk_ovf %b dsk_down %b win_valid %b scan_out %b",
                   $time, dsk_avail, dsk_flit, dsk_ovf, dsk_down, win_valid, scan_out);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // core_rst comes from a top register, so it changes just after a core edge
  task automatic core_reset(bit value);
    @(posedge core_clk);
    #50 core_rst = value;
  endtask

  initial begin
    core_rst = 1'b1;
    rx_rst_n = 1'b0;

    // Both together from the unknown start, each at its minimum length
    fork
      begin
        #CORE_RESET;
        core_reset(1'b0);
      end
      #LANE_RESET rx_rst_n = 1'b1;
    join
    checking = 1;
    $display("%0t ps: both resets released", $time);
    #TRAFFIC;

    // Each alone in traffic
    core_reset(1'b1);
    #CORE_RESET;
    core_reset(1'b0);
    $display("%0t ps: core reset released", $time);
    #TRAFFIC;

    rx_rst_n = 1'b0;
    #LANE_RESET rx_rst_n = 1'b1;
    $display("%0t ps: lane reset released", $time);
    #TRAFFIC;

    $display("reset check: %0d samples, %0d unknown, %0d cycles with a head word, %0d windows",
             samples, unknown, heads, windows);
    if (unknown != 0) begin
      $error("reset check failed: control outputs unknown after reset");
    end
    if (heads == 0 || windows == 0) begin
      $error("reset check failed: no traffic reached the outputs");
    end
    $finish;
  end

endmodule
