// ============================================================================
// tdr_sram_256x64.sv
// Profile memory, one kit SRAM macro
// ============================================================================
//
// The macro's clock passes a clock gate enabled in exactly the cycles in
// which its chip enable is high, so that it sees an edge only with an
// access. Without one it samples nothing and holds its read data, as it
// does with chip enable low, so the ports behave as with a free clock
// (specification, Memory clock gates). The gate stands beside the clock
// tree's leaf that feeds it and drives the wire to the macro (layout).

module tdr_sram_256x64
  import tdr_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      ce,
  input  logic                      we,
  input  logic [RAM_ADDR_WIDTH-1:0] addr,
  input  logic [RAM_WIDTH-1:0]      wdata,
  output logic [RAM_WIDTH-1:0]      rdata
);

  logic macro_clk;

  tdr_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (ce),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

endmodule
