// ============================================================================
// tdr_lag_unit.sv
// Products, adder tree and window sum of one lag
// ============================================================================

module tdr_lag_unit
  import tdr_pkg::*;
(
  // Gated clocks of the group sum and word sum registers
  input  logic                             group_clk,
  input  logic                             sum_clk,

  // Stage 1 operands
  input  logic [DEC_WIDTH-1:0]             dec,
  input  logic [ERR_WIDTH-1:0]             err_single,
  input  logic [SYMBOLS*PRODUCT_WIDTH-1:0] err_triple,

  // Stage 2 operand, three times the word's error sum
  input  logic [TREE_WIDTH-1:0]            err_sum_triple,

  // Stage 3 control and gated clocks
  input  logic                             acc_clear,
  input  logic                             acc_clk,
  input  logic                             win_clk,

  output logic [SUM_WIDTH-1:0]             win_sum
);

  localparam int GROUPS        = 8;
  localparam int GROUP_SYMBOLS = SYMBOLS / GROUPS;
  localparam int GROUP_WIDTH   = PRODUCT_WIDTH + $clog2(GROUP_SYMBOLS);

  // --------------------------------------------------------------------------
  // Stage 1: products
  // --------------------------------------------------------------------------

  // The level is 2 x code - 3, so the lag sum is twice the sum of code x error
  // less three times the word's error sum. Code x error is 0, e, 2e or 3e and
  // needs no negation. Each product is offset by 64 to make it unsigned.
  logic [PRODUCT_WIDTH-1:0] product [SYMBOLS];

  always_comb begin
    for (int i = 0; i < SYMBOLS; i++) begin
      logic [PRODUCT_WIDTH-1:0] single;
      logic [PRODUCT_WIDTH-1:0] value;
      single = PRODUCT_WIDTH'($signed(err_single[ERR_BITS*i +: ERR_BITS]));
      case (dec[2*i +: 2])
        2'b00:   value = '0;
        2'b01:   value = single;
        2'b10:   value = single << 1;
        default: value = err_triple[PRODUCT_WIDTH*i +: PRODUCT_WIDTH];
      endcase
      product[i] = {~value[PRODUCT_WIDTH-1], value[PRODUCT_WIDTH-2:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: group sums
  // --------------------------------------------------------------------------

  // Offset products lie in 16 to 109, so a group of 4 fits 9 bits.
  logic [GROUPS-1:0][GROUP_WIDTH-1:0] group_sum;
  logic [GROUPS-1:0][GROUP_WIDTH-1:0] group_q;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] = '0;
      for (int i = g * GROUP_SYMBOLS; i < (g + 1) * GROUP_SYMBOLS; i++) begin
        group_sum[g] = group_sum[g] + GROUP_WIDTH'(product[i]);
      end
    end
  end

  always_ff @(posedge group_clk) begin
    group_q <= group_sum;
  end

  // --------------------------------------------------------------------------
  // Stage 2: word sum
  // --------------------------------------------------------------------------

  // The offsets add up to 32 x 64, which doubles to 4096 and drops out of the
  // 12-bit sum.
  logic [TREE_WIDTH-1:0] code_sum;
  logic [TREE_WIDTH-1:0] word_sum;
  logic [TREE_WIDTH-1:0] word_q;

  always_comb begin
    code_sum = '0;
    for (int g = 0; g < GROUPS; g++) begin
      code_sum = code_sum + TREE_WIDTH'(group_q[g]);
    end
    word_sum = (code_sum << 1) - err_sum_triple;
  end

  always_ff @(posedge sum_clk) begin
    word_q <= word_sum;
  end

  // --------------------------------------------------------------------------
  // Stage 3: window accumulator
  // --------------------------------------------------------------------------

  // The clear selects after the adder, so that its wide fan-out runs beside
  // the carry chain instead of ahead of it.
  logic [SUM_WIDTH-1:0] acc;
  logic [SUM_WIDTH-1:0] word_wide;
  logic [SUM_WIDTH-1:0] acc_sum;
  logic [SUM_WIDTH-1:0] acc_next;

  assign word_wide = SUM_WIDTH'($signed(word_q));
  assign acc_sum   = acc + word_wide;
  assign acc_next  = acc_clear ? word_wide : acc_sum;

  always_ff @(posedge acc_clk) begin
    acc <= acc_next;
  end

  always_ff @(posedge win_clk) begin
    win_sum <= acc_next;
  end

endmodule
