// Test input: a small routed bank, 2 of 10 logic cells SLVT
module shakuhachi_bank (clk,
    scan_in,
    scan_out);
  input clk;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire n1;
  wire n2;
  wire \g_way[0].tie ;

  SDFHx1_ASAP7_75t_R \g_way[0].held$_DFF_P_  (.CLK(clk),
    .D(n1),
    .SE(1'b0),
    .SI(scan_in[0]),
    .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R held_b (.CLK(clk),
    .D(n2),
    .SE(1'b0),
    .SI(scan_in[1]),
    .QN(scan_out[1]));
  INVx1_ASAP7_75t_R _101_ (.A(scan_out[0]),
    .Y(n1));
  INVx1_ASAP7_75t_R _102_ (.A(scan_out[1]),
    .Y(n2));
  BUFx2_ASAP7_75t_R _103_ (.A(n1));
  AND2x2_ASAP7_75t_L _104_ (.A(n1),
    .B(n2));
  NAND2x1_ASAP7_75t_L _105_ (.A(n1),
    .B(n2));
  BUFx2_ASAP7_75t_SL _106_ (.A(n2));
  INVx2_ASAP7_75t_SL _107_ (.A(n2));
  TIELOx1_ASAP7_75t_L \g_way[0].u_tie  (.L(\g_way[0].tie ));
  fakeregfile_64x64 \g_way[0].u_macro  (.rclk(clk),
    .wclk(clk),
    .rd_out({n1,
    n2}));
  assign scan_out[1] = n2;
endmodule
