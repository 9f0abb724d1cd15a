// ============================================================================
// tdr_deconv.sv
// Reflection search and seed coefficients of the self profiles
// ============================================================================

module tdr_deconv
  import tdr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // Run configuration
  input  logic                      run_start,
  input  logic [3:0]                cfg_strip,
  input  logic [COEF_WIDTH-1:0]     cfg_threshold,
  input  logic [15:0]               cfg_main_amp,
  input  logic [10:0]               run_sweeps,
  input  logic [3:0]                run_win_log2,

  // Sequencing
  input  logic                      start,
  output logic                      done,

  // Self profile reads
  output logic                      rd_own,
  output logic                      rd_valid,
  output logic [1:0]                rd_lane,
  output logic [RAM_ADDR_WIDTH-1:0] rd_addr,
  input  logic [RAM_WIDTH-1:0]      rd_data,

  // Seed queues
  input  logic [LANES-1:0]          queue_empty,
  output logic [LANES-1:0]          push,
  output logic [LAG_WIDTH-1:0]      push_lag,
  output logic [COEF_WIDTH-1:0]     push_coef,
  output logic [LANES-1:0]          dropped
);

  localparam int SWEEP_WIDTH    = 11;
  localparam int AMP_WIDTH      = 16;
  localparam int MAX_WIN_LOG2   = 10;
  localparam int MAX_SHIFT      = MAX_WIN_LOG2 - 4;
  localparam int DIVIDEND_WIDTH = PROFILE_WIDTH + MAX_SHIFT;
  localparam int DIVISOR_WIDTH  = AMP_WIDTH + SWEEP_WIDTH;
  localparam int QUOTIENT_WIDTH = COEF_WIDTH;
  localparam int SCAN_WIDTH     = 10;
  localparam int SCAN_LAST      = LAGS + 3;
  localparam int CANDIDATE_LAG  = 2;

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    SCALE  = 3'd1,
    PICK   = 3'd2,
    SCAN   = 3'd3,
    DIVIDE = 3'd4,
    WAIT   = 3'd5
  } state_t;

  state_t                   state_q;
  logic [3:0]               strip_q;
  logic [COEF_WIDTH-1:0]    threshold_q;
  logic [AMP_WIDTH-1:0]     main_amp_q;
  logic [DIVISOR_WIDTH-1:0] divisor_q;
  logic [3:0]               bit_q;
  logic [SWEEP_WIDTH-1:0]   sweep_bits_q;
  logic [1:0]               lane_q;
  logic [1:0]               entry_q;
  logic [SCAN_WIDTH-1:0]    scan_q;

  // The search's registers without a reset are clocked only while it works,
  // from its start to its return to IDLE, after each self run: clocked in
  // every cycle, they drew about 0.4 mW of the top's power on the workload
  // (specification, Clock gates for power). Each loads only in a working
  // state or at the start, or, where it loads in every cycle, holds a value
  // that is read only in a working state after it has loaded again.
  logic work_clk;

  tdr_clock_gate u_work_gate (
    .clk     (clk),
    .enable  ((state_q != IDLE) | start),
    .scan_en (scan_en),
    .gclk    (work_clk)
  );

  // --------------------------------------------------------------------------
  // Configuration of the run
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      strip_q     <= 4'd3;
      threshold_q <= 16'h0100;
      main_amp_q  <= 16'h0140;
    end else if (run_start) begin
      strip_q     <= cfg_strip;
      threshold_q <= cfg_threshold;
      main_amp_q  <= cfg_main_amp;
    end
  end

  // --------------------------------------------------------------------------
  // Profile scan
  // --------------------------------------------------------------------------

  // Word w is read in scan cycle 2w and sits in the read data register in
  // cycles 2w+2 and 2w+3, which present its even and odd lag in turn.
  logic                     scanning;
  logic                     candidate_load;
  logic [LAG_WIDTH-1:0]     candidate_lag;
  logic [PROFILE_WIDTH-1:0] candidate_value;
  logic                     cand_valid_q;
  logic [PROFILE_WIDTH-1:0] cand_value_q;
  logic [LAG_WIDTH-1:0]     cand_lag_q;

  // The scan owns its SRAM throughout, because a ring read in a free cycle
  // would replace the word held for the odd lag.
  assign scanning        = (state_q == SCAN);
  assign rd_own          = scanning;
  assign rd_valid        = scanning & ~scan_q[0] & (scan_q < SCAN_WIDTH'(LAGS));
  assign rd_lane         = lane_q;
  assign rd_addr         = scan_q[RAM_ADDR_WIDTH:1];
  assign candidate_lag   = LAG_WIDTH'(scan_q - SCAN_WIDTH'(CANDIDATE_LAG));
  assign candidate_load  = scanning
                         & (scan_q >= SCAN_WIDTH'(CANDIDATE_LAG))
                         & (scan_q < SCAN_WIDTH'(LAGS + CANDIDATE_LAG));
  assign candidate_value = candidate_lag[0] ? rd_data[RAM_WIDTH-1:PROFILE_WIDTH]
                                            : rd_data[PROFILE_WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (rst)
      cand_valid_q <= 1'b0;
    else
      cand_valid_q <= candidate_load & (candidate_lag > LAG_WIDTH'(strip_q));
  end

  always_ff @(posedge work_clk) begin
    cand_lag_q   <= candidate_lag;
    cand_value_q <= candidate_value;
  end

  // --------------------------------------------------------------------------
  // Magnitude
  // --------------------------------------------------------------------------

  logic                     mag_valid_q;
  logic [PROFILE_WIDTH-1:0] mag_q;
  logic                     mag_negative_q;
  logic [LAG_WIDTH-1:0]     mag_lag_q;

  always_ff @(posedge clk) begin
    if (rst)
      mag_valid_q <= 1'b0;
    else
      mag_valid_q <= cand_valid_q;
  end

  always_ff @(posedge work_clk) begin
    mag_q          <= cand_value_q[PROFILE_WIDTH-1] ? (~cand_value_q + 1'b1) : cand_value_q;
    mag_negative_q <= cand_value_q[PROFILE_WIDTH-1];
    mag_lag_q      <= cand_lag_q;
  end

  // --------------------------------------------------------------------------
  // Four largest magnitudes
  // --------------------------------------------------------------------------

  // Sorted largest first. A new entry must be strictly larger to pass a
  // stored one, so on a tie the lower lag, seen first, stays ahead. Each
  // place's valid bit moves with its entry: a place that the candidate
  // passes takes the valid bit of the place above it, and only the place
  // that takes the candidate becomes valid. The entries themselves have no
  // reset, so an empty place stays empty until one of the served lane's own
  // candidates reaches it, and the valid places stay a sorted prefix.
  logic [SEEDS_PER_LANE-1:0] list_valid_q;
  logic [PROFILE_WIDTH-1:0]  list_mag_q [SEEDS_PER_LANE];
  logic                      list_negative_q [SEEDS_PER_LANE];
  logic [LAG_WIDTH-1:0]      list_lag_q [SEEDS_PER_LANE];
  logic [SEEDS_PER_LANE-1:0] beats;

  always_comb begin
    for (int i = 0; i < SEEDS_PER_LANE; i++)
      beats[i] = mag_valid_q & (~list_valid_q[i] | (mag_q > list_mag_q[i]));
  end

  always_ff @(posedge clk) begin
    if (rst || (state_q == PICK)) begin
      list_valid_q <= '0;
    end else begin
      if (beats[0])
        list_valid_q[0] <= 1'b1;
      for (int i = 1; i < SEEDS_PER_LANE; i++) begin
        if (beats[i - 1])
          list_valid_q[i] <= list_valid_q[i - 1];
        else if (beats[i])
          list_valid_q[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge work_clk) begin
    if (beats[0]) begin
      list_mag_q[0]      <= mag_q;
      list_negative_q[0] <= mag_negative_q;
      list_lag_q[0]      <= mag_lag_q;
    end
  end

  for (genvar i = 1; i < SEEDS_PER_LANE; i++) begin : g_list
    always_ff @(posedge work_clk) begin
      if (beats[i - 1]) begin
        list_mag_q[i]      <= list_mag_q[i - 1];
        list_negative_q[i] <= list_negative_q[i - 1];
        list_lag_q[i]      <= list_lag_q[i - 1];
      end else if (beats[i]) begin
        list_mag_q[i]      <= mag_q;
        list_negative_q[i] <= mag_negative_q;
        list_lag_q[i]      <= mag_lag_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient
  // --------------------------------------------------------------------------

  // coef = profile x 2^15 / (MAIN_AMP x SWEEPS x 2^(WIN_LOG2 + 5)), which is
  // profile x 2^(10 - WIN_LOG2) / (MAIN_AMP x SWEEPS) exactly.
  logic                      div_start;
  logic                      div_done;
  logic [DIVIDEND_WIDTH-1:0] dividend;
  logic [QUOTIENT_WIDTH-1:0] quotient;
  logic [2:0]                shift;
  logic [QUOTIENT_WIDTH-2:0] coef_mag;
  logic                      coef_pass;
  logic [COEF_WIDTH-1:0]     coef;

  assign shift     = 3'(4'(MAX_WIN_LOG2) - run_win_log2);
  assign dividend  = DIVIDEND_WIDTH'(list_mag_q[entry_q]) << shift;
  assign div_start = (state_q == DIVIDE) & list_valid_q[entry_q];

  tdr_divider #(
    .DIVIDEND_WIDTH (DIVIDEND_WIDTH),
    .DIVISOR_WIDTH  (DIVISOR_WIDTH),
    .QUOTIENT_WIDTH (QUOTIENT_WIDTH)
  ) u_divider (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .start    (div_start),
    .dividend (dividend),
    .divisor  (divisor_q),
    .done     (div_done),
    .quotient (quotient)
  );

  // Rounded toward zero by the divider, saturated to +-0x7FFF here
  assign coef_mag  = quotient[QUOTIENT_WIDTH-1] ? '1 : quotient[QUOTIENT_WIDTH-2:0];
  assign coef_pass = {1'b0, coef_mag} >= threshold_q;
  assign coef      = list_negative_q[entry_q] ? -{1'b0, coef_mag} : {1'b0, coef_mag};

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------

  logic                     last_lane;
  logic                     last_entry;
  logic                     next_entry;
  logic                     lane_finished;
  logic [DIVISOR_WIDTH-1:0] scale_term;

  assign scale_term    = sweep_bits_q[SWEEP_WIDTH-1] ? DIVISOR_WIDTH'(main_amp_q) : '0;

  assign last_lane     = (lane_q == 2'(LANES - 1));
  assign last_entry    = (entry_q == 2'(SEEDS_PER_LANE - 1));
  assign next_entry    = ((state_q == DIVIDE) & ~list_valid_q[entry_q])
                       | ((state_q == WAIT) & div_done);
  assign lane_finished = ((state_q == PICK) & ~queue_empty[lane_q]) | (next_entry & last_entry);

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      done    <= 1'b0;
      push    <= '0;
      dropped <= '0;
    end else begin
      done    <= lane_finished & last_lane;
      push    <= '0;
      dropped <= '0;
      if ((state_q == WAIT) && div_done)
        push[lane_q] <= coef_pass;
      if ((state_q == PICK) && !queue_empty[lane_q])
        dropped[lane_q] <= 1'b1;
      case (state_q)
        IDLE: begin
          if (start)
            state_q <= SCALE;
        end
        SCALE: begin
          if (bit_q == '0)
            state_q <= PICK;
        end
        PICK: begin
          if (queue_empty[lane_q])
            state_q <= SCAN;
        end
        SCAN: begin
          if (scan_q == SCAN_WIDTH'(SCAN_LAST))
            state_q <= DIVIDE;
        end
        DIVIDE: begin
          if (list_valid_q[entry_q])
            state_q <= WAIT;
        end
        WAIT: begin
          if (div_done && !last_entry)
            state_q <= DIVIDE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
      if (lane_finished)
        state_q <= last_lane ? IDLE : PICK;
    end
  end

  // The divisor MAIN_AMP x SWEEPS is formed by shift and add, one bit of
  // SWEEPS per cycle, before the first lane.
  always_ff @(posedge work_clk) begin
    if ((state_q == IDLE) && start) begin
      bit_q        <= 4'(SWEEP_WIDTH - 1);
      sweep_bits_q <= run_sweeps;
      divisor_q    <= '0;
      lane_q       <= '0;
    end
    if (state_q == SCALE) begin
      bit_q        <= bit_q - 1'b1;
      sweep_bits_q <= sweep_bits_q << 1;
      divisor_q    <= (divisor_q << 1) + scale_term;
    end
    if (lane_finished && !last_lane)
      lane_q <= lane_q + 1'b1;
    if (state_q == PICK)
      scan_q <= '0;
    if (state_q == SCAN)
      scan_q <= scan_q + 1'b1;
    if (state_q == SCAN)
      entry_q <= '0;
    if (next_entry && !last_entry)
      entry_q <= entry_q + 1'b1;
    if ((state_q == WAIT) && div_done) begin
      push_lag  <= list_lag_q[entry_q];
      push_coef <= coef;
    end
  end

endmodule
