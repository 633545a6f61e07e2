// Two-chain partition with an unstitched spare flop for the scan shift tests

module tiny_bank (clk, scan_en, test_mode, in_valid, out_valid, scan_in, scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input in_valid;
 output out_valid;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_leaf;
 wire clk_gated;
 wire zero;
 wire head_0;
 wire q0, q1, q2, q3, q4, q5, q6;
 wire s4a, s4b;
 wire spare_zero;

 // Clock tree and a clock gate opened by scan_en
 BUFx2_ASAP7_75t_R clk_buffer (.A(clk), .Y(clk_leaf));
 TIELOx1_ASAP7_75t_R tie (.L(zero));
 ICGx1_ASAP7_75t_R gate (.CLK(clk_leaf), .ENA(zero), .SE(scan_en), .GCLK(clk_gated));

 // Chain 0, three flops
 BUFx2_ASAP7_75t_R in_buffer_0 (.A(scan_in[0]), .Y(head_0));
 SDFHx1_ASAP7_75t_R \f0$_DFF_P_  (.CLK(clk_leaf), .D(in_valid), .SE(scan_en), .SI(head_0), .QN(q0));
 SDFHx1_ASAP7_75t_L \f1$_DFF_P_  (.CLK(clk_leaf), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
 SDFHx1_ASAP7_75t_R \f2$_DFF_P_  (.CLK(clk_gated), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
 BUFx2_ASAP7_75t_R out_buffer_0 (.A(q2), .Y(scan_out[0]));
 INVx1_ASAP7_75t_R valid_driver (.A(q2), .Y(out_valid));

 // Chain 1, four flops and a pair of inverters
 SDFHx1_ASAP7_75t_R \f3$_DFF_P_  (.CLK(clk_leaf), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
 SDFHx1_ASAP7_75t_SL \f4$_DFF_P_  (.CLK(clk_leaf), .D(q3), .SE(scan_en), .SI(q3), .QN(q4));
 INVx1_ASAP7_75t_R pair_a (.A(q4), .Y(s4a));
 INVx1_ASAP7_75t_R pair_b (.A(s4a), .Y(s4b));
 SDFHx1_ASAP7_75t_R \f5$_DFF_P_  (.CLK(clk_leaf), .D(q4), .SE(scan_en), .SI(s4b), .QN(q5));
 SDFHx1_ASAP7_75t_R \f6$_DFF_P_  (.CLK(clk_gated), .D(q5), .SE(scan_en), .SI(q5), .QN(q6));
 assign scan_out[1] = q6;

 // Spare flop, off the chains, its inputs on its own tie cell and its output open
 TIELOx1_ASAP7_75t_R spare_c00_tielo_1 (.L(spare_zero));
 SDFHx1_ASAP7_75t_R spare_c00_sdfh_1 (.CLK(clk_leaf), .D(spare_zero), .SE(spare_zero), .SI(spare_zero), .QN());
endmodule
