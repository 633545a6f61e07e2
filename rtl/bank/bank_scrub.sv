// Scrub set counter

module bank_scrub
  import shakuhachi_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                enable,
  input  logic                port_busy,
  output logic                read,
  output logic [SET_BITS-1:0] set
);

  // Read the next set whenever the read port is free
  assign read = enable & ~port_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set <= '0;
    end else if (read) begin
      set <= set + 1'b1;
    end
  end

endmodule
