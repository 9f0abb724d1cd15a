// Small netlist of the power breakdown's cases: a clock buffer, a clock
// gate with a flip-flop behind it, a free flip-flop and an inverter
module tiny (core_clk, a, y);
  input core_clk;
  input a;
  output y;
  wire n1;
  wire gclk;
  wire q;
  wire r;
  BUFx2_ASAP7_75t_R clkbuf_1 (.A(core_clk), .Y(n1));
  ICGx1_ASAP7_75t_L \u_unit.u_gate  (.CLK(n1), .ENA(a), .SE(1'b0), .GCLK(gclk));
  SDFHx1_ASAP7_75t_R \u_unit.held_q  (.CLK(gclk), .D(a), .SE(1'b0), .SI(1'b0), .QN(q));
  SDFHx1_ASAP7_75t_R \u_unit.free_q  (.CLK(n1), .D(q), .SE(1'b0), .SI(1'b0), .QN(r));
  INVx1_ASAP7_75t_R _1_ (.A(r), .Y(y));
endmodule
