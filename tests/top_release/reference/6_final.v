module shakuhachi (clk,
    probe0_ready,
    probe0_valid,
    rst_n);
 input clk;
 output probe0_ready;
 input probe0_valid;
 input rst_n;

 wire _00001_;
 wire _02293_;
 wire clknet_leaf_1_clk;
 wire net4891;

 shakuhachi_bank u_bank0 (.clk(clknet_leaf_1_clk),
    .event_corrected(_02293_),
    .probe_valid(net4891),
    .rst_n(rst_n));
 INVx1_ASAP7_75t_SL _10053_ (.A(_02293_),
    .Y(_00001_));
 AND2x2_ASAP7_75t_R _10054_ (.A(_00001_),
    .B(rst_n),
    .Y(probe0_ready));
 BUFx2_ASAP7_75t_R input12 (.A(probe0_valid),
    .Y(net4891));
 BUFx12f_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_leaf_1_clk));
endmodule
