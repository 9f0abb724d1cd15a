// ============================================================================
// fakeram7_128x64.sv
// Behavioural model of the kit SRAM macro of 128 words of 64 bits
// ============================================================================
//
// The kit ships no working model of this macro. This one behaves as the
// project's model of the 256x64 macro does.

module fakeram7_128x64 (
  output reg  [63:0] rd_out,
  input  wire [6:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:127];

  // Read-first port: a write cycle returns the old word. A write replaces
  // the word. The output holds while the macro is not enabled.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
