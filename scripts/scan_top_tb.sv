// ============================================================================
// scan_top_tb.sv
// Scan shift of the top netlist with its partitions
// ============================================================================

`timescale 1ps/1ps

module scan_top_tb;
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

  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  // Resets are held inactive and every other input low
  sigtuna_tdr dut (
    .core_clk    (clk),
    .core_rst_n  (1'b1),
    .rx_clk0     (clk),
    .rx_rst_n0   (1'b1),
    .lane0_dec   ('0),
    .lane0_err   ('0),
    .lane0_flit  (1'b0),
    .lane0_valid (1'b0),
    .rx_clk1     (clk),
    .rx_rst_n1   (1'b1),
    .lane1_dec   ('0),
    .lane1_err   ('0),
    .lane1_flit  (1'b0),
    .lane1_valid (1'b0),
    .rx_clk2     (clk),
    .rx_rst_n2   (1'b1),
    .lane2_dec   ('0),
    .lane2_err   ('0),
    .lane2_flit  (1'b0),
    .lane2_valid (1'b0),
    .rx_clk3     (clk),
    .rx_rst_n3   (1'b1),
    .lane3_dec   ('0),
    .lane3_err   ('0),
    .lane3_flit  (1'b0),
    .lane3_valid (1'b0),
    .seed0_valid (),
    .seed0_ready (1'b0),
    .seed0_lag   (),
    .seed0_coef  (),
    .seed1_valid (),
    .seed1_ready (1'b0),
    .seed1_lag   (),
    .seed1_coef  (),
    .seed2_valid (),
    .seed2_ready (1'b0),
    .seed2_lag   (),
    .seed2_coef  (),
    .seed3_valid (),
    .seed3_ready (1'b0),
    .seed3_lag   (),
    .seed3_coef  (),
    .ring_clk    (clk),
    .ring_rst_n  (1'b1),
    .ring_in     ('0),
    .ring_out    (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chains
  // --------------------------------------------------------------------------

  bit [TOP_CHAINS-1:0] done;
  int                  errors [TOP_CHAINS];

  for (genvar c = 0; c < TOP_CHAINS; c++) begin : g_chain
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
      $display("scan check: %0d chains flushed", TOP_CHAINS);
    end
    $finish;
  end

endmodule
