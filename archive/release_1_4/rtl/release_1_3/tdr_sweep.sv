// ============================================================================
// tdr_sweep.sv
// Run control, window and sweep sequencing
// ============================================================================

module tdr_sweep
  import tdr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // Configuration copy
  input  logic                       run_request,
  input  logic                       cfg_aggr,
  input  logic [10:0]                cfg_sweeps,
  input  logic [3:0]                 cfg_win_log2,
  input  logic [LANES-1:0][1:0]      cfg_aggr_sel,

  // Deskew
  input  logic                       locked,
  input  logic                       word_good,

  // Accumulator and deconvolution
  input  logic                       acc_idle,
  input  logic                       dcv_done,
  output logic                       dcv_start,

  // Run state
  output logic                       busy,
  output logic                       run_start,
  output logic                       run_aggr,
  output logic [10:0]                run_sweeps,
  output logic [3:0]                 run_win_log2,
  output logic [LANES-1:0][1:0]      xbar_select,
  output logic [15:0]                runs,

  // Window tags to the partitions
  output logic                       ctl_word,
  output logic                       ctl_first,
  output logic                       ctl_last,
  output logic [LAG_WIDTH-1:0]       ctl_lag_base,
  output logic                       win_first_sweep
);

  localparam int WORD_COUNT_WIDTH = 10;
  localparam int LAST_LAG_BASE    = (WINDOWS - 1) * LAGS_PER_CYCLE;

  // Lockstep words that must fill the partitions' decision history before a
  // window may start: 17 words of history and one word of crossbar slack.
  localparam int WARM_WORDS       = 18;
  localparam int WARM_WIDTH       = 5;

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    COUNT  = 2'd1,
    DRAIN  = 2'd2,
    DECONV = 2'd3
  } state_t;

  state_t                      state_q;
  logic [WORD_COUNT_WIDTH-1:0] word_count_q;
  logic [WORD_COUNT_WIDTH-1:0] word_last_q;
  logic [LAG_WIDTH-1:0]        lag_base_q;
  logic [10:0]                 sweep_q;
  logic [10:0]                 sweep_last_q;
  logic [WARM_WIDTH-1:0]       warm_q;

  logic [10:0] sweeps_clamped;
  logic [3:0]  win_log2_clamped;
  logic        counting;
  logic        warm;
  logic        at_first;
  logic        at_last;
  logic        last_window;
  logic        last_sweep;
  logic        first_sweep;

  // --------------------------------------------------------------------------
  // Run parameters
  // --------------------------------------------------------------------------

  always_comb begin
    sweeps_clamped = cfg_sweeps;
    if (cfg_sweeps == 11'd0)
      sweeps_clamped = 11'd1;
    else if (cfg_sweeps > 11'd1024)
      sweeps_clamped = 11'd1024;
  end

  always_comb begin
    win_log2_clamped = cfg_win_log2;
    if (cfg_win_log2 < 4'd4)
      win_log2_clamped = 4'd4;
    else if (cfg_win_log2 > 4'd10)
      win_log2_clamped = 4'd10;
  end

  // --------------------------------------------------------------------------
  // Window position
  // --------------------------------------------------------------------------

  // All of these come from registers, so the late word_good from the lane
  // status only steers the final multiplexers.
  assign counting    = (state_q == COUNT) & warm;
  assign warm        = (warm_q == WARM_WIDTH'(WARM_WORDS));
  assign at_first    = (word_count_q == '0);
  assign at_last     = (word_count_q == word_last_q);
  assign last_window = (lag_base_q == LAG_WIDTH'(LAST_LAG_BASE));
  assign last_sweep  = (sweep_q == sweep_last_q);
  assign first_sweep = (sweep_q == '0);

  // --------------------------------------------------------------------------
  // Window tags, one cycle after the pop
  // --------------------------------------------------------------------------

  // Every good lockstep pop is marked as a word, in or out of a window, so
  // that the partitions' decision history and delayed errors keep moving
  // between windows and after the last window of a run.
  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_word  <= 1'b0;
      ctl_first <= 1'b0;
      ctl_last  <= 1'b0;
    end else begin
      ctl_word  <= word_good;
      ctl_first <= word_good & counting & at_first;
      ctl_last  <= word_good & counting & at_last;
    end
  end

  always_ff @(posedge clk) begin
    ctl_lag_base <= lag_base_q;
  end

  // --------------------------------------------------------------------------
  // Run sequencing
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q         <= IDLE;
      word_count_q    <= '0;
      lag_base_q      <= '0;
      sweep_q         <= '0;
      warm_q          <= '0;
      run_start       <= 1'b0;
      dcv_start       <= 1'b0;
      runs            <= '0;
      win_first_sweep <= 1'b0;
    end else begin
      run_start <= 1'b0;
      dcv_start <= 1'b0;
      case (state_q)
        IDLE: begin
          if (run_request) begin
            state_q      <= COUNT;
            word_count_q <= '0;
            lag_base_q   <= '0;
            sweep_q      <= '0;
            warm_q       <= '0;
            run_start    <= 1'b1;
          end
        end
        COUNT: begin
          if (!locked) begin
            word_count_q <= '0;
            warm_q       <= '0;
          end else if (word_good && !warm) begin
            warm_q <= warm_q + 1'b1;
          end else if (word_good) begin
            if (at_last) begin
              word_count_q    <= '0;
              win_first_sweep <= first_sweep;
              if (last_window) begin
                lag_base_q <= '0;
                sweep_q    <= sweep_q + 1'b1;
                if (last_sweep)
                  state_q <= DRAIN;
              end else begin
                lag_base_q <= lag_base_q + LAG_WIDTH'(LAGS_PER_CYCLE);
              end
            end else begin
              word_count_q <= word_count_q + 1'b1;
            end
          end
        end
        DRAIN: begin
          if (acc_idle) begin
            if (run_aggr) begin
              state_q <= IDLE;
              runs    <= runs + 1'b1;
            end else begin
              state_q   <= DECONV;
              dcv_start <= 1'b1;
            end
          end
        end
        default: begin
          if (dcv_done) begin
            state_q <= IDLE;
            runs    <= runs + 1'b1;
          end
        end
      endcase
    end
  end

  assign busy = (state_q != IDLE);

  // --------------------------------------------------------------------------
  // Run configuration, sampled at the start
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      run_aggr     <= 1'b0;
      run_sweeps   <= 11'd1;
      run_win_log2 <= 4'd10;
      sweep_last_q <= '0;
      word_last_q  <= '1;
      for (int k = 0; k < LANES; k++)
        xbar_select[k] <= 2'(k);
    end else if (state_q == IDLE && run_request) begin
      run_aggr     <= cfg_aggr;
      run_sweeps   <= sweeps_clamped;
      run_win_log2 <= win_log2_clamped;
      sweep_last_q <= sweeps_clamped - 1'b1;
      word_last_q  <= WORD_COUNT_WIDTH'((1 << win_log2_clamped) - 1);
      for (int k = 0; k < LANES; k++)
        xbar_select[k] <= cfg_aggr ? cfg_aggr_sel[k] : 2'(k);
    end
  end

endmodule
