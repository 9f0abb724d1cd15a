// ============================================================================
// tdr_correlator.sv
// Error and reference decision correlation over a window
// ============================================================================

module tdr_correlator
  import tdr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // Word at stage 0, errors aligned with the reference
  input  logic                   word_valid,
  input  logic                   word_first,
  input  logic                   word_last,
  input  logic [LAG_WIDTH-1:0]   word_lag_base,
  input  logic                   word_aggr,
  input  logic [DEC_WIDTH-1:0]   word_ref,
  input  logic [ERR_WIDTH-1:0]   word_err,

  // Window sums
  output logic                   win_valid,
  output logic [LAG_WIDTH-1:0]   win_lag_base,
  output logic [WIN_WIDTH-1:0]   win_sum,

  // Scan
  input  logic                   scan_en
);

  // Same geometry as tdr_lag_select
  localparam int ALIGN_BITS   = (LAGS_PER_CYCLE % 8 == 0) ? 3 :
                                (LAGS_PER_CYCLE % 4 == 0) ? 2 :
                                (LAGS_PER_CYCLE % 2 == 0) ? 1 : 0;
  localparam int BASE_MAX     = (1 << LAG_WIDTH) - (1 << ALIGN_BITS);
  localparam int SPAN_LEN     = SYMBOLS + LAGS_PER_CYCLE - 1;
  localparam int HISTORY_BITS = 2 * (BASE_MAX + LAGS_PER_CYCLE - 1);
  localparam int AGGR_WORDS   = AGGR_OFFSET / SYMBOLS;
  localparam int PARTS        = 4;
  localparam int PART_SYMBOLS = SYMBOLS / PARTS;
  localparam int PART_WIDTH   = ERR_BITS + $clog2(PART_SYMBOLS);

  // --------------------------------------------------------------------------
  // Stage 0: history of counted words
  // --------------------------------------------------------------------------

  // The history holds the last BASE_MAX + P - 1 reference symbols, which the
  // largest lag of the last window reaches, and shifts on every word. The
  // aggressor delay holds the errors of the last three words of an
  // aggressor run, which alone reads it: it shifts on the words that carry
  // word_aggr and holds through self runs, where it drew about 1 mW of
  // each partition's power on the workload (specification, Clock gates for
  // power). An aggressor run's words carry word_aggr from its start, and
  // its first counted word follows 18 warm-up words, so the delay holds the
  // same three words there as when it shifted on every word.
  logic                                    word_clk;
  logic                                    aggr_clk;
  logic                                    group_clk;
  logic                                    sum_clk;
  logic [HISTORY_BITS-1:0]                 history;
  logic [AGGR_WORDS-1:0][ERR_WIDTH-1:0]    aggr_err;

  tdr_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (word_valid),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  tdr_clock_gate u_aggr_gate (
    .clk     (clk),
    .enable  (word_valid & word_aggr),
    .scan_en (scan_en),
    .gclk    (aggr_clk)
  );

  always_ff @(posedge word_clk) begin
    history <= {word_ref, history[HISTORY_BITS-1:DEC_WIDTH]};
  end

  always_ff @(posedge aggr_clk) begin
    aggr_err <= {aggr_err[AGGR_WORDS-2:0], word_err};
  end

  // --------------------------------------------------------------------------
  // Stage 0: lag span and error multiples
  // --------------------------------------------------------------------------

  logic [2*SPAN_LEN-1:0]              span;
  logic [ERR_WIDTH-1:0]               err_single;
  logic [SYMBOLS*PRODUCT_WIDTH-1:0]   err_triple;

  tdr_lag_select #(
    .ALIGN_BITS (ALIGN_BITS)
  ) u_select (
    .window   ({word_ref, history}),
    .lag_base (word_lag_base[LAG_WIDTH-1:ALIGN_BITS]),
    .span     (span)
  );

  assign err_single = word_aggr ? aggr_err[AGGR_WORDS-1] : word_err;

  always_comb begin
    for (int i = 0; i < SYMBOLS; i++) begin
      logic [PRODUCT_WIDTH-1:0] single;
      single = PRODUCT_WIDTH'($signed(err_single[ERR_BITS*i +: ERR_BITS]));
      err_triple[PRODUCT_WIDTH*i +: PRODUCT_WIDTH] = single + (single << 1);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 0: partial error sums
  // --------------------------------------------------------------------------

  // The word's error sum is split over stages 0 and 1 to keep both shallow.
  logic [PARTS-1:0][PART_WIDTH-1:0]   err_part;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      err_part[p] = '0;
      for (int i = p * PART_SYMBOLS; i < (p + 1) * PART_SYMBOLS; i++) begin
        err_part[p] = err_part[p] + PART_WIDTH'($signed(err_single[ERR_BITS*i +: ERR_BITS]));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1 registers
  // --------------------------------------------------------------------------

  // The lag pipeline's registers load only with a word: the stage 1
  // registers on the word's own gate, the group sums and three times the
  // error sum on valid[1], the word sums on valid[2]. A word that the
  // lockstep read skips, about one cycle in 17 during a sweep because the
  // core clock is faster than the lane clocks, then moves nothing through
  // the products and adder trees (specification, Clock gates for power).
  // Each stage's registers are read only by the next stage in the cycle
  // after they load, and the accumulators load on valid[3].
  logic [2*SPAN_LEN-1:0]              span_q;
  logic [ERR_WIDTH-1:0]               single_q;
  logic [SYMBOLS*PRODUCT_WIDTH-1:0]   triple_q;
  logic [PARTS-1:0][PART_WIDTH-1:0]   err_part_q;

  always_ff @(posedge word_clk) begin
    span_q     <= span;
    single_q   <= err_single;
    triple_q   <= err_triple;
    err_part_q <= err_part;
  end

  // --------------------------------------------------------------------------
  // Stage 1: three times the error sum, shared by the lag units
  // --------------------------------------------------------------------------

  logic [TREE_WIDTH-1:0] triple_sum;
  logic [TREE_WIDTH-1:0] triple_sum_q;

  always_comb begin
    triple_sum = '0;
    for (int p = 0; p < PARTS; p++) begin
      logic [TREE_WIDTH-1:0] part;
      part       = TREE_WIDTH'($signed(err_part_q[p]));
      triple_sum = triple_sum + part + (part << 1);
    end
  end

  always_ff @(posedge group_clk) begin
    triple_sum_q <= triple_sum;
  end

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  // Stages 1 to 3 follow the lag units: products and group sums, word sum,
  // accumulator.
  localparam int DEPTH = 3;

  logic [DEPTH:1]                  valid;
  logic [DEPTH:1]                  first;
  logic [DEPTH:1]                  last;
  logic [DEPTH:1][LAG_WIDTH-1:0]   lag_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[DEPTH-1:1], word_valid};
    end
  end

  always_ff @(posedge clk) begin
    first    <= {first[DEPTH-1:1], word_first};
    last     <= {last[DEPTH-1:1], word_last};
    lag_base <= {lag_base[DEPTH-1:1], word_lag_base};
  end

  tdr_clock_gate u_group_gate (
    .clk     (clk),
    .enable  (valid[1]),
    .scan_en (scan_en),
    .gclk    (group_clk)
  );

  tdr_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (valid[2]),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  // --------------------------------------------------------------------------
  // Lag units
  // --------------------------------------------------------------------------

  // The accumulators load on each lockstep word and the window sums at each
  // window end, through clock gates shared by all lag units.
  logic acc_clear;
  logic win_load;
  logic acc_clk;
  logic win_clk;

  assign acc_clear = first[DEPTH];
  assign win_load  = valid[DEPTH] & last[DEPTH];

  tdr_clock_gate u_acc_gate (
    .clk     (clk),
    .enable  (valid[DEPTH]),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  tdr_clock_gate u_win_gate (
    .clk     (clk),
    .enable  (win_load),
    .scan_en (scan_en),
    .gclk    (win_clk)
  );

  // Lag base + j pairs symbol i with span symbol i + P - 1 - j.
  for (genvar j = 0; j < LAGS_PER_CYCLE; j++) begin : g_lag
    tdr_lag_unit u_lag (
      .group_clk      (group_clk),
      .sum_clk        (sum_clk),
      .dec            (span_q[2*(LAGS_PER_CYCLE-1-j) +: DEC_WIDTH]),
      .err_single     (single_q),
      .err_triple     (triple_q),
      .err_sum_triple (triple_sum_q),
      .acc_clear      (acc_clear),
      .acc_clk        (acc_clk),
      .win_clk        (win_clk),
      .win_sum        (win_sum[SUM_WIDTH*j +: SUM_WIDTH])
    );
  end

  // --------------------------------------------------------------------------
  // Window outputs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= win_load;
    end
  end

  always_ff @(posedge win_clk) begin
    win_lag_base <= lag_base[DEPTH];
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The checks hold from the first reset on, because gate-level runs start
  // from random register values. The flag has no load, so synthesis drops it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  a_lag_base_step : assert property (@(posedge clk) disable iff (rst || !checks_on)
    word_valid |-> (32'(word_lag_base) % LAGS_PER_CYCLE) == 0);

  // The aggressor delay's gate relies on every window of an aggressor run
  // starting after at least three words of that run: words in a row that
  // carry word_aggr, counted up to three.
  logic [1:0] aggr_words_q = '0;

  always_ff @(posedge clk) begin
    if (word_valid)
      aggr_words_q <= !word_aggr ? 2'd0 : (aggr_words_q == 2'd3) ? 2'd3 : aggr_words_q + 2'd1;
  end

  a_aggr_delay_filled : assert property (@(posedge clk) disable iff (rst || !checks_on)
    word_valid && word_aggr && word_first |-> aggr_words_q == 2'd3);

endmodule
