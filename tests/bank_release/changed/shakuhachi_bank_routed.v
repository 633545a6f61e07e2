module shakuhachi_bank (clk,
    event_corrected,
    probe_valid,
    rst_n);
 input clk;
 output event_corrected;
 input probe_valid;
 input rst_n;

 wire _00001_;
 wire clknet_0_clk;
 wire probe_valid_b0;

 SDFHx2_ASAP7_75t_SL \probe_valid_b0$_SDFF_PP0_  (.CLK(clknet_0_clk),
    .D(_00001_),
    .SE(1'b0),
    .SI(1'b0),
    .QN(probe_valid_b0));
 AND2x2_ASAP7_75t_R _10001_ (.A(probe_valid),
    .B(rst_n),
    .Y(_00001_));
 INVx2_ASAP7_75t_SL _10002_ (.A(probe_valid_b0),
    .Y(event_corrected));
 BUFx12_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
endmodule
