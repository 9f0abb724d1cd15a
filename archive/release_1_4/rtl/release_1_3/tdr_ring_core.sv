// ============================================================================
// tdr_ring_core.sv
// Core side of the ring crossings and status
// ============================================================================

module tdr_ring_core
  import tdr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     ring_rst,

  // Commands from the ring, held data
  input  logic                     cmd_toggle,
  input  logic                     cmd_config,
  input  logic                     cmd_start,
  input  logic [7:0]               cmd_clear,
  input  logic                     ring_aggr,
  input  logic [10:0]              ring_sweeps,
  input  logic [3:0]               ring_win_log2,
  input  logic [LANES-1:0][1:0]    ring_aggr_sel,
  input  logic [3:0]               ring_strip,
  input  logic [COEF_WIDTH-1:0]    ring_threshold,
  input  logic [15:0]              ring_main_amp,

  // Configuration copy
  output logic                     run_request,
  output logic                     cfg_aggr,
  output logic [10:0]              cfg_sweeps,
  output logic [3:0]               cfg_win_log2,
  output logic [LANES-1:0][1:0]    cfg_aggr_sel,
  output logic [3:0]               cfg_strip,
  output logic [COEF_WIDTH-1:0]    cfg_threshold,
  output logic [15:0]              cfg_main_amp,

  // Status sources
  input  logic                     busy,
  input  logic                     aligned,
  input  logic [LANES-1:0]         overflow,
  input  logic [LANES-1:0]         dropped,
  input  logic [15:0]              runs,

  // Status snapshot to the ring
  output logic                     status_toggle,
  output logic [31:0]              status_data,

  // Profile read request from the ring
  input  logic                     prof_toggle,
  input  logic [11:0]              prof_request,

  // Profile read on the SRAMs
  output logic                     prof_read,
  output logic [1:0]               prof_lane,
  output logic                     prof_aggr,
  output logic [LAG_WIDTH-1:0]     prof_index,
  input  logic                     prof_grant,
  input  logic                     prof_done,
  input  logic [PROFILE_WIDTH-1:0] prof_rdata,

  // Profile read response to the ring
  output logic                     prof_resp_toggle,
  output logic [PROFILE_WIDTH-1:0] prof_resp_data
);

  localparam int SNAPSHOT_WIDTH = 6;

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  // Both resets resynchronize the receivers: the core's own, and the ring's
  // carried across, which moves the ring's toggles.
  logic cmd_pulse;

  tdr_toggle_rx u_cmd_rx (
    .clk    (clk),
    .follow (rst | ring_rst),
    .toggle (cmd_toggle),
    .pulse  (cmd_pulse)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_aggr      <= 1'b0;
      cfg_sweeps    <= 11'd1;
      cfg_win_log2  <= 4'd10;
      cfg_aggr_sel  <= 8'h39;
      cfg_strip     <= 4'd3;
      cfg_threshold <= 16'h0100;
      cfg_main_amp  <= 16'h0140;
    end else if (cmd_pulse && cmd_config) begin
      cfg_aggr      <= ring_aggr;
      cfg_sweeps    <= ring_sweeps;
      cfg_win_log2  <= ring_win_log2;
      cfg_aggr_sel  <= ring_aggr_sel;
      cfg_strip     <= ring_strip;
      cfg_threshold <= ring_threshold;
      cfg_main_amp  <= ring_main_amp;
    end
  end

  // The run starts with the copy that this command brings
  always_ff @(posedge clk) begin
    if (rst)
      run_request <= 1'b0;
    else
      run_request <= cmd_pulse & cmd_start;
  end

  // --------------------------------------------------------------------------
  // Sticky status
  // --------------------------------------------------------------------------

  logic [LANES-1:0] overflow_q;
  logic [LANES-1:0] dropped_q;
  logic [LANES-1:0] clear_overflow;
  logic [LANES-1:0] clear_dropped;

  assign clear_overflow = {LANES{cmd_pulse}} & cmd_clear[LANES-1:0];
  assign clear_dropped  = {LANES{cmd_pulse}} & cmd_clear[2*LANES-1:LANES];

  // A new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_q <= '0;
      dropped_q  <= '0;
    end else begin
      overflow_q <= (overflow_q & ~clear_overflow) | overflow;
      dropped_q  <= (dropped_q & ~clear_dropped) | dropped;
    end
  end

  // --------------------------------------------------------------------------
  // Status snapshot
  // --------------------------------------------------------------------------

  // Sent every 64 core cycles. The ring takes it within three ring cycles,
  // well before the next snapshot replaces it.
  logic [SNAPSHOT_WIDTH-1:0] snapshot_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_count_q <= '0;
      status_toggle    <= 1'b0;
    end else begin
      snapshot_count_q <= snapshot_count_q + 1'b1;
      if (snapshot_count_q == '1)
        status_toggle <= ~status_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_count_q == '1)
      status_data <= {runs, 4'd0, dropped_q, overflow_q, 2'd0, aligned, busy};
  end

  // --------------------------------------------------------------------------
  // Profile read
  // --------------------------------------------------------------------------

  // A carried ring reset cancels the request at every stage and suppresses
  // its response, so that an old read cannot answer a new request.
  logic prof_pulse;
  logic prof_flight_q;

  tdr_toggle_rx u_prof_rx (
    .clk    (clk),
    .follow (rst | ring_rst),
    .toggle (prof_toggle),
    .pulse  (prof_pulse)
  );

  always_ff @(posedge clk) begin
    if (rst || ring_rst) begin
      prof_read     <= 1'b0;
      prof_flight_q <= 1'b0;
    end else begin
      if (prof_pulse)
        prof_read <= 1'b1;
      else if (prof_grant)
        prof_read <= 1'b0;
      if (prof_grant)
        prof_flight_q <= 1'b1;
      else if (prof_done)
        prof_flight_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (prof_pulse) begin
      prof_index <= prof_request[LAG_WIDTH-1:0];
      prof_aggr  <= prof_request[LAG_WIDTH];
      prof_lane  <= prof_request[LAG_WIDTH+2:LAG_WIDTH+1];
    end
  end

  logic respond;

  assign respond = prof_flight_q & prof_done & ~ring_rst;

  always_ff @(posedge clk) begin
    if (rst)
      prof_resp_toggle <= 1'b0;
    else if (respond)
      prof_resp_toggle <= ~prof_resp_toggle;
  end

  always_ff @(posedge clk) begin
    if (respond)
      prof_resp_data <= prof_rdata;
  end

endmodule
