// ============================================================================
// tdr_sram_256x64.sv
// Profile memory of the ram16 derivative, two kit 128x64 SRAM macros
// ============================================================================
//
// The same module, ports, read latency and read-first behaviour as the
// released wrapper of one 256x64 macro. addr[7] selects the half: chip and
// write enable go to the selected half only, write data to both. The
// half-select register is loaded on each access and steers the read data
// until the next one, so that idle cycles hold the word of the last access,
// as the one macro's output does (specification, Memory of the ram16
// derivative).
//
// Each half's clock passes a clock gate enabled in exactly the cycles in
// which that half's chip enable is high, so that a half sees an edge only
// with its own access and otherwise holds its read data, as it does with
// chip enable low (specification, Memory clock gates). The half-select
// register stays on the free clock.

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

  localparam int HALF_ADDR_WIDTH = RAM_ADDR_WIDTH - 1;

  logic                 select_hi;
  logic                 half_q;
  logic [RAM_WIDTH-1:0] rdata_lo;
  logic [RAM_WIDTH-1:0] rdata_hi;

  logic                 ce_lo;
  logic                 ce_hi;
  logic                 clk_lo;
  logic                 clk_hi;

  assign select_hi = addr[RAM_ADDR_WIDTH-1];
  assign ce_lo     = ce & ~select_hi;
  assign ce_hi     = ce & select_hi;

  tdr_clock_gate u_lo_gate (
    .clk     (clk),
    .enable  (ce_lo),
    .scan_en (scan_en),
    .gclk    (clk_lo)
  );

  tdr_clock_gate u_hi_gate (
    .clk     (clk),
    .enable  (ce_hi),
    .scan_en (scan_en),
    .gclk    (clk_hi)
  );

  fakeram7_128x64 u_lo (
    .rd_out  (rdata_lo),
    .addr_in (addr[HALF_ADDR_WIDTH-1:0]),
    .we_in   (we & ~select_hi),
    .wd_in   (wdata),
    .clk     (clk_lo),
    .ce_in   (ce_lo)
  );

  fakeram7_128x64 u_hi (
    .rd_out  (rdata_hi),
    .addr_in (addr[HALF_ADDR_WIDTH-1:0]),
    .we_in   (we & select_hi),
    .wd_in   (wdata),
    .clk     (clk_hi),
    .ce_in   (ce_hi)
  );

  // Half of the last access, read or write
  always_ff @(posedge clk) begin
    if (ce)
      half_q <= select_hi;
  end

  assign rdata = half_q ? rdata_hi : rdata_lo;

endmodule
