// Sample block for the tests of the hand-off constraints

module sample (clk, side_clk, data_in, addr_in, valid_in, side_in, data_out, valid_out, side_out);
  input clk;
  input side_clk;
  input data_in;
  input addr_in;
  input valid_in;
  input side_in;
  output data_out;
  output valid_out;
  output side_out;

  wire clk_root;
  wire clk_far;
  wire clk_farther;
  wire data_1;
  wire data_2;
  wire data_3;
  wire data_q;
  wire addr_q;
  wire valid_d;
  wire valid_q;
  wire mix_d;
  wire mix_q;
  wire side_q;

  // Clock tree: registers one and two buffers behind the root
  BUFx2_ASAP7_75t_R u_clock_root (.A(clk), .Y(clk_root));
  BUFx2_ASAP7_75t_R u_clock_far (.A(clk_root), .Y(clk_far));
  BUFx2_ASAP7_75t_R u_clock_farther (.A(clk_far), .Y(clk_farther));

  // Long input path
  BUFx2_ASAP7_75t_R u_data_1 (.A(data_in), .Y(data_1));
  BUFx2_ASAP7_75t_R u_data_2 (.A(data_1), .Y(data_2));
  BUFx2_ASAP7_75t_R u_data_3 (.A(data_2), .Y(data_3));

  DFFHQNx1_ASAP7_75t_R r_data (.CLK(clk_root), .D(data_3), .QN(data_q));
  DFFHQNx1_ASAP7_75t_R r_addr (.CLK(clk_root), .D(addr_in), .QN(addr_q));
  AND2x2_ASAP7_75t_R u_valid (.A(valid_in), .B(data_q), .Y(valid_d));
  DFFHQNx1_ASAP7_75t_R r_valid (.CLK(clk_far), .D(valid_d), .QN(valid_q));
  AND2x2_ASAP7_75t_R u_mix (.A(addr_q), .B(valid_q), .Y(mix_d));
  DFFHQNx1_ASAP7_75t_R r_mix (.CLK(clk_farther), .D(mix_d), .QN(mix_q));
  BUFx2_ASAP7_75t_R u_data_out (.A(mix_q), .Y(data_out));
  BUFx2_ASAP7_75t_R u_valid_out (.A(valid_q), .Y(valid_out));

  // Side domain
  DFFHQNx1_ASAP7_75t_R r_side (.CLK(side_clk), .D(side_in), .QN(side_q));
  BUFx2_ASAP7_75t_R u_side_out (.A(side_q), .Y(side_out));
endmodule
