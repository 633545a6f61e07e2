// Per-core oldest select across the ways

module bank_oldest_select
  import shakuhachi_pkg::*;
(
  input  logic [WAYS-1:0][CORES-1:0]    hit_core,
  input  logic [WAYS-1:0][AGE_BITS-2:0] distance,
  input  logic [WAYS-1:0][AGE_BITS-1:0] age,
  output logic [CORES-1:0]              found,
  output logic [CORES-1:0][AGE_BITS-1:0] oldest
);

  logic [WAYS-1:0][WAYS-1:0]  older;
  logic [CORES-1:0][WAYS-1:0] winner;

  // Compare each pair of ways once. The lower way wins a tie.
  always_comb begin
    older = '0;
    for (int i = 0; i < WAYS; i++) begin
      for (int j = i + 1; j < WAYS; j++) begin
        older[i][j] = distance[i] <= distance[j];
        older[j][i] = ~older[i][j];
      end
    end
  end

  // Pick the way that beats every other hit of the core
  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      for (int i = 0; i < WAYS; i++) begin
        winner[c][i] = hit_core[i][c];
        for (int j = 0; j < WAYS; j++) begin
          if (j != i) begin
            winner[c][i] = winner[c][i] & (~hit_core[j][c] | older[i][j]);
          end
        end
      end
    end
  end

  // Select the winning age
  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      found[c] = 1'b0;
      oldest[c] = '0;
      for (int i = 0; i < WAYS; i++) begin
        found[c] = found[c] | hit_core[i][c];
        oldest[c] = oldest[c] | ({AGE_BITS{winner[c][i]}} & age[i]);
      end
    end
  end

endmodule
