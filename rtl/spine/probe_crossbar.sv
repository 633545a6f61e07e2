// Probe crossbar

module probe_crossbar
  import shakuhachi_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Probe port heads
  input  logic [PROBE_PORTS-1:0][BANKS-1:0]     head_request,
  input  logic [PROBE_PORTS-1:0][ADDR_BITS-1:0] head_addr,
  input  logic [PROBE_PORTS-1:0][SRC_BITS-1:0]  head_src,
  input  logic [PROBE_PORTS-1:0][1:0]           head_next_wait,
  output logic [PROBE_PORTS-1:0][BANKS-1:0]     allow,
  output logic [PROBE_PORTS-1:0]                pop,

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

  logic [BANKS-1:0][2:0]             older;
  logic [BANKS-1:0][PROBE_PORTS-1:0] request;
  logic [BANKS-1:0][PROBE_PORTS-1:0] grant;
  logic [BANKS-1:0][1:0]             last;

  // Find per bank which waits the held inserts will have after the edge. Bit
  // k is set when an insert to the bank will have waited more than k cycles,
  // so it is older than a probe that has waited k cycles. An insert taken on
  // this edge is never older than a probe, so it is left out.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 3; k++) begin
        older[b][k] = 1'b0;
        for (int e = 0; e < 2*CORES; e++) begin
          if (insert_stay[e] && insert_bank[e] == BANK_BITS'(b) && insert_wait[e] >= 2'(k)) begin
            older[b][k] = 1'b1;
          end
        end
      end
    end
  end

  // Let each head after the edge request only the banks that no older
  // insert holds back. The port buffer registers the request, so the probe
  // pins feed nothing but the buffer. An insert granted in the next cycle
  // still holds its bank's probes back for that cycle, which keeps the
  // insert arbiter out of the probe grant.
  always_comb begin
    for (int p = 0; p < PROBE_PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        allow[p][b] = head_next_wait[p] == 2'd3 || !older[b][head_next_wait[p]];
      end
    end
  end

  // Sort the requests by bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PROBE_PORTS; p++) begin
        request[b][p] = head_request[p][b];
      end
    end
  end

  // Grant round robin in the same cycle, from flops alone
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      grant[b] = '0;
      for (int offset = PROBE_PORTS; offset >= 1; offset--) begin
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
        for (int p = 0; p < PROBE_PORTS; p++) begin
          if (grant[b][p]) begin
            last[b] <= 2'(p);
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
