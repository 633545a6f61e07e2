module shakuhachi_bank (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_R u_inv (.A(d), .Y(n1));
  BUFx2_ASAP7_75t_R hold1 (.A(n1), .Y(n2));
  SDFHx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n2), .QN(q));
  fakeregfile_64x64 u_sram (.clk(clk));
endmodule
