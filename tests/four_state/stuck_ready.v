// Block whose ready flop holds its own value and has no reset

module tiny_core (clk, rst_n, scan_en, test_mode, in_valid, in_data, out_ready, out_valid, out_data, scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input in_valid;
 input [1:0] in_data;
 output out_ready;
 output out_valid;
 output [1:0] out_data;
 input scan_in;
 output scan_out;

 wire meta_n, meta, held_n, held, active;
 wire valid_d, valid_n, ready_n, ready;
 wire [1:0] data_n;

 // Reset synchronizer, held inactive in test mode
 SDFHx1_ASAP7_75t_R \u_reset.meta$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in), .QN(meta_n));
 INVx1_ASAP7_75t_R meta_inverter (.A(meta_n), .Y(meta));
 SDFHx1_ASAP7_75t_R \u_reset.held$_DFF_P_  (.CLK(clk), .D(meta), .SE(scan_en), .SI(meta_n), .QN(held_n));
 INVx1_ASAP7_75t_R held_inverter (.A(held_n), .Y(held));
 OR2x2_ASAP7_75t_R test_hold (.A(held), .B(test_mode), .Y(active));

 // Ready and valid with a synchronous reset
 SDFHx1_ASAP7_75t_R \ready$_DFF_P_  (.CLK(clk), .D(ready), .SE(scan_en), .SI(held_n), .QN(ready_n));
 INVx1_ASAP7_75t_R ready_inverter (.A(ready_n), .Y(ready));
 BUFx2_ASAP7_75t_R ready_buffer (.A(ready), .Y(out_ready));
 AND2x2_ASAP7_75t_R valid_gate (.A(active), .B(in_valid), .Y(valid_d));
 SDFHx1_ASAP7_75t_R \valid$_DFF_P_  (.CLK(clk), .D(valid_d), .SE(scan_en), .SI(ready_n), .QN(valid_n));
 INVx1_ASAP7_75t_R valid_inverter (.A(valid_n), .Y(out_valid));

 // Data without a reset
 SDFHx1_ASAP7_75t_R \data[0]$_DFF_P_  (.CLK(clk), .D(in_data[0]), .SE(scan_en), .SI(valid_n), .QN(data_n[0]));
 SDFHx1_ASAP7_75t_R \data[1]$_DFF_P_  (.CLK(clk), .D(in_data[1]), .SE(scan_en), .SI(data_n[0]), .QN(data_n[1]));
 INVx1_ASAP7_75t_R data_inverter_0 (.A(data_n[0]), .Y(out_data[0]));
 INVx1_ASAP7_75t_R data_inverter_1 (.A(data_n[1]), .Y(out_data[1]));
 assign scan_out = data_n[1];
endmodule
