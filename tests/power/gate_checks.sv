// ============================================================================
// gate_checks.sv
// Checks of the clock gates for power, bound into the design
// ============================================================================
//
// The clock gates of release 1.5 change no function (specification, sections
// 7.1 and 7.2): a gate that passes every edge changes only power, so the
// testbench's checks of the ports cannot see it. These checks, bound to
// every instance of the gate cell under the top-level testbench, see it:
//
// - each gate passes an edge exactly when its enable pin, or the block's
//   scan_en port, was high in the low phase before it, so a test pin held
//   at 1 inside the design is seen at the gate's next idle cycle;
// - the divider's gate (u_divide_gate) stays open for at most 17 edges in a
//   row, one division and its start, so a divider that stays busy after its
//   division is seen.
//
// They are bound to the cell, which keeps its module in the RTL and in the
// flattened copy of it that sign-off mutates. A failed check is an $error,
// which fails the run.

`timescale 1ns/1ps

module tdr_gate_cell_check (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  localparam int DIVIDE_EDGES = 17;

  // The enable as the gate's latch should hold it through the high phase,
  // with the block's own scan_en in place of the cell's test pin
  logic open_q = 1'b0;

  always_latch begin
    if (!CLK)
      open_q = ENA | sigtuna_tdr_tb.dut.scan_en;
  end

  // This instance's name, to find the divider's gate
  function automatic bit named(input string text);
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + text.len() <= path.len(); i++)
      if (path.substr(i, i + text.len() - 1) == text)
        return 1'b1;
    return 1'b0;
  endfunction

  bit divider;
  int open_edges = 0;

  initial divider = named("u_divide_gate");

  // Read 0.1 ns into the high phase of the 0.941 ns core clock, after the
  // edge has passed or been held back
  always @(posedge CLK) begin
    #0.1;
    if (CLK && GCLK !== open_q)
      $error("clock gate %m: the gated clock is %b where the enable was %b", GCLK, open_q);
    open_edges = (CLK && GCLK === 1'b1) ? open_edges + 1 : 0;
    if (divider && open_edges > DIVIDE_EDGES)
      $error("clock gate %m: the divider's gate stayed open for %0d edges", open_edges);
  end

endmodule

bind ICGx1_ASAP7_75t_R tdr_gate_cell_check u_gate_check (
  .CLK  (CLK),
  .ENA  (ENA),
  .SE   (SE),
  .GCLK (GCLK)
);
