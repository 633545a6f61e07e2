module shakuhachi (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  BUFx2_ASAP7_75t_R u_buf (.A(d), .Y(n1));
  shakuhachi_bank u_bank0 (.clk(clk), .d(n1), .q(q));
  shakuhachi_bank u_bank1 (.clk(clk), .d(n1), .q());
endmodule
