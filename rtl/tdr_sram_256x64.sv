// ============================================================================
// tdr_sram_256x64.sv
// Profile memory, one kit SRAM macro
// ============================================================================

module tdr_sram_256x64
  import tdr_pkg::*;
(
  input  logic                      clk,
  input  logic                      ce,
  input  logic                      we,
  input  logic [RAM_ADDR_WIDTH-1:0] addr,
  input  logic [RAM_WIDTH-1:0]      wdata,
  output logic [RAM_WIDTH-1:0]      rdata
);

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
