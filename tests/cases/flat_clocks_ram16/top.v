// ============================================================================
// top.v
// Derivative top with fifteen SRAMs, one clocked late
// ============================================================================

// Every register sits on the core_clk port, as do fourteen SRAMs. The SRAM
// u_ram_self0.u_hi is clocked behind twelve buffers, so the SRAM clock pins
// and the registers are more than 100 ps apart at the slow corner, and
// u_ram_aggr3.u_hi is missing.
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

  wire [12:0] branch;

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

  DFFHQNx1_ASAP7_75t_R core_flop (.CLK(core_clk), .D(d), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_R ring_flop (.CLK(ring_clk), .D(d), .QN(q[5]));
  tdr_lane u_lane0 (.core_clk(core_clk), .rx_clk(rx_clk0), .d(e), .q(q[0]));
  tdr_lane u_lane1 (.core_clk(core_clk), .rx_clk(rx_clk1), .d(e), .q(q[1]));
  tdr_lane u_lane2 (.core_clk(core_clk), .rx_clk(rx_clk2), .d(e), .q(q[2]));
  tdr_lane u_lane3 (.core_clk(core_clk), .rx_clk(rx_clk3), .d(e), .q(q[3]));

  fakeram7_128x64 \u_ram_self0.u_lo (.clk(core_clk), .ce_in(e), .we_in(e));
  fakeram7_128x64 \u_ram_self0.u_hi (.clk(branch[12]), .ce_in(e), .we_in(e));
  fakeram7_128x64 \u_ram_self1.u_lo (.clk(core_clk), .ce_in(e), .we_in(e));
  fakeram7_128x64 \u_ram_self1.u_hi (.clk(core_clk), .ce_in(e), .we_in(e));
  fakeram7_128x64 \u_ram_self2.u_lo (.clk(core_clk), .ce_in(e), .we_in(e));
  fakeram7_128x64 \u_ram_self2.u_hi (.clk(core_clk), .ce_in(e), .we_in(e));
  fakeram7_128x64 \u_ram_self3.u_lo (.clk(core_clk), .ce_in(e), .we_in(e));
  fakeram7_128x64 \u_ram_self3.u_hi (.clk(core_clk), .ce_in(e), .we_in(e));
  fakeram7_128x64 \u_ram_aggr0.u_lo (.clk(core_clk), .ce_in(e), .we_in(e));
  fakeram7_128x64 \u_ram_aggr0.u_hi (.clk(core_clk), .ce_in(e), .we_in(e));
  fakeram7_128x64 \u_ram_aggr1.u_lo (.clk(core_clk), .ce_in(e), .we_in(e));
  fakeram7_128x64 \u_ram_aggr1.u_hi (.clk(core_clk), .ce_in(e), .we_in(e));
  fakeram7_128x64 \u_ram_aggr2.u_lo (.clk(core_clk), .ce_in(e), .we_in(e));
  fakeram7_128x64 \u_ram_aggr2.u_hi (.clk(core_clk), .ce_in(e), .we_in(e));
  fakeram7_128x64 \u_ram_aggr3.u_lo (.clk(core_clk), .ce_in(e), .we_in(e));
endmodule
