// ============================================================================
// top.v
// Top netlist with one flop per clock and four partitions
// ============================================================================

module sigtuna_tdr (core_clk, rx_clk0, rx_clk1, rx_clk2, rx_clk3, ring_clk, d, e, q);
  input core_clk;
  input rx_clk0;
  input rx_clk1;
  input rx_clk2;
  input rx_clk3;
  input ring_clk;
  input d;
  input e;
  output [5:0] q;

  DFFHQNx1_ASAP7_75t_R core_flop (.CLK(core_clk), .D(d), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_R ring_flop (.CLK(ring_clk), .D(d), .QN(q[5]));
  tdr_lane u_lane0 (.core_clk(core_clk), .rx_clk(rx_clk0), .d(e), .q(q[0]));
  tdr_lane u_lane1 (.core_clk(core_clk), .rx_clk(rx_clk1), .d(e), .q(q[1]));
  tdr_lane u_lane2 (.core_clk(core_clk), .rx_clk(rx_clk2), .d(e), .q(q[2]));
  tdr_lane u_lane3 (.core_clk(core_clk), .rx_clk(rx_clk3), .d(e), .q(q[3]));
endmodule
