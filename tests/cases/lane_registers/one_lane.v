module hoodoo_rmd (clk, d);
  input clk;
  input d;
  wire q0;
  wire q1;
  wire q2;
  DFFHQNx1_ASAP7_75t_L \u_guided.g_lane[0].u_reciprocal.high_q[0]$_DFF_P_  (.CLK(clk), .D(d), .QN(q0));
  DFFHQNx1_ASAP7_75t_L \u_guided.g_lane[0].u_reciprocal.high_q[1]$_DFF_P_  (.CLK(clk), .D(q0), .QN(q1));
  DFFHQNx1_ASAP7_75t_L \u_guided.acc_q[0]$_DFF_P_  (.CLK(clk), .D(q1), .QN(q2));
endmodule
