module ptu (clk_core, a, y);
  input clk_core;
  input a;
  output y;
  wire n1;

  INVx2_ASAP7_75t_R u_first (.A(a), .Y(n1));
  CKINVDCx20_ASAP7_75t_L rebuffer1 (.A(n1), .Y(y));
endmodule
