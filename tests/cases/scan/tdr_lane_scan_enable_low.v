// ============================================================================
// tdr_lane_scan_enable_low.v
// Partition netlist with one scan enable tied low
// ============================================================================

// Chain 0 holds three flops, the middle one with SE tied low, so it takes D
// in shift. Chain 1 holds one flop behind a buffer and ends on an inverter.
module tdr_lane (rx_clk, rx_rst_n, lane_dec, lane_err, lane_flit, lane_valid,
    core_clk, core_rst, dsk_avail, dsk_flit, dsk_ovf, dsk_down, dsk_pop,
    dsk_flush, ref_dec_out, ref_dec_in, ctl_word, ctl_first, ctl_last,
    ctl_lag_base, ctl_aggr, win_valid, win_lag_base, win_sum, scan_en,
    scan_in, scan_out);
  input rx_clk;
  input rx_rst_n;
  input [63:0] lane_dec;
  input [159:0] lane_err;
  input lane_flit;
  input lane_valid;
  input core_clk;
  input core_rst;
  output dsk_avail;
  output dsk_flit;
  output dsk_ovf;
  output dsk_down;
  input dsk_pop;
  input dsk_flush;
  output [63:0] ref_dec_out;
  input [63:0] ref_dec_in;
  input ctl_word;
  input ctl_first;
  input ctl_last;
  input [8:0] ctl_lag_base;
  input ctl_aggr;
  output win_valid;
  output [8:0] win_lag_base;
  output [263:0] win_sum;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire chain0_1;
  wire chain0_2;
  wire tied_low;
  wire chain1_in;
  wire chain1_out;

  TIELOx1_ASAP7_75t_R tie (.L(tied_low));

  SDFHx1_ASAP7_75t_R core_flop0 (.CLK(core_clk), .D(lane_valid), .SE(scan_en),
    .SI(scan_in[0]), .QN(chain0_1));
  SDFHx1_ASAP7_75t_R core_flop1 (.CLK(core_clk), .D(lane_valid), .SE(tied_low),
    .SI(chain0_1), .QN(chain0_2));
  SDFHx1_ASAP7_75t_R core_flop2 (.CLK(core_clk), .D(lane_valid), .SE(scan_en),
    .SI(chain0_2), .QN(scan_out[0]));

  BUFx2_ASAP7_75t_R rx_buffer (.A(scan_in[1]), .Y(chain1_in));
  SDFHx1_ASAP7_75t_R rx_flop0 (.CLK(rx_clk), .D(lane_valid), .SE(scan_en),
    .SI(chain1_in), .QN(chain1_out));
  INVx1_ASAP7_75t_R rx_inverter (.A(chain1_out), .Y(scan_out[1]));
endmodule
