// Quarter clear match of a row

module bank_retiring_ways
  import shakuhachi_pkg::*;
(
  input  logic [WAYS-1:0][CORE_BITS-1:0] core,
  input  logic [WAYS-1:0][1:0]           quarter,
  input  logic [CORES-1:0]               quarter_clear,
  input  logic [CORES*2-1:0]             old_quarter,
  output logic [WAYS-1:0]                retiring
);

  // Match each way against the quarter its core's pointer just left
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      retiring[w] = quarter_clear[core[w]] & (quarter[w] == old_quarter[core[w]*2 +: 2]);
    end
  end

endmodule
