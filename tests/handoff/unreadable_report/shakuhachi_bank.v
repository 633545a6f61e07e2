module shakuhachi_bank (clk);
  input clk;
 fakeregfile_64x64 \g_way_memory[0].u_sram.u_macro  (.clk(clk));
endmodule
