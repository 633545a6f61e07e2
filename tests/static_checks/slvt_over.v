// Test input: 4 of 10 logic cells SLVT, over the 35 % limit
module shakuhachi_bank (clk,
    a,
    y);
  input clk;
  input a;
  output y;

  wire [3:0] n;

  SDFHx1_ASAP7_75t_R f0 (.CLK(clk),
    .D(a),
    .SE(1'b0),
    .SI(1'b0),
    .QN(n[0]));
  INVx1_ASAP7_75t_R i0 (.A(n[0]),
    .Y(n[1]));
  INVx1_ASAP7_75t_R i1 (.A(n[1]),
    .Y(n[2]));
  INVx1_ASAP7_75t_R i2 (.A(n[2]),
    .Y(n[3]));
  BUFx2_ASAP7_75t_L b0 (.A(n[3]));
  BUFx2_ASAP7_75t_L b1 (.A(n[3]));
  BUFx2_ASAP7_75t_SL s0 (.A(n[3]));
  BUFx2_ASAP7_75t_SL s1 (.A(n[3]));
  BUFx2_ASAP7_75t_SL s2 (.A(n[3]));
  BUFx2_ASAP7_75t_SL s3 (.A(n[3]),
    .Y(y));
endmodule
