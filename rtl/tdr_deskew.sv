// ============================================================================
// tdr_deskew.sv
// Flit-marker alignment and lockstep pop of four lanes
// ============================================================================

module tdr_deskew
  import tdr_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // Lane head status
  input  logic [LANES-1:0] avail,
  input  logic [LANES-1:0] flit,
  input  logic [LANES-1:0] ovf,
  input  logic [LANES-1:0] down,

  // Lane control
  output logic [LANES-1:0] pop,
  output logic             flush,

  // Window sequencing
  output logic             locked,
  output logic             word_good
);

  // A marker is paired only with markers within this many words
  localparam int MAX_SPREAD  = 3;
  localparam int COUNT_WIDTH = 3;

  // --------------------------------------------------------------------------
  // State, one hot
  // --------------------------------------------------------------------------

  logic flush_q;
  logic align_q;
  logic lock_q;

  logic [COUNT_WIDTH-1:0] passed_q [LANES][LANES];

  logic             all_avail;
  logic             flits_agree;
  logic             any_fault;
  logic [LANES-1:0] hold;
  logic             all_hold;
  logic             too_far;

  assign all_avail   = &avail;
  assign flits_agree = (&flit) | ~(|flit);
  assign any_fault   = (|ovf) | (|down);
  assign hold        = avail & flit;
  assign all_hold    = &hold;

  // --------------------------------------------------------------------------
  // Status-to-pop loop
  // --------------------------------------------------------------------------

  // This path closes in one core cycle across the whole die, so it stays two
  // gates deep: lockstep pops when every lane has a word, otherwise
  // discards of non-marker heads while aligning.
  assign pop = ({LANES{lock_q & all_avail}}) | ({LANES{align_q}} & avail & ~flit);

  assign flush     = flush_q;
  assign locked    = lock_q;
  assign word_good = lock_q & all_avail & flits_agree & ~any_fault;

  // --------------------------------------------------------------------------
  // Marker distance
  // --------------------------------------------------------------------------

  // passed_q[k][j] counts the words that lane j discarded while lane k held
  // a marker, saturating at MAX_SPREAD + 1. Beyond MAX_SPREAD the held
  // marker belongs to an earlier flit than lane j's next one. All four
  // buffers are flushed again rather than dropping only that marker: the
  // lane that waited would keep the words queued behind its marker and
  // discard them late, which the other lanes would count against their own
  // correct markers.
  always_comb begin
    too_far = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < LANES; j++) begin
        if (j != k)
          too_far = too_far | (passed_q[k][j] > COUNT_WIDTH'(MAX_SPREAD));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < LANES; j++) begin
        if (j != k) begin
          if (!(align_q && hold[k]))
            passed_q[k][j] <= '0;
          else if (pop[j] && passed_q[k][j] <= COUNT_WIDTH'(MAX_SPREAD))
            passed_q[k][j] <= passed_q[k][j] + 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Alignment state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_q <= 1'b1;
      align_q <= 1'b0;
      lock_q  <= 1'b0;
    end else if (flush_q) begin
      if (!(|down)) begin
        flush_q <= 1'b0;
        align_q <= 1'b1;
      end
    end else if (align_q) begin
      if (any_fault || too_far) begin
        flush_q <= 1'b1;
        align_q <= 1'b0;
      end else if (all_hold) begin
        align_q <= 1'b0;
        lock_q  <= 1'b1;
      end
    end else if (any_fault || (all_avail && !flits_agree)) begin
      flush_q <= 1'b1;
      lock_q  <= 1'b0;
    end
  end

endmodule
