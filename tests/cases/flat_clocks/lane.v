// ============================================================================
// lane.v
// Partition netlist with a deep core clock branch
// ============================================================================

// The core flop's clock passes twelve buffers, while the top's core flop
// sits on the port: a core_clk skew across the hierarchy above 100 ps at
// the slow corner.
module tdr_lane (core_clk, rx_clk, d, q);
  input core_clk;
  input rx_clk;
  input d;
  output q;

  wire [12:0] branch;
  wire rx_q;

  assign branch[0] = core_clk;
  BUFx2_ASAP7_75t_R clock_buffer0 (.A(branch[0]), .Y(branch[1]));
  BUFx2_ASAP7_75t_R clock_buffer1 (.A(branch[1]), .Y(branch[2]));
  BUFx2_ASAP7_75t_R clock_buffer2 (.A(branch[2]), .Y(branch[3]));
  BUFx2_ASAP7_75t_R clock_buffer3 (.A(branch[3]), .Y(branch[4]));
  BUFx2_ASAP7_75t_R clock_buffer4 (.A(branch[4]), .Y(branch[5]));
  BUFx2_ASAP7_75t_R clock_buffer5 (.A(branch[5]), .Y(branch[6]));
  BUFx2_ASAP7_75t_R clock_buffer6 (.A(branch[6]), .Y(branch[7]));
  BUFx2_ASAP7_75t_R clock_buffer7 (.A(branch[7]), .Y(branch[8]));
  BUFx2_ASAP7_75t_R clock_buffer8 (.A(branch[8]), .Y(branch[9]));
  BUFx2_ASAP7_75t_R clock_buffer9 (.A(branch[9]), .Y(branch[10]));
  BUFx2_ASAP7_75t_R clock_buffer10 (.A(branch[10]), .Y(branch[11]));
  BUFx2_ASAP7_75t_R clock_buffer11 (.A(branch[11]), .Y(branch[12]));

  DFFHQNx1_ASAP7_75t_R rx_flop (.CLK(rx_clk), .D(d), .QN(rx_q));
  DFFHQNx1_ASAP7_75t_R core_flop (.CLK(branch[12]), .D(rx_q), .QN(q));
endmodule
