// ============================================================================
// lane.v
// Partition netlist with one slow Gray pointer bit
// ============================================================================

// Bit 3 of the write pointer reaches its synchronizer through sixteen
// buffers, over 400 ps later than the other bits at the slow corner.
module tdr_lane (rx_clk, core_clk, d, q);
  input rx_clk;
  input core_clk;
  input [3:0] d;
  output [3:0] q;

  wire [3:0] gray;
  wire [16:0] slow;
  wire slow_middle;

  DFFHQNx1_ASAP7_75t_R \u_buffer.write_gray[0]$_DFFE_PP_  (.CLK(rx_clk), .D(d[0]), .QN(gray[0]));
  DFFHQNx1_ASAP7_75t_R \u_buffer.write_gray[1]$_DFFE_PP_  (.CLK(rx_clk), .D(d[1]), .QN(gray[1]));
  DFFHQNx1_ASAP7_75t_R \u_buffer.write_gray[2]$_DFFE_PP_  (.CLK(rx_clk), .D(d[2]), .QN(gray[2]));
  DFFHQNx1_ASAP7_75t_R \u_buffer.write_gray[3]$_DFFE_PP_  (.CLK(rx_clk), .D(d[3]), .QN(gray[3]));

  assign slow[0] = gray[3];
  BUFx2_ASAP7_75t_R slow_buffer0 (.A(slow[0]), .Y(slow[1]));
  BUFx2_ASAP7_75t_R slow_buffer1 (.A(slow[1]), .Y(slow[2]));
  BUFx2_ASAP7_75t_R slow_buffer2 (.A(slow[2]), .Y(slow[3]));
  BUFx2_ASAP7_75t_R slow_buffer3 (.A(slow[3]), .Y(slow[4]));
  BUFx2_ASAP7_75t_R slow_buffer4 (.A(slow[4]), .Y(slow[5]));
  BUFx2_ASAP7_75t_R slow_buffer5 (.A(slow[5]), .Y(slow[6]));
  BUFx2_ASAP7_75t_R slow_buffer6 (.A(slow[6]), .Y(slow[7]));
  BUFx2_ASAP7_75t_R slow_buffer7 (.A(slow[7]), .Y(slow_middle));
  BUFx2_ASAP7_75t_R slow_buffer8 (.A(slow_middle), .Y(slow[9]));
  BUFx2_ASAP7_75t_R slow_buffer9 (.A(slow[9]), .Y(slow[10]));
  BUFx2_ASAP7_75t_R slow_buffer10 (.A(slow[10]), .Y(slow[11]));
  BUFx2_ASAP7_75t_R slow_buffer11 (.A(slow[11]), .Y(slow[12]));
  BUFx2_ASAP7_75t_R slow_buffer12 (.A(slow[12]), .Y(slow[13]));
  BUFx2_ASAP7_75t_R slow_buffer13 (.A(slow[13]), .Y(slow[14]));
  BUFx2_ASAP7_75t_R slow_buffer14 (.A(slow[14]), .Y(slow[15]));
  BUFx2_ASAP7_75t_R slow_buffer15 (.A(slow[15]), .Y(slow[16]));

  DFFHQNx1_ASAP7_75t_R \u_buffer.g_sync[0].u_sync.meta$_DFF_P_  (.CLK(core_clk), .D(gray[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \u_buffer.g_sync[1].u_sync.meta$_DFF_P_  (.CLK(core_clk), .D(gray[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R \u_buffer.g_sync[2].u_sync.meta$_DFF_P_  (.CLK(core_clk), .D(gray[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R \u_buffer.g_sync[3].u_sync.meta$_DFF_P_  (.CLK(core_clk), .D(slow[16]), .QN(q[3]));
endmodule
