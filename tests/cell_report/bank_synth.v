module shakuhachi_bank (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  INVx1_ASAP7_75t_R u_inv (.A(d), .Y(n1));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n1), .QN(q));
  fakeregfile_64x64 u_sram (.clk(clk));
endmodule
