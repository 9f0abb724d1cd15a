// ============================================================================
// tdr_bench_pkg.sv
// Stimulus, checks and tests of the quad engine
// ============================================================================

`timescale 1ns / 1fs

package tdr_bench_pkg;

  import tdr_pkg::*;
  import tdr_model_pkg::*;
  import tdr_channel_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Ring registers
  localparam logic [7:0] REG_ID         = 8'h00;
  localparam logic [7:0] REG_CTRL       = 8'h01;
  localparam logic [7:0] REG_RUN        = 8'h02;
  localparam logic [7:0] REG_AGGR_SEL   = 8'h03;
  localparam logic [7:0] REG_DECONV     = 8'h04;
  localparam logic [7:0] REG_MAIN_AMP   = 8'h05;
  localparam logic [7:0] REG_STATUS     = 8'h08;
  localparam logic [7:0] REG_STATUS_CLR = 8'h09;
  localparam logic [7:0] REG_PROF_REQ   = 8'h0C;
  localparam logic [7:0] REG_PROF_DATA  = 8'h0D;
  localparam logic [7:0] REG_PROF_STAT  = 8'h0E;

  // Ring status bytes
  localparam logic [7:0] RING_NONE      = 8'h00;
  localparam logic [7:0] RING_DONE      = 8'h01;
  localparam logic [7:0] RING_BAD       = 8'h02;
  localparam logic [7:0] RING_REFUSED   = 8'h04;

  // Clocks
  localparam real CORE_PERIOD_NS = 0.941;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real WATCHDOG_NS    = 2.0e6;
  localparam real LANE_NOMINAL_NS = 1.0;
  localparam real LANE_DRIVE_NS  = 0.25;
  localparam real LANE_START_NS  = 10.0;
  localparam real PPM_FAST       = 300.0;
  localparam real PPM_SLOW       = -5300.0;

  // Minimum reset lengths
  localparam real CORE_RESET_NS  = 40.0;
  localparam real LANE_RESET_NS  = 16.0;
  localparam real RING_RESET_NS  = 40.0;

  // Outputs are reset synchronously: seedK_valid falls within three core
  // cycles of core_rst_n falling, and ring_out is 0x00 from the first ring
  // edge of a ring reset.
  localparam int SEED_RESET_CYCLES = 3;
  localparam int RING_RESET_EDGES  = 1;
  localparam int RING_IDLE_BYTES  = 7;

  // Resets start this far off any bench edge
  localparam real RESET_SKEW_NS   = 0.0371;

  // Core resets over waiting seeds
  localparam int  SEED_RESET_TRIALS = 6;
  localparam real SEED_RESET_LOW_NS = 60.0;
  localparam real EDGE_CLEAR_NS     = 0.002;

  // DECONV at 0 and MAIN_AMP 0x40 at WIN_LOG2 4 and SWEEPS 1 queue four
  // seeds a lane, each coefficient equal to its profile entry
  localparam int  LIST_MAIN_AMP     = 16'h0040;

  // Streams. Those of the short runs repeat every 16 words, so that a window
  // of 16 words or more holds whole periods and its sums do not depend on the
  // word at which the run starts. The workload's stream does not repeat
  // within its sweep.
  localparam int SHORT_WORDS     = 16;
  localparam int WORKLOAD_WORDS  = MAX_WORDS;
  localparam int WORKLOAD_LOG2   = 10;
  localparam int REFLECT_WORDS   = 64;
  localparam int REFLECT_LOG2    = 6;

  // Sparse markers of the reset-release checks. The stream does not repeat
  // within the search around a marker. Markers 106 words apart keep START
  // ahead of the next marker after a core reset, and step their phase
  // against the core clock by 0.39 of a core period.
  localparam int SPARSE_WORDS    = 1024;
  localparam int SPARSE_SPACING  = 106;

  // A window starts no earlier than the 18th lockstep word after alignment
  localparam int WARM_WORDS      = 18;

  // Register values after a ring reset
  localparam logic [31:0] RESET_CTRL     = 32'h0000_0000;
  localparam logic [31:0] RESET_RUN      = 32'h000A_0001;
  localparam logic [31:0] RESET_AGGR_SEL = 32'h0000_0039;
  localparam logic [31:0] RESET_DECONV   = 32'h0100_0003;
  localparam logic [31:0] RESET_MAIN_AMP = 32'h0000_0140;

  // Run abort
  localparam logic [31:0] CTRL_START        = 32'h0000_0001;
  localparam logic [31:0] CTRL_ABORT        = 32'h0000_0004;
  localparam int          FRAME_BYTES       = 7;
  localparam int          COMMAND_EDGES     = 3;
  localparam int          POP_EDGES         = 3;
  localparam real         ABORT_STATUS_NS   = 119.85;
  localparam int          ABORT_WORDS       = 1024;
  localparam real         EDGE_MARGIN_NS    = 0.03;

  // ==========================================================================
  // Bench
  // ==========================================================================

  class tdr_bench;

    virtual tdr_tb_if vif;

    // ========================================================================
    // Bench state
    // ========================================================================

    string      test_name;
    string      abort_group;
    bit         verbose;
    bit         finished = 1'b0;
    int         bench_seed;
    real        period_arg_ns;
    int         failures;
    tdr_random  bench_random;
    tdr_channel channel;
    tdr_model   stream;
    bit         stream_ready = 1'b0;

    // Lane timing, phases in lane words
    real        ppm_now;
    real        ppm_target;
    real        ppm_slope;
    real        lane_phase        [LANES];
    real        lane_phase_target [LANES];
    real        lane_slew;
    longint     lane_word         [LANES];
    int         lane_pause        [LANES];
    longint     drop_first        [LANES];
    longint     drop_end          [LANES];
    int         marker_spacing;
    real        lane0_edge_ns     [];
    real        lane_rise_ns      [LANES];
    real        lane_fall_ns      [LANES];
    real        core_edge_ns;

    // Seed ports
    int         ready_mode        [LANES];
    tdr_seed_t  expected_seeds    [LANES][$];
    tdr_seed_t  received_seeds    [LANES][$];
    bit         expect_dropped    [LANES];
    bit         seed_checks_on;
    int         core_low_edges;
    real        core_fall_ns;
    real        core_fall_watch_ns;

    // Ring
    typedef struct {
      logic [7:0] value;
      bit         start;
    } ring_byte_t;

    typedef struct {
      logic [7:0] data [7];
    } ring_frame_t;

    typedef struct {
      bit          read;
      logic [5:0]  hop;
      logic [7:0]  address;
      logic [31:0] data;
    } ring_request_t;

    ring_byte_t  ring_tx        [$];
    ring_frame_t ring_responses [$];
    logic [7:0]  ring_sent       [64];
    bit          ring_sent_start [64];
    int          ring_cycle;
    bit          ring_checks_on;
    int          ring_low_edges;
    int          ring_quiet;
    bit          ring_collecting;
    int          ring_index;
    ring_frame_t ring_partial;
    int          config_writes;
    bit          ring_owned = 1'b0;
    real         ring_edge_ns;
    real         push_at_ns = -1.0;
    real         ring_push_ns;

    // Runs
    int         runs_done;
    int         prof_gap_cycles;

    typedef struct {
      bit busy;
      bit aligned;
      bit aborted;
      int overflow;
      int dropped;
      int runs;
    } status_t;

    // ========================================================================
    // Reporting
    // ========================================================================

    function void fail(string message);
      if (finished)
        return;
      failures++;
      if (failures <= 60)
        $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    endfunction

    function void note(string message);
      $display("[%0.3f ns] %s", $realtime, message);
    endfunction

    // The verdict is the last line, so the calling process stops here
    task finish_bench();
      int leftover = 0;
      for (int lane = 0; lane < LANES; lane++)
        leftover += received_seeds[lane].size();
      if (leftover != 0)
        fail($sformatf("%0d seeds arrived that no run produced", leftover));
      finished = 1'b1;
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d checks failed in test %s", failures, test_name);
      $finish;
      forever
        #(1000.0);
    endtask

    // ========================================================================
    // Port access
    // ========================================================================

    function new(virtual tdr_tb_if bench_if);
      vif = bench_if;
    endfunction

    function void set_rx_rst_n(int lane, logic value);
      case (lane)
        0:       vif.rx_rst_n0 = value;
        1:       vif.rx_rst_n1 = value;
        2:       vif.rx_rst_n2 = value;
        default: vif.rx_rst_n3 = value;
      endcase
    endfunction

    function void set_lane(int lane, logic [DEC_WIDTH-1:0] dec, logic [ERR_WIDTH-1:0] err, logic flit, logic valid);
      case (lane)
        0: begin
          vif.lane0_dec   = dec;
          vif.lane0_err   = err;
          vif.lane0_flit  = flit;
          vif.lane0_valid = valid;
        end
        1: begin
          vif.lane1_dec   = dec;
          vif.lane1_err   = err;
          vif.lane1_flit  = flit;
          vif.lane1_valid = valid;
        end
        2: begin
          vif.lane2_dec   = dec;
          vif.lane2_err   = err;
          vif.lane2_flit  = flit;
          vif.lane2_valid = valid;
        end
        default: begin
          vif.lane3_dec   = dec;
          vif.lane3_err   = err;
          vif.lane3_flit  = flit;
          vif.lane3_valid = valid;
        end
      endcase
    endfunction

    function void set_seed_ready(int lane, logic value);
      case (lane)
        0:       vif.seed0_ready = value;
        1:       vif.seed1_ready = value;
        2:       vif.seed2_ready = value;
        default: vif.seed3_ready = value;
      endcase
    endfunction

    function logic seed_valid_of(int lane);
      case (lane)
        0:       return vif.seed0_valid;
        1:       return vif.seed1_valid;
        2:       return vif.seed2_valid;
        default: return vif.seed3_valid;
      endcase
    endfunction

    function logic seed_ready_of(int lane);
      case (lane)
        0:       return vif.seed0_ready;
        1:       return vif.seed1_ready;
        2:       return vif.seed2_ready;
        default: return vif.seed3_ready;
      endcase
    endfunction

    function logic [LAG_WIDTH-1:0] seed_lag_of(int lane);
      case (lane)
        0:       return vif.seed0_lag;
        1:       return vif.seed1_lag;
        2:       return vif.seed2_lag;
        default: return vif.seed3_lag;
      endcase
    endfunction

    function logic [COEF_WIDTH-1:0] seed_coef_of(int lane);
      case (lane)
        0:       return vif.seed0_coef;
        1:       return vif.seed1_coef;
        2:       return vif.seed2_coef;
        default: return vif.seed3_coef;
      endcase
    endfunction

    // ========================================================================
    // Lane receivers
    // ========================================================================

    // Word n of every lane comes from one transmitter word counter. Lane K
    // captures it (n + phase K) word periods after the lanes start, so a phase
    // difference is a real time offset, and crosstalk couples by that offset.
    function void drive_word(int lane);
      longint word = lane_word[lane];

      if (lane_pause[lane] > 0) begin
        lane_pause[lane]--;
        set_lane(lane, ~stream.get_dec(lane, word), ~stream.get_err(lane, word), 1'b1, 1'b0);
      end else if (word >= drop_first[lane] && word < drop_end[lane]) begin
        set_lane(lane, ~stream.get_dec(lane, word), ~stream.get_err(lane, word), (word % marker_spacing) != 0, 1'b0);
      end else begin
        set_lane(lane, stream.get_dec(lane, word), stream.get_err(lane, word), (word % marker_spacing) == 0, 1'b1);
      end
    endfunction

    // The rising edges of the lane clocks are made by the bench top, which
    // calls lane_edge at each one and drive_word just after it. A class must
    // not drive a clock through a virtual interface, because Verilator does
    // not then wake a latch, such as a clock gate's, that the clock feeds.
    // Edge times accumulate in real numbers, so that the average period is
    // exact at any time precision.
    function real lane_start_ns(int lane);
      lane_rise_ns[lane] = LANE_START_NS + lane_phase[lane] * LANE_NOMINAL_NS;
      return lane_rise_ns[lane];
    endfunction

    // Returns the time of the lane's next rising edge
    function real lane_edge(int lane);
      real period;
      real step;

      if (lane == 0 && lane_word[0] < lane0_edge_ns.size())
        lane0_edge_ns[lane_word[0]] = $realtime;
      lane_word[lane]++;

      // Spread-spectrum ramp, driven from lane 0
      if (lane == 0) begin
        if (ppm_now < ppm_target)
          ppm_now = (ppm_now + ppm_slope > ppm_target) ? ppm_target : ppm_now + ppm_slope;
        else if (ppm_now > ppm_target)
          ppm_now = (ppm_now - ppm_slope < ppm_target) ? ppm_target : ppm_now - ppm_slope;
      end

      // Phase wander toward the lane's target
      step = lane_phase_target[lane] - lane_phase[lane];
      if (step > lane_slew)
        step = lane_slew;
      else if (step < -lane_slew)
        step = -lane_slew;
      lane_phase[lane] += step;
      period = LANE_NOMINAL_NS / (1.0 + ppm_now * 1.0e-6);

      lane_fall_ns[lane]  = lane_rise_ns[lane] + period / 2.0;
      lane_rise_ns[lane] += period * (1.0 + step);
      return lane_rise_ns[lane];
    endfunction

    // ========================================================================
    // Seed ports
    // ========================================================================

    task seed_ports();
      tdr_random             random    [LANES];
      bit                    held      [LANES];
      logic [LAG_WIDTH-1:0]  held_lag  [LANES];
      logic [COEF_WIDTH-1:0] held_coef [LANES];
      logic                  valid;
      logic                  ready;
      tdr_seed_t             seed;

      for (int lane = 0; lane < LANES; lane++) begin
        random[lane]    = new(64'd977 + lane);
        held[lane]      = 1'b0;
        held_lag[lane]  = '0;
        held_coef[lane] = '0;
        set_seed_ready(lane, 1'b0);
      end

      forever begin
        @(posedge vif.core_clk);
        if (vif.core_rst_n !== 1'b1 && core_low_edges == 0)
          core_fall_ns = core_fall_watch_ns;
        core_low_edges = (vif.core_rst_n === 1'b1) ? 0 : core_low_edges + 1;
        for (int lane = 0; lane < LANES; lane++) begin
          if (!seed_checks_on)
            continue;
          valid = seed_valid_of(lane);
          ready = seed_ready_of(lane);
          if (valid !== 1'b0 && valid !== 1'b1)
            fail($sformatf("seed%0d_valid is unknown", lane));
          // The value seen at an edge held until that edge, so every edge
          // past the bound must see 0
          if (vif.core_rst_n !== 1'b1 && valid !== 1'b0 &&
              $realtime - core_fall_ns > SEED_RESET_CYCLES * CORE_PERIOD_NS)
            fail($sformatf("seed%0d_valid is still 1 at core edge %0d of a core reset, %0.3f ns after core_rst_n fell",
                           lane, core_low_edges, $realtime - core_fall_ns));

          // A stalled seed holds
          if (held[lane] && core_low_edges == 0) begin
            if (valid !== 1'b1)
              fail($sformatf("seed%0d_valid fell before its transfer", lane));
            else if (seed_lag_of(lane) !== held_lag[lane] || seed_coef_of(lane) !== held_coef[lane])
              fail($sformatf("seed%0d changed before its transfer: lag %0d coef %0d to lag %0d coef %0d", lane,
                             held_lag[lane], $signed(held_coef[lane]), seed_lag_of(lane), $signed(seed_coef_of(lane))));
          end

          if (valid === 1'b1 && ready === 1'b1) begin
            // A seed is kept as integers, which would read unknown bits as 0
            if ($isunknown({seed_lag_of(lane), seed_coef_of(lane)}))
              fail($sformatf("seed%0d transferred with unknown bits: lag %b coef %b", lane,
                             seed_lag_of(lane), seed_coef_of(lane)));
            seed.lag  = int'(seed_lag_of(lane));
            seed.coef = int'($signed(seed_coef_of(lane)));
            received_seeds[lane].push_back(seed);
          end
          held[lane]      = valid === 1'b1 && ready !== 1'b1 && core_low_edges == 0;
          held_lag[lane]  = seed_lag_of(lane);
          held_coef[lane] = seed_coef_of(lane);
        end

        #(0.1);
        for (int lane = 0; lane < LANES; lane++)
          case (ready_mode[lane])
            0:       set_seed_ready(lane, 1'b1);
            1:       set_seed_ready(lane, random[lane].below(3) != 0);
            default: set_seed_ready(lane, 1'b0);
          endcase
      end
    endtask

    task core_reset_watch();
      forever begin
        @(negedge vif.core_rst_n);
        core_fall_watch_ns = $realtime;
      end
    endtask

    // ========================================================================
    // Ring master
    // ========================================================================

    // ring_sent[c] is the byte that the block samples at ring edge c. A byte
    // sampled at edge c must come back on ring_out sampled at edge c + 1.
    function void ring_observe(logic [7:0] observed);
      int previous = (ring_cycle - 1) & 63;

      if (vif.ring_rst_n !== 1'b1) begin
        ring_low_edges++;
        ring_collecting = 1'b0;
        ring_quiet      = RING_IDLE_BYTES;
        if (ring_checks_on && ring_low_edges > RING_RESET_EDGES && observed !== 8'h00)
          fail($sformatf("ring_out is %02h during a ring reset", observed));
        return;
      end
      ring_low_edges = 0;
      if (!ring_checks_on)
        return;

      if (ring_quiet > 0) begin
        ring_quiet--;
        if (observed !== 8'h00 && observed !== ring_sent[previous])
          fail($sformatf("ring_out is %02h just after a ring reset", observed));
        return;
      end

      if (!ring_collecting) begin
        if (observed[7] !== 1'b0 && observed[7] !== 1'b1) begin
          fail("ring_out is unknown");
        end else if (observed[7]) begin
          if (!ring_sent_start[previous])
            fail($sformatf("ring_out starts a frame (%02h) that no request started one cycle earlier", observed));
          ring_collecting      = 1'b1;
          ring_index           = 1;
          ring_partial.data[0] = observed;
        end else if (observed !== ring_sent[previous]) begin
          fail($sformatf("idle byte %02h came back as %02h", ring_sent[previous], observed));
        end
      end else begin
        ring_partial.data[ring_index] = observed;
        ring_index++;
        if (ring_index == 7) begin
          ring_responses.push_back(ring_partial);
          ring_collecting = 1'b0;
        end
      end
    endfunction

    task ring_master();
      ring_byte_t item;
      int         next;

      vif.ring_in     = 8'h00;
      ring_cycle      = 0;
      ring_collecting = 1'b0;
      ring_index      = 0;
      ring_low_edges  = 0;
      ring_quiet      = RING_IDLE_BYTES;
      for (int i = 0; i < 64; i++) begin
        ring_sent[i]       = 8'h00;
        ring_sent_start[i] = 1'b0;
      end

      forever begin
        @(posedge vif.ring_clk);
        ring_cycle++;
        ring_edge_ns = $realtime;
        ring_observe(vif.ring_out);
        #(1.0);
        next = (ring_cycle + 1) & 63;
        if (ring_tx.size() > 0) begin
          item = ring_tx.pop_front();
        end else begin
          item.value = 8'(bench_random.below(128));
          item.start = 1'b0;
        end
        vif.ring_in           = item.value;
        ring_sent[next]       = item.value;
        ring_sent_start[next] = item.start;
      end
    endtask

    function void ring_push_frame(ring_request_t request);
      ring_byte_t item;

      item.start = 1'b1;
      item.value = {1'b1, request.read, request.hop};
      ring_tx.push_back(item);
      item.start = 1'b0;
      item.value = request.address;
      ring_tx.push_back(item);
      for (int i = 3; i >= 0; i--) begin
        item.value = request.data[8*i +: 8];
        ring_tx.push_back(item);
      end
      item.value = 8'h00;
      ring_tx.push_back(item);
    endfunction

    task ring_wait_ready();
      while (vif.ring_rst_n !== 1'b1 || ring_quiet > 0 || !ring_checks_on)
        @(posedge vif.ring_clk);
    endtask

    // Frames go out back to back, and each answer is checked against its request
    task ring_batch(input ring_request_t requests [$], output logic [31:0] values [$],
                              output logic [7:0] statuses [$]);
      ring_frame_t response;
      int          waited;
      logic [5:0]  hop;

      values.delete();
      statuses.delete();
      while (ring_owned)
        @(posedge vif.ring_clk);
      ring_owned = 1'b1;
      ring_wait_ready();
      ring_responses.delete();

      // A frame pushed at ring edge E sends its header at E + 1 cycle
      if (push_at_ns >= 0.0) begin
        while ($realtime < push_at_ns - 0.5 * RING_PERIOD_NS)
          @(posedge vif.ring_clk);
        if ($realtime > push_at_ns + 0.5)
          fail($sformatf("ring frame for %02h pushed at %0.3f ns, planned for %0.3f ns", requests[0].address,
                         $realtime, push_at_ns));
        push_at_ns = -1.0;
      end
      ring_push_ns = $realtime;
      foreach (requests[i])
        ring_push_frame(requests[i]);

      foreach (requests[i]) begin
        waited = 0;
        while (ring_responses.size() == 0 && waited < 8 * requests.size() + 16) begin
          @(posedge vif.ring_clk);
          waited++;
        end
        if (ring_responses.size() == 0) begin
          fail($sformatf("no answer on ring_out to the frame for address %02h", requests[i].address));
          values.push_back('x);
          statuses.push_back('x);
          continue;
        end
        response = ring_responses.pop_front();

        hop = (requests[i].hop == 0) ? 6'd63 : requests[i].hop - 6'd1;
        if (response.data[0] !== {1'b1, requests[i].read, hop})
          fail($sformatf("header came back as %02h for %02h", response.data[0],
                         {1'b1, requests[i].read, requests[i].hop}));
        if (response.data[1] !== requests[i].address)
          fail($sformatf("address %02h came back as %02h", requests[i].address, response.data[1]));
        if (!requests[i].read || requests[i].hop != 0)
          for (int b = 0; b < 4; b++)
            if (response.data[2+b] !== requests[i].data[8*(3-b) +: 8])
              fail($sformatf("data byte %0d of a frame to %02h was changed", b, requests[i].address));
        if (requests[i].hop != 0 && response.data[6] !== RING_NONE)
          fail($sformatf("a forwarded frame came back with status %02h", response.data[6]));
        values.push_back({response.data[2], response.data[3], response.data[4], response.data[5]});
        statuses.push_back(response.data[6]);
      end
      ring_owned = 1'b0;
    endtask

    function ring_request_t request(bit read, logic [7:0] address, logic [31:0] data = '0);
      ring_request_t r;
      r.read    = read;
      r.hop     = 6'd0;
      r.address = address;
      r.data    = data;
      return r;
    endfunction

    function bit rw_register(logic [7:0] address);
      return address inside {REG_CTRL, REG_RUN, REG_AGGR_SEL, REG_DECONV, REG_MAIN_AMP};
    endfunction

    task reg_write(logic [7:0] address, logic [31:0] data, logic [7:0] expected = RING_DONE);
      ring_request_t requests [$];
      logic [31:0]   values   [$];
      logic [7:0]    statuses [$];

      requests.push_back(request(1'b0, address, data));
      ring_batch(requests, values, statuses);
      if (statuses[0] !== expected)
        fail($sformatf("write of %08h to %02h got status %02h, expected %02h", data, address, statuses[0], expected));
      if (statuses[0] === RING_DONE && rw_register(address))
        config_writes++;
    endtask

    task reg_read(input logic [7:0] address, output logic [31:0] value,
                            input logic [7:0] expected = RING_DONE);
      ring_request_t requests [$];
      logic [31:0]   values   [$];
      logic [7:0]    statuses [$];

      requests.push_back(request(1'b1, address));
      ring_batch(requests, values, statuses);
      if (statuses[0] !== expected)
        fail($sformatf("read of %02h got status %02h, expected %02h", address, statuses[0], expected));
      value = values[0];
    endtask

    task reg_expect(logic [7:0] address, logic [31:0] expected, string label);
      logic [31:0] value;
      reg_read(address, value);
      if (value !== expected)
        fail($sformatf("%s: register %02h reads %08h, expected %08h", label, address, value, expected));
    endtask

    task read_status(output status_t status);
      logic [31:0] value;
      reg_read(REG_STATUS, value);
      status.busy     = value[0];
      status.aligned  = value[1];
      status.aborted  = value[2];
      status.overflow = int'(value[7:4]);
      status.dropped  = int'(value[11:8]);
      status.runs     = int'(value[31:16]);
      if (verbose)
        note($sformatf("STATUS %08h", value));
    endtask

    // ========================================================================
    // Profile reads
    // ========================================================================

    function logic [31:0] prof_request(int lane, bit aggr, int entry);
      return {20'b0, 2'(lane), aggr, 9'(entry)};
    endfunction

    // A read is requested, PROF_STAT is polled until it is no longer pending,
    // and PROF_DATA is read in the same burst, where it counts only if the
    // poll before it found DONE.
    task prof_read(input int lane, input bit aggr, input int entry, output int value,
                             output bit error);
      ring_request_t requests [$];
      logic [31:0]   values   [$];
      logic [7:0]    statuses [$];
      logic [31:0]   stat;
      bit            ended;

      requests.push_back(request(1'b0, REG_PROF_REQ, prof_request(lane, aggr, entry)));
      ring_batch(requests, values, statuses);
      if (statuses[0] !== RING_DONE) begin
        fail($sformatf("profile request lane %0d aggr %0d entry %0d got status %02h", lane, aggr, entry, statuses[0]));
        value = 0;
        error = 1'b1;
        return;
      end
      repeat (prof_gap_cycles)
        @(posedge vif.ring_clk);

      ended = 1'b0;
      for (int poll = 0; poll < 200 && !ended; poll++) begin
        requests.delete();
        requests.push_back(request(1'b1, REG_PROF_STAT));
        requests.push_back(request(1'b1, REG_PROF_DATA));
        ring_batch(requests, values, statuses);
        stat = values[0];
        if (statuses[0] !== RING_DONE || statuses[1] !== RING_DONE)
          fail("PROF_STAT or PROF_DATA read not done");
        if (stat[0] === 1'b0) begin
          ended    = 1'b1;
          error    = stat[2];
          value    = int'(values[1]);
          if (!stat[1] && !stat[2])
            fail($sformatf("profile read lane %0d entry %0d ended with neither DONE nor ERROR", lane, entry));
        end
      end
      if (!ended) begin
        fail($sformatf("profile read lane %0d aggr %0d entry %0d stays pending", lane, aggr, entry));
        error = 1'b1;
        value = 0;
      end
    endtask

    // Sampled entries of one profile against the model
    task check_entries(string label, tdr_run_t run, longint first_word, int lane, int entries [$],
                                 output int read_back [$]);
      int value;
      int expected;
      bit error;
      int ref_lane;

      ref_lane = run.aggr ? run.aggr_sel[lane] : lane;
      read_back.delete();
      foreach (entries[i]) begin
        prof_read(lane, run.aggr, entries[i], value, error);
        expected = stream.profile_entry(lane, ref_lane, run.aggr, first_word, run.sweeps, run.win_log2, entries[i]);
        if (error)
          fail($sformatf("%s: lane %0d %s entry %0d read ended with ERROR", label, lane,
                         profile_name(run.aggr), entries[i]));
        else if (value != expected)
          fail($sformatf("%s: lane %0d %s entry %0d (lag %0d) is %0d, model %0d", label, lane,
                         profile_name(run.aggr), entries[i], entry_lag(run.aggr, entries[i]), value, expected));
        read_back.push_back(value);
      end
    endtask

    function string profile_name(bit aggr);
      if (aggr)
        return "aggressor";
      return "self";
    endfunction

    function void add_entry(ref int entries [$], input int entry);
      if (entry < 0 || entry >= LAGS)
        return;
      foreach (entries[i])
        if (entries[i] == entry)
          return;
      entries.push_back(entry);
    endfunction

    // Fixed corners, the channel's own lags and a few random entries
    function void sample_entries(input bit aggr, input int lane, input int random_count, output int entries [$]);
      entries.delete();
      add_entry(entries, 0);
      add_entry(entries, LAGS - 1);
      if (!aggr) begin
        add_entry(entries, 4);
        foreach (channel.reflections[r])
          if (channel.reflections[r].lane < 0 || channel.reflections[r].lane == lane)
            add_entry(entries, channel.reflections[r].lag);
      end else begin
        add_entry(entries, AGGR_OFFSET);
        foreach (channel.couplings[c])
          if (channel.couplings[c].victim == lane)
            add_entry(entries, AGGR_OFFSET - channel.couplings[c].offset);
      end
      for (int i = 0; i < random_count; i++)
        add_entry(entries, bench_random.below(LAGS));
    endfunction

    task check_profiles(string label, tdr_run_t run, int random_count);
      int entries   [$];
      int read_back [$];
      for (int lane = 0; lane < LANES; lane++) begin
        sample_entries(run.aggr, lane, random_count, entries);
        check_entries(label, run, 0, lane, entries, read_back);
      end
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    function tdr_run_t short_run(bit aggr, int sweeps);
      tdr_run_t run;
      run.aggr      = aggr;
      run.sweeps    = sweeps;
      run.win_log2  = 4;
      for (int lane = 0; lane < LANES; lane++)
        run.aggr_sel[lane] = (lane + 1) % LANES;
      run.strip     = 3;
      run.threshold = 16'h0100;
      run.main_amp  = 16'h0140;
      return run;
    endfunction

    function logic [31:0] run_register(tdr_run_t run);
      return {12'b0, 4'(run.win_log2), 5'b0, 11'(run.sweeps)};
    endfunction

    function logic [31:0] aggr_sel_register(tdr_run_t run);
      logic [31:0] value = '0;
      for (int lane = 0; lane < LANES; lane++)
        value[2*lane +: 2] = 2'(run.aggr_sel[lane]);
      return value;
    endfunction

    function logic [31:0] deconv_register(tdr_run_t run);
      return {16'(run.threshold), 12'b0, 4'(run.strip)};
    endfunction

    task configure(tdr_run_t run);
      reg_write(REG_RUN, run_register(run));
      reg_write(REG_AGGR_SEL, aggr_sel_register(run));
      reg_write(REG_DECONV, deconv_register(run));
      reg_write(REG_MAIN_AMP, 32'(run.main_amp));
    endtask

    // Expected seeds are queued when the run starts. A lane whose receiver is
    // held and still has seeds waiting has no four free entries, so it is
    // skipped.
    task queue_seeds(tdr_run_t run, longint first_word);
      tdr_seed_t seeds [$];
      if (run.aggr)
        return;
      for (int lane = 0; lane < LANES; lane++) begin
        if (ready_mode[lane] == 2 && (expected_seeds[lane].size() - received_seeds[lane].size()) > 0) begin
          expect_dropped[lane] = 1'b1;
          continue;
        end
        stream.run_seeds(lane, run, first_word, seeds);
        foreach (seeds[i])
          expected_seeds[lane].push_back(seeds[i]);
      end
    endtask

    task start_run(tdr_run_t run, bit write_config = 1'b1);
      if (write_config)
        configure(run);
      queue_seeds(run, 0);
      reg_write(REG_CTRL, {30'b0, run.aggr, 1'b1});
      if (verbose)
        note($sformatf("%s run of %0d sweeps started", profile_name(run.aggr), run.sweeps));
    endtask

    // RUNS counts completed runs, and BUSY falls with the same snapshot
    task wait_run_done(string label, real timeout_ns);
      status_t status;
      real     limit;
      bit      done;

      limit = $realtime + timeout_ns;
      done  = 1'b0;
      while (!done && $realtime < limit) begin
        read_status(status);
        if (status.runs == ((runs_done + 1) & 16'hFFFF)) begin
          done = 1'b1;
          if (status.busy)
            fail($sformatf("%s: BUSY is still 1 in the snapshot that counts the run", label));
        end else if (status.runs != (runs_done & 16'hFFFF)) begin
          fail($sformatf("%s: RUNS is %0d, expected %0d or %0d", label, status.runs, runs_done, runs_done + 1));
          done = 1'b1;
        end
      end
      if (!done)
        fail($sformatf("%s: run did not complete within %0.0f ns (BUSY %0d, ALIGNED %0d, OVERFLOW %04b, RUNS %0d)",
                       label, timeout_ns, status.busy, status.aligned, 4'(status.overflow), status.runs));
      runs_done++;
    endtask

    function string seed_text(tdr_seed_t seeds [$]);
      string text;
      if (seeds.size() == 0)
        return "none";
      text = $sformatf("%0d:%0d", seeds[0].lag, seeds[0].coef);
      for (int i = 1; i < seeds.size(); i++)
        text = {text, $sformatf(" %0d:%0d", seeds[i].lag, seeds[i].coef)};
      return text;
    endfunction

    // Seeds of every lane that is not held, in order
    task check_seeds(string label, bit include_held = 1'b0);
      real limit = $realtime + 3000.0;
      bit  waiting;
      bit  differs;

      do begin
        waiting = 1'b0;
        for (int lane = 0; lane < LANES; lane++)
          if ((include_held || ready_mode[lane] != 2) && received_seeds[lane].size() < expected_seeds[lane].size())
            waiting = 1'b1;
        if (waiting)
          @(posedge vif.core_clk);
      end while (waiting && $realtime < limit);
      repeat (20)
        @(posedge vif.core_clk);

      for (int lane = 0; lane < LANES; lane++) begin
        if (!include_held && ready_mode[lane] == 2)
          continue;
        differs = received_seeds[lane].size() != expected_seeds[lane].size();
        if (differs)
          fail($sformatf("%s: lane %0d sent %0d seeds, model %0d", label, lane,
                         received_seeds[lane].size(), expected_seeds[lane].size()));
        for (int i = 0; i < received_seeds[lane].size() && i < expected_seeds[lane].size(); i++)
          if (received_seeds[lane][i].lag != expected_seeds[lane][i].lag ||
              received_seeds[lane][i].coef != expected_seeds[lane][i].coef) begin
            differs = 1'b1;
            fail($sformatf("%s: lane %0d seed %0d is lag %0d coef %0d, model lag %0d coef %0d", label, lane, i,
                           received_seeds[lane][i].lag, received_seeds[lane][i].coef,
                           expected_seeds[lane][i].lag, expected_seeds[lane][i].coef));
          end
        if (differs)
          note($sformatf("%s: lane %0d sent %s, model %s (lag:coefficient)", label, lane,
                         seed_text(received_seeds[lane]), seed_text(expected_seeds[lane])));
        received_seeds[lane].delete();
        expected_seeds[lane].delete();
      end
    endtask

    task run_and_check(string label, tdr_run_t run, int random_count, real timeout_ns = 20000.0);
      start_run(run);
      wait_run_done(label, timeout_ns);
      if (!run.aggr)
        check_seeds(label);
      check_profiles(label, run, random_count);
    endtask

    // ========================================================================
    // Bring-up
    // ========================================================================

    function void shuffle_lanes(output int order [LANES]);
      int pick;
      int swap;
      for (int lane = 0; lane < LANES; lane++)
        order[lane] = lane;
      for (int lane = LANES - 1; lane > 0; lane--) begin
        pick        = bench_random.below(lane + 1);
        swap        = order[lane];
        order[lane] = order[pick];
        order[pick] = swap;
      end
    endfunction

    task set_phases(real p0, real p1, real p2, real p3);
      lane_phase_target[0] = p0;
      lane_phase_target[1] = p1;
      lane_phase_target[2] = p2;
      lane_phase_target[3] = p3;
    endtask

    // The lanes start with the first stream, at the phases set before it
    function void use_stream(int words);
      stream = channel.build(words, longint'(bench_seed) * 7919 + 13);
      if (stream_ready)
        return;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_phase[lane] = lane_phase_target[lane];
        drive_word(lane);
      end
      stream_ready = 1'b1;
    endfunction

    // All resets start together from power-up and end in random order
    task power_up();
      vif.core_rst_n = 1'b0;
      vif.ring_rst_n = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        set_rx_rst_n(lane, 1'b0);
      fork
        begin
          #(60.0 + bench_random.below(300) / 10.0);
          vif.core_rst_n = 1'b1;
        end
        begin
          #(60.0 + bench_random.below(300) / 10.0);
          vif.ring_rst_n = 1'b1;
        end
        begin
          for (int lane = 0; lane < LANES; lane++) begin
            #(bench_random.below(80) / 10.0);
            set_rx_rst_n(lane, 1'b1);
          end
        end
      join
      repeat (4)
        @(posedge vif.core_clk);
      seed_checks_on = 1'b1;
      ring_checks_on = 1'b1;
      ring_wait_ready();
    endtask

    task check_ring_defaults(string label);
      reg_expect(REG_CTRL,      RESET_CTRL,     label);
      reg_expect(REG_RUN,       RESET_RUN,      label);
      reg_expect(REG_AGGR_SEL,  RESET_AGGR_SEL, label);
      reg_expect(REG_DECONV,    RESET_DECONV,   label);
      reg_expect(REG_MAIN_AMP,  RESET_MAIN_AMP, label);
    endtask

    // Register map, unknown addresses, read-only registers and forwarding
    task check_ring_access();
      ring_request_t requests [$];
      logic [31:0]   values   [$];
      logic [7:0]    statuses [$];
      logic [31:0]   value;
      ring_request_t forwarded;

      reg_expect(REG_ID, {24'h544452, 8'(LAGS_PER_CYCLE)}, "ID");
      check_ring_defaults("reset values");
      reg_expect(REG_PROF_STAT, 32'h0, "PROF_STAT after reset");
      reg_expect(REG_STATUS_CLR, 32'h0, "STATUS_CLR");

      reg_write(REG_ID, 32'h1234_5678, RING_BAD);
      reg_write(REG_STATUS, 32'hFFFF_FFFF, RING_BAD);
      reg_write(REG_PROF_DATA, 32'h0, RING_BAD);
      reg_write(8'h07, 32'h0, RING_BAD);
      reg_read(8'h3F, value, RING_BAD);
      reg_read(8'h06, value, RING_BAD);

      // Named fields only
      reg_write(REG_RUN, 32'hFFF4_F811);
      reg_expect(REG_RUN, 32'h0004_0011, "RUN fields");
      reg_write(REG_DECONV, 32'h0123_FFF5);
      reg_expect(REG_DECONV, 32'h0123_0005, "DECONV fields");
      reg_write(REG_MAIN_AMP, 32'hABCD_1234);
      reg_expect(REG_MAIN_AMP, 32'h0000_1234, "MAIN_AMP fields");
      reg_write(REG_AGGR_SEL, 32'hFFFF_FF1B);
      reg_expect(REG_AGGR_SEL, 32'h0000_001B, "AGGR_SEL fields");
      reg_write(REG_CTRL, 32'hFFFF_FFFE);
      reg_expect(REG_CTRL, 32'h0000_0002, "CTRL fields");
      reg_write(REG_CTRL, 32'h0);

      // Frames for blocks further along pass unchanged, back to back
      forwarded.read    = 1'b1;
      forwarded.hop     = 6'd5;
      forwarded.address = REG_ID;
      forwarded.data    = 32'hCAFE_F00D;
      requests.push_back(forwarded);
      forwarded.read    = 1'b0;
      forwarded.hop     = 6'd63;
      forwarded.address = REG_CTRL;
      forwarded.data    = 32'h0000_0001;
      requests.push_back(forwarded);
      requests.push_back(request(1'b1, REG_ID));
      ring_batch(requests, values, statuses);
      if (statuses[2] !== RING_DONE || values[2] !== {24'h544452, 8'(LAGS_PER_CYCLE)})
        fail("ID read right behind forwarded frames is wrong");
      reg_expect(REG_CTRL, 32'h0, "CTRL after a forwarded write");
    endtask

    task wait_aligned(string label, real timeout_ns = 3000.0);
      status_t status;
      real     limit = $realtime + timeout_ns;
      do
        read_status(status);
      while (!status.aligned && $realtime < limit);
      if (!status.aligned)
        fail($sformatf("%s: ALIGNED not set within %0.0f ns", label, timeout_ns));
    endtask

    task bring_up();
      power_up();
      check_ring_access();
      wait_aligned("bring-up");
    endtask

    task wait_ns(real delay);
      #(delay);
    endtask

    // Returns within 50 ps after the lane's next rising clock edge
    task wait_lane_edge(int lane);
      longint word = lane_word[lane];
      while (lane_word[lane] == word)
        #(0.05);
    endtask

    task wait_lane_words(int words);
      longint target = lane_word[0] + words;
      while (lane_word[0] < target)
        wait_lane_edge(0);
    endtask

    // ========================================================================
    // Test: workload
    // ========================================================================

    // The stream does not repeat within the sweep, so the sums read back tell
    // which lane words each window counted. Window 0 and the last window are
    // each located by searching the model over a range of first words, where
    // word n is the n-th word written to lane 0 since power-up (lane 0 has no
    // reset or gap here, and aligned words carry equal numbers on all lanes).
    // sweep_words is the span from the first word of window 0 to the last
    // word of the last window, so pipeline and deconvolution cycles do not
    // enter it. Reading all 4 x 512 entries over the ring would take longer
    // than the sweep, so a sample is compared against the model with every
    // window back to back: the first two windows, the last window, every 16th
    // entry of lane 0 and every 128th of the others. The seeds, which depend on
    // every self entry, are compared in full.
    task test_workload();
      tdr_run_t  run;
      longint    start_word;
      longint    first_word;
      longint    last_first;
      longint    sweep_words;
      int        window_values [LAGS_PER_CYCLE];
      int        hits;
      int        entries   [$];
      int        read_back [$];
      tdr_seed_t seeds     [$];
      real       start_ns;
      real       end_ns;

      channel          = new();
      channel.residual = 0.02;
      channel.reflect(-1, 5, 0.03);
      channel.reflect(-1, 37, -0.015);
      channel.reflect(-1, 150, 0.01);
      channel.reflect(-1, 300, 0.008);
      channel.reflect(-1, 509, -0.006);
      channel.reflect(1, 77, 0.012);
      channel.reflect(2, 260, -0.011);
      channel.reflect(3, 411, 0.01);
      channel.couple(0, 1, -11, 0.01);
      channel.couple(1, 2, 17, 0.01);
      channel.couple(2, 3, -25, 0.01);
      channel.couple(3, 0, 40, 0.01);
      lane0_edge_ns = new[WORKLOAD_WORDS];
      set_phases(0.0, 0.35, 0.8, 0.15);
      use_stream(WORKLOAD_WORDS);
      for (int lane = 0; lane < LANES; lane++)
        ready_mode[lane] = 1;
      bring_up();

      run          = short_run(1'b0, 1);
      run.win_log2 = WORKLOAD_LOG2;
      configure(run);
      start_word = lane_word[0];
      reg_write(REG_CTRL, 32'h1);
      wait_run_done("workload", 120000.0);

      // First window
      for (int j = 0; j < LAGS_PER_CYCLE; j++)
        entries.push_back(j);
      check_entries_raw(0, 1'b0, entries, read_back);
      foreach (read_back[j])
        window_values[j] = read_back[j];
      first_word = stream.find_window(0, 0, 1'b0, WORKLOAD_LOG2, 0, window_values, start_word - 64,
                                      start_word + 2048, hits);
      if (first_word < 0 || hits != 1) begin
        fail($sformatf("workload: window 0 of lane 0 hits %0d starts near word %0d", hits, start_word));
        finish_bench();
      end
      note($sformatf("workload: START at lane 0 word %0d, first counted word %0d", start_word, first_word));

      // Last window
      entries.delete();
      for (int j = 0; j < LAGS_PER_CYCLE; j++)
        entries.push_back((WINDOWS - 1) * LAGS_PER_CYCLE + j);
      check_entries_raw(0, 1'b0, entries, read_back);
      foreach (read_back[j])
        window_values[j] = read_back[j];
      last_first = stream.find_window(0, 0, 1'b0, WORKLOAD_LOG2, WINDOWS - 1, window_values,
                                      stream.window_start(first_word, WORKLOAD_LOG2, 0, WINDOWS - 1) - 4096,
                                      stream.window_start(first_word, WORKLOAD_LOG2, 0, WINDOWS - 1) + 4096, hits);
      if (last_first < 0 || hits != 1) begin
        fail($sformatf("workload: window %0d of lane 0 hits %0d starts", WINDOWS - 1, hits));
      end else begin
        sweep_words = last_first + (1 << WORKLOAD_LOG2) - first_word;
        start_ns    = lane0_edge_ns[first_word];
        end_ns      = lane0_edge_ns[last_first + (1 << WORKLOAD_LOG2) - 1];
        $display("FIGURE sweep_words %0d", sweep_words);
        $display("FIGURE sweep_start_ns %0.0f", start_ns);
        $display("FIGURE sweep_end_ns %0.0f", end_ns);
      end

      // Sample of every lane against back-to-back windows
      for (int lane = 0; lane < LANES; lane++) begin
        entries.delete();
        for (int entry = 0; entry < LAGS; entry++)
          if (entry < 2 * LAGS_PER_CYCLE || entry >= (WINDOWS - 1) * LAGS_PER_CYCLE ||
              entry % (lane == 0 ? 16 : 128) == 0)
            add_entry(entries, entry);
        foreach (channel.reflections[r])
          if (channel.reflections[r].lane == lane)
            add_entry(entries, channel.reflections[r].lag);
        check_entries("workload", run, first_word, lane, entries, read_back);
      end

      // Seeds, which depend on every entry
      for (int lane = 0; lane < LANES; lane++) begin
        stream.run_seeds(lane, run, first_word, seeds);
        foreach (seeds[i])
          expected_seeds[lane].push_back(seeds[i]);
      end
      check_seeds("workload");
    endtask

    task check_entries_raw(input int lane, input bit aggr, input int entries [$], output int read_back [$]);
      int value;
      bit error;
      read_back.delete();
      foreach (entries[i]) begin
        prof_read(lane, aggr, entries[i], value, error);
        if (error)
          fail($sformatf("lane %0d entry %0d read ended with ERROR", lane, entries[i]));
        read_back.push_back(value);
      end
    endtask

    // ========================================================================
    // Test: skew
    // ========================================================================

    // Lanes wander between arrangements of up to exactly three words of skew
    // while the spread-spectrum ramp takes rx from +300 to -5,300 ppm and back
    task skew_schedule(real hold_ns, int arrangements, real low, real high);
      int  early;
      int  late;
      for (int a = 0; a < arrangements; a++) begin
        early = bench_random.below(LANES);
        late  = (early + 1 + bench_random.below(LANES - 1)) % LANES;
        for (int lane = 0; lane < LANES; lane++)
          lane_phase_target[lane] = low + (high - low) * bench_random.uniform();
        lane_phase_target[early] = low;
        lane_phase_target[late]  = high;
        wait_ns(hold_ns);
      end
    endtask

    task ppm_schedule(real fast_ns, real slow_ns);
      ppm_target = PPM_FAST;
      wait_ns(fast_ns);
      ppm_target = PPM_SLOW;
      wait_ns(slow_ns);
      ppm_target = PPM_FAST;
    endtask

    bit watch_stop;

    task watch_overflow(string label);
      status_t status;
      while (!watch_stop) begin
        read_status(status);
        if (status.overflow != 0)
          fail($sformatf("%s: OVERFLOW is %04b", label, 4'(status.overflow)));
        if (!status.aligned)
          fail($sformatf("%s: ALIGNED fell", label));
        wait_ns(500.0);
      end
    endtask

    // Each run sees both ends of the ppm range while its lanes wander
    task run_watched(string label, tdr_run_t run, int arrangements, real hold_ns, real low, real high);
      watch_stop = 1'b0;
      start_run(run);
      fork
        watch_overflow(label);
        ppm_schedule(hold_ns * arrangements / 3.0, hold_ns * arrangements / 2.0);
        skew_schedule(hold_ns, arrangements, low, high);
      join_none
      wait_run_done(label, 40000.0);
      watch_stop = 1'b1;
      if (!run.aggr)
        check_seeds(label);
      check_profiles(label, run, 2);
    endtask

    task test_skew();
      channel = new();
      channel.reflect(-1, 9, 0.03);
      channel.reflect(-1, 130, -0.015);
      channel.reflect(-1, 400, 0.01);
      channel.couple(0, 1, 7, 0.02);
      channel.couple(1, 2, -20, 0.02);
      channel.couple(2, 3, 50, 0.02);
      channel.couple(3, 0, -90, 0.02);
      set_phases(0.0, 3.0, 1.3, 2.2);
      use_stream(SHORT_WORDS);
      for (int lane = 0; lane < LANES; lane++)
        ready_mode[lane] = 1;
      lane_slew = 0.003;
      ppm_slope = 3.0;
      bring_up();

      run_watched("skew self", short_run(1'b0, 9), 6, 1000.0, 0.0, 3.0);
      run_watched("skew aggressor", short_run(1'b1, 9), 6, 1000.0, 0.0, 3.0);
    endtask

    // ========================================================================
    // Test: one_word
    // ========================================================================

    // The lanes stay within a quarter word of each other, so that the latest
    // lane holds at most one visible word when the faster core pops it.
    task test_one_word();
      channel = new();
      channel.residual = 0.01;
      channel.reflect(-1, 2, 0.03);
      channel.reflect(-1, 33, -0.015);
      channel.reflect(-1, 257, 0.01);
      channel.couple(0, 1, 0, 0.02);
      channel.couple(1, 2, 3, 0.02);
      channel.couple(2, 3, -3, 0.02);
      channel.couple(3, 0, 31, 0.02);
      set_phases(0.0, 0.1, 0.05, 0.2);
      use_stream(SHORT_WORDS);
      for (int lane = 0; lane < LANES; lane++)
        ready_mode[lane] = 1;
      lane_slew = 0.001;
      ppm_slope = 3.0;
      bring_up();

      run_watched("one_word self", short_run(1'b0, 8), 10, 550.0, 0.0, 0.25);
      run_watched("one_word aggressor", short_run(1'b1, 8), 10, 550.0, 0.0, 0.25);
    endtask

    // ========================================================================
    // Test: lags
    // ========================================================================

    // Lane 1 is two words later than lane 0, lane 3 three words later than
    // lane 2. Crosstalk couples at one physical instant, so the victim's error
    // at symbol s carries the aggressor's symbol s + 32 x (victim's delay -
    // aggressor's delay in words).
    task test_lags();
      tdr_run_t run;
      int       entries   [$];
      int       read_back [$];
      int       peak_entry [LANES];
      real      peak_gain  [LANES];
      real      expected;
      real      words;

      channel          = new();
      channel.residual = 0.02;
      channel.reflect(-1, 21, 0.025);
      channel.reflect(-1, 333, -0.012);
      channel.couple(1, 0, 64, 0.025);
      channel.couple(0, 1, -64, 0.02);
      channel.couple(3, 2, 96, 0.02);
      channel.couple(2, 3, -96, 0.02);
      peak_entry = '{AGGR_OFFSET + 64, AGGR_OFFSET - 64, AGGR_OFFSET + 96, AGGR_OFFSET - 96};
      peak_gain  = '{0.02, 0.025, 0.02, 0.02};
      set_phases(0.0, 2.0, 0.0, 3.0);
      use_stream(SHORT_WORDS);
      for (int lane = 0; lane < LANES; lane++)
        ready_mode[lane] = 1;
      bring_up();

      // Self: main cursor at lag 0, reflections at their lags
      run = short_run(1'b0, 2);
      start_run(run);
      wait_run_done("lags self", 20000.0);
      for (int lane = 0; lane < LANES; lane++) begin
        if (expected_seeds[lane].size() < 2 || expected_seeds[lane][0].lag != 21 || expected_seeds[lane][1].lag != 333)
          fail($sformatf("lags: model seeds of lane %0d do not show lags 21 and 333", lane));
      end
      check_seeds("lags self");
      words = real'(run.sweeps) * (1 << run.win_log2) * SYMBOLS;
      for (int lane = 0; lane < LANES; lane++) begin
        entries = '{0, 1, 21, 32, 333};
        check_entries("lags self", run, 0, lane, entries, read_back);
        expected = 0.02 * 320.0 * words;
        if (read_back[0] < 0.7 * expected || read_back[0] > 1.3 * expected)
          fail($sformatf("lags: lane %0d main cursor at lag 0 is %0d, channel %0.0f", lane, read_back[0], expected));
        if (read_back[3] > 0.3 * expected || read_back[3] < -0.3 * expected)
          fail($sformatf("lags: lane %0d lag 32 holds %0d, the main cursor moved", lane, read_back[3]));
        expected = 0.025 * 320.0 * words;
        if (read_back[2] < 0.7 * expected || read_back[2] > 1.3 * expected)
          fail($sformatf("lags: lane %0d reflection at lag 21 is %0d, channel %0.0f", lane, read_back[2], expected));
      end

      // Aggressor: lane 0 with lane 1, lane 2 with lane 3, both ways
      run = short_run(1'b1, 2);
      run.aggr_sel = '{1, 0, 3, 2};
      start_run(run);
      wait_run_done("lags aggressor", 20000.0);
      for (int lane = 0; lane < LANES; lane++) begin
        entries.delete();
        add_entry(entries, peak_entry[lane]);
        for (int d = -1; d <= 1; d += 2)
          add_entry(entries, peak_entry[lane] + d);
        add_entry(entries, AGGR_OFFSET);
        add_entry(entries, 2 * AGGR_OFFSET - peak_entry[lane]);
        check_entries("lags aggressor", run, 0, lane, entries, read_back);
        expected = peak_gain[lane] * 320.0 * words;
        if (read_back[0] < 0.7 * expected || read_back[0] > 1.3 * expected)
          fail($sformatf("lags: lane %0d coupling at entry %0d (lag %0d) is %0d, channel %0.0f", lane,
                         peak_entry[lane], peak_entry[lane] - AGGR_OFFSET, read_back[0], expected));
      end
    endtask

    // ========================================================================
    // Test: repeat
    // ========================================================================

    // A run of more sweeps leaves larger sums in every entry, and two
    // identical one-sweep runs after it must read back the same entries.
    task test_repeat();
      tdr_run_t run;
      tdr_run_t low;
      int       entries [LANES][$];
      int       first   [LANES][$];
      int       second  [$];

      channel = new();
      channel.residual = 0.01;
      channel.reflect(-1, 12, 0.03);
      channel.reflect(-1, 99, -0.015);
      channel.reflect(2, 480, 0.01);
      channel.couple(0, 1, 5, 0.02);
      channel.couple(1, 2, -40, 0.02);
      channel.couple(2, 3, 70, 0.02);
      channel.couple(3, 0, -5, 0.02);
      set_phases(0.3, 1.1, 0.0, 2.4);
      use_stream(SHORT_WORDS);
      for (int lane = 0; lane < LANES; lane++)
        ready_mode[lane] = 1;
      bring_up();

      // Larger sums are left in every entry, then two identical short runs
      for (int aggr = 0; aggr < 2; aggr++) begin
        run = short_run(aggr[0], 2);
        start_run(run);
        wait_run_done("repeat fill", 20000.0);
        if (aggr == 0)
          check_seeds("repeat fill");

        run = short_run(aggr[0], 1);
        for (int pass = 0; pass < 2; pass++) begin
          start_run(run);
          wait_run_done("repeat", 20000.0);
          if (aggr == 0)
            check_seeds($sformatf("repeat pass %0d", pass));
          for (int lane = 0; lane < LANES; lane++) begin
            if (pass == 0) begin
              sample_entries(aggr[0], lane, 1, entries[lane]);
              check_entries("repeat pass 0", run, 0, lane, entries[lane], first[lane]);
            end else begin
              check_entries("repeat pass 1", run, 0, lane, entries[lane], second);
              foreach (second[i])
                if (second[i] != first[lane][i])
                  fail($sformatf("repeat: lane %0d entry %0d differs between identical runs: %0d then %0d", lane,
                                 entries[lane][i], first[lane][i], second[i]));
            end
          end
        end

        // SWEEPS of 0 and WIN_LOG2 below 4 repeat the run of 1 and 4
        low          = run;
        low.sweeps   = 0;
        low.win_log2 = bench_random.below(4);
        start_run(low);
        reg_expect(REG_RUN, run_register(low), "RUN with SWEEPS 0 and WIN_LOG2 below 4");
        wait_run_done("repeat low fields", 20000.0);
        if (aggr == 0)
          check_seeds("repeat low fields");
        for (int lane = 0; lane < LANES; lane++) begin
          check_entries($sformatf("repeat SWEEPS 0 WIN_LOG2 %0d", low.win_log2), low, 0, lane, entries[lane], second);
          foreach (second[i])
            if (second[i] != first[lane][i])
              fail($sformatf("repeat: lane %0d entry %0d is %0d after SWEEPS 0 and WIN_LOG2 %0d, %0d after 1 and 4",
                             lane, entries[lane][i], second[i], low.win_log2, first[lane][i]));
        end
      end
    endtask

    // ========================================================================
    // Test: lane_reset
    // ========================================================================

    // Each lane reset starts at a set offset from a word write of that lane,
    // stepping through the rx cycle and the two core cycles of the write
    // pointer's synchronizer, lasts exactly the minimum length, and ends just
    // before an rx edge that writes a valid word.
    task lane_reset_pulse(int lane, real offset_ns);
      real period;
      wait_lane_edge(lane);
      wait_ns(offset_ns);
      set_rx_rst_n(lane, 1'b0);
      wait_ns(LANE_RESET_NS);
      set_rx_rst_n(lane, 1'b1);
    endtask

    task lane_reset_schedule(int rounds);
      int order [LANES];
      for (int round = 0; round < rounds; round++) begin
        shuffle_lanes(order);
        for (int i = 0; i < LANES; i++) begin
          wait_ns(40.0 + bench_random.below(800) / 10.0);
          lane_reset_pulse(order[i], 0.05 + 0.33 * round + bench_random.below(20) / 100.0);
          wait_ns(120.0);
        end
      end
    endtask

    task test_lane_reset();
      tdr_run_t run;
      status_t  status;
      int       order [LANES];

      channel = new();
      channel.residual = 0.01;
      channel.reflect(-1, 6, 0.03);
      channel.reflect(-1, 71, -0.015);
      channel.reflect(-1, 305, 0.01);
      channel.couple(0, 1, 32, 0.015);
      channel.couple(1, 2, -32, 0.015);
      channel.couple(2, 3, 10, 0.015);
      channel.couple(3, 0, -64, 0.015);
      set_phases(0.0, 1.4, 2.1, 0.6);
      use_stream(SHORT_WORDS);
      for (int lane = 0; lane < LANES; lane++)
        ready_mode[lane] = 1;
      bring_up();

      // Resets inside a run, then the same in aggressor mode
      run = short_run(1'b0, 10);
      start_run(run);
      lane_reset_schedule(9);
      wait_run_done("lane_reset self", 30000.0);
      check_seeds("lane_reset self");
      check_profiles("lane_reset self", run, 2);

      run = short_run(1'b1, 6);
      start_run(run);
      lane_reset_schedule(3);
      wait_run_done("lane_reset aggressor", 30000.0);
      check_profiles("lane_reset aggressor", run, 2);

      // Each lane reset alone, from a cleared OVERFLOW, leaves the lane's own
      // bit at 0, whatever the realignment makes the others report
      for (int round = 0; round < 3; round++) begin
        shuffle_lanes(order);
        foreach (order[i]) begin
          wait_aligned("lane_reset alone");
          reg_write(REG_STATUS_CLR, 32'h0000_00F0);
          wait_ns(20.0 + bench_random.below(400) / 10.0);
          lane_reset_pulse(order[i], 0.05 + 0.3 * round + bench_random.below(30) / 100.0);
          wait_ns(300.0);
          wait_aligned("lane_reset alone");
          read_status(status);
          if (status.overflow[order[i]])
            fail($sformatf("lane_reset: a reset of lane %0d alone sets its own OVERFLOW bit (OVERFLOW %04b)",
                           order[i], 4'(status.overflow)));
        end
      end
    endtask

    // ========================================================================
    // Test: core_reset
    // ========================================================================

    // Resets 0 to 3 are the lanes', 4 the core's and 5 the ring's. Each starts
    // within 10 ns and lasts its minimum length plus up to 20 ns.
    task random_reset(int which);
      real start_ns  = bench_random.below(100) / 10.0 + RESET_SKEW_NS;
      real extra_ns  = bench_random.below(200) / 10.0;
      wait_ns(start_ns);
      case (which)
        4: begin
          vif.core_rst_n = 1'b0;
          wait_ns(CORE_RESET_NS + extra_ns);
          vif.core_rst_n = 1'b1;
        end
        5: begin
          vif.ring_rst_n = 1'b0;
          wait_ns(RING_RESET_NS + extra_ns);
          vif.ring_rst_n = 1'b1;
        end
        default: begin
          set_rx_rst_n(which, 1'b0);
          wait_ns(LANE_RESET_NS + extra_ns);
          set_rx_rst_n(which, 1'b1);
        end
      endcase
    endtask

    task core_reset_pulse(real length_ns);
      wait_ns(RESET_SKEW_NS);
      vif.core_rst_n = 1'b0;
      wait_ns(length_ns);
      vif.core_rst_n = 1'b1;
    endtask

    // Seeds still queued when the core reset reaches the FIFOs are lost
    task forget_seeds();
      repeat (SEED_RESET_CYCLES + 2)
        @(posedge vif.core_clk);
      for (int lane = 0; lane < LANES; lane++) begin
        expected_seeds[lane].delete();
        received_seeds[lane].delete();
      end
    endtask

    // No run may start without a START, and profiles stay as they were
    task check_idle_after_reset(string label, int lane, int entries [$], int earlier [$]);
      status_t status;
      int      runs_after;
      int      after [$];

      wait_ns(300.0);
      read_status(status);
      runs_after = status.runs;
      if (status.busy)
        fail($sformatf("%s: BUSY after a core reset with no START", label));
      for (int i = 0; i < 4; i++) begin
        wait_ns(400.0);
        read_status(status);
        if (status.busy || status.runs != runs_after)
          fail($sformatf("%s: a run started after the core reset (BUSY %0d, RUNS %0d then %0d)", label,
                         status.busy, runs_after, status.runs));
      end
      runs_done = runs_after;
      for (int k = 0; k < LANES; k++)
        if (received_seeds[k].size() != 0)
          fail($sformatf("%s: lane %0d sent seeds after the core reset", label, k));
      if (entries.size() == 0)
        return;
      check_entries_raw(lane, 1'b0, entries, after);
      foreach (after[i])
        if (after[i] != earlier[i])
          fail($sformatf("%s: lane %0d entry %0d changed across the core reset: %0d to %0d", label, lane,
                         entries[i], earlier[i], after[i]));
    endtask

    task test_core_reset();
      tdr_run_t run;
      tdr_run_t long_run;
      status_t  status;
      int       entries   [$];
      int       earlier    [$];
      int       value;
      int       expected;
      bit       error;
      logic [31:0] stat;
      ring_request_t requests [$];
      logic [31:0]   values   [$];
      logic [7:0]    statuses [$];

      channel = new();
      channel.residual = 0.01;
      channel.reflect(-1, 17, 0.03);
      channel.reflect(-1, 140, -0.015);
      channel.reflect(-1, 444, 0.01);
      channel.couple(0, 1, 3, 0.02);
      channel.couple(1, 2, -3, 0.02);
      channel.couple(2, 3, 60, 0.02);
      channel.couple(3, 0, -60, 0.02);
      set_phases(0.7, 0.0, 2.5, 1.2);
      use_stream(SHORT_WORDS);
      for (int lane = 0; lane < LANES; lane++)
        ready_mode[lane] = 1;
      bring_up();

      // A complete run with settings that differ from the reset values
      run           = short_run(1'b0, 2);
      run.strip     = 5;
      run.threshold = 16'h00C0;
      run.main_amp  = 300;
      run_and_check("core_reset first run", run, 1);
      entries = '{0, 17, 140, 222, 444};
      check_entries_raw(1, 1'b0, entries, earlier);

      // Idle core resets with the configuration toggle at both values
      for (int parity = 0; parity < 2; parity++) begin
        if ((config_writes & 1) != parity)
          reg_write(REG_MAIN_AMP, 32'(run.main_amp));
        note($sformatf("core reset with %0d configuration writes", config_writes));
        core_reset_pulse(CORE_RESET_NS);
        forget_seeds();
        reg_expect(REG_PROF_DATA, 32'(earlier[earlier.size() - 1]), "PROF_DATA across a core reset");
        reg_expect(REG_PROF_STAT, 32'h2, "PROF_STAT across a core reset");
        check_idle_after_reset($sformatf("core reset, toggle %0d", parity), 1, entries, earlier);
        wait_aligned("core reset");
      end

      // A profile read in flight when the core reset hits ends with ERROR
      ring_wait_ready();
      requests.push_back(request(1'b0, REG_PROF_REQ, prof_request(1, 1'b0, 17)));
      fork
        begin
          while (ring_tx.size() > 0)
            @(posedge vif.ring_clk);
          @(posedge vif.ring_clk);
          wait_ns(1.0);
          core_reset_pulse(CORE_RESET_NS);
        end
      join_none
      ring_batch(requests, values, statuses);
      if (statuses[0] !== RING_DONE)
        fail("core_reset: profile request was not taken");
      stat = 32'h1;
      for (int poll = 0; poll < 40 && stat[0] === 1'b1; poll++)
        reg_read(REG_PROF_STAT, stat);
      if (stat[0] !== 1'b0 || stat[2] !== 1'b1)
        fail($sformatf("core_reset: read interrupted by a core reset ends with PROF_STAT %03b, expected ERROR", stat[2:0]));
      reg_expect(REG_PROF_DATA, 32'(earlier[earlier.size() - 1]), "PROF_DATA after a read that a core reset ended");
      forget_seeds();
      wait_aligned("core reset during a read");
      prof_read(1, 1'b0, 140, value, error);
      if (error || value != earlier[2])
        fail($sformatf("core_reset: read after the reset gives %0d (error %0d), expected %0d", value, error, earlier[2]));

      // A request written in the last ring cycle of a core reset also ends
      // with ERROR, and the next request, sent at once, is served
      requests.delete();
      requests.push_back(request(1'b0, REG_PROF_REQ, prof_request(1, 1'b0, 444)));
      fork
        begin
          while (ring_tx.size() == 0 || ring_tx.size() > 4) begin
            @(posedge vif.ring_clk);
            wait_ns(2.0);
          end
          wait_ns(RING_PERIOD_NS);
          core_reset_pulse(CORE_RESET_NS);
        end
      join_none
      ring_batch(requests, values, statuses);
      stat = 32'h1;
      for (int poll = 0; poll < 40 && stat[0] === 1'b1; poll++)
        reg_read(REG_PROF_STAT, stat);
      if (stat[0] !== 1'b0 || stat[2] !== 1'b1)
        fail($sformatf("core_reset: read written during a core reset ends with PROF_STAT %03b, expected ERROR", stat[2:0]));
      prof_read(1, 1'b0, 222, value, error);
      if (error || value != earlier[3])
        fail($sformatf("core_reset: first read after the reset gives %0d (error %0d), expected %0d", value, error, earlier[3]));
      forget_seeds();
      wait_aligned("core reset at a request");

      // START alone runs with the configuration the ring kept
      queue_seeds(run, 0);
      reg_write(REG_CTRL, 32'h1);
      wait_run_done("core_reset START only", 20000.0);
      check_seeds("core_reset START only");
      check_profiles("core_reset START only", run, 1);

      // A core reset in the middle of a run ends it with no seeds
      run.sweeps = 4;
      start_run(run);
      wait_ns(1500.0);
      core_reset_pulse(CORE_RESET_NS);
      forget_seeds();
      wait_ns(3000.0);
      for (int k = 0; k < LANES; k++)
        if (received_seeds[k].size() != 0)
          fail($sformatf("core_reset: lane %0d sent seeds from a run that a core reset ended", k));
      entries.delete();
      earlier.delete();
      check_idle_after_reset("core reset mid-run", 1, entries, earlier);

      // SWEEPS above 1,024 keeps adding sweeps until a core reset ends the
      // run. The stream repeats within a window, so each sweep adds the same
      // sum to an entry.
      long_run        = run;
      long_run.sweeps = 1025 + bench_random.below(1023);
      start_run(long_run);
      reg_expect(REG_RUN, run_register(long_run), "RUN with SWEEPS above 1,024");
      wait_ns(4000.0);
      read_status(status);
      if (!status.busy || status.runs != runs_done)
        fail($sformatf("core_reset: a run of SWEEPS %0d is not busy after 4 us (BUSY %0d, RUNS %0d)",
                       long_run.sweeps, status.busy, status.runs));
      prof_read(1, 1'b0, 17, value, error);
      expected = stream.profile_entry(1, 1, 1'b0, 0, 1, long_run.win_log2, 17);
      if (error || expected == 0 || value % expected != 0 || value / expected < 2 || value / expected > 1024)
        fail($sformatf("core_reset: lane 1 entry 17 is %0d (error %0d) in a run of SWEEPS %0d, not 2 to 1,024 sweeps of %0d",
                       value, error, long_run.sweeps, expected));
      core_reset_pulse(CORE_RESET_NS);
      forget_seeds();
      check_idle_after_reset("core reset in a run of SWEEPS above 1,024", 1, entries, earlier);

      // Seeds waiting on a held receiver are cleared, by a reset that starts
      // just after a core edge and by one that starts just before
      run.sweeps = 1;
      for (int phase = 0; phase < 2; phase++) begin
        ready_mode[2] = 2;
        start_run(run);
        wait_run_done("core_reset held seeds", 20000.0);
        check_seeds("core_reset held seeds");
        @(posedge vif.core_clk);
        wait_ns(phase == 0 ? 0.05 : CORE_PERIOD_NS - 0.1);
        core_reset_pulse(CORE_RESET_NS);
        forget_seeds();
        ready_mode[2] = 1;
        wait_ns(500.0);
        if (received_seeds[2].size() != 0)
          fail("core_reset: held seeds of lane 2 came out after the core reset");
        wait_aligned("core reset with held seeds");
        read_status(status);
        runs_done = status.runs;
      end

      // All resets together from a random state, then a full run
      ready_mode[1] = 2;
      start_run(run);
      wait_ns(400.0 + bench_random.below(4000) / 10.0);
      fork
        random_reset(0);
        random_reset(1);
        random_reset(2);
        random_reset(3);
        random_reset(4);
        random_reset(5);
      join
      ready_mode[1] = 1;
      forget_seeds();
      config_writes = 0;
      ring_wait_ready();
      check_ring_defaults("after all resets");
      wait_aligned("after all resets");
      read_status(status);
      runs_done = status.runs;
      run = short_run(1'b0, 2);
      run_and_check("core_reset after all resets", run, 1);

      // Seed lists and waiting seeds across core resets
      seed_list_checks();
      seed_reset_checks();
    endtask

    // Lanes 0 and 3 echo the previous symbol with gains 1 and 2, lane 1 has
    // no slicer error and lane 2 has full-range random errors. Lag 1, the
    // first lag that the search keeps, is then the largest entry of lanes 0
    // and 3, and past it each lane's entries are smaller than those of the
    // lane served before it. Lane 0 follows lane 3 of the previous run.
    function tdr_model seed_list_stream();
      tdr_model             model;
      tdr_random            random;
      logic [DEC_WIDTH-1:0] dec  [LANES][SHORT_WORDS];
      logic [ERR_WIDTH-1:0] err;
      int                   gain [LANES];
      int                   symbols;
      int                   previous;
      int                   level;
      int                   value;

      model   = new(SHORT_WORDS);
      random  = new(longint'(bench_seed) * 7919 + 29);
      gain    = '{1, 0, 0, 2};
      symbols = SHORT_WORDS * SYMBOLS;

      // Decisions
      for (int lane = 0; lane < LANES; lane++)
        for (int word = 0; word < SHORT_WORDS; word++)
          dec[lane][word] = DEC_WIDTH'(random.next());

      // Slicer errors
      for (int lane = 0; lane < LANES; lane++) begin
        for (int word = 0; word < SHORT_WORDS; word++) begin
          for (int i = 0; i < SYMBOLS; i++) begin
            previous = (word * SYMBOLS + i + symbols - 1) % symbols;
            level    = 2 * int'(dec[lane][previous / SYMBOLS][2 * (previous % SYMBOLS) +: 2]) - 3;
            if (lane == 1)
              value = 0;
            else if (lane == 2)
              value = random.below(32) - 16;
            else
              value = gain[lane] * level + random.below(3) - 1;
            err[ERR_BITS*i +: ERR_BITS] = ERR_BITS'(value);
          end
          model.set_word(lane, word, dec[lane][word], err);
        end
      end
      return model;
    endfunction

    function int magnitude(int value);
      return (value < 0) ? -value : value;
    endfunction

    // Model lists of the seed list stream
    function void check_list_shape(string label);
      int preceding;
      int largest;
      int smallest;

      for (int lane = 0; lane < LANES; lane++)
        if (expected_seeds[lane].size() != SEEDS_PER_LANE) begin
          fail($sformatf("%s: model gives lane %0d %0d seeds, not %0d", label, lane, expected_seeds[lane].size(),
                         SEEDS_PER_LANE));
          return;
        end

      // Lane 1 flat, lanes 0 and 3 led by lag 1
      for (int i = 0; i < SEEDS_PER_LANE; i++)
        if (expected_seeds[1][i].lag != i + 1 || expected_seeds[1][i].coef != 0)
          fail($sformatf("%s: model seeds of lane 1 are %s, not lags 1 to 4 at 0", label,
                         seed_text(expected_seeds[1])));
      if (expected_seeds[0][0].lag != 1 || expected_seeds[3][0].lag != 1)
        fail($sformatf("%s: model seeds of lanes 0 and 3 do not start at lag 1", label));

      // Entries below those of the lane served before
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane == 2)
          continue;
        preceding = (lane + LANES - 1) % LANES;
        largest   = 0;
        smallest  = 32'h7FFF_FFFF;
        for (int i = 1; i < SEEDS_PER_LANE; i++)
          if (magnitude(expected_seeds[lane][i].coef) > largest)
            largest = magnitude(expected_seeds[lane][i].coef);
        for (int i = 0; i < SEEDS_PER_LANE; i++)
          if (magnitude(expected_seeds[preceding][i].coef) < smallest)
            smallest = magnitude(expected_seeds[preceding][i].coef);
        if (largest >= smallest)
          fail($sformatf("%s: model seeds of lane %0d reach %0d past the first, not below %0d of lane %0d", label,
                         lane, largest, smallest, preceding));
      end
    endfunction

    function tdr_run_t list_run();
      tdr_run_t run;
      run           = short_run(1'b0, 1);
      run.strip     = 0;
      run.threshold = 0;
      run.main_amp  = LIST_MAIN_AMP;
      return run;
    endfunction

    // Each lane's seeds are its own four largest entries, whatever the lane
    // served before it left in the list, and lane 0 is also served first
    // after a core reset
    task seed_list_checks();
      tdr_run_t run;
      status_t  status;

      for (int lane = 0; lane < LANES; lane++)
        ready_mode[lane] = 0;
      stream = seed_list_stream();
      wait_lane_words(32);

      // Every lane after a lane with larger entries
      run = list_run();
      start_run(run);
      check_list_shape("seed list");
      if (verbose)
        for (int lane = 0; lane < LANES; lane++)
          note($sformatf("seed list: model seeds of lane %0d are %s", lane, seed_text(expected_seeds[lane])));
      wait_run_done("seed list", 20000.0);
      check_seeds("seed list");

      // First lane after a core reset
      core_reset_pulse(CORE_RESET_NS);
      forget_seeds();
      wait_aligned("seed list core reset");
      read_status(status);
      runs_done = status.runs;
      start_run(run, 1'b0);
      check_list_shape("seed list after a core reset");
      wait_run_done("seed list after a core reset", 20000.0);
      check_seeds("seed list after a core reset");
    endtask

    // Every lane holds four seeds behind a held receiver when core_rst_n
    // falls, and every seedK_valid is sampled at the bound itself. Each fall
    // is kept EDGE_CLEAR_NS clear of both core edges, so that no core edge
    // shares the time step of the sample and a zero-delay run needs no
    // settling there. The first two trials take the ends of the period: a
    // fall just after a core edge brings the third edge EDGE_CLEAR_NS before
    // the bound, and one just before an edge brings the fourth EDGE_CLEAR_NS
    // after it.
    task seed_reset_checks();
      tdr_run_t run;
      status_t  status;
      real      offset;
      real      fall_ns;
      int       span_ps;
      string    label;

      run = list_run();
      configure(run);
      for (int lane = 0; lane < LANES; lane++)
        ready_mode[lane] = 2;
      span_ps = int'((CORE_PERIOD_NS - 2.0 * EDGE_CLEAR_NS) * 1000.0);

      for (int trial = 0; trial < SEED_RESET_TRIALS; trial++) begin
        label = $sformatf("seed reset %0d", trial);
        start_run(run, 1'b0);
        wait_run_done(label, 20000.0);
        repeat (4)
          @(posedge vif.core_clk);

        // Seeds waiting at the ports
        for (int lane = 0; lane < LANES; lane++)
          if (seed_valid_of(lane) !== 1'b1)
            fail($sformatf("%s: seed%0d_valid is %b with four seeds queued", label, lane, seed_valid_of(lane)));
          else if (expected_seeds[lane].size() == 0)
            fail($sformatf("%s: model queues no seed on lane %0d", label, lane));
          else if (seed_lag_of(lane) !== LAG_WIDTH'(expected_seeds[lane][0].lag) ||
                   seed_coef_of(lane) !== COEF_WIDTH'(expected_seeds[lane][0].coef))
            fail($sformatf("%s: seed%0d waits as lag %0d coef %0d, model lag %0d coef %0d", label, lane,
                           seed_lag_of(lane), $signed(seed_coef_of(lane)), expected_seeds[lane][0].lag,
                           expected_seeds[lane][0].coef));

        // Both ends of the core period, then random points
        case (trial)
          0:       offset = EDGE_CLEAR_NS;
          1:       offset = CORE_PERIOD_NS - EDGE_CLEAR_NS;
          default: offset = EDGE_CLEAR_NS + bench_random.below(span_ps + 1) / 1000.0;
        endcase

        // Fall, and the sample at the bound
        @(posedge vif.core_clk);
        wait_ns(offset);
        vif.core_rst_n = 1'b0;
        fall_ns = $realtime;
        wait_ns(SEED_RESET_CYCLES * CORE_PERIOD_NS);
        for (int lane = 0; lane < LANES; lane++)
          if (seed_valid_of(lane) !== 1'b0)
            fail($sformatf("%s: seed%0d_valid is %b %0.3f ns after core_rst_n fell %0.3f ns after a core edge, the bound of %0d core cycles",
                           label, lane, seed_valid_of(lane), $realtime - fall_ns, offset, SEED_RESET_CYCLES));
        wait_ns(fall_ns + SEED_RESET_LOW_NS - $realtime);
        vif.core_rst_n = 1'b1;

        forget_seeds();
        wait_aligned(label);
        read_status(status);
        runs_done = status.runs;
      end
      for (int lane = 0; lane < LANES; lane++)
        ready_mode[lane] = 1;
    endtask

    // ========================================================================
    // Test: ring_reset
    // ========================================================================

    // The reset starts between ring edges, so that no edge sees it late, and a
    // START sent during it must be ignored
    task ring_reset_pulse(real length_ns);
      ring_request_t start;
      @(posedge vif.ring_clk);
      wait_ns(RING_PERIOD_NS / 4.0);
      vif.ring_rst_n = 1'b0;
      wait_ns(2.0 * RING_PERIOD_NS);
      start = request(1'b0, REG_CTRL, 32'h1);
      ring_push_frame(start);
      wait_ns(length_ns - 2.0 * RING_PERIOD_NS);
      ring_tx.delete();
      vif.ring_rst_n = 1'b1;
      config_writes = 0;
      ring_wait_ready();
    endtask

    task wait_seed_valid(int lane, real timeout_ns);
      real limit = $realtime + timeout_ns;
      while (seed_valid_of(lane) !== 1'b1 && $realtime < limit)
        @(posedge vif.core_clk);
      if (seed_valid_of(lane) !== 1'b1)
        fail($sformatf("seed%0d_valid did not rise within %0.0f ns", lane, timeout_ns));
    endtask

    task test_ring_reset();
      tdr_run_t run;
      status_t  status;
      int       value;
      bit       error;
      int       entry_old;
      int       entry_new;
      int       lane_read;
      int       expected;
      ring_request_t requests [$];
      logic [31:0]   values   [$];
      logic [7:0]    statuses [$];
      logic [31:0]   stat;

      channel = new();
      channel.residual = 0.01;
      channel.reflect(-1, 11, 0.03);
      channel.reflect(-1, 201, -0.015);
      channel.reflect(-1, 350, 0.012);
      channel.couple(0, 1, 9, 0.02);
      channel.couple(1, 2, -9, 0.02);
      channel.couple(2, 3, 45, 0.02);
      channel.couple(3, 0, -45, 0.02);
      set_phases(0.0, 0.5, 1.5, 2.5);
      use_stream(SHORT_WORDS);
      for (int lane = 0; lane < LANES; lane++)
        ready_mode[lane] = 1;
      bring_up();

      // A START sent during an idle ring reset starts nothing
      ring_reset_pulse(RING_RESET_NS);
      wait_ns(500.0);
      read_status(status);
      if (status.busy || status.runs != runs_done)
        fail($sformatf("ring_reset: a START sent during the reset was taken (BUSY %0d, RUNS %0d)", status.busy, status.runs));

      // Bit 0 written to any register but CTRL starts nothing
      reg_write(REG_STATUS_CLR, 32'hFFFF_F00F);
      prof_read(3, 1'b0, 1, value, error);
      reg_write(REG_STATUS, 32'h0000_0001, RING_BAD);
      reg_write(REG_PROF_DATA, 32'h0000_0001, RING_BAD);
      reg_write(REG_PROF_STAT, 32'h0000_0001, RING_BAD);
      reg_write(8'h07, 32'h0000_0001, RING_BAD);
      wait_ns(500.0);
      read_status(status);
      if (status.busy || status.runs != runs_done)
        fail($sformatf("ring_reset: a write of bit 0 outside CTRL started a run (BUSY %0d, RUNS %0d)",
                       status.busy, status.runs));

      // Ring resets inside a run: the run ends with its own settings
      run           = short_run(1'b0, 3);
      run.strip     = 6;
      run.threshold = 16'h0090;
      run.main_amp  = 280;
      for (int parity = 0; parity < 2; parity++) begin
        configure(run);
        if (((config_writes + 1) & 1) != parity)
          reg_write(REG_MAIN_AMP, 32'(run.main_amp));
        queue_seeds(run, 0);
        reg_write(REG_CTRL, 32'h1);
        note($sformatf("ring reset in a run with %0d configuration writes", config_writes));
        wait_ns(1500.0);
        ring_reset_pulse(RING_RESET_NS);
        check_ring_defaults("after a ring reset");
        reg_expect(REG_PROF_STAT, 32'h0, "PROF_STAT after a ring reset");
        reg_expect(REG_PROF_DATA, 32'h0, "PROF_DATA after a ring reset");
        read_status(status);
        if (!status.busy)
          fail("ring_reset: the run stopped at a ring reset");
        wait_run_done("ring_reset in a run", 20000.0);
        check_seeds("ring_reset in a run");
        check_profiles("ring_reset in a run", run, 0);
      end

      // Ring resets while a profile read waits behind the deconvolution scan
      run = short_run(1'b0, 1);
      for (int attempt = 0; attempt < 2; attempt++) begin
        configure(run);
        if ((config_writes & 1) != (attempt & 1))
          reg_write(REG_MAIN_AMP, 32'(run.main_amp));
        queue_seeds(run, 0);
        reg_write(REG_CTRL, 32'h1);
        lane_read = (attempt % 3) + 1;
        wait_seed_valid(lane_read - 1, 20000.0);
        @(posedge vif.ring_clk);
        entry_old = 11;
        entry_new = 201 + attempt;
        note($sformatf("profile read of lane %0d during deconvolution, %0d configuration writes",
                       lane_read, config_writes + 1));
        requests.delete();
        requests.push_back(request(1'b0, REG_PROF_REQ, prof_request(lane_read, 1'b0, entry_old)));
        requests.push_back(request(1'b0, REG_PROF_REQ, prof_request(lane_read, 1'b0, entry_new)));
        ring_batch(requests, values, statuses);
        if (statuses[0] !== RING_DONE)
          fail("ring_reset: profile request not taken");
        if (statuses[1] !== RING_DONE && statuses[1] !== RING_REFUSED)
          fail($sformatf("ring_reset: second profile request got status %02h", statuses[1]));
        ring_reset_pulse(RING_RESET_NS);
        reg_expect(REG_PROF_STAT, 32'h0, "PROF_STAT after a ring reset cancels a read");
        reg_expect(REG_PROF_DATA, 32'h0, "PROF_DATA after a ring reset cancels a read");
        wait_run_done("ring_reset deconvolution", 20000.0);
        check_seeds("ring_reset deconvolution");

        // A new read of another entry answers with that entry
        entry_new = 350 - attempt;
        prof_read(lane_read, 1'b0, entry_new, value, error);
        expected = stream.profile_entry(lane_read, lane_read, 1'b0, 0, run.sweeps, run.win_log2, entry_new);
        if (error || value != expected)
          fail($sformatf("ring_reset: read of lane %0d entry %0d after the reset gives %0d, expected %0d (entry %0d holds %0d)",
                         lane_read, entry_new, value, expected, entry_old,
                         stream.profile_entry(lane_read, lane_read, 1'b0, 0, run.sweeps, run.win_log2, entry_old)));
      end

      // A request while one is pending is refused, and the pending one goes on
      run = short_run(1'b0, 1);
      start_run(run);
      wait_seed_valid(0, 20000.0);
      requests.delete();
      requests.push_back(request(1'b0, REG_PROF_REQ, prof_request(1, 1'b0, 11)));
      requests.push_back(request(1'b0, REG_PROF_REQ, prof_request(1, 1'b0, 350)));
      ring_batch(requests, values, statuses);
      stat = 32'h1;
      for (int poll = 0; poll < 100 && stat[0] === 1'b1; poll++)
        reg_read(REG_PROF_STAT, stat);
      reg_read(REG_PROF_DATA, values[0]);
      expected = stream.profile_entry(1, 1, 1'b0, 0, 1, 4, statuses[1] === RING_REFUSED ? 11 : 350);
      if (stat[1] !== 1'b1 || int'(values[0]) != expected)
        fail($sformatf("ring_reset: second request status %02h, read ends with %03b and %0d, expected %0d",
                       statuses[1], stat[2:0], int'(values[0]), expected));
      wait_run_done("ring_reset refused request", 20000.0);
      check_seeds("ring_reset refused request");

      // The last completed read is held until a ring reset clears it
      prof_read(2, 1'b0, 11, value, error);
      expected = stream.profile_entry(2, 2, 1'b0, 0, 1, 4, 11);
      if (error || value != expected || value == 0)
        fail($sformatf("ring_reset: lane 2 entry 11 reads %0d (error %0d), expected %0d and not 0", value, error, expected));
      wait_ns(200.0);
      reg_expect(REG_PROF_DATA, 32'(expected), "PROF_DATA after a completed read");
      ring_reset_pulse(RING_RESET_NS);
      reg_expect(REG_PROF_DATA, 32'h0, "PROF_DATA after a ring reset that follows a completed read");
      reg_expect(REG_PROF_STAT, 32'h0, "PROF_STAT after a ring reset that follows a completed read");
    endtask

    // ========================================================================
    // Test: stall
    // ========================================================================

    // seed0_ready stays low across two self runs: lane 0 keeps the first
    // run's seeds and drops the second run, lanes 1 to 3 are served by both.
    // Then every receiver is held through a run, so that each lane queues
    // all four seeds behind its port register, and through a second run,
    // which every lane drops.
    task test_stall();
      tdr_run_t  run;
      tdr_run_t  second;
      tdr_run_t  third;
      status_t   status;
      int        order [LANES];

      channel = new();
      channel.reflect(-1, 14, 0.03);
      channel.reflect(-1, 88, -0.015);
      channel.reflect(-1, 260, 0.01);
      channel.reflect(0, 500, 0.01);
      channel.couple(0, 1, 0, 0.015);
      set_phases(0.0, 0.9, 1.6, 0.4);
      use_stream(SHORT_WORDS);
      ready_mode = '{2, 1, 1, 1};
      bring_up();

      run = short_run(1'b0, 1);
      start_run(run);
      wait_run_done("stall run 1", 20000.0);
      check_seeds("stall run 1");
      if (expected_seeds[0].size() == 0)
        fail("stall: lane 0 has no seed to hold");
      repeat (50)
        @(posedge vif.core_clk);
      if (seed_valid_of(0) !== 1'b1)
        fail("stall: seed0_valid is not held while seed0_ready is low");

      // Different coefficients tell the two runs apart
      second          = run;
      second.main_amp = 200;
      start_run(second);
      if (!expect_dropped[0])
        fail("stall: bench did not expect lane 0 to drop");
      wait_run_done("stall run 2", 20000.0);
      check_seeds("stall run 2");
      wait_ns(300.0);
      read_status(status);
      if (status.dropped != 1)
        fail($sformatf("stall: DROPPED is %04b, expected 0001", 4'(status.dropped)));

      // Lane 0 then gives exactly the first run's seeds
      ready_mode[0] = 1;
      check_seeds("stall lane 0 release", 1'b1);
      reg_write(REG_STATUS_CLR, 32'h0000_0F00);
      wait_ns(300.0);
      read_status(status);
      if (status.dropped != 0)
        fail($sformatf("stall: DROPPED is %04b after STATUS_CLR", 4'(status.dropped)));
      check_profiles("stall", second, 0);

      // A low threshold gives every lane four seeds
      third           = run;
      third.threshold = 16'h0040;
      ready_mode      = '{2, 2, 2, 2};
      start_run(third);
      for (int lane = 0; lane < LANES; lane++)
        if (expected_seeds[lane].size() != SEEDS_PER_LANE)
          fail($sformatf("stall: model gives lane %0d %0d seeds to queue", lane, expected_seeds[lane].size()));
      wait_run_done("stall all held", 20000.0);
      repeat (50)
        @(posedge vif.core_clk);
      for (int lane = 0; lane < LANES; lane++) begin
        if (seed_valid_of(lane) !== 1'b1)
          fail($sformatf("stall: seed%0d_valid is not held while every receiver is held", lane));
        if (received_seeds[lane].size() != 0)
          fail($sformatf("stall: lane %0d sent %0d seeds with seed%0d_ready low", lane,
                         received_seeds[lane].size(), lane));
      end

      second.threshold = 16'h0040;
      start_run(second);
      wait_run_done("stall all full", 20000.0);
      wait_ns(300.0);
      read_status(status);
      if (status.dropped != 4'b1111)
        fail($sformatf("stall: DROPPED is %04b with every seed FIFO full, expected 1111", 4'(status.dropped)));

      // Receivers released one at a time give exactly the held run's seeds
      shuffle_lanes(order);
      foreach (order[i]) begin
        ready_mode[order[i]] = (i % 2 == 0) ? 0 : 1;
        check_seeds($sformatf("stall lane %0d release", order[i]));
      end
    endtask

    // ========================================================================
    // Test: reflect
    // ========================================================================

    // Slicer errors with no main cursor: the main amplitude is 64 error steps,
    // so MAIN_AMP is 5 x 64 = 320 and a seed's coefficient is the reflection.
    task test_reflect();
      tdr_run_t run;
      tdr_run_t wide;
      int       entries   [$];
      int       read_back [$];
      int       want_lag  [2];
      int       want_coef [2];

      channel = new();
      channel.residual = 0.0;
      channel.reflect(-1, 40, 0.02);
      channel.reflect(-1, 90, 0.01);
      set_phases(0.0, 0.0, 0.0, 0.0);
      use_stream(REFLECT_WORDS);
      for (int lane = 0; lane < LANES; lane++)
        ready_mode[lane] = 1;
      bring_up();

      run          = short_run(1'b0, 1);
      run.win_log2 = REFLECT_LOG2;
      run.main_amp = 320;
      start_run(run);
      want_lag  = '{40, 90};
      want_coef = '{655, 327};
      for (int lane = 0; lane < LANES; lane++) begin
        if (expected_seeds[lane].size() != 2)
          fail($sformatf("reflect: model gives %0d seeds on lane %0d", expected_seeds[lane].size(), lane));
        for (int i = 0; i < 2 && i < expected_seeds[lane].size(); i++)
          if (expected_seeds[lane][i].lag != want_lag[i] ||
              expected_seeds[lane][i].coef < want_coef[i] * 9 / 10 ||
              expected_seeds[lane][i].coef > want_coef[i] * 11 / 10)
            fail($sformatf("reflect: model seed %0d of lane %0d is lag %0d coef %0d", i, lane,
                           expected_seeds[lane][i].lag, expected_seeds[lane][i].coef));
      end
      wait_run_done("reflect", 20000.0);
      check_seeds("reflect");
      for (int lane = 0; lane < LANES; lane++) begin
        entries = '{0, 40, 90};
        check_entries("reflect", run, 0, lane, entries, read_back);
      end

      // WIN_LOG2 above 10 runs with windows of 2^10 words
      wide          = run;
      wide.win_log2 = 11 + bench_random.below(5);
      start_run(wide);
      reg_expect(REG_RUN, run_register(wide), "RUN with WIN_LOG2 above 10");
      wait_run_done("reflect WIN_LOG2 above 10", 80000.0);
      check_seeds("reflect WIN_LOG2 above 10");
      for (int lane = 0; lane < LANES; lane++) begin
        entries = '{0, 40, 90};
        check_entries($sformatf("reflect WIN_LOG2 %0d", wide.win_log2), wide, 0, lane, entries, read_back);
      end
    endtask

    // ========================================================================
    // Test: markers
    // ========================================================================

    // Edge at which the lane captures a word, while its period stays fixed
    function real capture_ns(int lane, longint word);
      return lane_rise_ns[lane] + real'(word - lane_word[lane]) * LANE_NOMINAL_NS / (1.0 + ppm_now * 1.0e-6);
    endfunction

    task core_grid();
      @(posedge vif.core_clk);
      core_edge_ns = $realtime;
    endtask

    // First core edge after a time
    function real core_edge_after(real time_ns);
      return core_edge_ns + ($floor((time_ns - core_edge_ns) / CORE_PERIOD_NS) + 1.0) * CORE_PERIOD_NS;
    endfunction

    function longint marker_after(longint word);
      return (word / marker_spacing + 1) * marker_spacing;
    endfunction

    // Window 0 of lane 0 is found in the stream, and must start at least 18
    // lockstep words after the first marker that follows the ignored one.
    // The stream numbers a window by its first error word, which in
    // aggressor mode is three words before its first lockstep word. The run
    // is then compared with the model from that word.
    task check_first_window(string label, tdr_run_t run, longint ignored);
      int     entries   [$];
      int     read_back [$];
      int     sums      [LAGS_PER_CYCLE];
      int     hits;
      longint first_word;
      longint earliest;

      for (int j = 0; j < LAGS_PER_CYCLE; j++)
        entries.push_back(j);
      check_entries_raw(0, run.aggr, entries, read_back);
      foreach (read_back[j])
        sums[j] = read_back[j];
      first_word = stream.find_window(0, run.aggr ? run.aggr_sel[0] : 0, run.aggr, run.win_log2, 0, sums,
                                      ignored - marker_spacing, ignored + 3 * marker_spacing, hits);
      if (first_word < 0 || hits != 1) begin
        fail($sformatf("%s: window 0 of lane 0 matches %0d starts near word %0d", label, hits, ignored));
        return;
      end
      if (verbose)
        note($sformatf("%s: marker %0d ignored, window 0 starts at word %0d", label, ignored, first_word));
      earliest = ignored + marker_spacing + WARM_WORDS - 1 - (run.aggr ? AGGR_OFFSET / SYMBOLS : 0);
      if (first_word < earliest)
        fail($sformatf("%s: window 0 starts at word %0d, before word %0d, so alignment used the marker of word %0d, which the lanes must ignore",
                       label, first_word, earliest, ignored));

      for (int lane = 0; lane < LANES; lane++) begin
        sample_entries(run.aggr, lane, 0, entries);
        check_entries(label, run, first_word, lane, entries, read_back);
      end
    endtask

    // core_rst_n rises 4.5 core periods before the last core edge ahead of
    // lane 0's capture of a marker. That edge is the fifth after the rise
    // (two of release, three of the reset pipeline), where the partitions'
    // core_rst falls, so the marker comes at the first of the two lane edges
    // that their rx side still ignores. START follows at once, and reaches
    // the core before the next marker.
    task core_reset_on_marker(tdr_run_t run);
      longint marker;
      real    capture;
      real    fifth_edge;
      real    rise_ns;
      bit     found;

      core_grid();
      marker = marker_after(lane_word[0] + 64);
      found  = 1'b0;
      for (int attempt = 0; attempt < 16 && !found; attempt++) begin
        capture    = capture_ns(0, marker);
        fifth_edge = core_edge_after(capture - CORE_PERIOD_NS);
        if (fifth_edge > capture_ns(0, marker - 1) + 0.05 && fifth_edge < capture - 0.05)
          found = 1'b1;
        else
          marker += marker_spacing;
      end
      if (!found) begin
        fail("markers: no core edge lies clear of lane 0's edges before a marker");
        return;
      end
      rise_ns = fifth_edge - 4.5 * CORE_PERIOD_NS;

      wait_ns(rise_ns - CORE_RESET_NS - 2.0 - $realtime);
      vif.core_rst_n = 1'b0;
      wait_ns(rise_ns - $realtime);
      vif.core_rst_n = 1'b1;
      reg_write(REG_CTRL, {30'b0, run.aggr, 1'b1});
      runs_done = 0;
      wait_run_done("markers core reset", 20000.0);
      check_first_window("markers core reset", run, marker);
    endtask

    // Lane 0 is held in reset while START is taken, so the run waits for
    // alignment, and rx_rst_n0 rises so that a marker comes at the second
    // lane edge after it, which the lane must ignore. The marker chosen is
    // captured 10 to 45 ps before a core edge. A word taken there would be
    // written just after the pointer sample that the next flush uses, even
    // by a write side that kept running through the reset.
    task lane_reset_on_marker(tdr_run_t run);
      status_t status;
      longint  marker;
      real     capture;
      real     gap;
      real     reset_ns;
      bit      found;

      wait_aligned("markers before lane reset");
      wait_lane_edge(0);
      wait_ns(0.3);
      set_rx_rst_n(0, 1'b0);
      reset_ns = $realtime;
      reg_write(REG_CTRL, {30'b0, run.aggr, 1'b1});

      // STATUS may be 200 ns old
      wait_ns(reset_ns + 250.0 - $realtime);
      read_status(status);
      if (status.aligned || !status.busy)
        fail($sformatf("markers: ALIGNED %0d and BUSY %0d while lane 0 is in reset, expected 0 and 1",
                       status.aligned, status.busy));

      core_grid();
      marker = marker_after(lane_word[0] + 8);
      found  = 1'b0;
      for (int attempt = 0; attempt < 100 && !found; attempt++) begin
        capture = capture_ns(0, marker);
        gap     = core_edge_after(capture) - capture;
        if (gap >= 0.01 && gap <= 0.045)
          found = 1'b1;
        else
          marker += marker_spacing;
      end
      if (!found) begin
        fail("markers: no marker is captured just before a core edge");
        set_rx_rst_n(0, 1'b1);
        return;
      end

      wait_ns(capture_ns(0, marker - 2) + 0.3 - $realtime);
      set_rx_rst_n(0, 1'b1);
      wait_run_done("markers lane reset", 20000.0);
      check_first_window("markers lane reset", run, marker);
    endtask

    // Markers 8 words apart with lane 1 two words late. A lane 3 reset drops
    // alignment, and realignment starts from each of the eight word offsets
    // after a lane 0 marker. Then sparse markers fall on words that the end
    // of a core reset and of a lane 0 reset make the lanes ignore, and a run
    // started across each reset must count from the next marker on.
    task test_markers();
      tdr_run_t run;
      int       entries   [$];
      int       read_back [$];

      channel = new();
      channel.reflect(-1, 25, 0.02);
      channel.couple(1, 0, 64, 0.03);
      channel.couple(0, 1, -64, 0.025);
      channel.couple(3, 2, 32, 0.02);
      channel.couple(2, 3, -32, 0.02);
      marker_spacing = 8;
      set_phases(0.0, 2.0, 0.5, 1.5);
      use_stream(SHORT_WORDS);
      for (int lane = 0; lane < LANES; lane++)
        ready_mode[lane] = 1;
      bring_up();

      run          = short_run(1'b1, 1);
      run.aggr_sel = '{1, 0, 3, 2};
      for (int offset = 0; offset < 8; offset++) begin
        while (lane_word[0] % 8 != 0)
          wait_lane_edge(0);
        wait_lane_words(offset);
        wait_ns(0.3);
        set_rx_rst_n(3, 1'b0);
        wait_ns(LANE_RESET_NS);
        set_rx_rst_n(3, 1'b1);
        wait_ns(400.0);
        start_run(run);
        wait_run_done("markers", 20000.0);
        entries = '{AGGR_OFFSET - 64};
        check_entries($sformatf("markers offset %0d", offset), run, 0, 1, entries, read_back);
      end
      check_profiles("markers", run, 1);

      // Markers on the words that the end of a reset makes a lane ignore
      marker_spacing = SPARSE_SPACING;
      use_stream(SPARSE_WORDS);
      configure(run);
      core_reset_on_marker(run);
      lane_reset_on_marker(run);
    endtask

    // ========================================================================
    // Test: pause
    // ========================================================================

    // Words first to first + words - 1 of each lane go out with lane_valid at
    // 0 and every field inverted. Returns once every lane is past them.
    task drop_words(longint first [LANES], int words);
      longint last = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        drop_first[lane] = first[lane];
        drop_end[lane]   = first[lane] + words;
        if (drop_end[lane] > last)
          last = drop_end[lane];
      end
      for (int lane = 0; lane < LANES; lane++)
        while (lane_word[lane] < last + 2)
          wait_lane_edge(lane);
    endtask

    function longint next_word();
      longint word = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (lane_word[lane] > word)
          word = lane_word[lane];
      return word + 4;
    endfunction

    // One stream period dropped on all lanes together
    task together_gap();
      longint first [LANES];
      longint word = next_word() + bench_random.below(SHORT_WORDS);
      for (int lane = 0; lane < LANES; lane++)
        first[lane] = word;
      drop_words(first, SHORT_WORDS);
    endtask

    // The paused lane drops one stream period alone, and the others drop one
    // period from the word that would overrun them. Once the paused lane's
    // last word a - 1 has been popped, the others hold words a to a + 7 in
    // all eight slots, so an invalid word must not be written over the head.
    // Every lane loses the same number of words, and streams and markers
    // repeat every 16 words, so the lockstep words still agree.
    task staggered_gap(int paused);
      longint first [LANES];
      longint word = next_word();
      for (int lane = 0; lane < LANES; lane++)
        first[lane] = (lane == paused) ? word : word + FIFO_DEPTH;
      drop_words(first, SHORT_WORDS);
    endtask

    // Lane 2's valid falls for 20 words, with no reset, while the other lanes
    // go on writing and overrun their buffers. Then each lane in turn drops a
    // stream period ahead of the others, which fill all eight slots and drop
    // theirs later.
    task test_pause();
      tdr_run_t run;
      status_t  status;
      int       order [LANES];

      channel = new();
      channel.residual = 0.01;
      channel.reflect(-1, 19, 0.03);
      channel.reflect(-1, 160, -0.015);
      channel.couple(0, 1, 0, 0.02);
      channel.couple(1, 2, 0, 0.02);
      channel.couple(2, 3, 0, 0.02);
      channel.couple(3, 0, 0, 0.02);
      set_phases(0.0, 0.1, 0.05, 0.15);
      use_stream(SHORT_WORDS);
      for (int lane = 0; lane < LANES; lane++)
        ready_mode[lane] = 1;
      bring_up();
      read_status(status);
      if (status.overflow != 0)
        fail($sformatf("pause: OVERFLOW %04b before the pause", 4'(status.overflow)));

      for (int pause = 0; pause < 3; pause++) begin
        wait_lane_words(5 + bench_random.below(16));
        lane_pause[2] = 20;
        wait_ns(400.0);
        // The first lane found overrun starts a realignment, whose flush can
        // spare the others, so any of lanes 0, 1 and 3 may show it, never 2
        read_status(status);
        if ((status.overflow & 4'b1011) == 0 || (status.overflow & 4'b0100) != 0)
          fail($sformatf("pause %0d: OVERFLOW is %04b, expected lanes 0, 1 or 3 only", pause, 4'(status.overflow)));
        wait_aligned("pause");
        reg_write(REG_STATUS_CLR, 32'h0000_00F0);
        wait_ns(300.0);
        read_status(status);
        if (status.overflow != 0)
          fail($sformatf("pause %0d: OVERFLOW is %04b after STATUS_CLR", pause, 4'(status.overflow)));
        if (!status.aligned)
          fail($sformatf("pause %0d: not aligned after the pause", pause));
      end

      // Full buffers, idle and inside runs
      shuffle_lanes(order);
      foreach (order[i]) begin
        reg_write(REG_STATUS_CLR, 32'h0000_00F0);
        wait_ns(100.0);
        staggered_gap(order[i]);
        wait_ns(300.0);
        read_status(status);
        if (status.overflow != 0 || !status.aligned)
          fail($sformatf("pause: lane %0d dropped words ahead of full buffers, then OVERFLOW is %04b and ALIGNED %0d",
                         order[i], 4'(status.overflow), status.aligned));
      end

      for (int aggr = 0; aggr < 2; aggr++) begin
        run = short_run(aggr[0], 2);
        start_run(run);
        wait_ns(200.0 + bench_random.below(300));
        staggered_gap(bench_random.below(LANES));
        together_gap();
        together_gap();
        wait_run_done($sformatf("pause %s", profile_name(run.aggr)), 20000.0);
        if (!run.aggr)
          check_seeds("pause self");
        check_profiles($sformatf("pause %s", profile_name(run.aggr)), run, 1);
      end
      read_status(status);
      if (status.overflow != 0)
        fail($sformatf("pause: OVERFLOW is %04b after the runs", 4'(status.overflow)));
    endtask

    // ========================================================================
    // Test: abort
    // ========================================================================

    // Each group runs after the test named with it, on the same bring-up.
    // Lane words and ring frames are placed from the lane and ring edge
    // times: a word is popped at the third core edge after its lane writes
    // it (one lane edge after capture), and an ABORT or START reaches the run
    // control at the third core edge after the ring edge that takes byte 6
    // of its frame, where the run control takes it one edge later. The slow
    // lane clock moves the window ends against the ring edges by 0.085 ns a
    // window, so that every offset from a window's last word can be placed.

    tdr_pass_t passes [$];
    int        warm_pops;

    function real lane_period_ns();
      return LANE_NOMINAL_NS / (1.0 + ppm_now * 1.0e-6);
    endfunction

    function bit clear_of_core(real time_ns);
      real phase = (time_ns - core_edge_ns) / CORE_PERIOD_NS;
      phase = (phase - $floor(phase)) * CORE_PERIOD_NS;
      return phase >= EDGE_MARGIN_NS && CORE_PERIOD_NS - phase >= EDGE_MARGIN_NS;
    endfunction

    // First ring edge at or after a time
    function real ring_edge_from(real time_ns);
      return ring_edge_ns + $ceil((time_ns - ring_edge_ns) / RING_PERIOD_NS - 1.0e-6) * RING_PERIOD_NS;
    endfunction

    function real latest_write_ns(longint word);
      real latest = 0.0;
      real write;
      for (int lane = 0; lane < LANES; lane++) begin
        write = capture_ns(lane, word) + lane_period_ns();
        if (write > latest)
          latest = write;
      end
      return latest;
    endfunction

    function real pop_edge_ns(longint word);
      return core_edge_after(latest_write_ns(word)) + (POP_EDGES - 1) * CORE_PERIOD_NS;
    endfunction

    // Core edge at which the run control takes a command applied at a ring edge
    function real command_edge_ns(real applied_ns);
      return core_edge_after(applied_ns) + COMMAND_EDGES * CORE_PERIOD_NS;
    endfunction

    // First lockstep word popped after the run control takes START
    function longint first_popped_word(real start_ns);
      real    taken = command_edge_ns(start_ns);
      longint word  = lane_word[0];
      for (int lane = 1; lane < LANES; lane++)
        if (lane_word[lane] < word)
          word = lane_word[lane];
      if (taken - $realtime > 16.0)
        word += longint'($floor((taken - $realtime) / lane_period_ns())) - 24;
      while (pop_edge_ns(word) < taken + 0.5 * CORE_PERIOD_NS)
        word++;
      return word;
    endfunction

    function longint last_word_of(tdr_run_t run, longint first_word, int window);
      return first_word + longint'(window + 1) * (longint'(1) << clamp_win_log2(run.win_log2)) - 1;
    endfunction

    // Next START edge clear of the core edges, at least lead_ns ahead
    task start_edge(input real lead_ns, output real start_ns, output longint first_word);
      core_grid();
      start_ns = ring_edge_from($realtime + lead_ns);
      while (!clear_of_core(start_ns))
        start_ns += RING_PERIOD_NS;
      first_word = first_popped_word(start_ns) + warm_pops - 1;
    endtask

    // A START edge and an ABORT edge at which the abort reaches the run
    // control offset cycles after the cycle that pops the last word of one
    // of the given windows, counted across sweeps
    task plan_abort(input tdr_run_t run, input int windows [$], input int offset, output real start_ns,
                    output real abort_ns, output longint first_word, output int window, output bit found);
      longint last;
      real    target;
      real    base;

      found = 1'b0;
      core_grid();
      base = ring_edge_from($realtime + 150.0);
      for (int candidate = 0; candidate < 300 && !found; candidate++) begin
        start_ns = base + candidate * RING_PERIOD_NS;
        if (!clear_of_core(start_ns))
          continue;
        first_word = first_popped_word(start_ns) + warm_pops - 1;
        foreach (windows[i]) begin
          if (found)
            break;
          last = last_word_of(run, first_word, windows[i]);
          if (!clear_of_core(latest_write_ns(last)))
            continue;
          target   = pop_edge_ns(last) + offset * CORE_PERIOD_NS;
          abort_ns = ring_edge_from(target - (COMMAND_EDGES + 1) * CORE_PERIOD_NS);
          if (!clear_of_core(abort_ns) || abort_ns < start_ns + 12 * RING_PERIOD_NS)
            continue;
          if (command_edge_ns(abort_ns) > target - 0.001 && command_edge_ns(abort_ns) < target + 0.001) begin
            window = windows[i];
            found  = 1'b1;
          end
        end
      end
    endtask

    task ctrl_write_at(logic [31:0] data, real applied_ns);
      push_at_ns = applied_ns - FRAME_BYTES * RING_PERIOD_NS;
      reg_write(REG_CTRL, data);
    endtask

    task queue_run_seeds(tdr_run_t run, longint first_word);
      tdr_seed_t seeds [$];
      for (int lane = 0; lane < LANES; lane++) begin
        stream.run_seeds(lane, run, first_word, seeds);
        foreach (seeds[i])
          expected_seeds[lane].push_back(seeds[i]);
      end
    endtask

    // Settings, stream and lane clocks of the abort runs
    task abort_setup(int words);
      status_t status;
      bit      moving;

      for (int lane = 0; lane < LANES; lane++)
        ready_mode[lane] = 0;
      ppm_slope  = 0.0;
      ppm_target = PPM_SLOW;
      ppm_now    = PPM_SLOW;
      do begin
        wait_lane_words(8);
        moving = 1'b0;
        for (int lane = 0; lane < LANES; lane++)
          if (lane_phase[lane] != lane_phase_target[lane])
            moving = 1'b1;
      end while (moving);

      channel = new();
      channel.residual = 0.02;
      channel.reflect(-1, 7, 0.03);
      channel.reflect(-1, 130, -0.02);
      channel.reflect(-1, 400, 0.015);
      use_stream(words);
      wait_lane_words(32);
      wait_aligned("abort setup");
      read_status(status);
      if (status.busy || status.aborted)
        fail($sformatf("abort: BUSY %0d and ABORTED %0d before the first abort run", status.busy, status.aborted));
      runs_done = status.runs;
      passes.delete();
      warm_pops = WARM_WORDS + 1;
    endtask

    // Boundary entries of the windows around the first one not written
    task check_passes(string label, int windows);
      int entries   [LANES][$];
      int read_back [$];
      int boundary = windows % WINDOWS;
      int expected;
      bit known;

      for (int lane = 0; lane < LANES; lane++) begin
        for (int window = boundary - 1; window <= boundary + (lane == 0 ? 1 : 0); window++) begin
          add_entry(entries[lane], window * LAGS_PER_CYCLE);
          if (lane == 0)
            add_entry(entries[lane], window * LAGS_PER_CYCLE + LAGS_PER_CYCLE - 1);
        end
        if (lane == 0) begin
          add_entry(entries[lane], 0);
          add_entry(entries[lane], LAGS - 1);
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        check_entries_raw(lane, 1'b0, entries[lane], read_back);
        foreach (read_back[i]) begin
          expected = stream.pass_entry(lane, 1'b0, passes, entries[lane][i], known);
          if (known && read_back[i] != expected)
            fail($sformatf("%s: lane %0d entry %0d (window %0d) is %0d, model %0d after %0d windows", label, lane,
                           entries[lane][i], entries[lane][i] / LAGS_PER_CYCLE, read_back[i], expected, windows));
        end
      end
    endtask

    // STATUS read whose address byte is taken once the bound has passed. An
    // aborted run must show BUSY at 0 and ABORTED at 1 there.
    task check_abort(string label, tdr_run_t run, tdr_abort_t outcome, real applied_ns, longint first_word);
      status_t status;
      tdr_pass_t pass;
      real     read_ns;

      push_at_ns = ring_edge_from(applied_ns + ABORT_STATUS_NS - 2 * RING_PERIOD_NS);
      read_status(status);
      read_ns = ring_push_ns + 2 * RING_PERIOD_NS;
      if (outcome.aborted) begin
        busy_bound: assert (!status.busy)
        else fail($sformatf("%s: BUSY is still 1 in STATUS taken %0.2f ns after the abort write, past the bound of %0.2f ns",
                            label, read_ns - applied_ns, ABORT_STATUS_NS));
        if (!status.aborted)
          fail($sformatf("%s: ABORTED is 0 %0.2f ns after the abort write", label, read_ns - applied_ns));
        if (status.runs != (runs_done & 16'hFFFF))
          fail($sformatf("%s: RUNS is %0d after an aborted run, expected %0d", label, status.runs, runs_done));
        wait_ns(600.0);
        read_status(status);
        if (status.busy || !status.aborted || status.runs != (runs_done & 16'hFFFF))
          fail($sformatf("%s: BUSY %0d, ABORTED %0d and RUNS %0d after the abort settled, expected 0, 1 and %0d",
                         label, status.busy, status.aborted, status.runs, runs_done));
      end else begin
        if (status.aborted)
          fail($sformatf("%s: ABORTED is 1 in a run that must end as usual", label));
        if (!status.busy)
          fail($sformatf("%s: BUSY is 0 before the seeds of a run that must end as usual", label));
        queue_run_seeds(run, first_word);
        wait_run_done(label, 20000.0);
        check_seeds(label);
        read_status(status);
        if (status.aborted)
          fail($sformatf("%s: ABORTED is 1 after a run that ended as usual", label));
      end
      pass.run        = run;
      pass.first_word = first_word;
      pass.windows    = outcome.windows;
      passes.push_back(pass);
      check_passes(label, outcome.windows);
    endtask

    task abort_execute(string label, tdr_run_t run, int window, int offset, logic [31:0] command,
                       real start_ns, real abort_ns, longint first_word);
      tdr_abort_t outcome;

      outcome = abort_outcome(run, 1'b1, offset >= 0 ? window + 1 : window);
      if (verbose)
        note($sformatf("%s: START at %0.3f ns, first word %0d, ABORT at %0.3f ns, %0d cycles from window %0d",
                       label, start_ns, first_word, abort_ns, offset, window));
      ctrl_write_at(CTRL_START, start_ns);
      ctrl_write_at(command, abort_ns);
      check_abort(label, run, outcome, abort_ns, first_word);
    endtask

    // A run whose ABORT reaches the run control offset cycles after the last
    // word of one of the given windows
    task abort_at(string label, tdr_run_t run, int windows [$], int offset, logic [31:0] command = CTRL_ABORT);
      real    start_ns;
      real    abort_ns;
      longint first_word;
      int     window;
      bit     found;

      configure(run);
      plan_abort(run, windows, offset, start_ns, abort_ns, first_word, window, found);
      if (!found) begin
        fail($sformatf("%s: no ring edge places the abort %0d cycles from a window's last word", label, offset));
        return;
      end
      abort_execute(label, run, window, offset, command, start_ns, abort_ns, first_word);
    endtask

    // The run's last window sits at one phase against the ring edges for a
    // given length, so the run's length is chosen to place the abort
    task abort_at_last(string label, int offset);
      tdr_run_t run;
      real      start_ns;
      real      abort_ns;
      longint   first_word;
      int       window;
      int       last [$];
      bit       found;
      int       sweeps   [6] = '{1, 2, 1, 3, 2, 3};
      int       win_log2 [6] = '{4, 4, 5, 4, 5, 5};

      found = 1'b0;
      for (int i = 0; i < 6 && !found; i++) begin
        run          = short_run(1'b0, sweeps[i]);
        run.win_log2 = win_log2[i];
        last         = '{run_windows(run) - 1};
        plan_abort(run, last, offset, start_ns, abort_ns, first_word, window, found);
      end
      if (!found) begin
        fail($sformatf("%s: no run length places the abort %0d cycles from the run's last word", label, offset));
        return;
      end
      configure(run);
      plan_abort(run, last, offset, start_ns, abort_ns, first_word, window, found);
      if (!found) begin
        fail($sformatf("%s: no ring edge places the abort %0d cycles from the run's last word", label, offset));
        return;
      end
      abort_execute(label, run, window, offset, CTRL_ABORT, start_ns, abort_ns, first_word);
    endtask

    // A run of one sweep with no abort finds the lockstep word that starts
    // window 0, as counted from the START edge
    task abort_calibrate();
      tdr_run_t  run;
      tdr_pass_t pass;
      real       start_ns;
      longint    first_word;
      longint    popped;
      int        entries   [$];
      int        read_back [$];
      int        sums      [LAGS_PER_CYCLE];
      int        hits;

      run = short_run(1'b0, 1);
      configure(run);
      warm_pops = 1;
      start_edge(150.0, start_ns, popped);
      ctrl_write_at(CTRL_START, start_ns);
      wait_run_done("abort calibration", 20000.0);

      for (int j = 0; j < LAGS_PER_CYCLE; j++)
        entries.push_back(j);
      check_entries_raw(0, 1'b0, entries, read_back);
      foreach (read_back[j])
        sums[j] = read_back[j];
      first_word = stream.find_window(0, 0, 1'b0, run.win_log2, 0, sums, popped, popped + 64, hits);
      if (first_word < 0 || hits != 1) begin
        fail($sformatf("abort calibration: window 0 matches %0d starts after word %0d", hits, popped));
        finish_bench();
      end
      warm_pops = int'(first_word - popped) + 1;
      note($sformatf("abort calibration: window 0 starts with lockstep word %0d after START", warm_pops));
      queue_run_seeds(run, first_word);
      check_seeds("abort calibration");

      pass.run        = run;
      pass.first_word = first_word;
      pass.windows    = run_windows(run);
      passes.push_back(pass);
      check_passes("abort calibration", run_windows(run));
    endtask

    // Window ends: ABORT one cycle before, at and one cycle after the cycle
    // of a window's last word, during the update that follows it, at the
    // run's last window and after it, and ABORT with START
    task abort_edges();
      tdr_run_t run;
      int       middle [$];

      abort_calibrate();
      run = short_run(1'b0, 2);
      for (int window = WINDOWS + 2; window < 2 * WINDOWS - 3; window++)
        middle.push_back(window);

      abort_at("abort one cycle before a window's last word", run, middle, -1);
      abort_at("abort at a window's last word", run, middle, 0);
      abort_at("abort one cycle after a window's last word", run, middle, 1);
      abort_at("abort during an accumulator update", run, middle, 12);
      abort_at_last("abort one cycle before the run's last word", -1);
      abort_at_last("abort at the run's last word", 0);
      abort_at_last("abort after the run's last window", 400);
      abort_at("abort with START during a run", run, middle, -8, CTRL_ABORT | CTRL_START);
    endtask

    // Idle, first sweep, warm-up, alignment loss, and the start that clears
    // ABORTED
    task abort_states();
      tdr_run_t   run;
      tdr_pass_t  pass;
      tdr_abort_t outcome;
      status_t    status;
      real        start_ns;
      real        applied_ns;
      real        reset_ns;
      longint     first_word;
      longint     popped;
      int         middle [$];

      abort_calibrate();

      // ABORT alone while BUSY is 0
      reg_write(REG_CTRL, CTRL_ABORT);
      wait_ns(300.0);
      read_status(status);
      if (status.busy || status.aborted || status.runs != (runs_done & 16'hFFFF))
        fail($sformatf("abort while idle: BUSY %0d, ABORTED %0d, RUNS %0d, expected 0, 0 and %0d", status.busy,
                       status.aborted, status.runs, runs_done));

      // Bit 2 written to the other registers during a run aborts nothing
      run = short_run(1'b0, 1);
      configure(run);
      start_edge(150.0, start_ns, first_word);
      ctrl_write_at(CTRL_START, start_ns);
      reg_write(REG_RUN, run_register(run) | CTRL_ABORT);
      reg_write(REG_AGGR_SEL, aggr_sel_register(run) | CTRL_ABORT);
      reg_write(REG_DECONV, deconv_register(run) | CTRL_ABORT);
      reg_write(REG_MAIN_AMP, 32'(run.main_amp) | CTRL_ABORT);
      queue_run_seeds(run, first_word);
      wait_run_done("bit 2 written outside CTRL during a run", 20000.0);
      check_seeds("bit 2 written outside CTRL during a run");
      read_status(status);
      if (status.aborted)
        fail("bit 2 written outside CTRL during a run set ABORTED");
      pass.run        = run;
      pass.first_word = first_word;
      pass.windows    = run_windows(run);
      passes.push_back(pass);

      // Counting in the first sweep, where the windows not reached keep the
      // sums of the run before
      run = short_run(1'b0, 2);
      for (int window = 16; window < 26; window++)
        middle.push_back(window);
      abort_at("abort in the first sweep", run, middle, -8);

      // ABORT while idle leaves ABORTED as it is
      reg_write(REG_CTRL, CTRL_ABORT);
      wait_ns(300.0);
      read_status(status);
      if (status.busy || !status.aborted || status.runs != (runs_done & 16'hFFFF))
        fail($sformatf("abort while idle after an aborted run: BUSY %0d, ABORTED %0d, RUNS %0d, expected 0, 1 and %0d",
                       status.busy, status.aborted, status.runs, runs_done));

      // ABORT with START while idle starts a run, whose start clears ABORTED
      run = short_run(1'b0, 1);
      configure(run);
      start_edge(150.0, start_ns, first_word);
      ctrl_write_at(CTRL_ABORT | CTRL_START, start_ns);
      outcome = abort_outcome(run, 1'b0, 0);
      check_abort("abort with START while idle", run, outcome, start_ns, first_word);

      // Warm-up held by a gap of every lane from the fifth lockstep word on
      run = short_run(1'b0, 1);
      configure(run);
      start_edge(150.0, start_ns, first_word);
      popped = first_word - warm_pops + 1;
      for (int lane = 0; lane < LANES; lane++) begin
        drop_first[lane] = popped + 4;
        drop_end[lane]   = popped + 204;
      end
      ctrl_write_at(CTRL_START, start_ns);
      reg_write(REG_CTRL, CTRL_ABORT);
      applied_ns = ring_push_ns + FRAME_BYTES * RING_PERIOD_NS;
      if (applied_ns + 20.0 > capture_ns(0, popped + 204))
        fail("abort in warm-up: the lane gap ends before the abort");
      outcome = abort_outcome(run, 1'b1, 0);
      check_abort("abort in warm-up", run, outcome, applied_ns, first_word);

      // Alignment lost by a lane 1 reset eight words before window 30 ends
      run = short_run(1'b0, 2);
      configure(run);
      start_edge(150.0, start_ns, first_word);
      reset_ns = capture_ns(1, last_word_of(run, first_word, 30) - 8);
      ctrl_write_at(CTRL_START, start_ns);
      wait_ns(reset_ns - $realtime);
      set_rx_rst_n(1, 1'b0);
      wait_ns(100.0);
      reg_write(REG_CTRL, CTRL_ABORT);
      applied_ns = ring_push_ns + FRAME_BYTES * RING_PERIOD_NS;
      wait_ns(applied_ns + 50.0 - $realtime);
      set_rx_rst_n(1, 1'b1);
      outcome = abort_outcome(run, 1'b1, 30);
      check_abort("abort during alignment loss", run, outcome, applied_ns, first_word);
      wait_aligned("after the abort during alignment loss");
    endtask

    // A core reset wins over an ABORT in the crossing or in the drain, and
    // clears ABORTED. ABORT and START written during a core reset are lost.
    task abort_core_reset();
      tdr_run_t run;
      status_t  status;
      real      start_ns;
      real      abort_ns;
      longint   first_word;
      int       none [$];

      run = short_run(1'b0, 2);
      for (int step = 0; step < 2; step++) begin
        configure(run);
        start_edge(150.0, start_ns, first_word);
        ctrl_write_at(CTRL_START, start_ns);
        wait_ns(300.0);
        abort_ns = ring_edge_from($realtime + 100.0);
        fork
          begin
            wait_ns(abort_ns + (step == 0 ? 1.0 : 12.0) - $realtime);
            core_reset_pulse(CORE_RESET_NS);
          end
          ctrl_write_at(CTRL_ABORT, abort_ns);
        join
        forget_seeds();
        wait_ns(300.0);
        read_status(status);
        if (status.busy || status.aborted || status.runs != 0)
          fail($sformatf("abort with a core reset %0d: BUSY %0d, ABORTED %0d, RUNS %0d, expected 0", step,
                         status.busy, status.aborted, status.runs));
        check_idle_after_reset($sformatf("abort with a core reset %0d", step), 0, none, none);
        wait_aligned("after a core reset with an abort");
      end

      // ABORTED set, then cleared by a core reset during which ABORT and
      // START are written
      configure(run);
      reg_write(REG_CTRL, CTRL_START);
      wait_ns(300.0);
      reg_write(REG_CTRL, CTRL_ABORT);
      wait_ns(300.0);
      read_status(status);
      if (status.busy || !status.aborted)
        fail($sformatf("abort before a core reset: BUSY %0d and ABORTED %0d, expected 0 and 1", status.busy,
                       status.aborted));
      fork
        core_reset_pulse(200.0);
        begin
          wait_ns(20.0);
          reg_write(REG_CTRL, CTRL_ABORT | CTRL_START);
        end
      join
      forget_seeds();
      wait_ns(300.0);
      read_status(status);
      if (status.busy || status.aborted || status.runs != 0)
        fail($sformatf("after a core reset that follows an abort: BUSY %0d, ABORTED %0d, RUNS %0d, expected 0",
                       status.busy, status.aborted, status.runs));
      check_idle_after_reset("abort during a core reset", 0, none, none);
    endtask

    // A ring reset while an ABORT crosses to the core: the abort is taken
    // whole or lost. A reset before the frame's last byte loses it, and one
    // after the pulse is registered cannot.
    task abort_ring_reset();
      tdr_run_t run;
      status_t  status;
      real      offsets [5] = '{-3.0, 1.0, 2.0, 5.0, 8.0};
      real      start_ns;
      real      applied_ns;
      longint   first_word;
      bit       taken;
      string    label;

      run = short_run(1'b0, 3);
      foreach (offsets[i]) begin
        label = $sformatf("ring reset %0.1f ns after the abort write", offsets[i]);
        configure(run);
        start_edge(150.0, start_ns, first_word);
        ctrl_write_at(CTRL_START, start_ns);
        wait_ns(300.0);

        while (ring_owned)
          @(posedge vif.ring_clk);
        ring_owned = 1'b1;
        ring_wait_ready();
        @(posedge vif.ring_clk);
        applied_ns = $realtime + FRAME_BYTES * RING_PERIOD_NS;
        ring_push_frame(request(1'b0, REG_CTRL, CTRL_ABORT));
        wait_ns(applied_ns + offsets[i] - $realtime);
        vif.ring_rst_n = 1'b0;
        wait_ns(RING_RESET_NS);
        ring_tx.delete();
        vif.ring_rst_n = 1'b1;
        config_writes = 0;
        ring_owned    = 1'b0;
        ring_wait_ready();

        wait_ns(300.0);
        read_status(status);
        taken = status.aborted;
        if (offsets[i] < 0.0 && taken)
          fail($sformatf("%s: the abort was taken, though its last byte came during the reset", label));
        if (offsets[i] > (COMMAND_EDGES + 1) * CORE_PERIOD_NS && !taken)
          fail($sformatf("%s: the abort was lost after the core had taken it", label));
        if (taken) begin
          if (status.busy || status.runs != (runs_done & 16'hFFFF))
            fail($sformatf("%s: BUSY %0d and RUNS %0d after the abort was taken", label, status.busy, status.runs));
        end else begin
          if (!status.busy)
            fail($sformatf("%s: BUSY is 0 and ABORTED 0, so the run ended without its abort", label));
          queue_seeds(run, 0);
          wait_run_done(label, 20000.0);
          check_seeds(label);
          check_profiles(label, run, 0);
        end
      end
    endtask

    task test_abort(string group);
      case (group)
        "edges": begin
          abort_setup(ABORT_WORDS);
          abort_edges();
        end
        "states": begin
          abort_setup(ABORT_WORDS);
          abort_states();
        end
        "core_reset": begin
          abort_setup(SHORT_WORDS);
          abort_core_reset();
        end
        "ring_reset": begin
          abort_setup(SHORT_WORDS);
          abort_ring_reset();
        end
        default:
          fail($sformatf("unknown abort group %s", group));
      endcase
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    task main();
      failures        = 0;
      seed_checks_on  = 1'b0;
      ring_checks_on  = 1'b0;
      config_writes   = 0;
      runs_done       = 0;
      prof_gap_cycles = 2;
      ppm_now         = PPM_FAST;
      ppm_target      = PPM_FAST;
      ppm_slope       = 0.0;
      lane_slew       = 0.002;
      marker_spacing  = 16;
      core_low_edges  = 0;
      core_fall_ns    = 0.0;
      core_fall_watch_ns = 0.0;
      vif.core_rst_n  = 1'b0;
      vif.ring_rst_n  = 1'b0;
      vif.scan_en     = 1'b0;
      vif.scan_in     = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        set_rx_rst_n(lane, 1'b0);
        set_lane(lane, '0, '0, 1'b0, 1'b0);
        set_seed_ready(lane, 1'b0);
        lane_phase[lane]        = 0.0;
        lane_phase_target[lane] = 0.0;
        lane_pause[lane]        = 0;
        drop_first[lane]        = 0;
        drop_end[lane]          = 0;
        lane_word[lane]         = 0;
        ready_mode[lane]        = 0;
        expect_dropped[lane]    = 1'b0;
      end

      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      verbose = $test$plusargs("verbose");
      if (!$value$plusargs("seed=%d", bench_seed))
        bench_seed = 1;
      if ($value$plusargs("period_ns=%f", period_arg_ns))
        note($sformatf("core period argument %0.3f ns; the bench keeps %0.3f ns", period_arg_ns, CORE_PERIOD_NS));
      bench_random = new(longint'(bench_seed));
      note($sformatf("test %s, seed %0d", test_name, bench_seed));

      fork
        ring_master();
        seed_ports();
        core_reset_watch();
      join_none

      if (!$value$plusargs("abort=%s", abort_group))
        abort_group = "";

      case (test_name)
        "workload":    test_workload();
        "skew":        test_skew();
        "one_word":    test_one_word();
        "lags":        test_lags();
        "repeat":      test_repeat();
        "lane_reset":  test_lane_reset();
        "core_reset":  test_core_reset();
        "ring_reset":  test_ring_reset();
        "stall":       test_stall();
        "reflect":     test_reflect();
        "markers":     test_markers();
        "pause":       test_pause();
        default:       fail($sformatf("unknown test %s", test_name));
      endcase
      if (abort_group != "")
        test_abort(abort_group);
      finish_bench();
    endtask

  endclass

endpackage
