// ============================================================================
// top.v
// Top netlist feeding four partitions from one flop
// ============================================================================

module sigtuna_tdr (core_clk, d, q);
  input core_clk;
  input d;
  output [3:0] q;

  wire launch_q;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(core_clk), .D(d), .QN(launch_q));
  tdr_lane u_lane0 (.core_clk(core_clk), .d(launch_q), .dsk_avail(q[0]));
  tdr_lane u_lane1 (.core_clk(core_clk), .d(launch_q), .dsk_avail(q[1]));
  tdr_lane u_lane2 (.core_clk(core_clk), .d(launch_q), .dsk_avail(q[2]));
  tdr_lane u_lane3 (.core_clk(core_clk), .d(launch_q), .dsk_avail(q[3]));
endmodule
