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

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // The core reset is synchronized beside the corner pin and carried to the
  // partitions and the top's units by a register pipeline.
  logic             core_rst_sync;
  logic [1:0]       core_rst_pipe;
  logic [LANES-1:0] core_rst_lane;
  logic             core_rst;
  logic             ring_rst;
  logic             core_rst_ring;
  logic             ring_rst_core;

  tdr_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst_sync)
  );

  always_ff @(posedge core_clk) begin
    core_rst_pipe <= {core_rst_pipe[0], core_rst_sync};
    core_rst_lane <= {LANES{core_rst_pipe[1]}};
    core_rst      <= core_rst_pipe[1];
  end

  tdr_reset_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  // Each side's reset carried into the other clock
  tdr_reset_sync u_core_reset_ring_sync (
    .clk   (ring_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst_ring)
  );

  tdr_reset_sync u_ring_reset_core_sync (
    .clk   (core_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst_core)
  );

  // --------------------------------------------------------------------------
  // Partition signals
  // --------------------------------------------------------------------------

  logic [LANES-1:0]                     dsk_avail;
  logic [LANES-1:0]                     dsk_flit;
  logic [LANES-1:0]                     dsk_ovf;
  logic [LANES-1:0]                     dsk_down;
  logic [LANES-1:0]                     dsk_pop;
  logic                                 dsk_flush;
  logic [LANES-1:0][DEC_WIDTH-1:0]      ref_dec_out;
  logic [LANES-1:0][DEC_WIDTH-1:0]      ref_dec_in;
  logic                                 ctl_word;
  logic                                 ctl_first;
  logic                                 ctl_last;
  logic [LAG_WIDTH-1:0]                 ctl_lag_base;
  logic                                 run_aggr;
  logic [LANES-1:0]                     win_valid;
  logic [LANES-1:0][LAG_WIDTH-1:0]      win_lag_base;
  logic [LANES-1:0][WIN_WIDTH-1:0]      win_sum;
  logic [LANES-1:0][LANE_CHAINS-1:0]    lane_scan_in;
  logic [LANES-1:0][LANE_CHAINS-1:0]    lane_scan_out;

  // Chain 0 is the top's core chain, 1 the ring chain, 2+K lane K's core
  // chain and 6+K lane K's receive chain.
  for (genvar k = 0; k < LANES; k++) begin : g_scan
    assign lane_scan_in[k]            = {scan_in[2+LANES+k], scan_in[2+k]};
    assign scan_out[2+k]              = lane_scan_out[k][0];
    assign scan_out[2+LANES+k]        = lane_scan_out[k][1];
  end

  assign scan_out[1:0] = 2'b00;

  // --------------------------------------------------------------------------
  // Lane partitions
  // --------------------------------------------------------------------------

  tdr_lane u_lane0 (
    .rx_clk       (rx_clk0),
    .rx_rst_n     (rx_rst_n0),
    .lane_dec     (lane0_dec),
    .lane_err     (lane0_err),
    .lane_flit    (lane0_flit),
    .lane_valid   (lane0_valid),
    .core_clk     (core_clk),
    .core_rst     (core_rst_lane[0]),
    .dsk_avail    (dsk_avail[0]),
    .dsk_flit     (dsk_flit[0]),
    .dsk_ovf      (dsk_ovf[0]),
    .dsk_down     (dsk_down[0]),
    .dsk_pop      (dsk_pop[0]),
    .dsk_flush    (dsk_flush),
    .ref_dec_out  (ref_dec_out[0]),
    .ref_dec_in   (ref_dec_in[0]),
    .ctl_word     (ctl_word),
    .ctl_first    (ctl_first),
    .ctl_last     (ctl_last),
    .ctl_lag_base (ctl_lag_base),
    .ctl_aggr     (run_aggr),
    .win_valid    (win_valid[0]),
    .win_lag_base (win_lag_base[0]),
    .win_sum      (win_sum[0]),
    .scan_en      (scan_en),
    .scan_in      (lane_scan_in[0]),
    .scan_out     (lane_scan_out[0])
  );

  tdr_lane u_lane1 (
    .rx_clk       (rx_clk1),
    .rx_rst_n     (rx_rst_n1),
    .lane_dec     (lane1_dec),
    .lane_err     (lane1_err),
    .lane_flit    (lane1_flit),
    .lane_valid   (lane1_valid),
    .core_clk     (core_clk),
    .core_rst     (core_rst_lane[1]),
    .dsk_avail    (dsk_avail[1]),
    .dsk_flit     (dsk_flit[1]),
    .dsk_ovf      (dsk_ovf[1]),
    .dsk_down     (dsk_down[1]),
    .dsk_pop      (dsk_pop[1]),
    .dsk_flush    (dsk_flush),
    .ref_dec_out  (ref_dec_out[1]),
    .ref_dec_in   (ref_dec_in[1]),
    .ctl_word     (ctl_word),
    .ctl_first    (ctl_first),
    .ctl_last     (ctl_last),
    .ctl_lag_base (ctl_lag_base),
    .ctl_aggr     (run_aggr),
    .win_valid    (win_valid[1]),
    .win_lag_base (win_lag_base[1]),
    .win_sum      (win_sum[1]),
    .scan_en      (scan_en),
    .scan_in      (lane_scan_in[1]),
    .scan_out     (lane_scan_out[1])
  );

  tdr_lane u_lane2 (
    .rx_clk       (rx_clk2),
    .rx_rst_n     (rx_rst_n2),
    .lane_dec     (lane2_dec),
    .lane_err     (lane2_err),
    .lane_flit    (lane2_flit),
    .lane_valid   (lane2_valid),
    .core_clk     (core_clk),
    .core_rst     (core_rst_lane[2]),
    .dsk_avail    (dsk_avail[2]),
    .dsk_flit     (dsk_flit[2]),
    .dsk_ovf      (dsk_ovf[2]),
    .dsk_down     (dsk_down[2]),
    .dsk_pop      (dsk_pop[2]),
    .dsk_flush    (dsk_flush),
    .ref_dec_out  (ref_dec_out[2]),
    .ref_dec_in   (ref_dec_in[2]),
    .ctl_word     (ctl_word),
    .ctl_first    (ctl_first),
    .ctl_last     (ctl_last),
    .ctl_lag_base (ctl_lag_base),
    .ctl_aggr     (run_aggr),
    .win_valid    (win_valid[2]),
    .win_lag_base (win_lag_base[2]),
    .win_sum      (win_sum[2]),
    .scan_en      (scan_en),
    .scan_in      (lane_scan_in[2]),
    .scan_out     (lane_scan_out[2])
  );

  tdr_lane u_lane3 (
    .rx_clk       (rx_clk3),
    .rx_rst_n     (rx_rst_n3),
    .lane_dec     (lane3_dec),
    .lane_err     (lane3_err),
    .lane_flit    (lane3_flit),
    .lane_valid   (lane3_valid),
    .core_clk     (core_clk),
    .core_rst     (core_rst_lane[3]),
    .dsk_avail    (dsk_avail[3]),
    .dsk_flit     (dsk_flit[3]),
    .dsk_ovf      (dsk_ovf[3]),
    .dsk_down     (dsk_down[3]),
    .dsk_pop      (dsk_pop[3]),
    .dsk_flush    (dsk_flush),
    .ref_dec_out  (ref_dec_out[3]),
    .ref_dec_in   (ref_dec_in[3]),
    .ctl_word     (ctl_word),
    .ctl_first    (ctl_first),
    .ctl_last     (ctl_last),
    .ctl_lag_base (ctl_lag_base),
    .ctl_aggr     (run_aggr),
    .win_valid    (win_valid[3]),
    .win_lag_base (win_lag_base[3]),
    .win_sum      (win_sum[3]),
    .scan_en      (scan_en),
    .scan_in      (lane_scan_in[3]),
    .scan_out     (lane_scan_out[3])
  );

  // --------------------------------------------------------------------------
  // Deskew
  // --------------------------------------------------------------------------

  logic locked;
  logic word_good;

  tdr_deskew u_deskew (
    .clk       (core_clk),
    .rst       (core_rst),
    .avail     (dsk_avail),
    .flit      (dsk_flit),
    .ovf       (dsk_ovf),
    .down      (dsk_down),
    .pop       (dsk_pop),
    .flush     (dsk_flush),
    .locked    (locked),
    .word_good (word_good)
  );

  // --------------------------------------------------------------------------
  // Reference crossbar
  // --------------------------------------------------------------------------

  logic [LANES-1:0][1:0] xbar_select;

  tdr_xbar u_xbar (
    .clk     (core_clk),
    .select  (xbar_select),
    .ref_out (ref_dec_out),
    .ref_in  (ref_dec_in)
  );

  // --------------------------------------------------------------------------
  // Configuration ring
  // --------------------------------------------------------------------------

  logic                     cmd_toggle;
  logic                     cmd_config;
  logic                     cmd_start;
  logic [7:0]               cmd_clear;
  logic                     ring_aggr;
  logic [10:0]              ring_sweeps;
  logic [3:0]               ring_win_log2;
  logic [LANES-1:0][1:0]    ring_aggr_sel;
  logic [3:0]               ring_strip;
  logic [COEF_WIDTH-1:0]    ring_threshold;
  logic [15:0]              ring_main_amp;
  logic                     status_toggle;
  logic [31:0]              status_data;
  logic                     prof_toggle;
  logic [11:0]              prof_request;
  logic                     prof_resp_toggle;
  logic [PROFILE_WIDTH-1:0] prof_resp_data;

  tdr_ring u_ring (
    .clk              (ring_clk),
    .rst              (ring_rst),
    .core_rst         (core_rst_ring),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .cmd_toggle       (cmd_toggle),
    .cmd_config       (cmd_config),
    .cmd_start        (cmd_start),
    .cmd_clear        (cmd_clear),
    .cfg_aggr         (ring_aggr),
    .cfg_sweeps       (ring_sweeps),
    .cfg_win_log2     (ring_win_log2),
    .cfg_aggr_sel     (ring_aggr_sel),
    .cfg_strip        (ring_strip),
    .cfg_threshold    (ring_threshold),
    .cfg_main_amp     (ring_main_amp),
    .status_toggle    (status_toggle),
    .status_data      (status_data),
    .prof_toggle      (prof_toggle),
    .prof_request     (prof_request),
    .prof_resp_toggle (prof_resp_toggle),
    .prof_resp_data   (prof_resp_data)
  );

  logic                     run_request;
  logic                     cfg_aggr;
  logic [10:0]              cfg_sweeps;
  logic [3:0]               cfg_win_log2;
  logic [LANES-1:0][1:0]    cfg_aggr_sel;
  logic [3:0]               cfg_strip;
  logic [COEF_WIDTH-1:0]    cfg_threshold;
  logic [15:0]              cfg_main_amp;
  logic                     busy;
  logic [15:0]              runs;
  logic [LANES-1:0]         dropped;
  logic                     prof_read;
  logic [1:0]               prof_lane;
  logic                     prof_aggr;
  logic [LAG_WIDTH-1:0]     prof_index;
  logic                     prof_grant;
  logic                     prof_done;
  logic [PROFILE_WIDTH-1:0] prof_rdata;

  tdr_ring_core u_ring_core (
    .clk              (core_clk),
    .rst              (core_rst),
    .ring_rst         (ring_rst_core),
    .cmd_toggle       (cmd_toggle),
    .cmd_config       (cmd_config),
    .cmd_start        (cmd_start),
    .cmd_clear        (cmd_clear),
    .ring_aggr        (ring_aggr),
    .ring_sweeps      (ring_sweeps),
    .ring_win_log2    (ring_win_log2),
    .ring_aggr_sel    (ring_aggr_sel),
    .ring_strip       (ring_strip),
    .ring_threshold   (ring_threshold),
    .ring_main_amp    (ring_main_amp),
    .run_request      (run_request),
    .cfg_aggr         (cfg_aggr),
    .cfg_sweeps       (cfg_sweeps),
    .cfg_win_log2     (cfg_win_log2),
    .cfg_aggr_sel     (cfg_aggr_sel),
    .cfg_strip        (cfg_strip),
    .cfg_threshold    (cfg_threshold),
    .cfg_main_amp     (cfg_main_amp),
    .busy             (busy),
    .aligned          (locked),
    .overflow         (dsk_ovf),
    .dropped          (dropped),
    .runs             (runs),
    .status_toggle    (status_toggle),
    .status_data      (status_data),
    .prof_toggle      (prof_toggle),
    .prof_request     (prof_request),
    .prof_read        (prof_read),
    .prof_lane        (prof_lane),
    .prof_aggr        (prof_aggr),
    .prof_index       (prof_index),
    .prof_grant       (prof_grant),
    .prof_done        (prof_done),
    .prof_rdata       (prof_rdata),
    .prof_resp_toggle (prof_resp_toggle),
    .prof_resp_data   (prof_resp_data)
  );

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  logic        acc_idle;
  logic        dcv_start;
  logic        dcv_done;
  logic        run_start;
  logic [10:0] run_sweeps;
  logic [3:0]  run_win_log2;
  logic        win_first_sweep;

  tdr_sweep u_sweep (
    .clk             (core_clk),
    .rst             (core_rst),
    .run_request     (run_request),
    .cfg_aggr        (cfg_aggr),
    .cfg_sweeps      (cfg_sweeps),
    .cfg_win_log2    (cfg_win_log2),
    .cfg_aggr_sel    (cfg_aggr_sel),
    .locked          (locked),
    .word_good       (word_good),
    .acc_idle        (acc_idle),
    .dcv_done        (dcv_done),
    .dcv_start       (dcv_start),
    .busy            (busy),
    .run_start       (run_start),
    .run_aggr        (run_aggr),
    .run_sweeps      (run_sweeps),
    .run_win_log2    (run_win_log2),
    .xbar_select     (xbar_select),
    .runs            (runs),
    .ctl_word        (ctl_word),
    .ctl_first       (ctl_first),
    .ctl_last        (ctl_last),
    .ctl_lag_base    (ctl_lag_base),
    .win_first_sweep (win_first_sweep)
  );

  // --------------------------------------------------------------------------
  // Profile accumulator and SRAMs
  // --------------------------------------------------------------------------

  logic                                 dcv_own;
  logic                                 dcv_read;
  logic [1:0]                           dcv_lane;
  logic [RAM_ADDR_WIDTH-1:0]            dcv_addr;
  logic [RAM_WIDTH-1:0]                 dcv_rdata;
  logic [LANES-1:0]                     self_ce;
  logic [LANES-1:0]                     self_we;
  logic [LANES-1:0][RAM_ADDR_WIDTH-1:0] self_addr;
  logic [LANES-1:0][RAM_WIDTH-1:0]      self_rdata;
  logic [LANES-1:0]                     aggr_ce;
  logic [LANES-1:0]                     aggr_we;
  logic [LANES-1:0][RAM_ADDR_WIDTH-1:0] aggr_addr;
  logic [LANES-1:0][RAM_WIDTH-1:0]      aggr_rdata;
  logic [LANES-1:0][RAM_WIDTH-1:0]      ram_wdata;

  tdr_profile_acc u_profile_acc (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .win_valid       (win_valid),
    .win_lag_base    (win_lag_base),
    .win_sum         (win_sum),
    .win_issue       (ctl_last),
    .win_first_sweep (win_first_sweep),
    .run_aggr        (run_aggr),
    .idle            (acc_idle),
    .dcv_own         (dcv_own),
    .dcv_read        (dcv_read),
    .dcv_lane        (dcv_lane),
    .dcv_addr        (dcv_addr),
    .dcv_rdata       (dcv_rdata),
    .ring_read       (prof_read),
    .ring_lane       (prof_lane),
    .ring_aggr       (prof_aggr),
    .ring_index      (prof_index),
    .ring_grant      (prof_grant),
    .ring_done       (prof_done),
    .ring_rdata      (prof_rdata),
    .self_ce         (self_ce),
    .self_we         (self_we),
    .self_addr       (self_addr),
    .self_rdata      (self_rdata),
    .aggr_ce         (aggr_ce),
    .aggr_we         (aggr_we),
    .aggr_addr       (aggr_addr),
    .aggr_rdata      (aggr_rdata),
    .wdata           (ram_wdata)
  );

  tdr_sram_256x64 u_ram_self0 (
    .clk   (core_clk),
    .ce    (self_ce[0]),
    .we    (self_we[0]),
    .addr  (self_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (self_rdata[0])
  );

  tdr_sram_256x64 u_ram_self1 (
    .clk   (core_clk),
    .ce    (self_ce[1]),
    .we    (self_we[1]),
    .addr  (self_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (self_rdata[1])
  );

  tdr_sram_256x64 u_ram_self2 (
    .clk   (core_clk),
    .ce    (self_ce[2]),
    .we    (self_we[2]),
    .addr  (self_addr[2]),
    .wdata (ram_wdata[2]),
    .rdata (self_rdata[2])
  );

  tdr_sram_256x64 u_ram_self3 (
    .clk   (core_clk),
    .ce    (self_ce[3]),
    .we    (self_we[3]),
    .addr  (self_addr[3]),
    .wdata (ram_wdata[3]),
    .rdata (self_rdata[3])
  );

  tdr_sram_256x64 u_ram_aggr0 (
    .clk   (core_clk),
    .ce    (aggr_ce[0]),
    .we    (aggr_we[0]),
    .addr  (aggr_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (aggr_rdata[0])
  );

  tdr_sram_256x64 u_ram_aggr1 (
    .clk   (core_clk),
    .ce    (aggr_ce[1]),
    .we    (aggr_we[1]),
    .addr  (aggr_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (aggr_rdata[1])
  );

  tdr_sram_256x64 u_ram_aggr2 (
    .clk   (core_clk),
    .ce    (aggr_ce[2]),
    .we    (aggr_we[2]),
    .addr  (aggr_addr[2]),
    .wdata (ram_wdata[2]),
    .rdata (aggr_rdata[2])
  );

  tdr_sram_256x64 u_ram_aggr3 (
    .clk   (core_clk),
    .ce    (aggr_ce[3]),
    .we    (aggr_we[3]),
    .addr  (aggr_addr[3]),
    .wdata (ram_wdata[3]),
    .rdata (aggr_rdata[3])
  );

  // --------------------------------------------------------------------------
  // Deconvolution
  // --------------------------------------------------------------------------

  logic [LANES-1:0]      queue_empty;
  logic [LANES-1:0]      push;
  logic [LAG_WIDTH-1:0]  push_lag;
  logic [COEF_WIDTH-1:0] push_coef;

  tdr_deconv u_deconv (
    .clk           (core_clk),
    .rst           (core_rst),
    .run_start     (run_start),
    .cfg_strip     (cfg_strip),
    .cfg_threshold (cfg_threshold),
    .cfg_main_amp  (cfg_main_amp),
    .run_sweeps    (run_sweeps),
    .run_win_log2  (run_win_log2),
    .start         (dcv_start),
    .done          (dcv_done),
    .rd_own        (dcv_own),
    .rd_valid      (dcv_read),
    .rd_lane       (dcv_lane),
    .rd_addr       (dcv_addr),
    .rd_data       (dcv_rdata),
    .queue_empty   (queue_empty),
    .push          (push),
    .push_lag      (push_lag),
    .push_coef     (push_coef),
    .dropped       (dropped)
  );

  // --------------------------------------------------------------------------
  // Seed queues, each ending beside its pins
  // --------------------------------------------------------------------------

  tdr_seed_fifo u_seed_fifo0 (
    .clk        (core_clk),
    .rst        (core_rst),
    .push       (push[0]),
    .push_lag   (push_lag),
    .push_coef  (push_coef),
    .empty      (queue_empty[0]),
    .seed_valid (seed0_valid),
    .seed_ready (seed0_ready),
    .seed_lag   (seed0_lag),
    .seed_coef  (seed0_coef)
  );

  tdr_seed_fifo u_seed_fifo1 (
    .clk        (core_clk),
    .rst        (core_rst),
    .push       (push[1]),
    .push_lag   (push_lag),
    .push_coef  (push_coef),
    .empty      (queue_empty[1]),
    .seed_valid (seed1_valid),
    .seed_ready (seed1_ready),
    .seed_lag   (seed1_lag),
    .seed_coef  (seed1_coef)
  );

  tdr_seed_fifo u_seed_fifo2 (
    .clk        (core_clk),
    .rst        (core_rst),
    .push       (push[2]),
    .push_lag   (push_lag),
    .push_coef  (push_coef),
    .empty      (queue_empty[2]),
    .seed_valid (seed2_valid),
    .seed_ready (seed2_ready),
    .seed_lag   (seed2_lag),
    .seed_coef  (seed2_coef)
  );

  tdr_seed_fifo u_seed_fifo3 (
    .clk        (core_clk),
    .rst        (core_rst),
    .push       (push[3]),
    .push_lag   (push_lag),
    .push_coef  (push_coef),
    .empty      (queue_empty[3]),
    .seed_valid (seed3_valid),
    .seed_ready (seed3_ready),
    .seed_lag   (seed3_lag),
    .seed_coef  (seed3_coef)
  );

endmodule
