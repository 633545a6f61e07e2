// Oldest offender across banks

module result_merge
  import shakuhachi_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [AGE_BITS-1:0]             retire_age,
  input  logic [BANKS-1:0]                result_valid,
  input  logic [BANKS-1:0][AGE_BITS-1:0]  result_age,
  output logic                            merged_valid,
  output logic [AGE_BITS-1:0]             merged_age
);

  logic [BANKS-1:0]              below_retire;
  logic [2:0][AGE_BITS-1:0]      samples;
  logic [1:0][AGE_BITS-1:0]      earlier_retire;
  logic [BANKS-1:0][2:0][AGE_BITS-1:0] offset;
  logic [BANKS-1:0]              passed;
  logic [BANKS-1:0][BANKS-1:0]   older;
  logic [BANKS-1:0]              wins;
  logic [AGE_BITS-1:0]           oldest_age;

  // Compare ages in the window that starts at the retire pointer.
  // Three plain compares side by side replace two subtractions and a
  // compare in series, because the bank results arrive late.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      below_retire[b] = result_age[b] < retire_age;
    end
    for (int i = 0; i < BANKS; i++) begin
      for (int j = 0; j < BANKS; j++) begin
        older[i][j] = (result_age[i] < result_age[j]) ^ below_retire[i] ^ below_retire[j];
      end
    end
  end

  // Pick the oldest valid result, the lower bank on a tie
  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      wins[i] = result_valid[i];
      for (int j = 0; j < BANKS; j++) begin
        if (j < i && result_valid[j] && !older[i][j]) begin
          wins[i] = 1'b0;
        end
        if (j > i && result_valid[j] && older[j][i]) begin
          wins[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    oldest_age = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (wins[b]) begin
        oldest_age = oldest_age | result_age[b];
      end
    end
  end

  // Keep the pointer samples of the two edges before this one
  always_ff @(posedge clk) begin
    earlier_retire[0] <= retire_age;
    earlier_retire[1] <= earlier_retire[0];
  end

  assign samples = {earlier_retire[1], earlier_retire[0], retire_age};

  // Find results that the pointer passed after their bank judged them. The bank's
  // select may hide a younger live offender behind such a result, so the pointer
  // is named instead, which covers every live entry of the core.
  // The bank judged each result against the sample three edges back, and three
  // steps can move the pointer by up to 381 ages, past the 256 at which the top
  // bit of the distance wraps. One step moves it by under 128, so each of the
  // three later samples is tested.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      passed[b] = 1'b0;
      for (int s = 0; s < 3; s++) begin
        offset[b][s] = result_age[b] - samples[s];
        passed[b] = passed[b] | offset[b][s][AGE_BITS-1];
      end
      passed[b] = passed[b] & result_valid[b];
    end
  end

  // Register the merged result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= |result_valid;
    end
  end

  always_ff @(posedge clk) begin
    merged_age <= (|passed) ? retire_age : oldest_age;
  end

endmodule
