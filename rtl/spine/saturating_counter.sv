// Saturating event counter

module saturating_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             increment,
  output logic [WIDTH-1:0] value
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= '0;
    end else if (increment && value != '1) begin
      value <= value + 1'b1;
    end
  end

endmodule
