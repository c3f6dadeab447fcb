module ptu (clk_core, req0_ready);
  input clk_core;
  output req0_ready;
  wire n1;
  DFFHQNx1_ASAP7_75t_L \g_lane[0].u_lane.lr_valid$_DFF_P_  (.CLK(clk_core), .D(n1), .QN(req0_ready));
  INVx1_ASAP7_75t_R _000001_ (.A(req0_ready), .Y(n1));
endmodule
