// ============================================================================
// tdr_divider.sv
// Sequential restoring divider, one quotient bit per cycle
// ============================================================================

module tdr_divider #(
  parameter int DIVIDEND_WIDTH = 38,
  parameter int DIVISOR_WIDTH  = 27,
  parameter int QUOTIENT_WIDTH = 16
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,

  output logic                      done,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  // Only the low QUOTIENT_WIDTH bits of the quotient are formed. The top
  // bit is set whenever the true quotient reaches 2^(QUOTIENT_WIDTH-1), so
  // the user saturates on it.
  localparam int SHIFTED_WIDTH = DIVISOR_WIDTH + QUOTIENT_WIDTH - 1;
  localparam int WIDEST        = SHIFTED_WIDTH > DIVIDEND_WIDTH ? SHIFTED_WIDTH : DIVIDEND_WIDTH;
  localparam int DIFF_WIDTH    = WIDEST + 1;
  localparam int COUNT_WIDTH   = 5;

  logic                      busy_q;
  logic [COUNT_WIDTH-1:0]    count_q;
  logic [DIVIDEND_WIDTH-1:0] remainder_q;
  logic [SHIFTED_WIDTH-1:0]  denominator_q;
  logic [DIFF_WIDTH-1:0]     difference;
  logic                      fits;

  assign difference = DIFF_WIDTH'(remainder_q) - DIFF_WIDTH'(denominator_q);
  assign fits       = ~difference[DIFF_WIDTH-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      done   <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy_q <= 1'b1;
      end else if (busy_q && count_q == '0) begin
        busy_q <= 1'b0;
        done   <= 1'b1;
      end
    end
  end

  // The data registers load only at the start and while busy, and are
  // clocked only then.
  logic divide_clk;

  tdr_clock_gate u_divide_gate (
    .clk     (clk),
    .enable  (start | busy_q),
    .scan_en (scan_en),
    .gclk    (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (start) begin
      count_q       <= COUNT_WIDTH'(QUOTIENT_WIDTH - 1);
      remainder_q   <= dividend;
      denominator_q <= SHIFTED_WIDTH'(divisor) << (QUOTIENT_WIDTH - 1);
    end else if (busy_q) begin
      count_q       <= count_q - 1'b1;
      denominator_q <= denominator_q >> 1;
      quotient      <= {quotient[QUOTIENT_WIDTH-2:0], fits};
      if (fits)
        remainder_q <= difference[DIVIDEND_WIDTH-1:0];
    end
  end

endmodule
