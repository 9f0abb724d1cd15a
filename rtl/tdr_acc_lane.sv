// ============================================================================
// tdr_acc_lane.sv
// Profile update and SRAM port control of one lane
// ============================================================================

module tdr_acc_lane
  import tdr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // Window sums from the partition
  input  logic                      win_valid,
  input  logic [LAG_WIDTH-1:0]      win_lag_base,
  input  logic [WIN_WIDTH-1:0]      win_sum,

  // Run context
  input  logic                      win_issue,
  input  logic                      win_first_sweep,
  input  logic                      run_aggr,
  output logic                      idle,

  // Deconvolution read of the self profile
  input  logic                      dcv_own,
  input  logic                      dcv_read,
  input  logic [RAM_ADDR_WIDTH-1:0] dcv_addr,

  // Ring read
  input  logic                      ring_read,
  input  logic                      ring_aggr,
  input  logic [RAM_ADDR_WIDTH-1:0] ring_addr,
  output logic                      ring_grant,

  // Self profile SRAM
  output logic                      self_ce,
  output logic                      self_we,
  output logic [RAM_ADDR_WIDTH-1:0] self_addr,
  input  logic [RAM_WIDTH-1:0]      self_rdata,
  output logic [RAM_WIDTH-1:0]      self_rdata_q,

  // Aggressor profile SRAM
  output logic                      aggr_ce,
  output logic                      aggr_we,
  output logic [RAM_ADDR_WIDTH-1:0] aggr_addr,
  input  logic [RAM_WIDTH-1:0]      aggr_rdata,
  output logic [RAM_WIDTH-1:0]      aggr_rdata_q,

  // Write data of both SRAMs
  output logic [RAM_WIDTH-1:0]      wdata
);

  localparam int  WORDS      = (LAGS_PER_CYCLE + 1) / 2;
  localparam bit  ODD        = (LAGS_PER_CYCLE % 2) == 1;
  localparam int  STEPS      = 2 * WORDS + 4;
  localparam int  STEP_WIDTH = 4;
  localparam int  PAD_WIDTH  = PROFILE_WIDTH - SUM_WIDTH;

  // --------------------------------------------------------------------------
  // Window capture
  // --------------------------------------------------------------------------

  logic                 expect_q;
  logic                 capture;
  logic                 window_clk;
  logic [WIN_WIDTH-1:0] sum_q;
  logic [LAG_WIDTH-1:0] base_q;
  logic                 write_only_q;

  assign capture = win_valid & expect_q;

  tdr_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    sum_q        <= win_sum;
    base_q       <= win_lag_base;
    write_only_q <= win_first_sweep;
  end

  // --------------------------------------------------------------------------
  // Read-modify-write schedule
  // --------------------------------------------------------------------------

  // Word i is read in step 2i and its old value is registered in step
  // 2i+1. The old word and the lag pair are selected into registers in
  // step 2i+2 or 2i+3, added in step 2i+4 and written in step 2i+5. Reads
  // fall on even steps and writes on odd steps, so the single port never
  // collides, and an update takes 2 x ceil(P/2) + 4 steps. The run's mode
  // does not change while an update runs, so it selects the SRAM directly.
  logic                  active_q;
  logic [STEP_WIDTH-1:0] step_q;
  logic                  read_step;
  logic                  write_step;
  logic [STEP_WIDTH-1:0] half_step;
  logic [STEP_WIDTH-1:0] prev_index;
  logic [STEP_WIDTH-1:0] word_index;
  logic [LAG_WIDTH-1:0]  word_addr;
  logic                  in_range;
  logic                  acc_access;
  logic                  acc_self;
  logic                  acc_aggr;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_q <= 1'b0;
      active_q <= 1'b0;
      step_q   <= '0;
    end else begin
      if (win_issue)
        expect_q <= 1'b1;
      else if (capture)
        expect_q <= 1'b0;
      if (capture) begin
        active_q <= 1'b1;
        step_q   <= '0;
      end else if (active_q) begin
        step_q <= step_q + 1'b1;
        if (step_q == STEP_WIDTH'(STEPS - 1))
          active_q <= 1'b0;
      end
    end
  end

  assign read_step  = active_q & ~step_q[0] & (step_q < STEP_WIDTH'(2 * WORDS));
  assign write_step = active_q & step_q[0] & (step_q >= STEP_WIDTH'(5));

  // Reads use word step/2, the selection word step/2 - 1 and the write
  // word step/2 - 2
  assign half_step  = step_q >> 1;
  assign prev_index = half_step - 1'b1;
  assign word_index = step_q[0] ? half_step - STEP_WIDTH'(2) : half_step;
  assign word_addr  = LAG_WIDTH'(base_q[LAG_WIDTH-1:1]) + LAG_WIDTH'(word_index);

  // Lags of 512 and above fall on words of 256 and above, never accessed
  assign in_range   = ~word_addr[LAG_WIDTH-1];
  assign acc_access = (read_step | write_step) & in_range;
  assign acc_self   = active_q & ~run_aggr;
  assign acc_aggr   = active_q & run_aggr;

  assign idle = ~expect_q & ~active_q & ~win_issue;

  // --------------------------------------------------------------------------
  // Lag pairs of each SRAM word
  // --------------------------------------------------------------------------

  logic [SUM_WIDTH-1:0] lag_sum [LAGS_PER_CYCLE];
  logic [SUM_WIDTH-1:0] pair_low [WORDS];
  logic [SUM_WIDTH-1:0] pair_high [WORDS];
  logic                 pair_low_used [WORDS];
  logic                 pair_high_used [WORDS];

  for (genvar j = 0; j < LAGS_PER_CYCLE; j++) begin : g_lag
    assign lag_sum[j] = sum_q[SUM_WIDTH*j +: SUM_WIDTH];
  end

  // Entry L sits at word L/2, even lags low. With an odd P the lag base
  // alternates in parity, and the halves outside the window keep their
  // old value.
  for (genvar i = 0; i < WORDS; i++) begin : g_pair
    if (!ODD) begin : g_even
      assign pair_low[i]       = lag_sum[2*i];
      assign pair_high[i]      = lag_sum[2*i+1];
      assign pair_low_used[i]  = 1'b1;
      assign pair_high_used[i] = 1'b1;
    end else begin : g_odd
      if (i == 0) begin : g_first
        assign pair_low[i]      = lag_sum[0];
        assign pair_low_used[i] = ~base_q[0];
      end else begin : g_rest
        assign pair_low[i]      = base_q[0] ? lag_sum[2*i-1] : lag_sum[2*i];
        assign pair_low_used[i] = 1'b1;
      end
      if (i == WORDS - 1) begin : g_last
        assign pair_high[i]      = lag_sum[2*i];
        assign pair_high_used[i] = base_q[0];
      end else begin : g_inner
        assign pair_high[i]      = base_q[0] ? lag_sum[2*i] : lag_sum[2*i+1];
        assign pair_high_used[i] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Selection
  // --------------------------------------------------------------------------

  logic [SUM_WIDTH-1:0] sum_low;
  logic [SUM_WIDTH-1:0] sum_high;
  logic                 use_low;
  logic                 use_high;

  always_comb begin
    sum_low  = '0;
    sum_high = '0;
    use_low  = 1'b0;
    use_high = 1'b0;
    for (int i = 0; i < WORDS; i++) begin
      if (prev_index == STEP_WIDTH'(i)) begin
        sum_low  = pair_low[i];
        sum_high = pair_high[i];
        use_low  = pair_low_used[i];
        use_high = pair_high_used[i];
      end
    end
  end

  // Loaded in every step of an update, used in the add step that follows.
  // The selection and add registers are clocked only while an update runs,
  // a few tens of cycles in each window: clocked in every cycle, they drew
  // about 0.9 mW of the top's power on the workload (specification, Clock
  // gates for power). Their first load that an add uses falls in step 2 and
  // their last in step STEPS - 2, both inside the update.
  logic                 update_clk;
  logic [RAM_WIDTH-1:0] old_q;
  logic [SUM_WIDTH-1:0] sum_low_q;
  logic [SUM_WIDTH-1:0] sum_high_q;
  logic                 use_low_q;
  logic                 use_high_q;

  tdr_clock_gate u_update_gate (
    .clk     (clk),
    .enable  (active_q),
    .scan_en (scan_en),
    .gclk    (update_clk)
  );

  always_ff @(posedge update_clk) begin
    old_q      <= run_aggr ? aggr_rdata_q : self_rdata_q;
    sum_low_q  <= sum_low;
    sum_high_q <= sum_high;
    use_low_q  <= use_low;
    use_high_q <= use_high;
  end

  // --------------------------------------------------------------------------
  // Add
  // --------------------------------------------------------------------------

  logic [PROFILE_WIDTH-1:0] old_low;
  logic [PROFILE_WIDTH-1:0] old_high;
  logic [PROFILE_WIDTH-1:0] add_low;
  logic [PROFILE_WIDTH-1:0] add_high;
  logic [PROFILE_WIDTH-1:0] new_low;
  logic [PROFILE_WIDTH-1:0] new_high;
  logic [RAM_WIDTH-1:0]     wdata_q;

  assign old_low  = old_q[PROFILE_WIDTH-1:0];
  assign old_high = old_q[RAM_WIDTH-1:PROFILE_WIDTH];
  assign add_low  = {{PAD_WIDTH{sum_low_q[SUM_WIDTH-1]}}, sum_low_q};
  assign add_high = {{PAD_WIDTH{sum_high_q[SUM_WIDTH-1]}}, sum_high_q};

  // The first sweep of a run writes the sum over whatever the SRAM held
  always_comb begin
    new_low  = old_low;
    new_high = old_high;
    if (use_low_q)
      new_low = write_only_q ? add_low : old_low + add_low;
    if (use_high_q)
      new_high = write_only_q ? add_high : old_high + add_high;
  end

  // Loaded in every step of an update, used only in the write step after the
  // add
  always_ff @(posedge update_clk) begin
    wdata_q <= {new_high, new_low};
  end

  assign wdata = wdata_q;

  // --------------------------------------------------------------------------
  // Port arbitration: accumulator, then deconvolution, then ring
  // --------------------------------------------------------------------------

  // The accumulator owns its SRAM for the whole update, idle steps
  // included, so a ring read sees an entry either before or after it.
  always_comb begin
    self_ce    = 1'b0;
    self_we    = 1'b0;
    self_addr  = word_addr[RAM_ADDR_WIDTH-1:0];
    aggr_ce    = 1'b0;
    aggr_we    = 1'b0;
    aggr_addr  = word_addr[RAM_ADDR_WIDTH-1:0];
    ring_grant = 1'b0;
    if (acc_self) begin
      self_ce = acc_access;
      self_we = write_step;
    end else if (dcv_own) begin
      self_ce   = dcv_read;
      self_addr = dcv_addr;
    end else if (ring_read && !ring_aggr) begin
      self_ce    = 1'b1;
      self_addr  = ring_addr;
      ring_grant = 1'b1;
    end
    if (acc_aggr) begin
      aggr_ce = acc_access;
      aggr_we = write_step;
    end else if (ring_read && ring_aggr) begin
      aggr_ce    = 1'b1;
      aggr_addr  = ring_addr;
      ring_grant = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Read data registers
  // --------------------------------------------------------------------------

  // Each SRAM output is registered in the cycle after a read and held until
  // the next read, so no arithmetic follows the macro's slow output directly.
  logic self_read_q;
  logic aggr_read_q;
  logic self_read_clk;
  logic aggr_read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      self_read_q <= 1'b0;
      aggr_read_q <= 1'b0;
    end else begin
      self_read_q <= self_ce & ~self_we;
      aggr_read_q <= aggr_ce & ~aggr_we;
    end
  end

  tdr_clock_gate u_self_read_gate (
    .clk     (clk),
    .enable  (self_read_q),
    .scan_en (scan_en),
    .gclk    (self_read_clk)
  );

  tdr_clock_gate u_aggr_read_gate (
    .clk     (clk),
    .enable  (aggr_read_q),
    .scan_en (scan_en),
    .gclk    (aggr_read_clk)
  );

  always_ff @(posedge self_read_clk) begin
    self_rdata_q <= self_rdata;
  end

  always_ff @(posedge aggr_read_clk) begin
    aggr_rdata_q <= aggr_rdata;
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

  // No profile word of 256 or more is ever addressed
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    (acc_self & self_ce) | (acc_aggr & aggr_ce) |-> word_addr < LAG_WIDTH'(RAM_WORDS));

  // A window ends at the earliest at the edge that closes the previous
  // update's last step, whose write no longer reads the captured sums, and
  // deconvolution never reads an SRAM that the accumulator is updating
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    capture |-> !active_q || step_q == STEP_WIDTH'(STEPS - 1));
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    dcv_own |-> !acc_self);

  // With an even P every lag base is even
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    active_q |-> ODD || !base_q[0]);

endmodule
