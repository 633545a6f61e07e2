module shakuhachi_bank (clk, scan_en, enable, q);
  input clk;
  input scan_en;
  input enable;
  output q;
  wire gated_clk;
  ICGx1_ASAP7_75t_R \g_correct_register[6].u_gate.u_icg  (
    .GCLK(gated_clk),
    .CLK(clk),
    .ENA(enable),
    .SE(scan_en)
  );
  DFFHQNx1_ASAP7_75t_R held (
    .CLK(gated_clk),
    .D(q),
    .QN(q)
  );
endmodule
