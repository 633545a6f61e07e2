// Insert crossbar

module insert_crossbar
  import shakuhachi_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Insert port heads, one per core
  input  logic [CORES-1:0][BANKS-1:0]       head_request,
  input  logic [CORES-1:0][ADDR_BITS-1:0]   head_addr,
  input  logic [CORES-1:0][AGE_BITS-1:0]    head_age,
  input  logic [CORES-1:0][1:0]             head_wait,
  output logic [CORES-1:0]                  granted,

  // Bank request inputs
  output logic [BANKS-1:0]                  bank_valid,
  output logic [BANKS-1:0][SET_BITS-1:0]    bank_set,
  output logic [BANKS-1:0][TAG_BITS-1:0]    bank_tag,
  output logic [BANKS-1:0][CORE_BITS-1:0]   bank_core,
  output logic [BANKS-1:0][AGE_BITS-1:0]    bank_age,

  // Bank outcomes
  input  logic [BANKS-1:0]                  bank_done,
  input  logic [BANKS-1:0]                  bank_reject,

  // Full-set rejects, one cycle after the bank pins
  output logic [BANKS-1:0]                  outcome_full,
  output logic [BANKS-1:0][CORE_BITS-1:0]   outcome_core,
  output logic [BANKS-1:0][1:0]             outcome_wait
);

  logic [BANKS-1:0][CORES-1:0]     request;
  logic [BANKS-1:0][CORES-1:0]     grant;
  logic [BANKS-1:0][1:0]           last;
  logic [BANKS-1:0][1:0]           grant_wait;
  logic [BANKS-1:0][CORE_BITS-1:0] stage1_core;
  logic [BANKS-1:0][1:0]           stage1_wait;
  logic [BANKS-1:0][CORE_BITS-1:0] stage2_core;
  logic [BANKS-1:0][1:0]           stage2_wait;

  // Sort the requests by bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < CORES; c++) begin
        request[b][c] = head_request[c][b];
      end
    end
  end

  // Grant round robin in the same cycle. Only flops feed the arbiter, because
  // the core ports leave no time for logic behind the pins.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      grant[b] = '0;
      for (int offset = CORES; offset >= 1; offset--) begin
        if (request[b][2'(last[b] + 2'(offset))]) begin
          grant[b] = '0;
          grant[b][2'(last[b] + 2'(offset))] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        last[b] <= 2'd3;
      end else begin
        for (int c = 0; c < CORES; c++) begin
          if (grant[b][c]) begin
            last[b] <= 2'(c);
          end
        end
      end
    end
  end

  // Steer the granted heads to the banks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_valid[b] = |request[b];
      bank_set[b] = '0;
      bank_tag[b] = '0;
      bank_core[b] = '0;
      bank_age[b] = '0;
      grant_wait[b] = '0;
      for (int c = 0; c < CORES; c++) begin
        if (grant[b][c]) begin
          bank_set[b] = bank_set[b] | head_addr[c][BANK_BITS+SET_BITS-1:BANK_BITS];
          bank_tag[b] = bank_tag[b] | head_addr[c][ADDR_BITS-1:BANK_BITS+SET_BITS];
          bank_core[b] = bank_core[b] | CORE_BITS'(c);
          bank_age[b] = bank_age[b] | head_age[c];
          grant_wait[b] = grant_wait[b] | head_wait[c];
        end
      end
    end
  end

  // Release the granted heads
  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      granted[c] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        granted[c] = granted[c] | grant[b][c];
      end
    end
  end

  // Follow each grant to its outcome at the bank pins
  always_ff @(posedge clk) begin
    stage1_core <= bank_core;
    stage1_wait <= grant_wait;
    stage2_core <= stage1_core;
    stage2_wait <= stage1_wait;
    outcome_core <= stage2_core;
    outcome_wait <= stage2_wait;
  end

  // Register full-set rejects in the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_full <= '0;
    end else begin
      outcome_full <= bank_done & bank_reject;
    end
  end

endmodule
