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

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Each side of the buffer holds its pointer at zero while either side is
  // in reset, so the lane reset is carried into core_clk and the core reset
  // into rx_clk.
  logic lane_rst;
  logic lane_rst_n;
  logic core_rst_n;
  logic core_rst_rx;
  logic lane_rst_core;
  logic rx_down;
  logic core_down;

  assign core_rst_n = ~core_rst;

  tdr_reset_sync u_lane_reset (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .rst   (lane_rst)
  );

  tdr_reset_sync u_core_reset_rx (
    .clk   (rx_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst_rx)
  );

  assign rx_down    = lane_rst | core_rst_rx;
  assign lane_rst_n = ~lane_rst;

  tdr_reset_sync u_lane_reset_core (
    .clk   (core_clk),
    .rst_n (lane_rst_n),
    .rst   (lane_rst_core)
  );

  always_ff @(posedge core_clk) begin
    core_down <= core_rst | lane_rst_core;
  end

  assign dsk_down = core_down;

  // --------------------------------------------------------------------------
  // Elastic buffer
  // --------------------------------------------------------------------------

  logic [DEC_WIDTH-1:0] read_dec;
  logic [ERR_WIDTH-1:0] read_err;

  tdr_elastic_buffer u_buffer (
    .rx_clk     (rx_clk),
    .rx_down    (rx_down),
    .lane_dec   (lane_dec),
    .lane_err   (lane_err),
    .lane_flit  (lane_flit),
    .lane_valid (lane_valid),
    .core_clk   (core_clk),
    .core_down  (core_down),
    .head_avail (dsk_avail),
    .head_flit  (dsk_flit),
    .overflow   (dsk_ovf),
    .pop        (dsk_pop),
    .flush      (dsk_flush),
    .read_dec   (read_dec),
    .read_err   (read_err),
    .scan_en    (scan_en)
  );

  // --------------------------------------------------------------------------
  // Reference ports
  // --------------------------------------------------------------------------

  logic [DEC_WIDTH-1:0] ref_word;

  always_ff @(posedge core_clk) begin
    ref_dec_out <= read_dec;
    ref_word    <= ref_dec_in;
  end

  // --------------------------------------------------------------------------
  // Word alignment
  // --------------------------------------------------------------------------

  // The reference takes four registers from the read register: ref_dec_out,
  // two crossbar stages and ref_word. The errors take four as well, and so do
  // the window controls, which come with the word in the read register.
  localparam int REF_DELAY = 4;

  logic [REF_DELAY-1:0][ERR_WIDTH-1:0] err_delay;
  logic [REF_DELAY-1:0]                word_delay;
  logic [REF_DELAY-1:0]                first_delay;
  logic [REF_DELAY-1:0]                last_delay;
  logic [REF_DELAY-1:0]                aggr_delay;
  logic [REF_DELAY-1:0][LAG_WIDTH-1:0] lag_base_delay;

  always_ff @(posedge core_clk) begin
    err_delay <= {err_delay[REF_DELAY-2:0], read_err};
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      word_delay <= '0;
    end else begin
      word_delay <= {word_delay[REF_DELAY-2:0], ctl_word};
    end
  end

  always_ff @(posedge core_clk) begin
    first_delay    <= {first_delay[REF_DELAY-2:0], ctl_first};
    last_delay     <= {last_delay[REF_DELAY-2:0], ctl_last};
    aggr_delay     <= {aggr_delay[REF_DELAY-2:0], ctl_aggr};
    lag_base_delay <= {lag_base_delay[REF_DELAY-2:0], ctl_lag_base};
  end

  // --------------------------------------------------------------------------
  // Correlator
  // --------------------------------------------------------------------------

  tdr_correlator u_correlator (
    .clk           (core_clk),
    .rst           (core_rst),
    .word_valid    (word_delay[REF_DELAY-1]),
    .word_first    (first_delay[REF_DELAY-1]),
    .word_last     (last_delay[REF_DELAY-1]),
    .word_lag_base (lag_base_delay[REF_DELAY-1]),
    .word_aggr     (aggr_delay[REF_DELAY-1]),
    .word_ref      (ref_word),
    .word_err      (err_delay[REF_DELAY-1]),
    .win_valid     (win_valid),
    .win_lag_base  (win_lag_base),
    .win_sum       (win_sum),
    .scan_en       (scan_en)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The checks hold from the first reset on, because gate-level runs start
  // from random register values. The flag has no load, so synthesis drops it.
  logic checks_on = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      checks_on <= 1'b1;
  end

  // In self mode the crossbar returns the lane's own word, which must meet
  // its errors.
  a_ref_aligned : assert property (@(posedge core_clk) disable iff (core_rst || !checks_on)
    word_delay[REF_DELAY-1] && !aggr_delay[REF_DELAY-1] |-> ref_word == $past(read_dec, REF_DELAY));

endmodule
