// Test input: a small routed top with four banks, 1 of 4 logic cells SLVT
module shakuhachi (clk,
    scan_in,
    scan_out);
  input clk;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire n1;

  shakuhachi_bank u_bank0 (.clk(clk),
    .scan_in({scan_in[1],
    scan_in[0]}),
    .scan_out({scan_out[1],
    scan_out[0]}));
  shakuhachi_bank u_bank1 (.clk(clk),
    .scan_in({scan_in[3],
    scan_in[2]}),
    .scan_out({scan_out[3],
    scan_out[2]}));
  shakuhachi_bank u_bank2 (.clk(clk),
    .scan_in({scan_in[5],
    scan_in[4]}),
    .scan_out({scan_out[5],
    scan_out[4]}));
  shakuhachi_bank u_bank3 (.clk(clk),
    .scan_in({scan_in[7],
    scan_in[6]}),
    .scan_out({scan_out[7],
    scan_out[6]}));
  SDFHx1_ASAP7_75t_R spine_a (.CLK(clk),
    .D(n1),
    .SE(1'b0),
    .SI(1'b0),
    .QN(n1));
  BUFx2_ASAP7_75t_R spine_b (.A(n1));
  BUFx2_ASAP7_75t_L spine_c (.A(n1));
  BUFx4_ASAP7_75t_SL spine_d (.A(n1));
endmodule
