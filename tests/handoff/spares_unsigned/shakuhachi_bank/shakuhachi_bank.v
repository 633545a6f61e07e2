module shakuhachi_bank (clk);
  input clk;
endmodule
