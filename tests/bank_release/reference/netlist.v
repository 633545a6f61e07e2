module shakuhachi_bank(clk, rst_n, probe_valid, event_corrected);
  input clk;
  input rst_n;
  input probe_valid;
  output event_corrected;
  wire _00001_;
  wire probe_valid_b0;
  DFFHQNx1_ASAP7_75t_R \probe_valid_b0$_SDFF_PP0_  (
    .CLK(clk),
    .D(_00001_),
    .QN(probe_valid_b0)
  );
  AND2x2_ASAP7_75t_R _10001_ (
    .A(probe_valid),
    .B(rst_n),
    .Y(_00001_)
  );
  INVx1_ASAP7_75t_R _10002_ (
    .A(probe_valid_b0),
    .Y(event_corrected)
  );
endmodule
