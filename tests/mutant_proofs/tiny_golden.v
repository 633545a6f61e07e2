module shakuhachi_bank (input clk, input scan_en, input enable, output q);
endmodule
