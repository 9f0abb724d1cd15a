// ============================================================================
// lane.v
// Partition netlist with a late capture clock
// ============================================================================

// The capture flop's clock passes six buffers, later than the top's launch
// flop, whose output reaches it directly: a hold miss across the boundary.
module tdr_lane (core_clk, d, dsk_avail);
  input core_clk;
  input d;
  output dsk_avail;

  wire [6:0] branch;

  assign branch[0] = core_clk;
  BUFx2_ASAP7_75t_R clock_buffer0 (.A(branch[0]), .Y(branch[1]));
  BUFx2_ASAP7_75t_R clock_buffer1 (.A(branch[1]), .Y(branch[2]));
  BUFx2_ASAP7_75t_R clock_buffer2 (.A(branch[2]), .Y(branch[3]));
  BUFx2_ASAP7_75t_R clock_buffer3 (.A(branch[3]), .Y(branch[4]));
  BUFx2_ASAP7_75t_R clock_buffer4 (.A(branch[4]), .Y(branch[5]));
  BUFx2_ASAP7_75t_R clock_buffer5 (.A(branch[5]), .Y(branch[6]));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(branch[6]), .D(d), .QN(dsk_avail));
endmodule
