module rri_stop (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  DFFHQNx1_ASAP7_75t_R flop (.CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_R out (.A(n1), .Y(q));
endmodule
