module shakuhachi (clk);
  input clk;
endmodule
