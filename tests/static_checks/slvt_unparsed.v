// Test input: a netlist with a behavioural statement that the counter cannot read
module shakuhachi_bank (clk,
    a,
    y);
  input clk;
  input a;
  output y;

  always @(posedge clk) q <= a;
  BUFx2_ASAP7_75t_R b0 (.A(q),
    .Y(y));
endmodule
