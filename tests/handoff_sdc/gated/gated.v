// Test block with a clock gate for the hand-off constraints

module gated (clk, scan_en, enable, scan_in, data_in, data_out, scan_out);
  input clk;
  input scan_en;
  input enable;
  input scan_in;
  input data_in;
  output data_out;
  output scan_out;

  wire clk_root;
  wire clk_gated;
  wire scan_en_tree;
  wire first_q;
  wire held_q;
  wire last_q;

  // Clock tree with one gated branch
  BUFx2_ASAP7_75t_R u_clock_root (.A(clk), .Y(clk_root));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_root), .ENA(enable), .SE(scan_en_tree), .GCLK(clk_gated));
  BUFx2_ASAP7_75t_R u_scan_en (.A(scan_en), .Y(scan_en_tree));

  // One chain, its middle register behind the gate
  SDFHx1_ASAP7_75t_R r_first (.CLK(clk_root), .D(data_in), .SE(scan_en_tree), .SI(scan_in), .QN(first_q));
  SDFHx1_ASAP7_75t_R r_held (.CLK(clk_gated), .D(first_q), .SE(scan_en_tree), .SI(first_q), .QN(held_q));
  SDFHx1_ASAP7_75t_R r_last (.CLK(clk_root), .D(held_q), .SE(scan_en_tree), .SI(held_q), .QN(last_q));
  BUFx2_ASAP7_75t_R u_data_out (.A(last_q), .Y(data_out));
  BUFx2_ASAP7_75t_R u_scan_out (.A(last_q), .Y(scan_out));
endmodule
