// ============================================================================
// tdr_profile_acc.sv
// Profile accumulator and read access to the profile SRAMs
// ============================================================================

module tdr_profile_acc
  import tdr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  // Window sums from the partitions
  input  logic [LANES-1:0]                     win_valid,
  input  logic [LANES-1:0][LAG_WIDTH-1:0]      win_lag_base,
  input  logic [LANES-1:0][WIN_WIDTH-1:0]      win_sum,

  // Run context
  input  logic                                 win_issue,
  input  logic                                 win_first_sweep,
  input  logic                                 run_aggr,
  output logic                                 idle,

  // Deconvolution reads of the self profiles
  input  logic                                 dcv_own,
  input  logic                                 dcv_read,
  input  logic [1:0]                           dcv_lane,
  input  logic [RAM_ADDR_WIDTH-1:0]            dcv_addr,
  output logic [RAM_WIDTH-1:0]                 dcv_rdata,

  // Ring reads
  input  logic                                 ring_read,
  input  logic [1:0]                           ring_lane,
  input  logic                                 ring_aggr,
  input  logic [LAG_WIDTH-1:0]                 ring_index,
  output logic                                 ring_grant,
  output logic                                 ring_done,
  output logic [PROFILE_WIDTH-1:0]             ring_rdata,

  // Self profile SRAMs
  output logic [LANES-1:0]                     self_ce,
  output logic [LANES-1:0]                     self_we,
  output logic [LANES-1:0][RAM_ADDR_WIDTH-1:0] self_addr,
  input  logic [LANES-1:0][RAM_WIDTH-1:0]      self_rdata,

  // Aggressor profile SRAMs
  output logic [LANES-1:0]                     aggr_ce,
  output logic [LANES-1:0]                     aggr_we,
  output logic [LANES-1:0][RAM_ADDR_WIDTH-1:0] aggr_addr,
  input  logic [LANES-1:0][RAM_WIDTH-1:0]      aggr_rdata,

  // Write data, one bus per lane
  output logic [LANES-1:0][RAM_WIDTH-1:0]      wdata
);

  logic [LANES-1:0]                lane_idle;
  logic [LANES-1:0]                lane_grant;
  logic [LANES-1:0][RAM_WIDTH-1:0] self_rdata_q;
  logic [LANES-1:0][RAM_WIDTH-1:0] aggr_rdata_q;

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    tdr_acc_lane u_acc_lane (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .win_valid       (win_valid[k]),
      .win_lag_base    (win_lag_base[k]),
      .win_sum         (win_sum[k]),
      .win_issue       (win_issue),
      .win_first_sweep (win_first_sweep),
      .run_aggr        (run_aggr),
      .idle            (lane_idle[k]),
      .dcv_own         (dcv_own && dcv_lane == 2'(k)),
      .dcv_read        (dcv_read),
      .dcv_addr        (dcv_addr),
      .ring_read       (ring_read && ring_lane == 2'(k)),
      .ring_aggr       (ring_aggr),
      .ring_addr       (ring_index[LAG_WIDTH-1:1]),
      .ring_grant      (lane_grant[k]),
      .self_ce         (self_ce[k]),
      .self_we         (self_we[k]),
      .self_addr       (self_addr[k]),
      .self_rdata      (self_rdata[k]),
      .self_rdata_q    (self_rdata_q[k]),
      .aggr_ce         (aggr_ce[k]),
      .aggr_we         (aggr_we[k]),
      .aggr_addr       (aggr_addr[k]),
      .aggr_rdata      (aggr_rdata[k]),
      .aggr_rdata_q    (aggr_rdata_q[k]),
      .wdata           (wdata[k])
    );
  end

  assign idle       = &lane_idle;
  assign ring_grant = |lane_grant;
  assign dcv_rdata  = self_rdata_q[dcv_lane];

  // --------------------------------------------------------------------------
  // Ring read return
  // --------------------------------------------------------------------------

  // Granted in cycle x, the word is in the read data register in cycle x+2
  logic [1:0]           ring_pending_q;
  logic [1:0]           ring_lane_q;
  logic                 ring_aggr_q;
  logic                 ring_high_q;
  logic [RAM_WIDTH-1:0] ring_word;

  always_ff @(posedge clk) begin
    if (rst)
      ring_pending_q <= '0;
    else
      ring_pending_q <= {ring_pending_q[0], ring_grant};
  end

  always_ff @(posedge clk) begin
    if (ring_grant) begin
      ring_lane_q <= ring_lane;
      ring_aggr_q <= ring_aggr;
      ring_high_q <= ring_index[0];
    end
  end

  assign ring_word  = ring_aggr_q ? aggr_rdata_q[ring_lane_q] : self_rdata_q[ring_lane_q];
  assign ring_rdata = ring_high_q ? ring_word[RAM_WIDTH-1:PROFILE_WIDTH]
                                  : ring_word[PROFILE_WIDTH-1:0];
  assign ring_done  = ring_pending_q[1];

endmodule
