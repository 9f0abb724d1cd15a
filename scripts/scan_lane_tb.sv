// ============================================================================
// scan_lane_tb.sv
// Scan shift of the lane partition netlist
// ============================================================================

`timescale 1ps/1ps

module scan_lane_tb;
  import tdr_pkg::*;

  // --------------------------------------------------------------------------
  // Shift clock
  // --------------------------------------------------------------------------

  // Every clock pin gets the same 100 MHz clock; each chain stays in one
  // clock domain.
  localparam int SHIFT_PERIOD = 10000;

  logic clk = 1'b1;

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic [LANE_CHAINS-1:0] scan_in;
  logic [LANE_CHAINS-1:0] scan_out;

  // Resets are held inactive and every other input low
  tdr_lane dut (
    .rx_clk       (clk),
    .rx_rst_n     (1'b1),
    .lane_dec     ('0),
    .lane_err     ('0),
    .lane_flit    (1'b0),
    .lane_valid   (1'b0),
    .core_clk     (clk),
    .core_rst     (1'b0),
    .dsk_avail    (),
    .dsk_flit     (),
    .dsk_ovf      (),
    .dsk_down     (),
    .dsk_pop      (1'b0),
    .dsk_flush    (1'b0),
    .ref_dec_out  (),
    .ref_dec_in   ('0),
    .ctl_word     (1'b0),
    .ctl_first    (1'b0),
    .ctl_last     (1'b0),
    .ctl_lag_base ('0),
    .ctl_aggr     (1'b0),
    .win_valid    (),
    .win_lag_base (),
    .win_sum      (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chains
  // --------------------------------------------------------------------------

  bit [LANE_CHAINS-1:0] done;
  int                   errors [LANE_CHAINS];

  for (genvar c = 0; c < LANE_CHAINS; c++) begin : g_chain
    scan_chain_check #(.CHAIN(c)) u_check (
      .clk      (clk),
      .scan_in  (scan_in[c]),
      .scan_out (scan_out[c]),
      .done     (done[c]),
      .errors   (errors[c])
    );
  end

  initial begin
    wait (&done);
    if (errors.sum() != 0) begin
      $error("scan check failed: %0d wrong bits", errors.sum());
    end else begin
      $display("scan check: %0d chains flushed", LANE_CHAINS);
    end
    $finish;
  end

endmodule
