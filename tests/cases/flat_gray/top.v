// ============================================================================
// top.v
// Top netlist with four slow-bit partitions
// ============================================================================

module sigtuna_tdr (core_clk, rx_clk0, rx_clk1, rx_clk2, rx_clk3, d, e, q);
  input core_clk;
  input rx_clk0;
  input rx_clk1;
  input rx_clk2;
  input rx_clk3;
  input [3:0] d;
  input e;
  output [16:0] q;

  DFFHQNx1_ASAP7_75t_R core_flop (.CLK(core_clk), .D(e), .QN(q[16]));
  tdr_lane u_lane0 (.core_clk(core_clk), .rx_clk(rx_clk0), .d(d), .q(q[3:0]));
  tdr_lane u_lane1 (.core_clk(core_clk), .rx_clk(rx_clk1), .d(d), .q(q[7:4]));
  tdr_lane u_lane2 (.core_clk(core_clk), .rx_clk(rx_clk2), .d(d), .q(q[11:8]));
  tdr_lane u_lane3 (.core_clk(core_clk), .rx_clk(rx_clk3), .d(d), .q(q[15:12]));
endmodule
