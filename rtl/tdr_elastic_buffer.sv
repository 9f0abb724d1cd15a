// ============================================================================
// tdr_elastic_buffer.sv
// Lane word buffer from receive clock to core clock
// ============================================================================

module tdr_elastic_buffer
  import tdr_pkg::*;
(
  // Write side, rx_clk
  input  logic                   rx_clk,
  input  logic                   rx_down,
  input  logic [DEC_WIDTH-1:0]   lane_dec,
  input  logic [ERR_WIDTH-1:0]   lane_err,
  input  logic                   lane_flit,
  input  logic                   lane_valid,

  // Read side, core_clk
  input  logic                   core_clk,
  input  logic                   core_down,
  output logic                   head_avail,
  output logic                   head_flit,
  output logic                   overflow,
  input  logic                   pop,
  input  logic                   flush,
  output logic [DEC_WIDTH-1:0]   read_dec,
  output logic [ERR_WIDTH-1:0]   read_err,

  // Scan
  input  logic                   scan_en
);

  localparam int INDEX_WIDTH = PTR_WIDTH - 1;
  localparam int DATA_WIDTH  = DEC_WIDTH + ERR_WIDTH;
  localparam int ENTRY_WIDTH = WORD_WIDTH + 1;
  localparam int FLIT_BIT    = DATA_WIDTH;
  localparam int WRAP_BIT    = DATA_WIDTH + 1;

  function automatic logic [PTR_WIDTH-1:0] to_gray(input logic [PTR_WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_WIDTH-1:0] to_binary(input logic [PTR_WIDTH-1:0] gray);
    logic [PTR_WIDTH-1:0] value;
    value[PTR_WIDTH-1] = gray[PTR_WIDTH-1];
    for (int b = PTR_WIDTH - 2; b >= 0; b--) begin
      value[b] = value[b+1] ^ gray[b];
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Input capture
  // --------------------------------------------------------------------------

  logic [DEC_WIDTH-1:0] capture_dec;
  logic [ERR_WIDTH-1:0] capture_err;
  logic                 capture_flit;
  logic                 capture_valid;

  always_ff @(posedge rx_clk) begin
    capture_dec  <= lane_dec;
    capture_err  <= lane_err;
    capture_flit <= lane_flit;
  end

  always_ff @(posedge rx_clk) begin
    if (rx_down) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= lane_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Write pointer
  // --------------------------------------------------------------------------

  logic                 write;
  logic [PTR_WIDTH-1:0] write_ptr;
  logic [PTR_WIDTH-1:0] write_next;
  logic [PTR_WIDTH-1:0] write_gray;

  assign write      = capture_valid & ~rx_down;
  assign write_next = write_ptr + 1'b1;

  always_ff @(posedge rx_clk) begin
    if (rx_down) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else if (capture_valid) begin
      write_ptr  <= write_next;
      write_gray <= to_gray(write_next);
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // Each entry has its own gated clock, so the entries need no load enable.
  logic [ENTRY_WIDTH-1:0] entry [FIFO_DEPTH];

  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_entry
    logic                   entry_write;
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry_data;

    assign entry_write = write & (write_ptr[INDEX_WIDTH-1:0] == INDEX_WIDTH'(k));

    tdr_clock_gate u_gate (
      .clk     (rx_clk),
      .enable  (entry_write),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {write_ptr[PTR_WIDTH-1], capture_flit, capture_dec, capture_err};
    end

    assign entry[k] = entry_data;
  end

  // --------------------------------------------------------------------------
  // Write pointer into the core clock
  // --------------------------------------------------------------------------

  logic [PTR_WIDTH-1:0] write_sync;

  for (genvar b = 0; b < PTR_WIDTH; b++) begin : g_sync
    tdr_sync u_sync (
      .clk (core_clk),
      .d   (write_gray[b]),
      .q   (write_sync[b])
    );
  end

  // --------------------------------------------------------------------------
  // Head status
  // --------------------------------------------------------------------------

  // The entries are read in core_clk without synchronizers. An entry becomes
  // visible only through the synchronized write pointer, two core edges after
  // its write, so it is stable whenever head_avail is set, unless it has been
  // lapped, which the overflow check below reports.
  //
  // Read pointer kept in binary for the head select and in Gray for a
  // shallow empty compare, because head_avail closes a loop through the top.
  logic [PTR_WIDTH-1:0]   read_ptr;
  logic [PTR_WIDTH-1:0]   read_gray;
  logic [PTR_WIDTH-1:0]   read_next;
  logic [ENTRY_WIDTH-1:0] head;
  logic                   take;
  logic [INDEX_WIDTH-1:0] flush_index;
  logic                   flit_hold;
  logic                   flit_step;
  logic                   flit_flush;
  logic                   head_flit_q;

  assign head       = entry[read_ptr[INDEX_WIDTH-1:0]];
  assign head_avail = ~core_down & (write_sync != read_gray);
  assign head_flit  = head_avail & head_flit_q;
  assign take       = pop & head_avail & ~flush;
  assign read_next  = read_ptr + 1'b1;

  // --------------------------------------------------------------------------
  // Flit marker of the head
  // --------------------------------------------------------------------------

  // The marker leaving the partition starts at a core_clk register, so that
  // the deskew loop through the top holds no path from rx_clk. The register
  // follows the read pointer's own next value. An entry that is not yet
  // visible may be sampled while it is written, but head_avail masks that
  // cycle, and the register is loaded again in every cycle.
  assign flush_index = INDEX_WIDTH'(to_binary(write_sync));
  assign flit_hold   = entry[read_ptr[INDEX_WIDTH-1:0]][FLIT_BIT];
  assign flit_step   = entry[read_next[INDEX_WIDTH-1:0]][FLIT_BIT];
  assign flit_flush  = entry[flush_index][FLIT_BIT];

  always_ff @(posedge core_clk) begin
    if (core_down) begin
      head_flit_q <= entry[0][FLIT_BIT];
    end else if (flush) begin
      head_flit_q <= flit_flush;
    end else if (take) begin
      head_flit_q <= flit_step;
    end else begin
      head_flit_q <= flit_hold;
    end
  end

  // --------------------------------------------------------------------------
  // Read pointer and read register
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_down) begin
      read_ptr  <= '0;
      read_gray <= '0;
    end else if (flush) begin
      read_ptr  <= to_binary(write_sync);
      read_gray <= write_sync;
    end else if (take) begin
      read_ptr  <= read_next;
      read_gray <= to_gray(read_next);
    end
  end

  // The read register loads through a clock gate, so that the pop, which
  // arrives late from the top, drives one gate instead of 224 load enables.
  logic read_clk;

  tdr_clock_gate u_read_gate (
    .clk     (core_clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_dec <= head[DATA_WIDTH-1:ERR_WIDTH];
    read_err <= head[ERR_WIDTH-1:0];
  end

  // --------------------------------------------------------------------------
  // Overflow
  // --------------------------------------------------------------------------

  // The writer never stops, so a lapped head shows as a wrap bit that differs
  // from the reader's. It is checked in every cycle, not only at a pop, to
  // catch a lap while the pops are held off.
  always_ff @(posedge core_clk) begin
    if (core_down || flush) begin
      overflow <= 1'b0;
    end else if (head_avail && (head[WRAP_BIT] != read_ptr[PTR_WIDTH-1])) begin
      overflow <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The checks hold from the first reset on, because gate-level runs start
  // from random register values. The flag has no load, so synthesis drops it.
  logic checks_on = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_down)
      checks_on <= 1'b1;
  end

  // The synchronized pointer must move by one Gray step at a time.
  a_gray_step : assert property (@(posedge core_clk) disable iff (core_down || !checks_on)
    !$past(core_down) |->
      ((write_sync ^ $past(write_sync)) & ((write_sync ^ $past(write_sync)) - 1'b1)) == '0);

endmodule
