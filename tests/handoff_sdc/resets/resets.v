// Test block with reset synchronizers for the hand-off constraints

module resets (clk, ring_clk, rst_n, data_in, ring_in, data_out, ring_out);
  input clk;
  input ring_clk;
  input rst_n;
  input data_in;
  input ring_in;
  output data_out;
  output ring_out;

  wire clk_root;
  wire ring_clk_root;
  wire rst_buffered;
  wire main_meta_q;
  wire main_held_q;
  wire ring_meta_q;
  wire ring_held_q;
  wire data_d;
  wire data_q;
  wire ring_d;
  wire ring_q;

  // Clock trees
  BUFx2_ASAP7_75t_R u_clock_root (.A(clk), .Y(clk_root));
  BUFx2_ASAP7_75t_R u_ring_clock_root (.A(ring_clk), .Y(ring_clk_root));

  // Reset pin into a synchronizer in each domain
  BUFx2_ASAP7_75t_R u_rst (.A(rst_n), .Y(rst_buffered));
  DFFHQNx1_ASAP7_75t_R r_main_meta (.CLK(clk_root), .D(rst_buffered), .QN(main_meta_q));
  DFFHQNx1_ASAP7_75t_R r_main_held (.CLK(clk_root), .D(main_meta_q), .QN(main_held_q));
  DFFHQNx1_ASAP7_75t_R r_ring_meta (.CLK(ring_clk_root), .D(rst_buffered), .QN(ring_meta_q));
  DFFHQNx1_ASAP7_75t_R r_ring_held (.CLK(ring_clk_root), .D(ring_meta_q), .QN(ring_held_q));

  // One register in each domain, reset synchronously
  AND2x2_ASAP7_75t_R u_data (.A(data_in), .B(main_held_q), .Y(data_d));
  DFFHQNx1_ASAP7_75t_R r_data (.CLK(clk_root), .D(data_d), .QN(data_q));
  BUFx2_ASAP7_75t_R u_data_out (.A(data_q), .Y(data_out));
  AND2x2_ASAP7_75t_R u_ring (.A(ring_in), .B(ring_held_q), .Y(ring_d));
  DFFHQNx1_ASAP7_75t_R r_ring (.CLK(ring_clk_root), .D(ring_d), .QN(ring_q));
  BUFx2_ASAP7_75t_R u_ring_out (.A(ring_q), .Y(ring_out));
endmodule
