// ============================================================================
// sigtuna_tdr_tb.sv
// Self-checking testbench of the quad engine
// ============================================================================

`timescale 1ns / 1fs

module sigtuna_tdr_tb;

  import tdr_pkg::*;
  import tdr_bench_pkg::*;

  tdr_tb_if bench_if ();
  tdr_bench bench;

  // Design inputs
  // The design reads module copies of the inputs that the bench writes
  // through its virtual interface. In the simulator's coverage build a
  // continuous assignment whose only input is such a member is evaluated
  // once at time 0 and never again (the ring's outgoing hop count), so
  // every member is copied here whenever it changes.
  logic                  core_rst_n;
  logic                  rx_rst_n0;
  logic                  rx_rst_n1;
  logic                  rx_rst_n2;
  logic                  rx_rst_n3;
  logic [DEC_WIDTH-1:0]  lane0_dec;
  logic [DEC_WIDTH-1:0]  lane1_dec;
  logic [DEC_WIDTH-1:0]  lane2_dec;
  logic [DEC_WIDTH-1:0]  lane3_dec;
  logic [ERR_WIDTH-1:0]  lane0_err;
  logic [ERR_WIDTH-1:0]  lane1_err;
  logic [ERR_WIDTH-1:0]  lane2_err;
  logic [ERR_WIDTH-1:0]  lane3_err;
  logic                  lane0_flit;
  logic                  lane1_flit;
  logic                  lane2_flit;
  logic                  lane3_flit;
  logic                  lane0_valid;
  logic                  lane1_valid;
  logic                  lane2_valid;
  logic                  lane3_valid;
  logic                  seed0_ready;
  logic                  seed1_ready;
  logic                  seed2_ready;
  logic                  seed3_ready;
  logic                  ring_rst_n;
  logic [RING_WIDTH-1:0] ring_in;
  logic                  scan_en;
  logic [TOP_CHAINS-1:0] scan_in;

  initial begin : input_copy
    forever begin
      core_rst_n  = bench_if.core_rst_n;
      rx_rst_n0   = bench_if.rx_rst_n0;
      rx_rst_n1   = bench_if.rx_rst_n1;
      rx_rst_n2   = bench_if.rx_rst_n2;
      rx_rst_n3   = bench_if.rx_rst_n3;
      lane0_dec   = bench_if.lane0_dec;
      lane1_dec   = bench_if.lane1_dec;
      lane2_dec   = bench_if.lane2_dec;
      lane3_dec   = bench_if.lane3_dec;
      lane0_err   = bench_if.lane0_err;
      lane1_err   = bench_if.lane1_err;
      lane2_err   = bench_if.lane2_err;
      lane3_err   = bench_if.lane3_err;
      lane0_flit  = bench_if.lane0_flit;
      lane1_flit  = bench_if.lane1_flit;
      lane2_flit  = bench_if.lane2_flit;
      lane3_flit  = bench_if.lane3_flit;
      lane0_valid = bench_if.lane0_valid;
      lane1_valid = bench_if.lane1_valid;
      lane2_valid = bench_if.lane2_valid;
      lane3_valid = bench_if.lane3_valid;
      seed0_ready = bench_if.seed0_ready;
      seed1_ready = bench_if.seed1_ready;
      seed2_ready = bench_if.seed2_ready;
      seed3_ready = bench_if.seed3_ready;
      ring_rst_n  = bench_if.ring_rst_n;
      ring_in     = bench_if.ring_in;
      scan_en     = bench_if.scan_en;
      scan_in     = bench_if.scan_in;
      @(bench_if.core_rst_n, bench_if.rx_rst_n0, bench_if.rx_rst_n1, bench_if.rx_rst_n2, bench_if.rx_rst_n3,
        bench_if.lane0_dec, bench_if.lane1_dec, bench_if.lane2_dec, bench_if.lane3_dec,
        bench_if.lane0_err, bench_if.lane1_err, bench_if.lane2_err, bench_if.lane3_err,
        bench_if.lane0_flit, bench_if.lane1_flit, bench_if.lane2_flit, bench_if.lane3_flit,
        bench_if.lane0_valid, bench_if.lane1_valid, bench_if.lane2_valid, bench_if.lane3_valid,
        bench_if.seed0_ready, bench_if.seed1_ready, bench_if.seed2_ready, bench_if.seed3_ready,
        bench_if.ring_rst_n, bench_if.ring_in, bench_if.scan_en, bench_if.scan_in);
    end
  end

  sigtuna_tdr dut (
    .core_clk    (bench_if.core_clk),
    .core_rst_n  (core_rst_n),
    .rx_clk0     (bench_if.rx_clk0),
    .rx_rst_n0   (rx_rst_n0),
    .lane0_dec   (lane0_dec),
    .lane0_err   (lane0_err),
    .lane0_flit  (lane0_flit),
    .lane0_valid (lane0_valid),
    .rx_clk1     (bench_if.rx_clk1),
    .rx_rst_n1   (rx_rst_n1),
    .lane1_dec   (lane1_dec),
    .lane1_err   (lane1_err),
    .lane1_flit  (lane1_flit),
    .lane1_valid (lane1_valid),
    .rx_clk2     (bench_if.rx_clk2),
    .rx_rst_n2   (rx_rst_n2),
    .lane2_dec   (lane2_dec),
    .lane2_err   (lane2_err),
    .lane2_flit  (lane2_flit),
    .lane2_valid (lane2_valid),
    .rx_clk3     (bench_if.rx_clk3),
    .rx_rst_n3   (rx_rst_n3),
    .lane3_dec   (lane3_dec),
    .lane3_err   (lane3_err),
    .lane3_flit  (lane3_flit),
    .lane3_valid (lane3_valid),
    .seed0_valid (bench_if.seed0_valid),
    .seed0_ready (seed0_ready),
    .seed0_lag   (bench_if.seed0_lag),
    .seed0_coef  (bench_if.seed0_coef),
    .seed1_valid (bench_if.seed1_valid),
    .seed1_ready (seed1_ready),
    .seed1_lag   (bench_if.seed1_lag),
    .seed1_coef  (bench_if.seed1_coef),
    .seed2_valid (bench_if.seed2_valid),
    .seed2_ready (seed2_ready),
    .seed2_lag   (bench_if.seed2_lag),
    .seed2_coef  (bench_if.seed2_coef),
    .seed3_valid (bench_if.seed3_valid),
    .seed3_ready (seed3_ready),
    .seed3_lag   (bench_if.seed3_lag),
    .seed3_coef  (bench_if.seed3_coef),
    .ring_clk    (bench_if.ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_out    (bench_if.ring_out),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (bench_if.scan_out)
  );

  function automatic void set_rx_clk(int lane, logic value);
    case (lane)
      0:       bench_if.rx_clk0 = value;
      1:       bench_if.rx_clk1 = value;
      2:       bench_if.rx_clk2 = value;
      default: bench_if.rx_clk3 = value;
    endcase
  endfunction

  // Core and ring clocks
  initial begin : core_clock
    bench_if.core_clk = 1'b0;
    #(0.137);
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      bench_if.core_clk = ~bench_if.core_clk;
    end
  end

  initial begin : ring_clock
    bench_if.ring_clk = 1'b0;
    #(3.1);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      bench_if.ring_clk = ~bench_if.ring_clk;
    end
  end

  // Lane clocks, timed by the bench
  for (genvar k = 0; k < LANES; k++) begin : lane_clock
    initial begin
      real rise_ns;

      set_rx_clk(k, 1'b0);
      // Two loops, because the simulator may evaluate both operands of ||
      while (bench == null)
        #(1.0);
      while (!bench.stream_ready)
        #(1.0);
      rise_ns = bench.lane_start_ns(k);
      #(rise_ns - $realtime);
      forever begin
        set_rx_clk(k, 1'b1);
        rise_ns = bench.lane_edge(k);
        #(LANE_DRIVE_NS);
        bench.drive_word(k);
        #(bench.lane_fall_ns[k] - $realtime);
        set_rx_clk(k, 1'b0);
        #(rise_ns - $realtime);
      end
    end
  end

  // Tests
  initial begin : main
    bench = new(bench_if);
    bench.main();
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    bench.fail($sformatf("watchdog: the test did not finish within %0.0f ns", WATCHDOG_NS));
    bench.finish_bench();
  end

endmodule
