// One-shot error injection

module bank_error_inject
  import shakuhachi_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 arm,
  input  logic [5:0]           bit_a,
  input  logic [5:0]           bit_b,
  input  logic                 two_bits,
  input  logic                 write,
  output logic [CODE_BITS-1:0] flip,
  output logic                 done
);

  logic       armed;
  logic [5:0] held_a;
  logic [5:0] held_b;
  logic       held_two_bits;
  logic       fire;

  // Hold the bits from the arm pulse on, so no pin path reaches the write data
  always_ff @(posedge clk) begin
    if (arm) begin
      held_a <= bit_a;
      held_b <= bit_b;
      held_two_bits <= two_bits;
    end
  end

  // Arm until the next write
  assign fire = armed & write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      done <= 1'b0;
    end else begin
      armed <= arm | (armed & ~write);
      done <= fire;
    end
  end

  // Decode the flip mask while armed. It reaches a macro only with a write, and positions past the code word flip nothing.
  always_comb begin
    for (int position = 0; position < CODE_BITS; position++) begin
      flip[position] = armed & ((int'(held_a) == position) | (held_two_bits & (int'(held_b) == position)));
    end
  end

endmodule
