// ============================================================================
// tdr_ring.sv
// Configuration ring node and register file
// ============================================================================

module tdr_ring
  import tdr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    core_rst,

  // Ring
  input  logic [RING_WIDTH-1:0]   ring_in,
  output logic [RING_WIDTH-1:0]   ring_out,

  // Commands to the core, held until the next toggle
  output logic                    cmd_toggle,
  output logic                    cmd_config,
  output logic                    cmd_start,
  output logic [7:0]              cmd_clear,
  output logic                    cfg_aggr,
  output logic [10:0]             cfg_sweeps,
  output logic [3:0]              cfg_win_log2,
  output logic [LANES-1:0][1:0]   cfg_aggr_sel,
  output logic [3:0]              cfg_strip,
  output logic [COEF_WIDTH-1:0]   cfg_threshold,
  output logic [15:0]             cfg_main_amp,

  // Status snapshot from the core
  input  logic                    status_toggle,
  input  logic [31:0]             status_data,

  // Profile read
  output logic                    prof_toggle,
  output logic [11:0]             prof_request,
  input  logic                    prof_resp_toggle,
  input  logic [PROFILE_WIDTH-1:0] prof_resp_data
);

  // Register map
  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CTRL       = 8'h01;
  localparam logic [7:0] ADDR_RUN        = 8'h02;
  localparam logic [7:0] ADDR_AGGR_SEL   = 8'h03;
  localparam logic [7:0] ADDR_DECONV     = 8'h04;
  localparam logic [7:0] ADDR_MAIN_AMP   = 8'h05;
  localparam logic [7:0] ADDR_STATUS     = 8'h08;
  localparam logic [7:0] ADDR_STATUS_CLR = 8'h09;
  localparam logic [7:0] ADDR_PROF_REQ   = 8'h0C;
  localparam logic [7:0] ADDR_PROF_DATA  = 8'h0D;
  localparam logic [7:0] ADDR_PROF_STAT  = 8'h0E;

  // Frame status byte
  localparam logic [7:0] STATUS_DONE     = 8'h01;
  localparam logic [7:0] STATUS_INVALID  = 8'h02;
  localparam logic [7:0] STATUS_REFUSED  = 8'h04;

  localparam logic [23:0] ID_TAG         = 24'h544452;
  localparam logic [5:0]  HOP_TAKEN      = 6'd63;
  localparam int          LAST_BYTE      = 6;

  // --------------------------------------------------------------------------
  // Frame parser
  // --------------------------------------------------------------------------

  logic [2:0]  byte_q;
  logic        take_q;
  logic        read_q;
  logic [7:0]  addr_q;
  logic [31:0] data_q;

  logic        header;
  logic [5:0]  hop;
  logic [5:0]  hop_out;
  logic        take_read;
  logic        last_byte;
  logic        apply_write;

  assign hop         = ring_in[5:0];
  assign hop_out     = (hop == '0) ? HOP_TAKEN : hop - 1'b1;
  assign header      = (byte_q == 3'd0) & ring_in[7];
  assign take_read   = take_q & read_q;
  assign last_byte   = (byte_q == 3'(LAST_BYTE));
  assign apply_write = last_byte & take_q & ~read_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      byte_q <= '0;
      take_q <= 1'b0;
      read_q <= 1'b0;
    end else if (header) begin
      byte_q <= 3'd1;
      take_q <= (hop == '0);
      read_q <= ring_in[6];
    end else if (last_byte) begin
      byte_q <= '0;
    end else if (byte_q != 3'd0) begin
      byte_q <= byte_q + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  logic        read_known;

  logic [31:0] status_q;
  logic [31:0] prof_data_q;
  logic        prof_pending_q;
  logic        prof_done_q;
  logic        prof_error_q;

  always_comb begin
    read_value = '0;
    read_known = 1'b1;
    case (addr_q)
      ADDR_ID:         read_value = {ID_TAG, 8'(LAGS_PER_CYCLE)};
      ADDR_CTRL:       read_value = {30'd0, cfg_aggr, 1'b0};
      ADDR_RUN:        read_value = {12'd0, cfg_win_log2, 5'd0, cfg_sweeps};
      ADDR_AGGR_SEL:   read_value = {24'd0, cfg_aggr_sel};
      ADDR_DECONV:     read_value = {cfg_threshold, 12'd0, cfg_strip};
      ADDR_MAIN_AMP:   read_value = {16'd0, cfg_main_amp};
      ADDR_STATUS:     read_value = status_q;
      ADDR_STATUS_CLR: read_value = '0;
      ADDR_PROF_REQ:   read_value = {20'd0, prof_request};
      ADDR_PROF_DATA:  read_value = prof_data_q;
      ADDR_PROF_STAT:  read_value = {29'd0, prof_error_q, prof_done_q, prof_pending_q};
      default:         read_known = 1'b0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Frame status
  // --------------------------------------------------------------------------

  logic        config_write;
  logic        clear_write;
  logic        request_write;
  logic [7:0]  frame_status;

  assign config_write  = apply_write & (addr_q >= ADDR_CTRL) & (addr_q <= ADDR_MAIN_AMP);
  assign clear_write   = apply_write & (addr_q == ADDR_STATUS_CLR);
  assign request_write = apply_write & (addr_q == ADDR_PROF_REQ) & ~prof_pending_q;

  always_comb begin
    if (read_q)
      frame_status = read_known ? STATUS_DONE : STATUS_INVALID;
    else if (addr_q >= ADDR_CTRL && addr_q <= ADDR_MAIN_AMP)
      frame_status = STATUS_DONE;
    else if (addr_q == ADDR_STATUS_CLR)
      frame_status = STATUS_DONE;
    else if (addr_q == ADDR_PROF_REQ)
      frame_status = prof_pending_q ? STATUS_REFUSED : STATUS_DONE;
    else
      frame_status = STATUS_INVALID;
  end

  // --------------------------------------------------------------------------
  // Byte out
  // --------------------------------------------------------------------------

  // Bytes 2 to 5 of a taken read come from a copy of the register made at
  // byte 2, so the four bytes belong to one value.
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out <= '0;
    end else begin
      case (byte_q)
        3'd0:    ring_out <= header ? {1'b1, ring_in[6], hop_out} : ring_in;
        3'd2:    ring_out <= take_read ? read_value[31:24] : ring_in;
        3'd3:    ring_out <= take_read ? data_q[31:24] : ring_in;
        3'd4:    ring_out <= take_read ? data_q[31:24] : ring_in;
        3'd5:    ring_out <= take_read ? data_q[31:24] : ring_in;
        3'd6:    ring_out <= take_q ? frame_status : ring_in;
        default: ring_out <= ring_in;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (byte_q == 3'd1)
      addr_q <= ring_in;
    if (byte_q == 3'd2 && take_read)
      data_q <= {read_value[23:0], 8'h00};
    else if (take_read)
      data_q <= {data_q[23:0], 8'h00};
    else
      data_q <= {data_q[23:0], ring_in};
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_aggr      <= 1'b0;
      cfg_sweeps    <= 11'd1;
      cfg_win_log2  <= 4'd10;
      cfg_aggr_sel  <= 8'h39;
      cfg_strip     <= 4'd3;
      cfg_threshold <= 16'h0100;
      cfg_main_amp  <= 16'h0140;
    end else if (apply_write) begin
      case (addr_q)
        ADDR_CTRL: begin
          cfg_aggr <= data_q[1];
        end
        ADDR_RUN: begin
          cfg_sweeps   <= data_q[10:0];
          cfg_win_log2 <= data_q[19:16];
        end
        ADDR_AGGR_SEL: begin
          cfg_aggr_sel <= data_q[7:0];
        end
        ADDR_DECONV: begin
          cfg_strip     <= data_q[3:0];
          cfg_threshold <= data_q[31:16];
        end
        ADDR_MAIN_AMP: begin
          cfg_main_amp <= data_q[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Commands to the core
  // --------------------------------------------------------------------------

  // When the carried core reset ends, the configuration set is sent again,
  // because the core cleared its copy.
  logic core_rst_q;
  logic resend;
  logic send;

  always_ff @(posedge clk) begin
    core_rst_q <= core_rst;
  end

  assign resend = core_rst_q & ~core_rst;
  assign send   = resend | config_write | clear_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_toggle <= 1'b0;
      cmd_config <= 1'b0;
      cmd_start  <= 1'b0;
      cmd_clear  <= '0;
    end else if (send) begin
      cmd_toggle <= ~cmd_toggle;
      cmd_config <= resend | config_write;
      cmd_start  <= config_write & (addr_q == ADDR_CTRL) & data_q[0];
      cmd_clear  <= clear_write ? data_q[11:4] : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Status snapshot
  // --------------------------------------------------------------------------

  logic status_pulse;

  tdr_toggle_rx u_status_rx (
    .clk    (clk),
    .follow (rst | core_rst),
    .toggle (status_toggle),
    .pulse  (status_pulse)
  );

  always_ff @(posedge clk) begin
    if (rst)
      status_q <= '0;
    else if (status_pulse)
      status_q <= status_data;
  end

  // --------------------------------------------------------------------------
  // Profile read
  // --------------------------------------------------------------------------

  // A response counts only while a request is pending. A core reset ends a
  // pending request with ERROR, because the core dropped it.
  logic resp_pulse;

  tdr_toggle_rx u_resp_rx (
    .clk    (clk),
    .follow (rst | core_rst),
    .toggle (prof_resp_toggle),
    .pulse  (resp_pulse)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      prof_toggle    <= 1'b0;
      prof_request   <= '0;
      prof_pending_q <= 1'b0;
      prof_done_q    <= 1'b0;
      prof_error_q   <= 1'b0;
      prof_data_q    <= '0;
    end else if (request_write) begin
      prof_toggle    <= ~prof_toggle;
      prof_request   <= data_q[11:0];
      prof_pending_q <= 1'b1;
      prof_done_q    <= 1'b0;
      prof_error_q   <= 1'b0;
    end else if (prof_pending_q && core_rst) begin
      prof_pending_q <= 1'b0;
      prof_error_q   <= 1'b1;
    end else if (prof_pending_q && resp_pulse) begin
      prof_pending_q <= 1'b0;
      prof_done_q    <= 1'b1;
      prof_data_q    <= prof_resp_data;
    end
  end

endmodule
