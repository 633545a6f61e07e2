// Insert way choice

module bank_way_choice
  import shakuhachi_pkg::*;
(
  input  logic [WAYS-1:0] row,
  output logic [WAYS-1:0] way,
  output logic            full
);

  logic [WAYS-1:0] free;

  // Take the lowest free way
  assign free = ~row;
  assign way = free & (~free + 1'b1);
  assign full = &row;

endmodule
