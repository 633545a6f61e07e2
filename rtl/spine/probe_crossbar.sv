// Probe crossbar

module probe_crossbar
  import shakuhachi_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Probe port heads
  input  logic [PROBE_PORTS-1:0][ADDR_BITS-1:0] head_addr,
  input  logic [PROBE_PORTS-1:0][SRC_BITS-1:0]  head_src,
  output logic [PROBE_PORTS-1:0]                pop,

  // Probe heads as they will stand after the edge
  input  logic [PROBE_PORTS-1:0]                next_valid,
  input  logic [PROBE_PORTS-1:0][BANK_BITS-1:0] next_bank,
  input  logic [PROBE_PORTS-1:0][1:0]           next_wait,

  // Inserts that will still wait after the edge
  input  logic [2*CORES-1:0]                    insert_stay,
  input  logic [2*CORES-1:0][BANK_BITS-1:0]     insert_bank,
  input  logic [2*CORES-1:0][1:0]               insert_wait,

  // Bank request inputs
  output logic [BANKS-1:0]                      bank_valid,
  output logic [BANKS-1:0][SET_BITS-1:0]        bank_set,
  output logic [BANKS-1:0][TAG_BITS-1:0]        bank_tag,
  output logic [BANKS-1:0][SRC_BITS-1:0]        bank_src
);

  logic [PROBE_PORTS-1:0]            blocked;
  logic [BANKS-1:0][PROBE_PORTS-1:0] request;
  logic [BANKS-1:0][PROBE_PORTS-1:0] grant_next;
  logic [BANKS-1:0][PROBE_PORTS-1:0] grant;
  logic [BANKS-1:0][1:0]             last;

  // Hold a probe behind any insert to its bank that was accepted before it.
  // An insert taken on this edge is never older than a probe, so only the
  // entries already held need checking.
  always_comb begin
    for (int p = 0; p < PROBE_PORTS; p++) begin
      blocked[p] = 1'b0;
      for (int e = 0; e < 2*CORES; e++) begin
        if (insert_stay[e] && insert_bank[e] == next_bank[p] && {1'b0, insert_wait[e]} + 3'd1 > {1'b0, next_wait[p]}) begin
          blocked[p] = 1'b1;
        end
      end
    end
  end

  // Sort next cycle's requests by bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PROBE_PORTS; p++) begin
        request[b][p] = next_valid[p] && !blocked[p] && next_bank[p] == BANK_BITS'(b);
      end
    end
  end

  // Grant round robin one cycle ahead, so that the bank inputs leave flops
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      grant_next[b] = '0;
      for (int offset = PROBE_PORTS; offset >= 1; offset--) begin
        if (request[b][2'(last[b] + 2'(offset))]) begin
          grant_next[b] = '0;
          grant_next[b][2'(last[b] + 2'(offset))] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        grant[b] <= '0;
        last[b] <= 2'd3;
      end else begin
        grant[b] <= grant_next[b];
        for (int p = 0; p < PROBE_PORTS; p++) begin
          if (grant_next[b][p]) begin
            last[b] <= 2'(p);
          end
        end
      end
    end
  end

  // Steer the granted heads to the banks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_valid[b] = |grant[b];
      bank_set[b] = '0;
      bank_tag[b] = '0;
      bank_src[b] = '0;
      for (int p = 0; p < PROBE_PORTS; p++) begin
        if (grant[b][p]) begin
          bank_set[b] = bank_set[b] | head_addr[p][BANK_BITS+SET_BITS-1:BANK_BITS];
          bank_tag[b] = bank_tag[b] | head_addr[p][ADDR_BITS-1:BANK_BITS+SET_BITS];
          bank_src[b] = bank_src[b] | head_src[p];
        end
      end
    end
  end

  // Release the granted heads
  always_comb begin
    for (int p = 0; p < PROBE_PORTS; p++) begin
      pop[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        pop[p] = pop[p] | grant[b][p];
      end
    end
  end

endmodule
