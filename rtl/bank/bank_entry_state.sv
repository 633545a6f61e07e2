// Entry valid, core and quarter flops

module bank_entry_state
  import shakuhachi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Insert row and write
  input  logic [SET_BITS-1:0]   insert_set,
  output logic [WAYS-1:0]       insert_row,
  input  logic [WAYS-1:0]       write_ways,
  input  logic [CORE_BITS-1:0]  write_core,
  input  logic [1:0]            write_quarter,

  // Read row
  input  logic [SET_BITS-1:0]   read_set,
  output logic [WAYS-1:0]       read_row,
  output logic [WAYS-1:0][CORE_BITS-1:0] read_core,
  output logic [WAYS-1:0][1:0]  read_quarter,

  // Clears of retired and uncorrectable ways
  input  logic [SET_BITS-1:0]   clear_set,
  input  logic [WAYS-1:0]       clear_ways,

  // Quarter clears
  input  logic [CORES-1:0]      quarter_clear,
  input  logic [CORES*2-1:0]    old_quarter
);

  logic [SETS-1:0][WAYS-1:0]                valid;
  logic [SETS-1:0][WAYS-1:0][CORE_BITS-1:0] core;
  logic [SETS-1:0][WAYS-1:0][1:0]           quarter;
  logic [SETS-1:0][WAYS-1:0]                retiring;

  // Find the entries of a core whose pointer just left their quarter
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        retiring[s][w] = quarter_clear[core[s][w]] & (quarter[s][w] == old_quarter[core[s][w]*2 +: 2]);
      end
    end
  end

  // Update the valid bits, with a write ahead of any clear
  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (!rst_n) begin
          valid[s][w] <= 1'b0;
        end else if (write_ways[w] && int'(insert_set) == s) begin
          valid[s][w] <= 1'b1;
        end else if (retiring[s][w] || (clear_ways[w] && int'(clear_set) == s)) begin
          valid[s][w] <= 1'b0;
        end
      end
    end
  end

  // Store core and quarter on a write
  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (write_ways[w] && int'(insert_set) == s) begin
          core[s][w] <= write_core;
          quarter[s][w] <= write_quarter;
        end
      end
    end
  end

  // Read the rows
  assign insert_row = valid[insert_set];
  assign read_row = valid[read_set];
  assign read_core = core[read_set];
  assign read_quarter = quarter[read_set];

endmodule
