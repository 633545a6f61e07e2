module shakuhachi(clk, rst_n, probe0_valid, probe0_ready);
  input clk;
  input rst_n;
  input probe0_valid;
  output probe0_ready;
  wire _00001_;
  wire _02293_;
  shakuhachi_bank u_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .probe_valid(probe0_valid),
    .event_corrected(_02293_)
  );
  INVx1_ASAP7_75t_R _10053_ (
    .A(_02293_),
    .Y(_00001_)
  );
  AND2x2_ASAP7_75t_R _10054_ (
    .A(_00001_),
    .B(rst_n),
    .Y(probe0_ready)
  );
endmodule
