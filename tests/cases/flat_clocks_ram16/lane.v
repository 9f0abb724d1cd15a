// ============================================================================
// lane.v
// Partition netlist with both flops on their clock pins
// ============================================================================

module tdr_lane (core_clk, rx_clk, d, q);
  input core_clk;
  input rx_clk;
  input d;
  output q;

  wire rx_q;

  DFFHQNx1_ASAP7_75t_R rx_flop (.CLK(rx_clk), .D(d), .QN(rx_q));
  DFFHQNx1_ASAP7_75t_R core_flop (.CLK(core_clk), .D(rx_q), .QN(q));
endmodule
