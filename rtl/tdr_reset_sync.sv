// ============================================================================
// tdr_reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module tdr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic meta_n;
  logic sync_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  assign rst = ~sync_n;

endmodule
