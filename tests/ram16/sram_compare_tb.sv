// ============================================================================
// sram_compare_tb.sv
// ram16 profile memory against the released one
// ============================================================================

`timescale 1ps/1ps

module sram_compare_tb;
  import tdr_pkg::*;

  localparam int PERIOD        = 1000;
  localparam int RANDOM_CYCLES = 200000;
  localparam int REPORT_LIMIT  = 10;

  // Directed phases take about 2,000 cycles
  localparam int TIMEOUT       = RANDOM_CYCLES + 20000;

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------

  logic clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  logic                      scan_en = 1'b0;
  logic                      ce    = 1'b0;
  logic                      we    = 1'b0;
  logic [RAM_ADDR_WIDTH-1:0] addr  = '0;
  logic [RAM_WIDTH-1:0]      wdata = '0;
  logic [RAM_WIDTH-1:0]      rdata_released;
  logic [RAM_WIDTH-1:0]      rdata_ram16;

  // The released wrapper is renamed at build time, so that both designs of
  // the one module name elaborate side by side
  tdr_sram_256x64_released u_released (
    .clk     (clk),
    .scan_en (scan_en),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata_released)
  );

  tdr_sram_256x64 u_ram16 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata_ram16)
  );

  // --------------------------------------------------------------------------
  // Reference of the released memory
  // --------------------------------------------------------------------------

  // Read-first, output held while not enabled. The released wrapper is held
  // to it, so that a bench that drives nothing cannot pass on two idle
  // memories.
  logic [RAM_WIDTH-1:0] model_mem [RAM_WORDS];
  logic [RAM_WIDTH-1:0] model_rdata;

  always @(posedge clk) begin
    if (ce) begin
      model_rdata <= model_mem[addr];
      if (we)
        model_mem[addr] <= wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------

  // The outputs are compared with !== in every cycle from the first, twice:
  // after the edge with that access's inputs still applied, and with the
  // next cycle's inputs applied, where the word is taken. In four states
  // both memories give all X until their first access and on reads of
  // unwritten words. Those cycles are compared as well and counted as
  // undefined, so an X on one side only is a mismatch. Counts are of
  // cycles with a mismatch at either point.
  int    seed;
  string phase;
  int    cycles;
  int    undefined;
  int    mismatches;
  int    defined_mismatches;
  int    model_errors;
  int    first_mismatch;
  string first_phase;
  int    first_defined;
  string first_defined_phase;
  int    counted_cycle = -1;
  int    counted_defined = -1;
  int    counted_model = -1;

  // The halves' enables are read at their pins with each cycle's inputs
  // applied: chip and write enable go to the half that addr[7] selects and
  // to no other (specification, section 12.1). An enable sent to the other
  // half as well changes no port of the wrapper, so the comparison of rdata
  // cannot see it.
  int    enable_errors;
  int    first_enable_error;
  string first_enable_phase;

  function automatic void check_enables(input string point);
    logic       high;
    logic [3:0] expected;
    logic [3:0] actual;

    high     = addr[RAM_ADDR_WIDTH-1];
    expected = {ce & high, we & high, ce & ~high, we & ~high};
    actual   = {u_ram16.u_hi.ce_in, u_ram16.u_hi.we_in, u_ram16.u_lo.ce_in, u_ram16.u_lo.we_in};
    if (actual !== expected) begin
      if (enable_errors == 0) begin
        first_enable_error = cycles;
        first_enable_phase = phase;
      end
      enable_errors++;
      if (enable_errors <= REPORT_LIMIT)
        $display("enable error: cycle %0d (%s, %s) with ce=%b we=%b addr=%0d: high ce,we %b%b, low ce,we %b%b",
                 cycles, phase, point, ce, we, addr, actual[3], actual[2], actual[1], actual[0]);
    end
  endfunction

  // The access whose word is on the outputs
  logic                      access_ce;
  logic                      access_we;
  logic [RAM_ADDR_WIDTH-1:0] access_addr;
  string                     access_phase = "start";

  function automatic void compare(input string point);
    if (rdata_ram16 !== rdata_released) begin
      if (mismatches == 0) begin
        first_mismatch = cycles;
        first_phase    = access_phase;
      end
      if (counted_cycle != cycles) begin
        counted_cycle = cycles;
        mismatches++;
      end
      if (!$isunknown(rdata_ram16) && !$isunknown(rdata_released) && counted_defined != cycles) begin
        if (defined_mismatches == 0) begin
          first_defined       = cycles;
          first_defined_phase = access_phase;
        end
        counted_defined = cycles;
        defined_mismatches++;
      end
      if (mismatches <= REPORT_LIMIT)
        $display("mismatch: cycle %0d (%s, %s) after ce=%b we=%b addr=%0d: released %h, ram16 %h",
                 cycles, access_phase, point, access_ce, access_we, access_addr, rdata_released, rdata_ram16);
    end
    if (rdata_released !== model_rdata) begin
      if (counted_model != cycles) begin
        counted_model = cycles;
        model_errors++;
      end
      if (model_errors <= REPORT_LIMIT)
        $display("model error: cycle %0d (%s, %s): released %h, reference %h",
                 cycles, access_phase, point, rdata_released, model_rdata);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus coverage
  // --------------------------------------------------------------------------

  int reads [2];
  int writes [2];
  int idles;
  int idle_other_half;
  int read_switch;
  int read_same_offset;
  int write_after_other_read;
  int read_after_idle;
  int boundary_pairs;

  logic                      last_was_read = 1'b0;
  logic                      last_half     = 1'b0;
  logic [RAM_ADDR_WIDTH-1:0] last_addr     = '0;
  bit                        any_access    = 1'b0;
  int                        idle_run      = 0;

  function automatic void note(input logic access, input logic write, input logic [RAM_ADDR_WIDTH-1:0] address);
    logic half;

    half = address[RAM_ADDR_WIDTH-1];
    if (!access) begin
      idles++;
      if (any_access && half != last_half)
        idle_other_half++;
      idle_run++;
      return;
    end

    if (write)
      writes[half]++;
    else
      reads[half]++;
    if (any_access && idle_run == 0) begin
      if (!write && half != last_half)
        read_switch++;
      if (!write && address == (last_addr ^ 8'h80))
        read_same_offset++;
      if (write && last_was_read && half != last_half)
        write_after_other_read++;
      if ((address == 8'd127 && last_addr == 8'd128) || (address == 8'd128 && last_addr == 8'd127))
        boundary_pairs++;
    end
    if (any_access && idle_run > 0 && !write)
      read_after_idle++;

    any_access    = 1'b1;
    last_was_read = !write;
    last_half     = half;
    last_addr     = address;
    idle_run      = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Memory clock gates
  // --------------------------------------------------------------------------

  // Each macro's clock pin must rise in exactly the cycles in which its chip
  // enable is high (specification, Memory clock gates): each half's on its
  // own enable, the released macro's on ce. A gate that passes every edge,
  // or the edges of the other half, changes no port of the wrapper, so the
  // comparison of rdata cannot see it. The edges are counted at the pins
  // and checked at the falling edge, where the sampled inputs still stand.
  int    gate_edges [3];
  int    gate_errors;
  int    first_gate_error;
  string first_gate_phase;

  always @(posedge u_released.u_macro.clk) gate_edges[0]++;
  always @(posedge u_ram16.u_lo.clk)       gate_edges[1]++;
  always @(posedge u_ram16.u_hi.clk)       gate_edges[2]++;

  function automatic void check_gates();
    logic high;
    int   expected [3];

    high        = addr[RAM_ADDR_WIDTH-1];
    expected[0] = int'(ce === 1'b1);
    expected[1] = int'(ce === 1'b1 && high === 1'b0);
    expected[2] = int'(ce === 1'b1 && high === 1'b1);
    if (gate_edges != expected) begin
      if (gate_errors == 0) begin
        first_gate_error = cycles;
        first_gate_phase = phase;
      end
      gate_errors++;
      if (gate_errors <= REPORT_LIMIT)
        $display("sram compare: cycle %0d (%s) clock edges released %0d low %0d high, expected %0d %0d %0d",
                 cycles, phase, gate_edges[0], gate_edges[1], gate_edges[2], expected[0], expected[1], expected[2]);
    end
    gate_edges = '{0, 0, 0};
  endfunction

  // --------------------------------------------------------------------------
  // Cycle
  // --------------------------------------------------------------------------

  task automatic cycle(input logic access, input logic write, input logic [RAM_ADDR_WIDTH-1:0] address,
                       input logic [RAM_WIDTH-1:0] data);
    @(negedge clk);
    check_gates();
    compare("settled");
    note(access, write, address);
    ce    = access;
    we    = write;
    addr  = address;
    wdata = data;
    #(PERIOD / 4);
    compare("next inputs");
    check_enables("next inputs");
    if ($isunknown(rdata_released))
      undefined++;
    cycles++;
    access_ce    = access;
    access_we    = write;
    access_addr  = address;
    access_phase = phase;
  endtask

  function automatic int draw(input int range);
    return int'($unsigned($random(seed)) % range);
  endfunction

  function automatic logic [RAM_ADDR_WIDTH-1:0] draw_address(input int first, input int count);
    return RAM_ADDR_WIDTH'(first + draw(count));
  endfunction

  function automatic logic [RAM_WIDTH-1:0] word();
    return {$random(seed), $random(seed)};
  endfunction

  // Idle cycles with every other input moving, addr[7] included
  task automatic idle(input int count);
    repeat (count)
      cycle(1'b0, draw(2) == 1, draw_address(0, RAM_WORDS), word());
  endtask

  task automatic read(input int address);
    cycle(1'b1, 1'b0, RAM_ADDR_WIDTH'(address), word());
  endtask

  task automatic write(input int address);
    cycle(1'b1, 1'b1, RAM_ADDR_WIDTH'(address), word());
  endtask

  // --------------------------------------------------------------------------
  // Directed sequences
  // --------------------------------------------------------------------------

  task automatic directed();
    int a;
    int b;
    int edges [4] = '{126, 127, 128, 129};

    phase = "idle from the start";
    idle(4);

    phase = "reads before any write";
    read(3);
    read(200);
    idle(2);

    phase = "write then read of each half";
    foreach (edges[i]) begin
      write(edges[i] ^ 127);
      read(edges[i] ^ 127);
    end
    write(5);
    write(133);
    read(5);
    read(133);
    write(5);
    read(5);
    idle(1);

    phase = "every address";
    for (int i = 0; i < RAM_WORDS; i++)
      write(i);
    for (int i = 0; i < RAM_WORDS; i++)
      read(i);
    for (int i = RAM_WORDS - 1; i >= 0; i--)
      read(i);

    phase = "reads alternating halves";
    for (int i = 0; i < RAM_WORDS / 2; i++) begin
      read(i);
      read(i + RAM_WORDS / 2);
    end
    repeat (64) begin
      read(draw(RAM_WORDS / 2));
      read(RAM_WORDS / 2 + draw(RAM_WORDS / 2));
    end

    phase = "reads after idle gaps";
    for (int gap = 1; gap <= 8; gap++) begin
      read(RAM_WORDS / 2 + draw(RAM_WORDS / 2));
      idle(gap);
      read(draw(RAM_WORDS / 2));
      idle(gap);
      read(draw(RAM_WORDS / 2));
      idle(gap);
      read(RAM_WORDS / 2 + draw(RAM_WORDS / 2));
    end

    phase = "write after a read of the other half";
    repeat (32) begin
      a = draw(RAM_WORDS / 2);
      b = RAM_WORDS / 2 + draw(RAM_WORDS / 2);
      read(a);
      write(b);
      idle(1 + draw(2));
      read(b);
      read(b);
      write(a);
      idle(draw(2));
      read(a);
    end

    phase = "write after write of the other half";
    repeat (16) begin
      a = draw(RAM_WORDS / 2);
      b = a + RAM_WORDS / 2;
      write(a);
      write(b);
      read(a);
      read(b);
    end

    phase = "address 127 and 128";
    foreach (edges[i])
      foreach (edges[j]) begin
        read(edges[i]);
        read(edges[j]);
        write(edges[i]);
        read(edges[j]);
        read(edges[i]);
        write(edges[j]);
        idle(1);
        read(edges[j]);
      end
    repeat (16) begin
      read(127);
      read(128);
    end
    write(127);
    cycle(1'b0, 1'b0, 8'd128, word());
    cycle(1'b0, 1'b1, 8'd128, word());
    read(127);
    write(128);
    cycle(1'b0, 1'b0, 8'd127, word());
    read(128);

    phase = "read after write of the same address";
    repeat (16) begin
      a = draw(RAM_WORDS);
      write(a);
      read(a);
      write(a);
      write(a);
      read(a);
    end
  endtask

  // --------------------------------------------------------------------------
  // Random run
  // --------------------------------------------------------------------------

  // One access in sixteen is replaced by a burst of up to 24 idle cycles.
  // Addresses are spread over the whole memory, over the halves' seam, and
  // over the other half at the same offset or the same word as before.
  task automatic random_run();
    int                        start;
    logic [RAM_ADDR_WIDTH-1:0] address;

    phase = "random";
    start = cycles;
    address = '0;
    while (cycles - start < RANDOM_CYCLES) begin
      if (draw(16) == 0) begin
        idle(1 + draw(24));
      end else begin
        case (draw(4))
          0, 1: address = draw_address(0, RAM_WORDS);
          2:    address = draw_address(RAM_WORDS / 2 - 8, 16);
          3:    address = draw(2) == 1 ? address ^ 8'h80 : address;
        endcase
        cycle(1'b1, draw(3) == 0, address, word());
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  function automatic string missed();
    string list;

    list = "";
    if (reads[0] == 0)                  list = {list, " reads of the low half"};
    if (reads[1] == 0)                  list = {list, " reads of the high half"};
    if (writes[0] == 0)                 list = {list, " writes of the low half"};
    if (writes[1] == 0)                 list = {list, " writes of the high half"};
    if (idle_other_half == 0)           list = {list, " idles on the other half"};
    if (read_switch == 0)               list = {list, " reads switching halves"};
    if (read_same_offset == 0)          list = {list, " reads at the other half's offset"};
    if (write_after_other_read == 0)    list = {list, " writes after a read of the other half"};
    if (read_after_idle == 0)           list = {list, " reads after idles"};
    if (boundary_pairs == 0)            list = {list, " accesses across 127 and 128"};
    return list;
  endfunction

  // The verdict line comes first, because the simulators prefix $fatal's
  // own text
  task automatic fail(input string reason);
    $display("sram compare: FAIL, %s", reason);
    $fatal(1, "sram compare failed");
  endtask

  initial begin
    repeat (TIMEOUT) @(posedge clk);
    fail($sformatf("no verdict after %0d cycles", cycles));
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("sram compare: seed %0d", seed);

    directed();
    random_run();
    phase = "end";
    idle(2);

    $display("sram compare: %0d cycles, %0d undefined, %0d mismatches (%0d of defined words), %0d reference errors",
             cycles, undefined, mismatches, defined_mismatches, model_errors);
    $display("sram compare: %0d enable errors at the halves' pins", enable_errors);
    $display("sram compare: %0d gate errors at the macros' clock pins", gate_errors);
    if (defined_mismatches != 0)
      $display("sram compare: first mismatch of defined words in cycle %0d (%s)", first_defined, first_defined_phase);
    $display("sram compare: reads %0d low %0d high, writes %0d low %0d high, %0d idles (%0d on the other half)",
             reads[0], reads[1], writes[0], writes[1], idles, idle_other_half);
    $display("sram compare: %0d reads switching halves (%0d at the same offset), %0d writes after a read of the other half",
             read_switch, read_same_offset, write_after_other_read);
    $display("sram compare: %0d reads after idles, %0d accesses across 127 and 128",
             read_after_idle, boundary_pairs);

    if (mismatches != 0)
      fail($sformatf("%0d mismatches, the first in cycle %0d (%s)", mismatches, first_mismatch, first_phase));
    if (enable_errors != 0)
      fail($sformatf("%0d enable errors, the first in cycle %0d (%s)", enable_errors, first_enable_error,
                     first_enable_phase));
    if (gate_errors != 0)
      fail($sformatf("%0d gate errors, the first in cycle %0d (%s)", gate_errors, first_gate_error,
                     first_gate_phase));
    if (model_errors != 0)
      fail($sformatf("the released memory left its reference %0d times", model_errors));
    if (missed() != "")
      fail($sformatf("the stimulus missed:%s", missed()));
    if (cycles - undefined < RANDOM_CYCLES)
      fail($sformatf("only %0d cycles with a defined word", cycles - undefined));
    $display("sram compare: PASS, %0d cycles, no mismatch", cycles);
    $finish;
  end

endmodule
