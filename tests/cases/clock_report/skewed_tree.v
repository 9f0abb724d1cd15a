// ============================================================================
// skewed_tree.v
// Partition netlist with one long clock branch
// ============================================================================

// core_clk reaches one flop through a buffer and another through twelve, so
// its skew is about 250 ps at the slow corner. rx_clk has one buffer.
module tdr_lane (core_clk, rx_clk, d, q);
  input core_clk;
  input rx_clk;
  input d;
  output [2:0] q;

  wire [12:0] branch;
  wire short_branch;
  wire rx_branch;

  BUFx2_ASAP7_75t_R short_buffer (.A(core_clk), .Y(short_branch));
  assign branch[0] = core_clk;
  BUFx2_ASAP7_75t_R long_buffer0 (.A(branch[0]), .Y(branch[1]));
  BUFx2_ASAP7_75t_R long_buffer1 (.A(branch[1]), .Y(branch[2]));
  BUFx2_ASAP7_75t_R long_buffer2 (.A(branch[2]), .Y(branch[3]));
  BUFx2_ASAP7_75t_R long_buffer3 (.A(branch[3]), .Y(branch[4]));
  BUFx2_ASAP7_75t_R long_buffer4 (.A(branch[4]), .Y(branch[5]));
  BUFx2_ASAP7_75t_R long_buffer5 (.A(branch[5]), .Y(branch[6]));
  BUFx2_ASAP7_75t_R long_buffer6 (.A(branch[6]), .Y(branch[7]));
  BUFx2_ASAP7_75t_R long_buffer7 (.A(branch[7]), .Y(branch[8]));
  BUFx2_ASAP7_75t_R long_buffer8 (.A(branch[8]), .Y(branch[9]));
  BUFx2_ASAP7_75t_R long_buffer9 (.A(branch[9]), .Y(branch[10]));
  BUFx2_ASAP7_75t_R long_buffer10 (.A(branch[10]), .Y(branch[11]));
  BUFx2_ASAP7_75t_R long_buffer11 (.A(branch[11]), .Y(branch[12]));
  BUFx2_ASAP7_75t_R rx_buffer (.A(rx_clk), .Y(rx_branch));

  DFFHQNx1_ASAP7_75t_R near_flop (.CLK(short_branch), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R far_flop (.CLK(branch[12]), .D(d), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R rx_flop (.CLK(rx_branch), .D(d), .QN(q[2]));
endmodule
