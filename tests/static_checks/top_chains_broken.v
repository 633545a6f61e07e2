// Test input: the chain of the ring domain is left unstitched
module shakuhachi (clk,
    ring_clk,
    scan_in,
    scan_out);
  input clk;
  input ring_clk;
  input [3:0] scan_in;
  output [3:0] scan_out;

  wire b0;
  wire b1;
  wire q0;
  wire h1;
  wire r1;
  wire z;

  BUFx2_ASAP7_75t_R max_length1 (.A(scan_in[0]),
    .Y(b0));
  BUFx2_ASAP7_75t_R max_length2 (.A(scan_in[1]),
    .Y(b1));
  shakuhachi_bank u_bank0 (.clk(clk),
    .scan_in({b1,
    b0}),
    .scan_out({scan_out[1],
    scan_out[0]}));
  SDFHx1_ASAP7_75t_R \merge[0].age$_DFF_P_  (.CLK(clk),
    .D(z),
    .SE(1'b0),
    .SI(scan_in[2]),
    .QN(q0));
  BUFx2_ASAP7_75t_R hold1 (.A(q0),
    .Y(h1));
  BUFx4_ASAP7_75t_R rebuffer1 (.A(q0),
    .Y(r1));
  AND2x2_ASAP7_75t_R _201_ (.A(r1),
    .B(clk),
    .Y(z));
  SDFHx1_ASAP7_75t_R \merge[1].age$_DFF_P_  (.CLK(clk),
    .D(z),
    .SE(1'b0),
    .SI(h1),
    .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R \u_ring.station$_DFF_P_  (.CLK(ring_clk),
    .D(z),
    .SE(1'b0),
    .SI(1'b0),
    .QN(scan_out[3]));
endmodule
