// Top with used and unused spare flops: one stitched at the end of the ring chain, one kept off the chains

module tiny_top (clk, ring_clk, rst_n, ring_rst_n, scan_en, test_mode, in_valid, out_valid, scan_in, scan_out);
 input clk;
 input ring_clk;
 input rst_n;
 input ring_rst_n;
 input scan_en;
 input test_mode;
 input in_valid;
 output [1:0] out_valid;
 input [4:0] scan_in;
 output [4:0] scan_out;

 wire clk_west, clk_east, ring_leaf;
 wire r0, r1, r2, r3, head_4;
 wire ring_flag, main_flag, s1, spare_zero;

 // Partitions, chains 0 to 3
 BUFx2_ASAP7_75t_R clk_west_buffer (.A(clk), .Y(clk_west));
 BUFx2_ASAP7_75t_R clk_east_buffer (.A(clk), .Y(clk_east));
 tiny_bank u_bank0 (.clk(clk_west), .scan_en(scan_en), .test_mode(test_mode), .in_valid(in_valid),
    .out_valid(out_valid[0]), .scan_in({scan_in[1], scan_in[0]}), .scan_out(scan_out[1:0]));
 tiny_bank u_bank1 (.clk(clk_east), .scan_en(scan_en), .test_mode(test_mode), .in_valid(in_valid),
    .out_valid(out_valid[1]), .scan_in(scan_in[3:2]), .scan_out({scan_out[3], scan_out[2]}));

 // Ring chain 4, with a synchronizer's first stage inside it
 BUFx2_ASAP7_75t_R ring_buffer (.A(ring_clk), .Y(ring_leaf));
 HB1xp67_ASAP7_75t_R hold_buffer (.A(scan_in[4]), .Y(head_4));
 SDFHx1_ASAP7_75t_R \u_sync.meta$_DFF_P_  (.CLK(ring_leaf), .D(ring_rst_n), .SE(scan_en), .SI(head_4), .QN(r0));
 SDFHx1_ASAP7_75t_R \u_sync.held$_DFF_P_  (.CLK(ring_leaf), .D(r0), .SE(scan_en), .SI(r0), .QN(r1));
 SDFHx1_ASAP7_75t_R \u_ring.state$_DFF_P_  (.CLK(ring_leaf), .D(r1), .SE(scan_en), .SI(r1), .QN(r2));

 // Used spare flop on ring_clk, stitched at the end of chain 4
 SDFHx1_ASAP7_75t_R spare_c00_sdfh_2 (.CLK(ring_leaf), .D(r2), .SE(scan_en), .SI(r2), .QN(r3));
 INVx1_ASAP7_75t_R ring_load (.A(r3), .Y(ring_flag));
 assign scan_out[4] = r3;

 // Used spare flop on clk, kept off the chains, and an unused one
 TIELOx1_ASAP7_75t_R spare_c00_tielo_1 (.L(spare_zero));
 SDFHx1_ASAP7_75t_R spare_c00_sdfh_1 (.CLK(clk_west), .D(in_valid), .SE(spare_zero), .SI(spare_zero), .QN(s1));
 INVx1_ASAP7_75t_R main_load (.A(s1), .Y(main_flag));
 SDFHx1_ASAP7_75t_R spare_c00_sdfh_3 (.CLK(clk_east), .D(spare_zero), .SE(spare_zero), .SI(spare_zero), .QN());
endmodule
