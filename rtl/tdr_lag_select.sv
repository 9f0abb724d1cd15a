// ============================================================================
// tdr_lag_select.sv
// Decision span of a window's lags from the history
// ============================================================================

module tdr_lag_select
  import tdr_pkg::*;
#(
  // Lag bases are multiples of LAGS_PER_CYCLE, so the bits below its largest
  // power-of-two factor are always 0 and get no shift stage.
  parameter  int ALIGN_BITS  = 0,
  localparam int BASE_MAX    = (1 << LAG_WIDTH) - (1 << ALIGN_BITS),
  localparam int SPAN_LEN    = SYMBOLS + LAGS_PER_CYCLE - 1,
  localparam int WINDOW_LEN  = SPAN_LEN + BASE_MAX,
  localparam int STAGES      = LAG_WIDTH - ALIGN_BITS
)
(
  input  logic [2*WINDOW_LEN-1:0]        window,
  input  logic [LAG_WIDTH-1:ALIGN_BITS]  lag_base,
  output logic [2*SPAN_LEN-1:0]          span
);

  // --------------------------------------------------------------------------
  // Shifter, largest step first
  // --------------------------------------------------------------------------

  // Symbol k of the span is window symbol k + BASE_MAX - lag_base. A set bit
  // of lag_base therefore keeps its stage in place.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int BIT       = LAG_WIDTH - 1 - s;
    localparam int STEP_BITS = 2 * (1 << BIT);
    localparam int OUT_BITS  = 2 * (SPAN_LEN + (1 << BIT) - (1 << ALIGN_BITS));

    logic [OUT_BITS-1:0] shifted;

    if (s == 0) begin : g_first
      assign shifted = lag_base[BIT] ? window[OUT_BITS-1:0] : window[STEP_BITS +: OUT_BITS];
    end else begin : g_next
      assign shifted = lag_base[BIT] ? g_stage[s-1].shifted[OUT_BITS-1:0] : g_stage[s-1].shifted[STEP_BITS +: OUT_BITS];
    end
  end

  assign span = g_stage[STAGES-1].shifted;

endmodule
