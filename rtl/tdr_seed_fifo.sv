// ============================================================================
// tdr_seed_fifo.sv
// Four-entry seed queue ending in the port register
// ============================================================================

module tdr_seed_fifo
  import tdr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // From the deconvolution engine
  input  logic                  push,
  input  logic [LAG_WIDTH-1:0]  push_lag,
  input  logic [COEF_WIDTH-1:0] push_coef,
  output logic                  empty,

  // Seed port
  output logic                  seed_valid,
  input  logic                  seed_ready,
  output logic [LAG_WIDTH-1:0]  seed_lag,
  output logic [COEF_WIDTH-1:0] seed_coef
);

  // The port register is the fourth entry and is placed beside its pins.
  // seed_ready arrives late in the cycle, so it only selects between values
  // prepared from registers: the port register's load, the read pointer and
  // the count. Writes go by their own pointer.
  localparam int QUEUE_DEPTH = SEEDS_PER_LANE - 1;
  localparam int ENTRY_WIDTH = LAG_WIDTH + COEF_WIDTH;
  localparam int INDEX_WIDTH = 2;

  logic [ENTRY_WIDTH-1:0] queue_q [QUEUE_DEPTH];
  logic [INDEX_WIDTH-1:0] write_q;
  logic [INDEX_WIDTH-1:0] read_q;
  logic [INDEX_WIDTH-1:0] count_q;
  logic [INDEX_WIDTH-1:0] write_next;
  logic [INDEX_WIDTH-1:0] read_next;
  logic [ENTRY_WIDTH-1:0] head;
  logic [INDEX_WIDTH-1:0] count_hold;
  logic [INDEX_WIDTH-1:0] count_pop;
  logic                   queued;
  logic                   take;
  logic                   pop_queue;

  assign write_next = (write_q == INDEX_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : write_q + 1'b1;
  assign read_next  = (read_q == INDEX_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : read_q + 1'b1;
  assign queued     = (count_q != '0);
  assign take       = ~seed_valid | seed_ready;
  assign pop_queue  = take & queued;
  assign empty      = ~seed_valid & ~queued;
  assign count_hold = count_q + INDEX_WIDTH'(push);
  assign count_pop  = count_hold - 1'b1;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_valid <= 1'b0;
      write_q    <= '0;
      read_q     <= '0;
      count_q    <= '0;
    end else begin
      if (take)
        seed_valid <= queued;
      if (push)
        write_q <= write_next;
      if (pop_queue)
        read_q <= read_next;
      count_q <= pop_queue ? count_pop : count_hold;
    end
  end

  // --------------------------------------------------------------------------
  // Data
  // --------------------------------------------------------------------------

  always_comb begin
    head = queue_q[0];
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      if (read_q == INDEX_WIDTH'(i))
        head = queue_q[i];
    end
  end

  // Each queue entry is clocked only on the push that writes it, a few
  // times a run: clocked in every cycle, the four queues drew about 0.37 mW
  // of the top's power on the workload (specification, Clock gates for
  // power).
  // Each entry is a register of its own, so that the queue stays registers
  // and is not read as a memory with a write port for each entry.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry_q;

    tdr_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && write_q == INDEX_WIDTH'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {push_lag, push_coef};
    end

    assign queue_q[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    // With nothing queued the port register loads a stale entry, which
    // seed_valid at 0 makes harmless.
    if (take)
      {seed_lag, seed_coef} <= head;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The checks hold from the first reset on, because gate-level runs start
  // from random register values. The flag has no load, so synthesis drops it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  // The engine starts a lane only with four free entries
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    push |-> !(count_q == INDEX_WIDTH'(QUEUE_DEPTH) && !pop_queue));

endmodule
