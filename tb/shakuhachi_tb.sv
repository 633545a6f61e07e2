// Checker top-level testbench

`timescale 1ns/1ps

module shakuhachi_tb;
  import shakuhachi_pkg::*;

  // Interface limits
  localparam int PROBE_BOUND = 10;
  localparam int PROBE_WAIT_MAX = 9;
  localparam int JUDGE_EDGE = 3;
  localparam int JUDGE_EDGE_LAST = JUDGE_EDGE + PROBE_WAIT_MAX;
  localparam int RESULT_EDGE = 7;
  localparam int GRANT_LAST = 3;
  localparam int READY_RISE_LAST = 3;
  localparam int RESET_SQUASH_LAST = 8;
  localparam int DED_POINTER_LAG = 5;
  localparam int RING_RESPONSE_LIMIT = 32;
  localparam int RING_WRITE_SETTLE = 5;
  localparam real RESET_LOW_MIN_NS = 15.0;
  localparam int REJECT_QUEUE = 8;
  localparam logic [15:0] VERSION_VALUE = 16'h0101;

  // Edges of clk, counted from w, that bound the window of a CONTROL write, and of a ring reset
  localparam int CONTROL_OLD_LAST = 2;
  localparam int CONTROL_NEW_FIRST = 4;
  localparam int RING_RESET_OLD_LAST = 0;
  localparam int RING_RESET_NEW_FIRST = 5;

  // Scoreboard sizes
  localparam int HISTORY = 16384;
  localparam int RECORDS = 65536;
  localparam int LOOKBACK = 4096;

  // Insert states
  localparam int PENDING = 0;
  localparam int ACCEPTED = 1;
  localparam int REJECTED = 2;
  localparam int CLEARED = 3;

  // Register map
  localparam logic [6:0] REG_VERSION = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_INJECT_BITS = 7'h02;
  localparam logic [6:0] REG_INJECT_CONTROL = 7'h03;
  localparam logic [6:0] REG_CORRECTED = 7'h10;
  localparam logic [6:0] REG_UNCORRECTABLE = 7'h14;
  localparam logic [6:0] REG_FULL_REJECT = 7'h18;
  localparam logic [6:0] REG_TIMEOUT_REJECT = 7'h1C;

  // Clocks and resets
  real clock_period_ns;
  real period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  // Probe ports
  logic [3:0] probe_valid;
  logic [3:0] probe_ready;
  logic [ADDR_BITS-1:0] probe_addr [4];
  logic [SRC_BITS-1:0] probe_src [4];

  // Core ports
  logic [3:0] insert_valid;
  logic [3:0] insert_ready;
  logic [ADDR_BITS-1:0] insert_addr [4];
  logic [AGE_BITS-1:0] insert_age [4];
  logic [AGE_BITS-1:0] retire_age [4];
  logic [3:0] squash_valid;
  logic [3:0] squash_ready;
  logic [AGE_BITS-1:0] squash_age [4];
  logic [3:0] reject_valid;
  logic [3:0] reject_ready;
  logic [AGE_BITS-1:0] reject_age [4];

  // Ring ports
  logic ring_in_valid;
  logic ring_in_ready;
  logic ring_in_first;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_ready;
  logic ring_out_first;
  logic [7:0] ring_out_data;

  // Test ports
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  shakuhachi dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .probe0_valid       (probe_valid[0]),
    .probe0_ready       (probe_ready[0]),
    .probe0_addr        (probe_addr[0]),
    .probe0_src         (probe_src[0]),
    .probe1_valid       (probe_valid[1]),
    .probe1_ready       (probe_ready[1]),
    .probe1_addr        (probe_addr[1]),
    .probe1_src         (probe_src[1]),
    .probe2_valid       (probe_valid[2]),
    .probe2_ready       (probe_ready[2]),
    .probe2_addr        (probe_addr[2]),
    .probe2_src         (probe_src[2]),
    .probe3_valid       (probe_valid[3]),
    .probe3_ready       (probe_ready[3]),
    .probe3_addr        (probe_addr[3]),
    .probe3_src         (probe_src[3]),
    .core0_insert_valid (insert_valid[0]),
    .core0_insert_ready (insert_ready[0]),
    .core0_insert_addr  (insert_addr[0]),
    .core0_insert_age   (insert_age[0]),
    .core0_retire_age   (retire_age[0]),
    .core0_squash_valid (squash_valid[0]),
    .core0_squash_ready (squash_ready[0]),
    .core0_squash_age   (squash_age[0]),
    .core0_reject_valid (reject_valid[0]),
    .core0_reject_ready (reject_ready[0]),
    .core0_reject_age   (reject_age[0]),
    .core1_insert_valid (insert_valid[1]),
    .core1_insert_ready (insert_ready[1]),
    .core1_insert_addr  (insert_addr[1]),
    .core1_insert_age   (insert_age[1]),
    .core1_retire_age   (retire_age[1]),
    .core1_squash_valid (squash_valid[1]),
    .core1_squash_ready (squash_ready[1]),
    .core1_squash_age   (squash_age[1]),
    .core1_reject_valid (reject_valid[1]),
    .core1_reject_ready (reject_ready[1]),
    .core1_reject_age   (reject_age[1]),
    .core2_insert_valid (insert_valid[2]),
    .core2_insert_ready (insert_ready[2]),
    .core2_insert_addr  (insert_addr[2]),
    .core2_insert_age   (insert_age[2]),
    .core2_retire_age   (retire_age[2]),
    .core2_squash_valid (squash_valid[2]),
    .core2_squash_ready (squash_ready[2]),
    .core2_squash_age   (squash_age[2]),
    .core2_reject_valid (reject_valid[2]),
    .core2_reject_ready (reject_ready[2]),
    .core2_reject_age   (reject_age[2]),
    .core3_insert_valid (insert_valid[3]),
    .core3_insert_ready (insert_ready[3]),
    .core3_insert_addr  (insert_addr[3]),
    .core3_insert_age   (insert_age[3]),
    .core3_retire_age   (retire_age[3]),
    .core3_squash_valid (squash_valid[3]),
    .core3_squash_ready (squash_ready[3]),
    .core3_squash_age   (squash_age[3]),
    .core3_reject_valid (reject_valid[3]),
    .core3_reject_ready (reject_ready[3]),
    .core3_reject_age   (reject_age[3]),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_ready      (ring_in_ready),
    .ring_in_first      (ring_in_first),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_ready     (ring_out_ready),
    .ring_out_first     (ring_out_first),
    .ring_out_data      (ring_out_data),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Run control

  string test_name;
  string run_word;
  int run_number;
  int run_list [$];
  int run_index;
  int seed;
  bit trace;
  int error_count;
  int cyc;
  int ring_cyc;
  int watchdog_limit;
  logic [31:0] random_state;

  // Count edges of each clock
  always @(posedge clk) cyc <= cyc + 1;
  always @(posedge ring_clk) ring_cyc <= ring_cyc + 1;

  // Report a mismatch and stop the run
  task automatic fail(input string message);
    error_count++;
    $display("BENCH ERROR test %s cycle %0d: %s", test_name, cyc, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(input int range);
    return int'(next_random() % 32'(range));
  endfunction

  function automatic bit chance(input int percent);
    return pick(100) < percent;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Stop a run that hangs
  initial begin
    watchdog_limit = 80000;
    forever begin
      @(posedge clk);
      if (cyc > watchdog_limit) begin
        fail($sformatf("watchdog: expected the run to end by cycle %0d, seen it still running", watchdog_limit));
      end
    end
  end

  // Age and address functions

  function automatic int age_distance(input logic [8:0] age, input logic [8:0] pointer);
    return int'(9'(age - pointer));
  endfunction

  function automatic bit age_live(input logic [8:0] age, input logic [8:0] pointer);
    return age_distance(age, pointer) < 256;
  endfunction

  function automatic logic [39:0] line_address(input int bank, input int set, input logic [31:0] tag);
    return {tag, 6'(set), 2'(bank)};
  endfunction

  function automatic int line_bank(input logic [39:0] address);
    return int'(address[1:0]);
  endfunction

  function automatic int line_set_index(input logic [39:0] address);
    return int'(address[7:0]);
  endfunction

  // Retire pointers and their history

  logic [8:0] retire_target [4];
  logic [8:0] retire_history [4][HISTORY];
  bit retire_frozen [4];

  // Pointers unwrapped into a count of retirements, so that a retired entry stays retired
  int retire_count [4];
  int retire_count_history [4][HISTORY];

  // Pointer that the checker sampled at a given edge
  function automatic logic [8:0] pointer_at(input int core, input int edge_number);
    int cycle_index;
    cycle_index = edge_number - 1;
    if (cycle_index > cyc) cycle_index = cyc;
    if (cycle_index < 0) cycle_index = 0;
    if (cycle_index < cyc - HISTORY + 2) cycle_index = cyc - HISTORY + 2;
    return retire_history[core][cycle_index % HISTORY];
  endfunction

  function automatic int count_at(input int core, input int edge_number);
    int cycle_index;
    cycle_index = edge_number - 1;
    if (cycle_index > cyc) cycle_index = cyc;
    if (cycle_index < 0) cycle_index = 0;
    if (cycle_index < cyc - HISTORY + 2) cycle_index = cyc - HISTORY + 2;
    return retire_count_history[core][cycle_index % HISTORY];
  endfunction

  // In-order mode as the main domain holds it

  localparam int EDGE_TIMES = 256;

  typedef struct {
    realtime at;
    int old_last;
    int new_first;
    bit value;
  } mode_change_t;

  realtime edge_time [EDGE_TIMES];
  mode_change_t mode_changes [4][$];
  bit mode_base [4];
  realtime control_write_time;

  // Note the time of every edge. Here cyc still holds the count before the edge.
  always @(posedge clk) edge_time[(cyc + 1) % EDGE_TIMES] = $realtime;

  // Give an edge still to come a time after every noted change
  function automatic realtime time_of_edge(input int edge_number);
    if (edge_number <= 0) return -1.0;
    if (edge_number > cyc) return 1.0e30;
    return edge_time[edge_number % EDGE_TIMES];
  endfunction

  // Find the first recent edge at a time or after it, or strictly after it
  function automatic int edge_from(input realtime at, input bit strict);
    int edge_number;
    edge_number = cyc + 1;
    while (edge_number > 1 && edge_number > cyc - EDGE_TIMES + 2) begin
      if (strict ? time_of_edge(edge_number - 1) <= at : time_of_edge(edge_number - 1) < at) break;
      edge_number--;
    end
    return edge_number;
  endfunction

  // Start a change of the in-order bit of a core. Edge w is the first edge after the change. An
  // insert accepted up to w + old_last sees the old value, and one from w + new_first the new one.
  function automatic void note_mode_change(input int core, input bit value, input int old_last, input int new_first);
    mode_change_t change;
    change.at = $realtime;
    change.old_last = old_last;
    change.new_first = new_first;
    change.value = value;
    mode_changes[core].push_back(change);
    if (mode_changes[core].size() > 4) mode_base[core] = mode_changes[core].pop_front().value;
  endfunction

  function automatic void note_control_write(input logic [15:0] data);
    control_write_time = $realtime;
    for (int core = 0; core < 4; core++) note_mode_change(core, data[4 + core], CONTROL_OLD_LAST, CONTROL_NEW_FIRST);
  endfunction

  // Give the values of the bit that may judge an insert accepted at an edge. Only the edges before
  // it are needed, so a change whose ring edge is still to come leaves the old value.
  function automatic void in_order_judge(input int core, input int edge_number, output bit may_clear, output bit may_set);
    bit value;
    mode_change_t change;
    value = mode_base[core];
    may_clear = !value;
    may_set = value;
    foreach (mode_changes[core][k]) begin
      change = mode_changes[core][k];
      if (time_of_edge(edge_number - change.old_last - 1) < change.at) break;
      if (time_of_edge(edge_number - change.new_first) > change.at) begin
        value = change.value;
        may_clear = !value;
        may_set = value;
        continue;
      end
      if (change.value) may_set = 1;
      else may_clear = 1;
      break;
    end
  endfunction

  function automatic bit in_order_sure(input int core, input int edge_number);
    bit may_clear;
    bit may_set;
    in_order_judge(core, edge_number, may_clear, may_set);
    return may_set && !may_clear;
  endfunction

  // Request queues

  typedef struct {
    logic [39:0] addr;
    logic [2:0] src;
    int not_before;
  } probe_request_t;

  typedef struct {
    logic [39:0] addr;
    logic [8:0] age;
    int not_before;
  } insert_request_t;

  probe_request_t probe_queue [4][$];
  insert_request_t insert_queue [4][$];
  bit probe_held [4];
  bit insert_held [4];
  int probe_offer_start [4];
  int insert_offer_start [4];
  int probe_last_accept [4];
  int insert_last_accept [4];
  logic [8:0] next_age [4];
  bit strict_offer;

  typedef struct {
    int cycle;
    int core;
    logic [8:0] age;
  } retire_change_t;

  retire_change_t retire_schedule [$];

  function automatic void push_probe(input int port, input logic [39:0] address, input logic [2:0] source, input int at_cycle);
    probe_request_t request;
    request.addr = address;
    request.src = source;
    request.not_before = at_cycle;
    probe_queue[port].push_back(request);
  endfunction

  function automatic void push_insert(input int core, input logic [39:0] address, input logic [8:0] age, input int at_cycle);
    insert_request_t request;
    request.addr = address;
    request.age = age;
    request.not_before = at_cycle;
    insert_queue[core].push_back(request);
  endfunction

  function automatic logic [8:0] take_age(input int core);
    logic [8:0] age;
    age = next_age[core];
    next_age[core] = 9'(next_age[core] + 1);
    return age;
  endfunction

  function automatic int ages_in_flight(input int core);
    return age_distance(next_age[core], retire_target[core]);
  endfunction

  // Scoreboard records

  typedef struct {
    int core;
    logic [39:0] addr;
    logic [8:0] age;
    int position;
    int accepted_edge;
    int state;
    int epoch;
    bit corrupt;
    int previous_line;
    int previous_set;
    int previous_age;
    int eligible_from;
    int grant_last;
    logic [3:0] rivals;
    bit grant_sure;
    int resolved_cycle;
    bit in_order_sure;
    bit in_order_maybe;
  } insert_record_t;

  typedef struct {
    int port;
    logic [39:0] addr;
    logic [2:0] src;
    int accepted_edge;
    int epoch;
    int previous_line;
    int eligible_from;
    int grant_last;
    logic [3:0] rivals;
  } probe_record_t;

  typedef struct {
    int core;
    int insert_index;
    int probe_index;
    int probe_edge;
    int budget;
    bit extended;
    int overdue;
  } obligation_t;

  typedef struct {
    int cycle;
    logic [8:0] age;
    int accepted_edge;
  } output_event_t;

  insert_record_t inserts [RECORDS];
  probe_record_t probes [RECORDS];
  int insert_total;
  int probe_total;
  int insert_line_head [logic [39:0]];
  int probe_line_head [logic [39:0]];
  int insert_set_head [256];
  int insert_age_head [4][512];
  int probe_bank_count [4][HISTORY];
  int insert_bank_count [4][HISTORY];

  // Requests that may not have been granted yet, by bank and by port
  int probe_waiting [4][$];
  int insert_waiting [4][$];
  int port_waiting [4][$];
  int core_waiting [4][$];
  int epoch;

  obligation_t obligations [$];
  int reject_fifo [4][$];
  output_event_t squash_log [4][$];
  output_event_t reject_log [4][$];

  // Count the rejects since the last main reset that the counters must hold, apart from those of
  // inserts that in-order mode may have sent back
  int counted_rejects [4];
  int uncertain_rejects [4];
  int obligations_by_core [4];
  int insert_stalls [4];
  int probe_stalls [4];

  // Statistics
  int probes_accepted;
  int inserts_accepted;
  int obligations_made;
  int obligations_met;
  int obligations_retired;
  int squashes_seen;
  int rejects_seen;
  int inserts_resolved_accepted;
  int window_reports;

  // Output monitor state
  bit squash_held [4];
  logic [8:0] squash_held_age [4];
  bit reject_held [4];
  logic [8:0] reject_held_age [4];
  bit reject_previous_valid [4];
  int reject_valid_low_last [4];
  int reject_ready_low_last [4];
  int squash_stall_total [4];
  int squash_shown_count [4];
  int squash_stall_history [4][HISTORY];

  // Back-pressure modes: 0 ready high, 1 ready low, 2 random, 3 high from a given cycle
  int squash_ready_mode [4];
  int squash_ready_from [4];
  int reject_ready_mode [4];
  int ready_percent;

  // Reset tracking
  bit checking;
  int main_reset_assert_cycle;
  realtime main_reset_assert_time;
  int main_reset_release_cycle;
  bit main_reset_active;
  bit main_reset_epoch_done;
  bit reset_squash_due [4];
  int reset_squash_deadline [4];
  bit reset_squash_taken [4];
  int ready_first_high;
  bit [7:0] taken_first_cycle;
  int pointer_squash_until;

  function automatic insert_record_t insert_at(input int index);
    return inserts[index % RECORDS];
  endfunction

  function automatic bit insert_in_window(input int index);
    return index >= 0 && index > insert_total - RECORDS;
  endfunction

  function automatic bit probe_in_window(input int index);
    return index >= 0 && index > probe_total - RECORDS;
  endfunction

  function automatic int bank_count_sum(input bit of_probes, input int bank, input int first_edge, input int last_edge);
    int sum;
    sum = 0;
    for (int edge_number = first_edge; edge_number <= last_edge; edge_number++) begin
      if (edge_number >= 0 && edge_number > cyc - HISTORY + 16) begin
        if (of_probes) sum += probe_bank_count[bank][edge_number % HISTORY];
        else sum += insert_bank_count[bank][edge_number % HISTORY];
      end
    end
    return sum;
  endfunction

  // Grant bounds

  function automatic void settle_insert(input int index, input int last_cycle);
    int bank;
    int core;
    bank = line_bank(inserts[index % RECORDS].addr);
    core = inserts[index % RECORDS].core;
    inserts[index % RECORDS].grant_last = last_cycle;
    if (trace) $display("[%0d] insert core %0d line %h of edge %0d granted by cycle %0d", cyc, core, inserts[index % RECORDS].addr, inserts[index % RECORDS].accepted_edge, last_cycle);
    for (int k = insert_waiting[bank].size() - 1; k >= 0; k--) begin
      if (insert_waiting[bank][k] == index) insert_waiting[bank].delete(k);
    end
    for (int k = core_waiting[core].size() - 1; k >= 0; k--) begin
      if (core_waiting[core][k] == index) core_waiting[core].delete(k);
    end
  endfunction

  function automatic void settle_probe(input int index, input int last_cycle);
    int bank;
    int port;
    bank = line_bank(probes[index % RECORDS].addr);
    port = probes[index % RECORDS].port;
    probes[index % RECORDS].grant_last = last_cycle;
    if (trace) $display("[%0d] probe port %0d line %h of edge %0d granted by cycle %0d", cyc, port, probes[index % RECORDS].addr, probes[index % RECORDS].accepted_edge, last_cycle);
    for (int k = probe_waiting[bank].size() - 1; k >= 0; k--) begin
      if (probe_waiting[bank][k] == index) probe_waiting[bank].delete(k);
    end
    for (int k = port_waiting[port].size() - 1; k >= 0; k--) begin
      if (port_waiting[port][k] == index) port_waiting[port].delete(k);
    end
  endfunction

  // Find the requests that are surely granted in this cycle. A request competes once it heads its
  // port buffer and, for a probe, no insert to its bank accepted before it may still wait. Round
  // robin then passes each rival port at most once, so it is granted when it has seen no more rival
  // ports than cycles since it began to compete. Inserts also leave at their timeout, and probes
  // after the longest wait of the interface.
  function automatic void bound_grants(input int now_cycle);
    int index;
    int slot;
    int other;
    bit blocked;
    int inserts_done [$];
    int probes_done [$];
    for (int bank = 0; bank < 4; bank++) begin
      foreach (insert_waiting[bank][k]) begin
        index = insert_waiting[bank][k];
        slot = index % RECORDS;
        if (inserts[slot].eligible_from < 0 && core_waiting[inserts[slot].core][0] == index) begin
          inserts[slot].eligible_from = now_cycle;
        end
        if (inserts[slot].eligible_from >= 0) begin
          foreach (insert_waiting[bank][j]) begin
            other = insert_waiting[bank][j] % RECORDS;
            if (inserts[other].core != inserts[slot].core) inserts[slot].rivals[inserts[other].core] = 1'b1;
          end
        end
        if (inserts[slot].eligible_from >= 0 && $countones(inserts[slot].rivals) <= now_cycle - inserts[slot].eligible_from) begin
          inserts[slot].grant_sure = 1;
          inserts_done.push_back(index);
        end else if (now_cycle >= inserts[slot].accepted_edge + GRANT_LAST) begin
          inserts_done.push_back(index);
        end
      end

      foreach (probe_waiting[bank][k]) begin
        index = probe_waiting[bank][k];
        slot = index % RECORDS;
        blocked = 0;
        foreach (insert_waiting[bank][j]) begin
          if (inserts[insert_waiting[bank][j] % RECORDS].accepted_edge < probes[slot].accepted_edge) blocked = 1;
        end
        if (probes[slot].eligible_from < 0 && !blocked && port_waiting[probes[slot].port][0] == index) begin
          probes[slot].eligible_from = now_cycle;
        end
        if (probes[slot].eligible_from >= 0) begin
          foreach (probe_waiting[bank][j]) begin
            other = probe_waiting[bank][j] % RECORDS;
            if (probes[other].port != probes[slot].port) probes[slot].rivals[probes[other].port] = 1'b1;
          end
        end
        if ((probes[slot].eligible_from >= 0 && $countones(probes[slot].rivals) <= now_cycle - probes[slot].eligible_from)
            || now_cycle >= probes[slot].accepted_edge + PROBE_WAIT_MAX) begin
          probes_done.push_back(index);
        end
      end
    end

    // Remove them only now, because a request granted in this cycle still holds the others in it
    foreach (inserts_done[k]) settle_insert(inserts_done[k], now_cycle);
    foreach (probes_done[k]) settle_probe(probes_done[k], now_cycle);
  endfunction

  function automatic int probe_wait_bound(input int index);
    probe_record_t probe;
    probe = probes[index % RECORDS];
    return probe.grant_last < 0 ? PROBE_WAIT_MAX : probe.grant_last - probe.accepted_edge;
  endfunction

  // Move a retire pointer forward as a core may: not while it waits for its reset squash, not past a load
  // whose insert outcome is open, and by less than 256 ages while a squash is shown and not taken
  function automatic void retire_advance(input int core, input int step);
    int limit;
    limit = step;
    foreach (insert_queue[core][k]) begin
      if (age_distance(insert_queue[core][k].age, retire_target[core]) < limit) limit = age_distance(insert_queue[core][k].age, retire_target[core]);
    end
    if (insert_held[core] && age_distance(insert_age[core], retire_target[core]) < limit) limit = age_distance(insert_age[core], retire_target[core]);
    foreach (reject_fifo[core][k]) begin
      if (age_distance(insert_at(reject_fifo[core][k]).age, retire_target[core]) < limit) limit = age_distance(insert_at(reject_fifo[core][k]).age, retire_target[core]);
    end
    if (squash_valid[core] === 1'b1 && retire_count[core] + limit - squash_shown_count[core] > 250) limit = 0;
    if (!retire_frozen[core] && limit > 0) retire_target[core] = 9'(retire_target[core] + 9'(limit));
  endfunction

  // Acceptance of requests

  function automatic void record_insert(input int core, input logic [39:0] address, input logic [8:0] age, input int edge_number);
    int index;
    int slot;
    int set_key;
    bit may_clear;
    bit may_set;
    index = insert_total;
    slot = index % RECORDS;
    set_key = line_set_index(address);
    inserts[slot].core = core;
    inserts[slot].addr = address;
    inserts[slot].age = age;
    inserts[slot].position = age_distance(age, retire_age[core]) < 256
                             ? retire_count[core] + age_distance(age, retire_age[core])
                             : retire_count[core] + age_distance(age, retire_age[core]) - 512;
    inserts[slot].accepted_edge = edge_number;
    inserts[slot].state = PENDING;
    inserts[slot].epoch = epoch;
    inserts[slot].corrupt = 0;
    inserts[slot].previous_line = insert_line_head.exists(address) ? insert_line_head[address] : -1;
    inserts[slot].previous_set = insert_set_head[set_key];
    inserts[slot].previous_age = insert_age_head[core][age];
    inserts[slot].eligible_from = -1;
    inserts[slot].grant_last = -1;
    inserts[slot].rivals = '0;
    inserts[slot].grant_sure = 0;
    inserts[slot].resolved_cycle = -1;
    in_order_judge(core, edge_number, may_clear, may_set);
    inserts[slot].in_order_sure = may_set && !may_clear;
    inserts[slot].in_order_maybe = may_set;
    insert_line_head[address] = index;
    insert_set_head[set_key] = index;
    insert_age_head[core][age] = index;
    insert_total++;
    inserts_accepted++;
    reject_fifo[core].push_back(index);
    insert_last_accept[core] = edge_number;
    if (trace) $display("[%0d] insert core %0d line %h age %0d taken at edge %0d (pointer %0d, in order %b%b)", cyc, core, address, age, edge_number, retire_age[core], may_clear, may_set);

    // An insert surely sent back in order never enters the port buffer nor asks for its bank
    if (inserts[slot].in_order_sure) return;

    // Only the newest older insert can still sit in the two-entry buffer
    while (core_waiting[core].size() > 1) settle_insert(core_waiting[core][0], edge_number - 1);
    insert_waiting[line_bank(address)].push_back(index);
    core_waiting[core].push_back(index);
  endfunction

  function automatic void record_probe(input int port, input logic [39:0] address, input logic [2:0] source, input int edge_number);
    int index;
    int slot;
    int walk;
    insert_record_t entry;
    obligation_t duty;
    index = probe_total;
    slot = index % RECORDS;

    probes[slot].port = port;
    probes[slot].addr = address;
    probes[slot].src = source;
    probes[slot].accepted_edge = edge_number;
    probes[slot].epoch = epoch;
    probes[slot].previous_line = probe_line_head.exists(address) ? probe_line_head[address] : -1;
    probes[slot].eligible_from = -1;
    probes[slot].grant_last = -1;
    probes[slot].rivals = '0;
    probe_line_head[address] = index;
    probe_total++;
    probes_accepted++;
    probe_last_accept[port] = edge_number;
    if (trace) $display("[%0d] probe port %0d line %h source %0d taken at edge %0d", cyc, port, address, source, edge_number);

    // Only the newest older probe can still sit in the two-entry buffer
    while (port_waiting[port].size() > 1) settle_probe(port_waiting[port][0], edge_number - 1);
    probe_waiting[line_bank(address)].push_back(index);
    port_waiting[port].push_back(index);

    // Every earlier insert on the line must be reported if it stays live
    walk = insert_line_head.exists(address) ? insert_line_head[address] : -1;
    while (insert_in_window(walk)) begin
      entry = insert_at(walk);
      if (entry.epoch != epoch || entry.accepted_edge < edge_number - LOOKBACK) break;
      if (entry.accepted_edge < edge_number && entry.state != REJECTED && entry.state != CLEARED && !entry.in_order_sure
          && !entry.corrupt && !(source < 4 && int'(source) == entry.core) && entry_live(entry, edge_number)) begin
        duty.core = entry.core;
        duty.insert_index = walk;
        duty.probe_index = index;
        duty.probe_edge = edge_number;
        duty.budget = PROBE_BOUND + 1;
        duty.extended = 0;
        duty.overdue = 0;
        obligations.push_back(duty);
        obligations_made++;
        obligations_by_core[entry.core]++;
      end
      walk = entry.previous_line;
    end
  endfunction

  // Squash checks

  function automatic bit entry_live(input insert_record_t entry, input int edge_number);
    int count;
    count = count_at(entry.core, edge_number);
    return entry.position >= count && entry.position < count + 256;
  endfunction

  // A shown age covers an offender when it is the same or older and was live when it was judged.
  // A report leaves 5 edges after its judging pointer was sampled, so the core may see it retired,
  // and the core then squashes from its retire pointer, which covers every offender. A shown age
  // equal to the pointer that the core presents does the same.
  function automatic bit age_covers(input int core, input logic [8:0] shown, input logic [8:0] offender,
                                    input int probe_edge, input int now);
    int judged;
    if (shown == pointer_at(core, now - 1) || shown == retire_age[core] || !age_live(shown, retire_age[core])) return 1;
    judged = probe_edge + JUDGE_EDGE < now - 5 ? probe_edge + JUDGE_EDGE : now - 5;
    return age_distance(offender, shown) < 256 && age_live(shown, pointer_at(core, judged));
  endfunction

  // Find a probe that hit an entry of the core, which has retired since, recently enough to give a squash now
  function automatic bit offender_passed(input int core, input int now, input int earliest);
    int probe_walk;
    int walk;
    probe_record_t probe;
    insert_record_t entry;
    probe_walk = probe_total - 1;
    while (probe_in_window(probe_walk)) begin
      probe = probes[probe_walk % RECORDS];
      if (probe.epoch != epoch || probe.accepted_edge < earliest) break;
      if (probe.accepted_edge < now && !(probe.src < 4 && int'(probe.src) == core)) begin
        walk = insert_line_head.exists(probe.addr) ? insert_line_head[probe.addr] : -1;
        while (insert_in_window(walk)) begin
          entry = insert_at(walk);
          if (entry.epoch != epoch || entry.accepted_edge < now - LOOKBACK) break;
          if (entry.core == core && entry.state != REJECTED && !entry.in_order_sure && !entry.corrupt
              && entry.accepted_edge <= probe.accepted_edge + PROBE_WAIT_MAX + 1
              && entry_live(entry, probe.accepted_edge + JUDGE_EDGE) && !entry_live(entry, now - 1)) return 1;
          walk = entry.previous_line;
        end
      end
      probe_walk--;
    end
    return 0;
  endfunction

  function automatic bit squash_explained(input int core, input logic [8:0] age, input int now);
    int walk;
    int probe_walk;
    int earliest;
    int stalls;
    insert_record_t entry;
    probe_record_t probe;

    // Pointer squash after a double-bit error
    if (now <= pointer_squash_until) begin
      for (int edge_number = now - 64; edge_number <= now - DED_POINTER_LAG; edge_number++) begin
        if (pointer_at(core, edge_number) == age) return 1;
      end
    end

    stalls = squash_stall_total[core] - squash_stall_history[core][(now + HISTORY - 1024) % HISTORY];
    if (now < 1024) stalls = squash_stall_total[core];
    earliest = now - PROBE_BOUND - PROBE_WAIT_MAX - stalls - 4;

    // An offender passed by the pointer before it is shown is replaced by the pointer
    if (age == pointer_at(core, now - 1) && offender_passed(core, now, earliest)) return 1;

    walk = insert_age_head[core][age];
    while (insert_in_window(walk)) begin
      entry = insert_at(walk);
      if (entry.epoch != epoch || entry.accepted_edge < now - LOOKBACK) break;
      if (entry.state != REJECTED && !entry.in_order_sure && !entry.corrupt && entry.accepted_edge < now) begin
        probe_walk = probe_line_head.exists(entry.addr) ? probe_line_head[entry.addr] : -1;
        while (probe_in_window(probe_walk)) begin
          probe = probes[probe_walk % RECORDS];
          if (probe.epoch != epoch || probe.accepted_edge < earliest) break;
          if (probe.accepted_edge < now
              && !(probe.src < 4 && int'(probe.src) == core)
              && entry.accepted_edge <= probe.accepted_edge + PROBE_WAIT_MAX + 1
              && entry_live(entry, probe.accepted_edge + JUDGE_EDGE)) begin
            if (!entry_live(entry, probe.accepted_edge + JUDGE_EDGE_LAST)) window_reports++;
            return 1;
          end
          probe_walk = probe.previous_line;
        end
      end
      walk = entry.previous_age;
    end
    return 0;
  endfunction

  task automatic observe_squashes(input int now);
    output_event_t event_record;
    for (int core = 0; core < 4; core++) begin
      if (squash_held[core]) begin
        if (trace) $display("[%0d] squash core %0d age %0d held", now, core, squash_held_age[core]);
        if (squash_valid[core] !== 1'b1 || squash_age[core] !== squash_held_age[core]) begin
          fail($sformatf("core %0d squash changed while held: expected age %0d, seen valid %b age %0d",
                         core, squash_held_age[core], squash_valid[core], squash_age[core]));
        end
      end else if (squash_valid[core] === 1'b1) begin
        squashes_seen++;
        squash_shown_count[core] = retire_count[core];
        event_record.cycle = now;
        event_record.age = squash_age[core];
        event_record.accepted_edge = -1;
        squash_log[core].push_back(event_record);
        if (trace) $display("[%0d] squash core %0d age %0d (pointer %0d)", now, core, squash_age[core], retire_age[core]);
        if (reset_squash_due[core]) begin
          if (squash_age[core] !== retire_age[core]) begin
            fail($sformatf("core %0d squash after reset: expected retire pointer %0d, seen %0d",
                           core, retire_age[core], squash_age[core]));
          end
          reset_squash_due[core] = 0;
        end else if (!squash_explained(core, squash_age[core], now)) begin
          fail($sformatf("core %0d squash: expected an age of a live offender of an accepted probe, seen age %0d (pointer %0d)", core, squash_age[core], retire_age[core]));
        end
      end else if (squash_valid[core] !== 1'b0) begin
        fail($sformatf("core %0d squash_valid: expected 0 or 1, seen %b", core, squash_valid[core]));
      end

      // Expect the squash that follows a main reset
      if (reset_squash_due[core] && now > reset_squash_deadline[core]) begin
        fail($sformatf("core %0d after the main reset: expected a squash at retire pointer %0d by cycle %0d, seen none",
                       core, retire_age[core], reset_squash_deadline[core]));
      end
    end
  endtask

  function automatic string last_squash_text(input int core);
    if (squash_valid[core] === 1'b1) return $sformatf("squash age %0d shown", squash_age[core]);
    if (squash_log[core].size() == 0) return "no squash";
    return $sformatf("last squash age %0d at cycle %0d", squash_log[core][$].age, squash_log[core][$].cycle);
  endfunction

  task automatic update_obligations(input int now);
    obligation_t kept [$];
    obligation_t duty;
    insert_record_t entry;
    logic [8:0] judge_pointer;
    int judge_edge;
    int wait_bound;
    bit stalled;
    foreach (obligations[k]) begin
      duty = obligations[k];
      entry = insert_at(duty.insert_index);
      stalled = squash_valid[duty.core] === 1'b1 && squash_ready[duty.core] !== 1'b1;
      if (!insert_in_window(duty.insert_index) || entry.epoch != epoch) continue;
      if (squash_valid[duty.core] === 1'b1 && now > duty.probe_edge
          && (squash_age[duty.core] == entry.age || age_covers(duty.core, squash_age[duty.core], entry.age, duty.probe_edge, now))) begin
        obligations_met++;
        continue;
      end
      if (!stalled) duty.budget--;

      // Allow a probe that may have waited for its bank the time it may have waited
      wait_bound = probe_wait_bound(duty.probe_index);
      if (duty.budget <= 0 && !duty.extended) begin
        duty.budget += wait_bound;
        duty.extended = 1;
      end
      if (duty.budget > 0) begin
        kept.push_back(duty);
        continue;
      end

      // Judge the probe once its reporting time has passed
      if (entry.state == REJECTED || entry.state == CLEARED || entry.corrupt) continue;
      if (entry.state == PENDING) begin
        duty.overdue++;
        if (duty.overdue > 2000) begin
          fail($sformatf("core %0d insert age %0d accepted at edge %0d: expected accept or reject by cycle %0d, seen neither after %0d cycles",
                         duty.core, entry.age, entry.accepted_edge, entry.accepted_edge + RESULT_EDGE, now - entry.accepted_edge));
        end
        duty.budget = 1;
        kept.push_back(duty);
        continue;
      end
      judge_edge = duty.probe_edge + JUDGE_EDGE + wait_bound;
      judge_pointer = pointer_at(duty.core, judge_edge);
      if (entry_live(entry, judge_edge)) begin
        fail($sformatf("core %0d missed squash: expected age %0d or older for probe port %0d line %h accepted at edge %0d (wait bound %0d, entry live against pointer %0d of edge %0d, insert accepted at edge %0d), seen %s",
                       duty.core, entry.age, probes[duty.probe_index % RECORDS].port, entry.addr, duty.probe_edge,
                       wait_bound, judge_pointer, judge_edge, entry.accepted_edge, last_squash_text(duty.core)));
      end
      obligations_retired++;
    end
    obligations = kept;
  endtask

  // Reject checks

  // The way of an older entry is free by the insert's B0 when its quarter has passed
  function automatic bit entry_surely_gone(input insert_record_t entry, input int edge_number);
    int count;
    count = count_at(entry.core, edge_number - 3);
    return count >= entry.position - int'(entry.age[6:0]) + 128;
  endfunction

  function automatic void count_set(input int index, output int sure, output int possible);
    insert_record_t subject;
    insert_record_t entry;
    int walk;
    subject = insert_at(index);
    sure = 0;
    possible = 0;
    walk = insert_set_head[line_set_index(subject.addr)];
    while (insert_in_window(walk)) begin
      entry = insert_at(walk);
      if (entry.epoch != subject.epoch || entry.accepted_edge < subject.accepted_edge - LOOKBACK) break;
      if (walk != index && entry.accepted_edge <= subject.accepted_edge + GRANT_LAST
          && entry.state != REJECTED && entry.state != CLEARED && !entry.in_order_sure) begin
        if (!entry_surely_gone(entry, subject.accepted_edge)) possible++;
        if (entry.state == ACCEPTED && !entry.corrupt
            && ((entry.core == subject.core && entry.accepted_edge < subject.accepted_edge)
                || entry.accepted_edge <= subject.accepted_edge - GRANT_LAST - 1)
            && entry_live(entry, subject.accepted_edge + GRANT_LAST + 1)) begin
          sure++;
        end
      end
      walk = entry.previous_set;
    end
  endfunction

  function automatic bit reject_required(input int index);
    insert_record_t subject;
    int sure;
    int possible;
    subject = insert_at(index);
    if (subject.in_order_sure) return 1;
    if (!entry_live(subject, subject.accepted_edge + GRANT_LAST + 1)) return 0;
    count_set(index, sure, possible);
    return sure >= WAYS;
  endfunction

  function automatic bit reject_possible(input int index);
    insert_record_t subject;
    int sure;
    int possible;
    subject = insert_at(index);
    if (subject.in_order_maybe) return 1;

    // Contention allows a timeout, unless round robin surely granted the insert by its last cycle
    if (!subject.grant_sure && bank_count_sum(0, line_bank(subject.addr), subject.accepted_edge - GRANT_LAST, subject.accepted_edge + GRANT_LAST) > 1) return 1;
    if (!entry_live(subject, subject.accepted_edge - 1)) return 0;
    count_set(index, sure, possible);
    return possible >= WAYS;
  endfunction

  task automatic resolve_accepted(input int core, input int index, input int now);
    insert_record_t entry;
    entry = insert_at(index);
    inserts[index % RECORDS].state = ACCEPTED;
    inserts[index % RECORDS].resolved_cycle = now;
    inserts_resolved_accepted++;
    if (reject_required(index)) begin
      fail($sformatf("core %0d insert age %0d line %h accepted at edge %0d %s: expected a reject at cycle %0d, seen none",
                     core, entry.age, entry.addr, entry.accepted_edge, entry.in_order_sure ? "in in-order mode" : "into a full set",
                     entry.accepted_edge + RESULT_EDGE));
    end
  endtask

  task automatic observe_rejects(input int now);
    int index;
    bit found;
    insert_record_t entry;
    output_event_t event_record;
    for (int core = 0; core < 4; core++) begin
      if (reject_held[core]) begin
        if (reject_valid[core] !== 1'b1 || reject_age[core] !== reject_held_age[core]) begin
          fail($sformatf("core %0d reject changed while held: expected age %0d, seen valid %b age %0d",
                         core, reject_held_age[core], reject_valid[core], reject_age[core]));
        end
      end else if (reject_valid[core] === 1'b1) begin

        // Match the oldest open insert that is due; the ones before it were accepted
        found = 0;
        while (reject_fifo[core].size() > 0) begin
          index = reject_fifo[core][0];
          entry = insert_at(index);
          if (entry.accepted_edge + RESULT_EDGE > now) break;
          void'(reject_fifo[core].pop_front());
          if (entry.age == reject_age[core]) begin
            found = 1;
            inserts[index % RECORDS].state = REJECTED;
            inserts[index % RECORDS].resolved_cycle = now;
            rejects_seen++;
            if (!entry.in_order_maybe) counted_rejects[core]++;
            else if (!entry.in_order_sure) uncertain_rejects[core]++;
            if (trace) $display("[%0d] reject core %0d age %0d of edge %0d", now, core, entry.age, entry.accepted_edge);
            event_record.cycle = now;
            event_record.age = entry.age;
            event_record.accepted_edge = entry.accepted_edge;
            reject_log[core].push_back(event_record);
            if ((!reject_previous_valid[core] || reject_ready_low_last[core] < reject_valid_low_last[core])
                && now != entry.accepted_edge + RESULT_EDGE) begin
              fail($sformatf("core %0d reject age %0d: expected at exactly cycle %0d, seen at cycle %0d",
                             core, entry.age, entry.accepted_edge + RESULT_EDGE, now));
            end
            if (!reject_possible(index)) begin
              fail($sformatf("core %0d insert age %0d line %h accepted at edge %0d: expected no reject (not in order, set not full, and no bank contention or a grant made sure by round robin), seen a reject",
                             core, entry.age, entry.addr, entry.accepted_edge));
            end
            break;
          end
          resolve_accepted(core, index, now);
        end
        if (!found) begin
          fail($sformatf("core %0d reject: expected the age of an open insert accepted 7 or more cycles before, seen age %0d", core, reject_age[core]));
        end
      end else if (reject_valid[core] === 1'b0) begin

        // Every insert whose result is due and has no reject is accepted
        while (reject_fifo[core].size() > 0) begin
          index = reject_fifo[core][0];
          if (insert_at(index).accepted_edge + RESULT_EDGE > now) break;
          void'(reject_fifo[core].pop_front());
          resolve_accepted(core, index, now);
        end
      end else begin
        fail($sformatf("core %0d reject_valid: expected 0 or 1, seen %b", core, reject_valid[core]));
      end
      reject_previous_valid[core] = reject_valid[core] === 1'b1;
      if (reject_valid[core] !== 1'b1) reject_valid_low_last[core] = now;
    end
  endtask

  // Main reset bookkeeping

  // Forget everything the reset clears
  function automatic void reset_scoreboard();
    epoch++;
    obligations.delete();
    for (int core = 0; core < 4; core++) begin
      probe_waiting[core].delete();
      insert_waiting[core].delete();
      port_waiting[core].delete();
      core_waiting[core].delete();
      reject_fifo[core].delete();
      squash_held[core] = 0;
      reject_held[core] = 0;
      reject_previous_valid[core] = 0;
      reject_valid_low_last[core] = main_reset_assert_cycle + 2;
      reset_squash_due[core] = 1;
      reset_squash_deadline[core] = 32'h7fffffff;
      reset_squash_taken[core] = 0;
      counted_rejects[core] = 0;
      uncertain_rejects[core] = 0;
    end
  endfunction

  function automatic bit outputs_in_reset(input int now);
    if (main_reset_active) return now >= main_reset_assert_cycle + 1;
    return now <= main_reset_release_cycle + 1;
  endfunction

  task automatic check_reset_readies(input int now);
    bit all_high;
    if (main_reset_active && now >= main_reset_assert_cycle + 2) begin
      if (probe_ready !== 4'b0 || insert_ready !== 4'b0) begin
        fail($sformatf("readies in main reset (asserted after edge %0d): expected probe_ready 0000 insert_ready 0000, seen %b %b",
                       main_reset_assert_cycle, probe_ready, insert_ready));
      end
    end
    if (main_reset_active && now >= main_reset_assert_cycle + 3) begin
      if (squash_valid !== 4'b0 || reject_valid !== 4'b0) begin
        fail($sformatf("output valids in main reset: expected squash_valid 0000 reject_valid 0000, seen %b %b", squash_valid, reject_valid));
      end
    end
    if (!main_reset_active && now <= main_reset_release_cycle + 1 && main_reset_release_cycle > 0) begin
      if (probe_ready !== 4'b0 || insert_ready !== 4'b0) begin
        fail($sformatf("readies before the main reset ended: expected probe_ready 0000 insert_ready 0000, seen %b %b", probe_ready, insert_ready));
      end
    end
    if (!main_reset_active && ready_first_high < 0 && main_reset_release_cycle > 0) begin
      all_high = probe_ready === 4'hf && insert_ready === 4'hf;
      if (all_high) ready_first_high = now;
      else if (now > main_reset_release_cycle + 1 + READY_RISE_LAST) begin
        fail($sformatf("readies after the main reset: expected probe_ready 1111 insert_ready 1111 by cycle %0d, seen %b %b",
                       now, probe_ready, insert_ready));
      end
    end
  endtask

  // Per-cycle monitor and driver of the main domain

  task automatic drive_ready(input int now);
    for (int core = 0; core < 4; core++) begin
      case (squash_ready_mode[core])
        0: squash_ready[core] = 1;
        1: squash_ready[core] = 0;
        3: squash_ready[core] = now >= squash_ready_from[core];
        default: squash_ready[core] = chance(ready_percent);
      endcase
      case (reject_ready_mode[core])
        0: reject_ready[core] = 1;
        1: reject_ready[core] = 0;
        default: reject_ready[core] = chance(ready_percent);
      endcase
      if (!reject_ready[core]) reject_ready_low_last[core] = now;
    end
  endtask

  task automatic drive_requests(input int now);
    int accept_edge;
    bit probe_taken [4];
    bit insert_taken [4];
    probe_request_t probe_request;
    insert_request_t insert_request;
    accept_edge = now + 1;

    // Offer requests and hold each until it is taken
    for (int port = 0; port < 4; port++) begin
      probe_taken[port] = 0;
      if (!probe_held[port]) begin
        if (probe_queue[port].size() > 0 && probe_queue[port][0].not_before <= now) begin
          probe_request = probe_queue[port].pop_front();
          probe_valid[port] = 1;
          probe_addr[port] = probe_request.addr;
          probe_src[port] = probe_request.src;
          probe_offer_start[port] = now;
          if (strict_offer && now != probe_request.not_before) fail($sformatf("probe port %0d offer: expected at cycle %0d, seen at cycle %0d", port, probe_request.not_before, now));
        end else begin
          probe_valid[port] = 0;
        end
      end
      if (probe_valid[port]) begin
        if (probe_ready[port] === 1'b1) begin
          probe_held[port] = 0;
          probe_taken[port] = 1;
          if (strict_offer && now != probe_offer_start[port]) fail($sformatf("probe port %0d: expected the probe taken in its offer cycle %0d, seen it taken at cycle %0d", port, probe_offer_start[port], now));
        end else begin
          probe_held[port] = 1;
          probe_stalls[port]++;
          if (now - probe_offer_start[port] > 2000) fail($sformatf("probe port %0d: expected probe_ready within 2000 cycles of cycle %0d, seen it low", port, probe_offer_start[port]));
        end
      end
    end
    for (int core = 0; core < 4; core++) begin
      insert_taken[core] = 0;
      if (!insert_held[core]) begin
        if (insert_queue[core].size() > 0 && insert_queue[core][0].not_before <= now) begin
          insert_request = insert_queue[core].pop_front();
          insert_valid[core] = 1;
          insert_addr[core] = insert_request.addr;
          insert_age[core] = insert_request.age;
          insert_offer_start[core] = now;
          if (strict_offer && now != insert_request.not_before) fail($sformatf("insert port %0d offer: expected at cycle %0d, seen at cycle %0d", core, insert_request.not_before, now));
        end else begin
          insert_valid[core] = 0;
        end
      end
      if (insert_valid[core]) begin
        if (insert_ready[core] === 1'b1) begin
          insert_held[core] = 0;
          insert_taken[core] = 1;
          if (strict_offer && now != insert_offer_start[core]) fail($sformatf("insert port %0d: expected the insert taken in its offer cycle %0d, seen it taken at cycle %0d", core, insert_offer_start[core], now));
        end else begin
          insert_held[core] = 1;
          insert_stalls[core]++;
          if (now - insert_offer_start[core] > 2000) fail($sformatf("insert port %0d: expected insert_ready within 2000 cycles of cycle %0d, seen it low", core, insert_offer_start[core]));
        end
      end
    end

    // Count the traffic of this edge per bank before judging contention
    for (int bank = 0; bank < 4; bank++) begin
      probe_bank_count[bank][accept_edge % HISTORY] = 0;
      insert_bank_count[bank][accept_edge % HISTORY] = 0;
    end
    for (int port = 0; port < 4; port++) begin
      if (probe_taken[port]) probe_bank_count[line_bank(probe_addr[port])][accept_edge % HISTORY]++;
    end
    for (int core = 0; core < 4; core++) begin
      if (insert_taken[core] && !in_order_sure(core, accept_edge)) insert_bank_count[line_bank(insert_addr[core])][accept_edge % HISTORY]++;
    end

    // Note the ports that take a request in the first cycle after a main reset
    if (now == ready_first_high) begin
      for (int lane = 0; lane < 4; lane++) begin
        taken_first_cycle[lane] = probe_taken[lane];
        taken_first_cycle[4 + lane] = insert_taken[lane];
      end
    end

    // Record what was taken
    if (checking) begin
      for (int core = 0; core < 4; core++) begin
        if (insert_taken[core]) record_insert(core, insert_addr[core], insert_age[core], accept_edge);
      end
      for (int port = 0; port < 4; port++) begin
        if (probe_taken[port]) record_probe(port, probe_addr[port], probe_src[port], accept_edge);
      end
    end
    bound_grants(accept_edge);
  endtask

  task automatic cycle_step();
    int now;
    now = cyc;

    // Apply scheduled pointer moves, then present the pointers for this cycle
    while (retire_schedule.size() > 0 && retire_schedule[0].cycle <= now) begin
      retire_target[retire_schedule[0].core] = retire_schedule[0].age;
      void'(retire_schedule.pop_front());
    end
    for (int core = 0; core < 4; core++) begin
      retire_count[core] += age_distance(retire_target[core], retire_age[core]);
      retire_age[core] = retire_target[core];
      retire_history[core][now % HISTORY] = retire_target[core];
      retire_count_history[core][now % HISTORY] = retire_count[core];
    end

    // Drop the state that a main reset clears once it acts
    if (main_reset_active && !main_reset_epoch_done && now >= main_reset_assert_cycle + 2) begin
      reset_scoreboard();
      main_reset_epoch_done = 1;
    end

    if (checking) begin
      check_reset_readies(now);
      if (!outputs_in_reset(now)) begin
        if ($isunknown({probe_ready, insert_ready, squash_valid, reject_valid})) fail($sformatf("readies and valids out of reset: expected known values, seen probe_ready %b insert_ready %b squash_valid %b reject_valid %b", probe_ready, insert_ready, squash_valid, reject_valid));
        for (int core = 0; core < 4; core++) begin
          if ((squash_valid[core] && $isunknown(squash_age[core])) || (reject_valid[core] && $isunknown(reject_age[core]))) begin
            fail($sformatf("core %0d output ages: expected known values, seen squash age %b reject age %b", core, squash_age[core], reject_age[core]));
          end
        end
        observe_squashes(now);
        observe_rejects(now);
      end
    end

    drive_ready(now);

    if (checking && !outputs_in_reset(now)) begin
      update_obligations(now);
      for (int core = 0; core < 4; core++) begin
        squash_held[core] = squash_valid[core] === 1'b1 && squash_ready[core] !== 1'b1;
        squash_held_age[core] = squash_age[core];
        reject_held[core] = reject_valid[core] === 1'b1 && reject_ready[core] !== 1'b1;
        reject_held_age[core] = reject_age[core];
        if (squash_held[core]) squash_stall_total[core]++;
        if (reset_squash_due[core] == 0 && !reset_squash_taken[core] && squash_valid[core] === 1'b1 && squash_ready[core] === 1'b1) begin
          reset_squash_taken[core] = 1;
          retire_frozen[core] = 0;
        end
      end
    end
    for (int core = 0; core < 4; core++) begin
      squash_stall_history[core][now % HISTORY] = squash_stall_total[core];
    end

    drive_requests(now);
  endtask

  always @(negedge clk) cycle_step();

  // Check that no ready moves when the valids of the cycle are driven
  logic [7:0] readies_after_edge;

  always @(posedge clk) begin
    #(period_ns / 8.0);
    readies_after_edge = {probe_ready, insert_ready};
  end

  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (checking && !outputs_in_reset(cyc) && {probe_ready, insert_ready} !== readies_after_edge) begin
      fail($sformatf("readies within a cycle: expected %b as after the edge, seen %b after valid was driven", readies_after_edge, {probe_ready, insert_ready}));
    end
  end

  // Main reset sequencing

  // Assert the main reset after an edge; the cores stop retiring first
  task automatic main_reset_begin();
    @(posedge clk);
    for (int core = 0; core < 4; core++) retire_frozen[core] = 1;
    rst_n = 0;
    main_reset_assert_cycle = cyc;
    main_reset_assert_time = $realtime;
    main_reset_active = 1;
    main_reset_epoch_done = 0;
    $display("[%0d] main reset asserted", cyc);
  endtask

  // Release at an edge once rst_n has been low for the minimum pulse
  task automatic main_reset_end();
    @(posedge clk);
    while ($realtime - main_reset_assert_time < RESET_LOW_MIN_NS) @(posedge clk);
    rst_n = 1;
    main_reset_active = 0;
    main_reset_release_cycle = cyc;
    ready_first_high = -1;
    taken_first_cycle = '0;
    for (int core = 0; core < 4; core++) begin
      reset_squash_deadline[core] = cyc + 1 + RESET_SQUASH_LAST;
    end
    $display("[%0d] main reset released", cyc);
  endtask

  task automatic wait_reset_squashes();
    int waited;
    waited = 0;
    while (!(reset_squash_taken[0] && reset_squash_taken[1] && reset_squash_taken[2] && reset_squash_taken[3])) begin
      @(posedge clk);
      waited++;
      if (waited > 500) fail($sformatf("reset squashes: expected all four taken within 500 cycles, seen taken %b", {reset_squash_taken[3], reset_squash_taken[2], reset_squash_taken[1], reset_squash_taken[0]}));
    end
  endtask

  task automatic main_reset_pulse(input int length);
    main_reset_begin();
    wait_cycles(length);
    main_reset_end();
  endtask

  // Ring monitor and driver

  logic [8:0] ring_received [$];
  bit ring_out_held;
  logic [8:0] ring_out_held_byte;
  int ring_out_ready_percent;
  bit ring_checking;
  bit ring_reset_active;
  int ring_reset_assert_cycle;
  int ring_reset_release_cycle;
  int ring_ready_first_high;
  int ring_last_request_edge;
  realtime ring_reset_assert_time;
  realtime ring_reset_release_time;

  task automatic ring_step();
    int now;
    now = ring_cyc;
    ring_out_ready = ring_out_ready_percent >= 100 ? 1'b1 : chance(ring_out_ready_percent);
    if (!ring_checking) begin
      ring_out_held = 0;
      return;
    end
    if (ring_reset_active && now >= ring_reset_assert_cycle + 2) begin
      if (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0) begin
        fail($sformatf("ring ports in ring reset: expected ring_in_ready 0 ring_out_valid 0, seen %b %b", ring_in_ready, ring_out_valid));
      end
      ring_out_held = 0;
      return;
    end
    if (!ring_reset_active && ring_reset_release_cycle > 0 && now <= ring_reset_release_cycle + 1) begin
      if (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0) begin
        fail($sformatf("ring ports before the ring reset ended: expected ring_in_ready 0 ring_out_valid 0, seen %b %b", ring_in_ready, ring_out_valid));
      end
      ring_out_held = 0;
      return;
    end
    if (ring_reset_active) begin
      ring_out_held = 0;
      return;
    end
    if (ring_reset_release_cycle > 0 && ring_ready_first_high < 0) begin
      if (ring_in_ready === 1'b1) ring_ready_first_high = now;
      else if (now > ring_reset_release_cycle + 1 + READY_RISE_LAST) fail($sformatf("ring_in_ready after the ring reset: expected 1 by ring cycle %0d, seen %b", ring_reset_release_cycle + 1 + READY_RISE_LAST, ring_in_ready));
    end
    if ($isunknown({ring_in_ready, ring_out_valid}) || (ring_out_valid && $isunknown({ring_out_first, ring_out_data}))) fail($sformatf("ring outputs: expected known values, seen ring_in_ready %b ring_out_valid %b byte %b", ring_in_ready, ring_out_valid, {ring_out_first, ring_out_data}));
    if (ring_out_held) begin
      if (ring_out_valid !== 1'b1 || {ring_out_first, ring_out_data} !== ring_out_held_byte) begin
        fail($sformatf("ring_out byte changed while held: expected %h, seen valid %b byte %h",
                       ring_out_held_byte, ring_out_valid, {ring_out_first, ring_out_data}));
      end
    end
    if (ring_out_valid === 1'b1 && ring_out_ready) ring_received.push_back({ring_out_first, ring_out_data});
    ring_out_held = ring_out_valid === 1'b1 && !ring_out_ready;
    ring_out_held_byte = {ring_out_first, ring_out_data};
  endtask

  always @(negedge ring_clk) ring_step();

  // Offer one byte and hold it until the ring input takes it
  task automatic ring_send_byte(input logic [7:0] value, input logic first);
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = value;
    ring_in_first = first;
    waited = 0;
    while (ring_in_ready !== 1'b1) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 2000) fail("ring input: expected ring_in_ready within 2000 ring cycles, seen it low");
    end
    ring_last_request_edge = ring_cyc + 1;
    if (ring_ready_first_high < 0 && ring_reset_release_cycle > 0 && !ring_reset_active) ring_ready_first_high = ring_cyc;
  endtask

  task automatic ring_idle();
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_first = 0;
  endtask

  task automatic ring_receive(input int count, output logic [8:0] bytes [4]);
    int waited;
    waited = 0;
    while (ring_received.size() < count) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 400) fail($sformatf("ring response: expected %0d bytes within 400 ring cycles, seen %0d", count, ring_received.size()));
    end
    for (int position = 0; position < count; position++) bytes[position] = ring_received.pop_front();
  endtask

  // Send one request to this checker and check the response framing
  bit ring_request_pending;
  bit ring_request_write;
  logic [6:0] ring_request_address;
  logic [15:0] ring_request_data;
  logic [6:0] ring_reply_status;
  logic [15:0] ring_reply_value;

  task automatic ring_transaction();
    logic [8:0] bytes [4];
    int sent_edge;
    ring_send_byte(8'h00, 1);
    ring_send_byte({ring_request_write, ring_request_address}, 0);
    if (ring_request_write) begin
      ring_send_byte(ring_request_data[7:0], 0);
      ring_send_byte(ring_request_data[15:8], 0);
    end
    sent_edge = ring_last_request_edge;

    // Note a CONTROL write at the ring edge that takes its last byte
    @(posedge ring_clk);
    if (ring_request_write && ring_request_address == REG_CONTROL) note_control_write(ring_request_data);
    ring_idle();
    ring_receive(4, bytes);
    if (bytes[0][8] !== 1'b1 || bytes[0][7] !== 1'b1) begin
      fail($sformatf("ring response byte 0: expected a marked header 1_1xxxxxxx, seen %b", bytes[0]));
    end
    if (bytes[1] !== {1'b0, ring_request_write, ring_request_address} || bytes[2][8] !== 1'b0 || bytes[3][8] !== 1'b0) begin
      fail($sformatf("ring response bytes 1 to 3: expected echo %h and unmarked data, seen %h %h %h", {1'b0, ring_request_write, ring_request_address}, bytes[1], bytes[2], bytes[3]));
    end
    if (ring_out_ready_percent >= 100 && ring_cyc - sent_edge > RING_RESPONSE_LIMIT + 6) begin
      fail($sformatf("ring response time: expected at most %0d ring cycles, seen %0d", RING_RESPONSE_LIMIT + 6, ring_cyc - sent_edge));
    end
    ring_reply_status = bytes[0][6:0];
    ring_reply_value = {bytes[3][7:0], bytes[2][7:0]};
  endtask

  initial begin
    ring_request_pending = 0;
    forever begin
      wait (ring_request_pending);
      ring_transaction();
      ring_request_pending = 0;
    end
  end

  task automatic ring_access(input bit write, input logic [6:0] address, input logic [15:0] data,
                             output logic [6:0] status, output logic [15:0] value);
    ring_request_write = write;
    ring_request_address = address;
    ring_request_data = data;
    ring_request_pending = 1;
    wait (!ring_request_pending);
    status = ring_reply_status;
    value = ring_reply_value;
  endtask

  task automatic ring_read_expect(input logic [6:0] address, input logic [15:0] expected, input logic [6:0] expected_status);
    logic [6:0] status;
    logic [15:0] value;
    ring_access(0, address, 16'h0, status, value);
    if (status !== expected_status || value !== expected) begin
      fail($sformatf("ring read of register %h: expected status %0d data %h, seen status %0d data %h",
                     address, expected_status, expected, status, value));
    end
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [15:0] value);
    logic [6:0] status;
    ring_access(0, address, 16'h0, status, value);
    if (status !== 7'h0) fail($sformatf("ring read of register %h: expected status 0, seen status %0d", address, status));
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [15:0] data);
    logic [6:0] status;
    logic [15:0] value;
    ring_access(1, address, data, status, value);
    if (status !== 7'h0 || value !== data) begin
      fail($sformatf("ring write of register %h: expected status 0 echo %h, seen status %0d echo %h", address, data, status, value));
    end

    // Allow the write to cross into the main domain
    repeat (2) @(negedge ring_clk);
    wait_cycles(RING_WRITE_SETTLE + 2);
  endtask

  // The ring reset clears CONTROL in both domains
  task automatic ring_reset_begin();
    @(posedge ring_clk);
    ring_rst_n = 0;
    ring_reset_assert_cycle = ring_cyc;
    ring_reset_assert_time = $realtime;
    ring_reset_active = 1;
    for (int core = 0; core < 4; core++) note_mode_change(core, 0, RING_RESET_OLD_LAST, RING_RESET_NEW_FIRST);
    $display("[%0d] ring reset asserted", cyc);
  endtask

  task automatic ring_reset_end();
    @(posedge ring_clk);
    while ($realtime - ring_reset_assert_time < RESET_LOW_MIN_NS) @(posedge ring_clk);
    ring_rst_n = 1;
    ring_reset_active = 0;
    ring_reset_release_cycle = ring_cyc;
    ring_reset_release_time = $realtime;
    ring_ready_first_high = -1;
    ring_received.delete();
    $display("[%0d] ring reset released", cyc);
  endtask

  // Traffic generators

  // Lines of a small pool, so that sets fill and probes hit
  logic [39:0] pool_lines [128];
  logic [39:0] recent_lines [4][1024];
  int recent_count [4];
  int traffic_mode;
  int traffic_insert_percent;
  int traffic_probe_percent;
  int traffic_retire_percent;
  int traffic_in_flight;
  int spread_set [4];
  int hot_period;

  function automatic void remember_line(input logic [39:0] address);
    int bank;
    bank = line_bank(address);
    recent_lines[bank][recent_count[bank] % 1024] = address;
    recent_count[bank]++;
  endfunction

  // Pick a line inserted between newest and oldest inserts ago at a bank
  function automatic logic [39:0] earlier_line(input int bank, input int newest, input int oldest);
    int span;
    int back;
    span = recent_count[bank] < oldest ? recent_count[bank] : oldest;
    if (span <= newest) return line_address(bank, pick(64), next_random());
    back = newest + pick(span - newest);
    return recent_lines[bank][(recent_count[bank] - 1 - back) % 1024];
  endfunction

  function automatic void build_pool();
    for (int index = 0; index < 128; index++) begin
      pool_lines[index] = line_address(index % 4, (index / 4) % 4 * 16 + 3, 32'h5000 + 32'(index / 16));
    end
  endfunction

  // Random mix on the pool with back-pressure left to the run
  function automatic void random_traffic_cycle(input int now);
    logic [8:0] age;
    for (int core = 0; core < 4; core++) begin
      if (chance(traffic_insert_percent) && insert_queue[core].size() < 2 && ages_in_flight(core) < traffic_in_flight) begin
        age = take_age(core);
        push_insert(core, pool_lines[pick(128)], age, now);
      end
      if (chance(traffic_retire_percent) && ages_in_flight(core) > 4) retire_advance(core, 1 + pick(2));
    end
    for (int port = 0; port < 4; port++) begin
      if (chance(traffic_probe_percent) && probe_queue[port].size() < 2) begin
        push_probe(port, pool_lines[pick(128)], 3'(pick(8)), now);
      end
    end
  endfunction

  // Four probes and four inserts per cycle, each to a different bank
  function automatic void spread_traffic_cycle(input int now, input int hit_percent, input int old_percent, input int gap);
    logic [39:0] address;
    int bank;
    int set;
    for (int core = 0; core < 4; core++) begin
      bank = (core + now) % 4;
      set = spread_set[bank];
      spread_set[bank] = (spread_set[bank] + 1) % 63;

      // Send one insert in every hot period to the last set of the bank
      if (hot_period > 0 && now % hot_period == 0 && core == (now / hot_period) % 4) set = 63;
      address = line_address(bank, set, next_random());
      push_insert(core, address, take_age(core), now);
      remember_line(address);
      if (ages_in_flight(core) > gap) retire_advance(core, 1);
    end
    for (int port = 0; port < 4; port++) begin
      bank = (port + now + 2) % 4;
      if (chance(hit_percent)) address = earlier_line(bank, 0, 160);
      else if (chance(old_percent)) address = earlier_line(bank, 300, 1000);
      else address = line_address(bank, pick(64), next_random());
      push_probe(port, address, 3'(pick(8)), now);
    end
  endfunction

  // Spread traffic in which every core inserts into its own bank in each cycle. While the pool is
  // open it collects the lines of the subject core. Once it is closed, a third of the probes go to
  // those older entries, from any source but the subject.
  int order_subject;
  bit order_pool_open;
  logic [39:0] order_pool [4][8];
  int order_pool_count [4];
  bit retire_hold [4];

  function automatic void in_order_traffic_cycle(input int now);
    logic [39:0] address;
    logic [2:0] source;
    int bank;
    for (int core = 0; core < 4; core++) begin
      bank = (core + now) % 4;
      address = line_address(bank, spread_set[bank], next_random());
      spread_set[bank] = (spread_set[bank] + 1) % 63;
      if (ages_in_flight(core) < 240) begin
        push_insert(core, address, take_age(core), now);
        remember_line(address);
        if (core == order_subject && order_pool_open) begin
          order_pool[bank][order_pool_count[bank] % 8] = address;
          order_pool_count[bank]++;
        end
      end
      if (!retire_hold[core] && ages_in_flight(core) > 40) retire_advance(core, 1);
    end
    for (int port = 0; port < 4; port++) begin
      bank = (port + now + 2) % 4;
      source = 3'(pick(8));
      if (order_subject >= 0 && !order_pool_open && order_pool_count[bank] > 0 && chance(35)) begin
        address = order_pool[bank][pick(order_pool_count[bank] < 8 ? order_pool_count[bank] : 8)];
        if (int'(source) == order_subject) source = 3'd4;
      end else if (chance(15)) begin
        address = earlier_line(bank, 0, 160);
      end else begin
        address = line_address(bank, pick(64), next_random());
      end
      push_probe(port, address, source, now);
    end
  endfunction

  // Feed background traffic at each edge
  initial begin
    forever begin
      @(posedge clk);
      if (traffic_mode == 1) random_traffic_cycle(cyc);
      else if (traffic_mode == 2) in_order_traffic_cycle(cyc);
    end
  end

  task automatic stop_traffic_and_drain();
    int waited;
    traffic_mode = 0;
    waited = 0;
    while (1) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) fail("traffic drain: expected every queue empty within 3000 cycles, seen requests still waiting");
      if (probe_queue[0].size() + probe_queue[1].size() + probe_queue[2].size() + probe_queue[3].size() > 0) continue;
      if (insert_queue[0].size() + insert_queue[1].size() + insert_queue[2].size() + insert_queue[3].size() > 0) continue;
      if (probe_valid != 4'b0 || insert_valid != 4'b0) continue;
      break;
    end
    for (int core = 0; core < 4; core++) begin
      squash_ready_mode[core] = 0;
      reject_ready_mode[core] = 0;
    end
    wait_cycles(40);
  endtask

  // Startup

  task automatic start_checker();
    $display("[%0d] reset at start", cyc);
    rst_n = 0;
    ring_rst_n = 0;
    wait_cycles(30);
    ring_rst_n = 1;
    ring_reset_release_cycle = 0;
    main_reset_release_cycle = 0;
    for (int core = 0; core < 4; core++) begin
      retire_frozen[core] = 1;
      reset_squash_due[core] = 1;
      reset_squash_taken[core] = 0;
    end
    main_reset_end();
    epoch++;
    checking = 1;
    repeat (4) @(negedge ring_clk);
    ring_checking = 1;
    wait_reset_squashes();
    $display("[%0d] checker out of reset, reset squashes taken", cyc);
  endtask

  // Wait until no request, obligation or result is open
  task automatic settle();
    int waited;
    int open_results;
    waited = 0;
    while (1) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) fail($sformatf("settle: expected no open request, report or output within 5000 cycles, seen %0d required reports and squash_valid %b reject_valid %b", obligations.size(), squash_valid, reject_valid));
      open_results = reject_fifo[0].size() + reject_fifo[1].size() + reject_fifo[2].size() + reject_fifo[3].size();
      if (probe_queue[0].size() + probe_queue[1].size() + probe_queue[2].size() + probe_queue[3].size() > 0) continue;
      if (insert_queue[0].size() + insert_queue[1].size() + insert_queue[2].size() + insert_queue[3].size() > 0) continue;
      if (probe_valid != 4'b0 || insert_valid != 4'b0) continue;
      if (obligations.size() > 0 || open_results > 0) continue;
      if (squash_valid != 4'b0 || reject_valid != 4'b0) continue;
      break;
    end
    wait_cycles(12);
  endtask

  function automatic void clear_logs();
    for (int core = 0; core < 4; core++) begin
      squash_log[core].delete();
      reject_log[core].delete();
    end
  endfunction

  task automatic finish_run();
    settle();
    $display("summary: probes %0d inserts %0d squashes %0d rejects %0d accepted-by-rule %0d reports-required %0d met %0d retired-in-window %0d window-reports %0d",
             probes_accepted, inserts_accepted, squashes_seen, rejects_seen, inserts_resolved_accepted,
             obligations_made, obligations_met, obligations_retired, window_reports);
    if (error_count != 0) begin
      $display("BENCH FAIL");
      $error("%0d mismatches", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Runs

  // Find the record of the newest insert on a line
  function automatic int newest_insert(input logic [39:0] address);
    return insert_line_head.exists(address) ? insert_line_head[address] : -1;
  endfunction

  function automatic bit log_ages_match(input int core, input logic [8:0] ages [$]);
    if (squash_log[core].size() != ages.size()) return 0;
    foreach (ages[k]) begin
      if (squash_log[core][k].age != ages[k]) return 0;
    end
    return 1;
  endfunction

  function automatic string log_text(input int core);
    string text;
    text = "";
    foreach (squash_log[core][k]) text = {text, $sformatf(" %0d@%0d", squash_log[core][k].age, squash_log[core][k].cycle)};
    if (text == "") text = " none";
    return text;
  endfunction

  task automatic expect_squashes(input int core, input logic [8:0] ages [$], input string what);
    string wanted;
    wanted = "";
    foreach (ages[k]) wanted = {wanted, $sformatf(" %0d", ages[k])};
    if (!log_ages_match(core, ages)) begin
      fail($sformatf("%s: core %0d expected squashes%s, seen%s", what, core, wanted, log_text(core)));
    end
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected) fail($sformatf("%s: register %h expected %h, seen %h", what, address, expected, value));
  endtask

  task automatic read_reject_counters(output int full [4], output int timeout [4]);
    logic [15:0] value;
    for (int core = 0; core < 4; core++) begin
      ring_read(7'(REG_FULL_REJECT + core), value);
      full[core] = int'(value);
      ring_read(7'(REG_TIMEOUT_REJECT + core), value);
      timeout[core] = int'(value);
    end
  endtask

  // Sustained spread workload

  task automatic test_workload();
    int length;
    int window_first;
    int window_last;
    int probe_count;
    int insert_count;
    real probe_pct;
    real insert_pct;
    length = 2400;
    window_first = cyc + 200;
    window_last = cyc + length - 100;
    $display("[%0d] workload: %0d cycles of four probes and four inserts per cycle", cyc, length);
    for (int step = 0; step < length; step++) begin
      spread_traffic_cycle(cyc, 15, 5, 96);
      @(posedge clk);
      if (step % 600 == 599) $display("[%0d] workload: %0d probes, %0d inserts, %0d squashes", cyc, probes_accepted, inserts_accepted, squashes_seen);
    end
    settle();

    // Count transfers over the window, from edges well inside the run
    probe_count = 0;
    insert_count = 0;
    for (int bank = 0; bank < 4; bank++) begin
      probe_count += bank_count_sum(1, bank, window_first + 1, window_last);
      insert_count += bank_count_sum(0, bank, window_first + 1, window_last);
    end
    probe_pct = 100.0 * real'(probe_count) / real'(4 * (window_last - window_first));
    insert_pct = 100.0 * real'(insert_count) / real'(4 * (window_last - window_first));
    $display("FIGURE probe_throughput_pct %0.1f", probe_pct);
    $display("FIGURE insert_throughput_pct %0.1f", insert_pct);
    if (probe_count != 4 * (window_last - window_first)) fail($sformatf("probe throughput: expected 100.0 %%, seen %0.1f %%", probe_pct));
    if (insert_count != 4 * (window_last - window_first)) fail($sformatf("insert throughput: expected 100.0 %%, seen %0.1f %%", insert_pct));
    if (obligations_met < 50) fail($sformatf("workload: expected at least 50 required reports, seen %0d", obligations_met));
  endtask

  // Latency at every bank

  // Cycles from acceptance to the outcome that the bench saw for an insert
  function automatic int outcome_latency(input int index, input int expected_state);
    insert_record_t entry;
    entry = insert_at(index);
    if (entry.state != expected_state || entry.resolved_cycle < 0) return -1;
    return entry.resolved_cycle - entry.accepted_edge;
  endfunction

  // Spread the crowding inserts of a bank over sets that the other steps leave empty
  int crowd_count [4];

  function automatic logic [39:0] crowd_line(input int bank);
    int set;
    set = crowd_count[bank] % 16 < 8 ? 24 + crowd_count[bank] % 8 : 56 + crowd_count[bank] % 8;
    crowd_count[bank]++;
    return line_address(bank, set, 32'h2800 + 32'(bank * 1024 + crowd_count[bank]));
  endfunction

  task automatic test_latency();
    int start;
    int worst_probe;
    int worst_insert;
    int latency;
    int core;
    int rejects_before;
    int accepted_index [4][4];
    int rejected_index [4][4];
    int accepted_cycles;
    int rejected_cycles;
    logic [39:0] address;
    logic [8:0] age;
    logic [8:0] ages [$];
    worst_probe = 0;
    worst_insert = 0;

    // Measure one probe from every port to every bank, alone
    for (int bank = 0; bank < 4; bank++) begin
      for (int port = 0; port < 4; port++) begin
        core = (bank + port) % 4;
        address = line_address(bank, 8 + port, 32'h100 + 32'(bank * 4 + port));
        age = take_age(core);
        push_insert(core, address, age, cyc);
        wait_cycles(16);
        accepted_index[core][bank] = newest_insert(address);
        clear_logs();
        push_probe(port, address, 3'd4, cyc);
        wait_cycles(24);
        ages = '{age};
        expect_squashes(core, ages, "lone probe");

        // Measure only a probe that nothing could have held
        if (probe_wait_bound(probe_line_head[address]) != 0) begin
          fail($sformatf("latency: probe port %0d to bank %0d expected uncontended (wait bound 0), seen wait bound %0d",
                         port, bank, probe_wait_bound(probe_line_head[address])));
        end
        latency = squash_log[core][0].cycle - probe_last_accept[port];
        $display("[%0d] latency: probe port %0d to bank %0d, squash on core %0d after %0d cycles", cyc, port, bank, core, latency);
        if (latency > worst_probe) worst_probe = latency;
      end
    end
    $display("FIGURE probe_to_squash_cycles %0d", worst_probe);
    if (worst_probe > PROBE_BOUND) fail($sformatf("probe to squash: expected at most %0d cycles, seen %0d", PROBE_BOUND, worst_probe));

    // Reject one lone insert from every core at a full set of every bank
    for (int bank = 0; bank < 4; bank++) begin
      for (int way = 0; way < WAYS; way++) begin
        push_insert(way % 4, line_address(bank, 34, 32'h1800 + 32'(bank * WAYS + way)), take_age(way % 4), cyc + 2 * way);
      end
      wait_cycles(2 * WAYS + 16);
      for (int lane = 0; lane < 4; lane++) begin
        address = line_address(bank, 34, 32'h1900 + 32'(bank * 4 + lane));
        push_insert(lane, address, take_age(lane), cyc);
        wait_cycles(16);
        rejected_index[lane][bank] = newest_insert(address);
      end
    end

    // Report both outcomes of every core at every bank
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        accepted_cycles = outcome_latency(accepted_index[lane][bank], ACCEPTED);
        rejected_cycles = outcome_latency(rejected_index[lane][bank], REJECTED);
        if (accepted_cycles < 0) fail($sformatf("latency: insert of core %0d to bank %0d expected accepted, seen it open or rejected", lane, bank));
        if (rejected_cycles < 0) fail($sformatf("latency: insert of core %0d to the full set of bank %0d expected rejected, seen it open or accepted", lane, bank));
        $display("[%0d] latency: insert core %0d to bank %0d, accepted after %0d cycles, rejected after %0d cycles", cyc, lane, bank, accepted_cycles, rejected_cycles);
        if (accepted_cycles > worst_insert) worst_insert = accepted_cycles;
        if (rejected_cycles > worst_insert) worst_insert = rejected_cycles;
      end
    end
    if (worst_insert > RESULT_EDGE) fail($sformatf("insert to result: expected at most %0d cycles, seen %0d", RESULT_EDGE, worst_insert));

    // Fill one set of bank 2 with live entries
    for (int way = 0; way < WAYS; way++) begin
      push_insert(way % 4, line_address(2, 33, 32'h2000 + 32'(way)), take_age(way % 4), cyc + way);
    end
    wait_cycles(WAYS + 20);
    clear_logs();
    rejects_before = rejects_seen;

    // Send four inserts to the full set in one cycle
    for (int lane = 0; lane < 4; lane++) push_insert(lane, line_address(2, 33, 32'h2100 + 32'(lane)), take_age(lane), cyc + 1);
    wait_cycles(20);
    if (rejects_seen - rejects_before != 4) fail($sformatf("four inserts to a full set: expected 4 rejects, seen %0d", rejects_seen - rejects_before));

    // Send four inserts to the full set in each of three cycles in a row
    for (int row = 0; row < 3; row++) begin
      for (int lane = 0; lane < 4; lane++) push_insert(lane, line_address(2, 33, 32'h2200 + 32'(row * 4 + lane)), take_age(lane), cyc + 1 + row);
    end
    wait_cycles(24);
    if (rejects_seen - rejects_before != 16) fail($sformatf("inserts to a full set: expected 16 rejects, seen %0d", rejects_seen - rejects_before));

    // Send four inserts to free sets of one bank in one cycle; all four must be taken
    for (int lane = 0; lane < 4; lane++) push_insert(lane, line_address(3, 20 + lane, 32'h2300 + 32'(lane)), take_age(lane), cyc + 1);
    wait_cycles(20);
    if (rejects_seen - rejects_before != 16) fail($sformatf("four inserts to free sets of one bank: expected 0 rejects, seen %0d", rejects_seen - rejects_before - 16));

    // Send four inserts to free sets of one bank in four cycles in a row, so that some time out
    for (int row = 0; row < 4; row++) begin
      for (int lane = 0; lane < 4; lane++) push_insert(lane, line_address(1, 40 + row * 4 + lane, 32'h2400 + 32'(row * 4 + lane)), take_age(lane), cyc + 1 + row);
    end
    wait_cycles(24);
    if (rejects_seen - rejects_before == 16) fail("sixteen inserts to one bank in four cycles: expected at least one timeout reject, seen none");
    $display("[%0d] latency: %0d rejects from contended inserts", cyc, rejects_seen - rejects_before);

    for (int lane = 0; lane < 4; lane++) begin
      foreach (reject_log[lane][k]) begin
        latency = reject_log[lane][k].cycle - reject_log[lane][k].accepted_edge;
        if (latency > worst_insert) worst_insert = latency;
      end
    end
    $display("FIGURE insert_to_result_cycles %0d", worst_insert);

    // Crowd each bank from three cores while the fourth sends lone inserts, which round robin must grant in time
    for (int bank = 0; bank < 4; bank++) begin
      for (int victim = 0; victim < 4; victim++) begin
        clear_logs();
        start = cyc + 2;
        for (int step = 0; step < 6; step++) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (lane != victim) push_insert(lane, crowd_line(bank), take_age(lane), start + step);
          end
        end
        push_insert(victim, crowd_line(bank), take_age(victim), start + 1);
        push_insert(victim, crowd_line(bank), take_age(victim), start + 9);
        wait_cycles(40);
        if (reject_log[victim].size() != 0) fail($sformatf("lone inserts of core %0d to bank %0d crowded by the other cores: expected no reject, seen %0d", victim, bank, reject_log[victim].size()));
      end
    end
    $display("[%0d] latency: lone inserts granted in time at every bank under crowding", cyc);
  endtask

  // Insert then probe to one line

  task automatic test_ordering();
    int core;
    int port;
    int bank;
    int start;
    int rejects_before;
    logic [39:0] address;
    logic [39:0] lines [4];
    logic [8:0] age;
    logic [8:0] lane_ages [4];
    logic [8:0] ages [$];
    logic [2:0] source;

    // Run each offset alone at every bank
    for (int offset = 0; offset <= 4; offset++) begin
      for (int lane = 0; lane < 4; lane++) begin
        core = lane;
        port = (lane + 1) % 4;
        bank = (lane + offset) % 4;
        address = line_address(bank, 16 + offset, 32'h3000 + 32'(offset * 16 + lane));
        age = take_age(core);
        source = lane % 2 == 1 ? 3'd5 : 3'((core + 1) % 4);
        clear_logs();
        start = cyc + 1;
        push_insert(core, address, age, start);
        push_probe(port, address, source, start + offset);
        wait_cycles(offset + 24);
        if (probe_last_accept[port] - insert_last_accept[core] != offset) begin
          fail($sformatf("ordering offset %0d: expected the probe taken %0d cycles after the insert, seen %0d", offset, offset, probe_last_accept[port] - insert_last_accept[core]));
        end
        if (offset > 0) begin
          ages = '{age};
          expect_squashes(core, ages, $sformatf("insert then probe %0d cycles later", offset));
        end else begin
          if (squash_log[core].size() > 0) $display("[%0d] ordering: same-cycle probe on bank %0d saw the insert", cyc, bank);
          else $display("[%0d] ordering: same-cycle probe on bank %0d did not see the insert", cyc, bank);
        end

        // A store of the owning core does not squash its own load, and leaves it in place
        clear_logs();
        push_probe(port, address, 3'(core), cyc);
        wait_cycles(20);
        ages = {};
        expect_squashes(core, ages, "probe from the owning core");
        push_probe(port, address, 3'd4, cyc);
        wait_cycles(20);
        ages = '{age};
        expect_squashes(core, ages, "snoop after a probe from the owning core");

        // Neither does a store of the owning core to another line of the set
        clear_logs();
        push_probe(port, line_address(bank, 16 + offset, 32'h3800 + 32'(lane)), 3'(core), cyc);
        wait_cycles(20);
        push_probe(port, address, 3'd4, cyc);
        wait_cycles(20);
        expect_squashes(core, ages, "snoop after a probe from the owning core to another line of the set");
      end
    end
    $display("[%0d] ordering: offsets 0 to 4 alone done", cyc);

    // Repeat under contention: four inserts and four probes to one bank
    for (int offset = 0; offset <= 4; offset++) begin
      clear_logs();
      rejects_before = rejects_seen;
      start = cyc + 2;
      for (int lane = 0; lane < 4; lane++) begin
        lines[lane] = line_address(1, 30 + offset * 2 + lane % 2, 32'h3400 + 32'(offset * 16 + lane));
        lane_ages[lane] = take_age(lane);
        push_insert(lane, lines[lane], lane_ages[lane], start);
      end
      for (int lane = 0; lane < 4; lane++) begin
        push_probe(lane, lines[(lane + 1) % 4], 3'd4, start + offset);
        push_probe(lane, line_address(1, 30 + offset * 2 + lane % 2, 32'h3f00 + 32'(lane)), 3'd6, start + offset);
      end
      wait_cycles(offset + 40);
      if (rejects_seen != rejects_before) fail($sformatf("four inserts to one bank in one cycle: expected 0 rejects, seen %0d", rejects_seen - rejects_before));
      for (int lane = 0; lane < 4; lane++) begin
        if (offset > 0) begin
          ages = '{lane_ages[lane]};
          expect_squashes(lane, ages, $sformatf("contended insert then probe %0d cycles later", offset));
        end
      end
      $display("[%0d] ordering: offset %0d under contention done", cyc, offset);
    end
  endtask

  // Full sets, timeouts and reject back-pressure

  task automatic test_full();
    int full_count [4];
    int timeout_count [4];
    int full_before [4];
    int timeout_before [4];
    int rejects_before;
    int taken;
    int ready_fell;
    int inserts_before;
    int met_before;
    int set;
    int start;
    logic [39:0] address;
    logic [39:0] retired_lines [6];
    logic [39:0] keep_lines [2];
    logic [39:0] new_lines [3];
    logic [8:0] ages [$];

    // Fill a set with seven entries, then one more fits and the ninth is rejected
    for (int way = 0; way < WAYS - 1; way++) push_insert(way % 4, line_address(1, 5, 32'h4000 + 32'(way)), take_age(way % 4), cyc + 2 * way);
    wait_cycles(2 * WAYS + 16);
    rejects_before = rejects_seen;
    push_insert(3, line_address(1, 5, 32'h4010), take_age(3), cyc);
    wait_cycles(16);
    if (rejects_seen != rejects_before) fail("insert into the last free way: expected no reject, seen a reject");
    push_insert(0, line_address(1, 5, 32'h4011), take_age(0), cyc);
    wait_cycles(16);
    if (rejects_seen != rejects_before + 1) fail($sformatf("insert into a full set: expected 1 reject, seen %0d", rejects_seen - rejects_before));
    read_reject_counters(full_count, timeout_count);
    if (full_count[0] != 1 || full_count[1] != 0 || full_count[2] != 0 || full_count[3] != 0) fail($sformatf("FULL_REJECT cores 0 to 3: expected 1 0 0 0, seen %0d %0d %0d %0d", full_count[0], full_count[1], full_count[2], full_count[3]));
    if (timeout_count[0] + timeout_count[1] + timeout_count[2] + timeout_count[3] != 0) fail($sformatf("TIMEOUT_REJECT without contention: expected 0, seen %0d", timeout_count[0] + timeout_count[1] + timeout_count[2] + timeout_count[3]));
    $display("[%0d] full: full-set reject and counters done", cyc);

    // Crowd one bank with free sets so that inserts time out
    rejects_before = rejects_seen;
    for (int row = 0; row < 4; row++) begin
      for (int lane = 0; lane < 4; lane++) push_insert(lane, line_address(3, row * 4 + lane, 32'h4100 + 32'(row * 4 + lane)), take_age(lane), cyc + 1 + row);
    end
    wait_cycles(30);
    full_before = full_count;
    read_reject_counters(full_count, timeout_count);
    for (int core = 0; core < 4; core++) begin
      if (full_count[core] != full_before[core]) fail($sformatf("FULL_REJECT core %0d on timeouts: expected %0d, seen %0d", core, full_before[core], full_count[core]));
    end
    if (timeout_count[0] + timeout_count[1] + timeout_count[2] + timeout_count[3] != rejects_seen - rejects_before) begin
      fail($sformatf("TIMEOUT_REJECT sum: expected %0d as rejects seen, seen %0d", rejects_seen - rejects_before, timeout_count[0] + timeout_count[1] + timeout_count[2] + timeout_count[3]));
    end
    if (rejects_seen == rejects_before) fail("crowded bank: expected at least one timeout reject, seen none");
    $display("[%0d] full: %0d timeouts", cyc, rejects_seen - rejects_before);

    // Make a full-set reject and a timeout reject of core 0 meet: core 0 sends one insert to the
    // full set among three to a crowded bank, and only an insert behind another of its own core can time out
    rejects_before = rejects_seen;
    for (int offset = 0; offset <= 3; offset++) begin
      for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
        for (int row = 0; row < 4; row++) begin
          if (row == offset) address = line_address(1, 5, 32'h4200 + 32'(offset * 2 + repeat_index));
          else address = line_address(0, 40 + offset * 4 + row, 32'h4400 + 32'(offset * 8 + repeat_index * 4 + row));
          push_insert(0, address, take_age(0), cyc + 2 + row);
          for (int lane = 1; lane < 4; lane++) begin
            push_insert(lane, line_address(0, 10 + row * 4 + lane, 32'h4300 + 32'(offset * 64 + repeat_index * 16 + row * 4 + lane)), take_age(lane), cyc + 2 + row);
          end
        end
        wait_cycles(30);
      end
    end
    full_before = full_count;
    timeout_before = timeout_count;
    read_reject_counters(full_count, timeout_count);
    if (full_count[0] - full_before[0] != 8) fail($sformatf("core 0 full-set rejects: expected 8, seen %0d", full_count[0] - full_before[0]));
    taken = 0;
    for (int core = 0; core < 4; core++) taken += full_count[core] - full_before[core] + timeout_count[core] - timeout_before[core];
    if (taken != rejects_seen - rejects_before) fail($sformatf("reject counters: expected to move by %0d as rejects seen, seen %0d", rejects_seen - rejects_before, taken));
    if (timeout_count[0] == timeout_before[0]) fail($sformatf("core 0 timeouts beside its full-set rejects: expected at least 1, seen %0d", timeout_count[0] - timeout_before[0]));
    $display("[%0d] full: full-set and timeout rejects of core 0 met, %0d timeouts of core 0", cyc, timeout_count[0] - timeout_before[0]);

    // Hold reject_ready low while core 2 keeps inserting into the full set
    rejects_before = rejects_seen;
    inserts_before = inserts_accepted;
    reject_ready_mode[2] = 1;
    ready_fell = 0;
    for (int step = 0; step < 120; step++) begin
      if (insert_queue[2].size() == 0) push_insert(2, line_address(1, 5, 32'h4500 + 32'(step)), take_age(2), cyc);
      @(posedge clk);
      if (insert_ready[2] === 1'b0) ready_fell++;
    end
    if (ready_fell == 0) fail("insert_ready of core 2 with its rejects held: expected it to fall, seen it high for 120 cycles");
    $display("[%0d] full: %0d inserts taken while reject_ready was low, insert_ready low for %0d cycles", cyc, inserts_accepted - inserts_before, ready_fell);
    reject_ready_mode[2] = 0;
    settle();
    if (rejects_seen - rejects_before != inserts_accepted - inserts_before) fail($sformatf("inserts into a full set: expected %0d rejects, seen %0d", inserts_accepted - inserts_before, rejects_seen - rejects_before));

    // Mix accepted and rejected inserts under random reject back-pressure
    reject_ready_mode[3] = 2;
    ready_percent = 40;
    for (int step = 0; step < 150; step++) begin
      if (insert_queue[3].size() == 0) begin
        if (chance(50)) address = line_address(1, 5, 32'h4600 + 32'(step));
        else address = line_address(pick(4), 48 + pick(8), 32'h4700 + 32'(step));
        push_insert(3, address, take_age(3), cyc);
      end
      @(posedge clk);
    end
    reject_ready_mode[3] = 0;
    settle();

    // Bring the pointer of core 3 to the start of a quarter, so that its entries retire within one quarter
    ring_write(REG_CONTROL, 16'h0000);
    next_age[3] = 9'd256;
    while (retire_target[3] != 9'd256) begin
      retire_advance(3, age_distance(9'd256, retire_target[3]) < 4 ? age_distance(9'd256, retire_target[3]) : 4);
      @(posedge clk);
    end
    wait_cycles(10);

    // Churn full sets: two probe reads clear retired ways while inserts take them, so that the
    // second clear must spare a way written after its read
    met_before = obligations_met;
    for (int offset = -2; offset <= 5; offset++) begin
      set = 28 + offset;
      for (int k = 0; k < 6; k++) begin
        retired_lines[k] = line_address(2, set, 32'hb000 + 32'((offset + 2) * 16 + k));
        push_insert(3, retired_lines[k], take_age(3), cyc + k);
      end
      for (int core = 0; core < 2; core++) begin
        keep_lines[core] = line_address(2, set, 32'hb100 + 32'((offset + 2) * 4 + core));
        push_insert(core, keep_lines[core], take_age(core), cyc + 6 + core);
      end
      wait_cycles(24);
      while (retire_target[3] != next_age[3]) begin
        retire_advance(3, 1);
        @(posedge clk);
      end
      wait_cycles(8);
      rejects_before = rejects_seen;
      start = cyc + 4;
      push_probe(0, retired_lines[0], 3'd4, start);
      push_probe(1, retired_lines[1], 3'd5, start + 1);
      for (int k = 0; k < 3; k++) begin
        new_lines[k] = line_address(2, set, 32'hb200 + 32'((offset + 2) * 4 + k));
        push_insert(2, new_lines[k], take_age(2), start + offset + k);
      end
      wait_cycles(30);

      // Every live entry of the set is still found
      push_probe(1, keep_lines[0], 3'd4, cyc);
      push_probe(2, keep_lines[1], 3'd4, cyc + 1);
      for (int k = 0; k < 3; k++) push_probe(3, new_lines[k], 3'd4, cyc + 2 + 3 * k);
      wait_cycles(40);
      $display("[%0d] full: churn with inserts from %0d cycles after the probe, %0d of 3 rejected", cyc, offset, rejects_seen - rejects_before);
    end
    if (obligations_met - met_before < 16) fail($sformatf("set churn: expected at least 16 required reports, seen %0d", obligations_met - met_before));
    ring_write(REG_CONTROL, 16'h0001);
    settle();
  endtask

  // Quarter sweep over every way of every bank

  logic [39:0] sweep_lines [4][SETS][WAYS];
  int sweep_serial;

  // Give each way a core, so that sets one index bit apart and neighbouring ways hold different cores.
  // Each turn of the sweep shifts the cores, so that every way holds every core once.
  function automatic int sweep_core(input int bank, input int set, input int way, input int turn);
    return (bank + way + set + (set >> 2) + (set >> 4) + turn) % 4;
  endfunction

  function automatic logic [39:0] sweep_line(input int bank, input int set);
    sweep_serial++;
    return line_address(bank, set, 32'h5e000000 + 32'(sweep_serial));
  endfunction

  // Move a pointer forward in steps the interface allows
  task automatic move_pointer(input int core, input logic [8:0] target);
    int step;
    while (retire_target[core] != target) begin
      step = age_distance(target, retire_target[core]);
      if (step > 100) step = 100;
      retire_target[core] = 9'(retire_target[core] + 9'(step));
      @(posedge clk);
    end
  endtask

  // Probe one line of every set in every bank, four banks in each cycle
  task automatic sweep_probe_pass(input string what);
    int met_before;
    int bank;
    met_before = obligations_met;
    clear_logs();
    for (int set = 0; set < SETS; set++) begin
      for (int port = 0; port < 4; port++) begin
        bank = (port + set) % 4;
        push_probe(port, sweep_lines[bank][set][set % WAYS], 3'd4, cyc + 1 + set);
      end
    end
    settle();
    if (obligations_met - met_before < SETS * 4) fail($sformatf("%s: expected %0d required reports met, seen %0d", what, SETS * 4, obligations_met - met_before));
    for (int index = 0; index < 4; index++) begin
      expect_register(7'(REG_CORRECTED + index), 16'd0, $sformatf("%s, bank %0d", what, index));
      expect_register(7'(REG_UNCORRECTABLE + index), 16'd0, $sformatf("%s, bank %0d", what, index));
    end
    $display("[%0d] sweep: %s found every probed entry, error counters 0", cyc, what);
  endtask

  // Fill every way of every bank with the cores of one turn, each core inserting one entry per cycle into a different bank
  task automatic sweep_fill(input int turn, input int base [4], inout int issued [4]);
    int core;
    int start;
    int rejects_before;
    logic [39:0] address;
    rejects_before = rejects_seen;
    start = cyc + 1;
    for (int step = 0; step < SETS * WAYS; step++) begin
      for (int bank = 0; bank < 4; bank++) begin
        core = sweep_core(bank, step / WAYS, step % WAYS, turn);
        address = sweep_line(bank, step / WAYS);
        sweep_lines[bank][step / WAYS][step % WAYS] = address;
        push_insert(core, address, 9'(base[core] + issued[core] % 128), start + step);
        issued[core]++;
      end
    end
    settle();
    if (rejects_seen != rejects_before) fail($sformatf("sweep fill %0d of %0d ways: expected no reject, seen %0d", turn, SETS * WAYS * 4, rejects_seen - rejects_before));

    // Send one more insert into every full set, to be rejected
    rejects_before = rejects_seen;
    start = cyc + 1;
    for (int set = 0; set < SETS; set++) begin
      for (int bank = 0; bank < 4; bank++) begin
        core = (bank + set) % 4;
        push_insert(core, sweep_line(bank, set), 9'(base[core] + issued[core] % 128), start + set);
        issued[core]++;
      end
    end
    settle();
    if (rejects_seen - rejects_before != SETS * 4) fail($sformatf("inserts into full sets: expected %0d rejects, seen %0d", SETS * 4, rejects_seen - rejects_before));
    $display("[%0d] sweep: turn %0d filled %0d ways, every further insert rejected", cyc, turn, SETS * WAYS * 4);
  endtask

  task automatic sweep_quarters();
    int start;
    int rejects_before;
    int issued [4];
    int base [4];
    int count;
    logic [39:0] address;

    // Stop the scrubber, so that only quarter crossings free ways
    ring_write(REG_CONTROL, 16'h0000);
    for (int lane = 0; lane < 4; lane++) begin
      base[lane] = int'(retire_target[lane]);
      issued[lane] = 0;
    end

    for (int turn = 0; turn < 4; turn++) begin
      sweep_fill(turn, base, issued);
      if (turn == 0) sweep_probe_pass("probes after the fill");

      // Move one core at a time into its next quarter, then refill exactly its ways and one more
      for (int mover = 0; mover < 4; mover++) begin
        base[mover] += 128;
        move_pointer(mover, 9'(base[mover]));
        wait_cycles(4);
        issued[mover] = 0;
        rejects_before = rejects_seen;
        start = cyc + 1;
        count = 0;
        for (int set = 0; set < SETS; set++) begin
          for (int bank = 0; bank < 4; bank++) begin
            for (int way = 0; way < WAYS; way++) begin
              if (sweep_core(bank, set, way, turn) == mover) begin
                address = sweep_line(bank, set);
                sweep_lines[bank][set][way] = address;
                push_insert(mover, address, 9'(base[mover] + issued[mover] % 128), start + count);
                issued[mover]++;
                count++;
              end
            end
            push_insert(mover, sweep_line(bank, set), 9'(base[mover] + issued[mover] % 128), start + count);
            issued[mover]++;
            count++;
          end
        end
        settle();
        if (rejects_seen - rejects_before != SETS * 4) begin
          fail($sformatf("refill after core %0d entered quarter %0d: expected %0d rejects, seen %0d", mover, base[mover] / 128 % 4, SETS * 4, rejects_seen - rejects_before));
        end
        $display("[%0d] sweep: core %0d entered quarter %0d, its %0d ways were free and no other", cyc, mover, base[mover] / 128 % 4, SETS * 4 * 2);
      end
      sweep_probe_pass($sformatf("probes after the refills of turn %0d", turn));

      // Empty every set; the next fill finds any way left behind
      for (int lane = 0; lane < 4; lane++) begin
        base[lane] += 128;
        move_pointer(lane, 9'(base[lane]));
        issued[lane] = 0;
      end
      wait_cycles(8);
    end

    // Fill once more to find the ways that the last turn left behind, then empty every set for the rest of the run
    sweep_fill(0, base, issued);
    for (int lane = 0; lane < 4; lane++) begin
      move_pointer(lane, 9'(base[lane] + 128));
      next_age[lane] = retire_target[lane];
    end
    wait_cycles(8);
  endtask

  // Cross into the next quarter while a probe of retired entries is in flight, then move far on
  task automatic crossing_read(input int core, input int quarter, input int stage, input int set);
    logic [39:0] lines [4];
    logic [8:0] base;
    logic [8:0] ages [$];
    retire_change_t change;
    int start;
    string stage_names [3];
    stage_names = '{"B0", "stage 2", "stage 3"};
    base = 9'(quarter * 128);
    move_pointer(core, base);
    next_age[core] = base;

    // Put a whole set of one line in each bank, all of this core
    for (int bank = 0; bank < 4; bank++) lines[bank] = sweep_line(bank, set);
    for (int k = 0; k < 4 * WAYS; k++) push_insert(core, lines[k % 4], take_age(core), cyc + 1 + k);
    settle();

    // Retire them inside the quarter
    move_pointer(core, 9'(base + 100));
    wait_cycles(6);
    clear_logs();

    // Take the probes at edge E; the pointer sampled at E + stage is the first in the next quarter
    start = cyc + 2;
    for (int port = 0; port < 4; port++) push_probe(port, lines[port], 3'd4, start);
    change.core = core;
    change.cycle = start + stage;
    change.age = 9'(base + 200);
    retire_schedule.push_back(change);
    change.cycle = start + stage + 1;
    change.age = 9'(base + 300);
    retire_schedule.push_back(change);
    wait_cycles(30);
    for (int port = 0; port < 4; port++) begin
      if (probe_last_accept[port] != start + 1) fail($sformatf("probe of retired entries on port %0d: expected taken at edge %0d, seen at edge %0d", port, start + 1, probe_last_accept[port]));
    end
    ages = {};
    expect_squashes(core, ages, $sformatf("retired entries of core %0d at %s when the quarter changed", core, stage_names[stage]));
    $display("[%0d] wrap: retired entries of core %0d in quarter %0d at %s when the quarter changed, not reported", cyc, core, quarter, stage_names[stage]);
  endtask

  // Age wrap at full probe load

  task automatic test_wrap();
    logic [39:0] address;
    logic [8:0] age;
    logic [8:0] ages [$];
    int start_count [4];
    int length;
    int rejects_before;

    sweep_quarters();

    // Read retired entries at B0, stage 2 and stage 3 as their quarter is left, in every way of every bank.
    // The scrubber stays off until then, because its reads would clear the retired ways first.
    for (int stage = 0; stage < 3; stage++) begin
      crossing_read(3, 0, stage, 40 + 2 * stage);
      crossing_read(0, 3, stage, 41 + 2 * stage);
    end
    ring_write(REG_CONTROL, 16'h0001);
    for (int core = 0; core < 4; core++) next_age[core] = retire_target[core];
    rejects_before = rejects_seen;

    // Move the pointers of cores 1 to 3 into a new quarter; the entry of core 0 must stay
    address = line_address(1, 44, 32'h6000);
    age = take_age(0);
    push_insert(0, address, age, cyc);
    wait_cycles(16);
    for (int step = 0; step < 140; step++) begin
      for (int core = 1; core < 4; core++) begin
        retire_advance(core, 1);
        if (age_distance(next_age[core], retire_target[core]) >= 256) next_age[core] = retire_target[core];
      end
      @(posedge clk);
    end
    clear_logs();
    push_probe(0, address, 3'd4, cyc);
    wait_cycles(24);
    ages = '{age};
    expect_squashes(0, ages, "entry of core 0 after the other cores entered a new quarter");
    $display("[%0d] wrap: quarter change of cores 1 to 3 kept the entry of core 0", cyc);

    length = 1400;
    hot_period = 32;
    for (int core = 0; core < 4; core++) start_count[core] = retire_count[core];
    $display("[%0d] wrap: %0d cycles at full probe load with pointers moving every cycle", cyc, length);
    for (int step = 0; step < length; step++) begin
      spread_traffic_cycle(cyc, 20, 40, 40);
      @(posedge clk);
      if (step % 350 == 349) $display("[%0d] wrap: %0d probes, %0d squashes, %0d rejects", cyc, probes_accepted, squashes_seen, rejects_seen);
    end
    hot_period = 0;
    settle();

    // Count the retirements of each core across the wrap
    for (int core = 0; core < 4; core++) begin
      $display("wrap: core %0d retired %0d ages, pointer now %0d", core, retire_count[core] - start_count[core], retire_target[core]);
      if (retire_count[core] - start_count[core] <= 1024) fail($sformatf("core %0d retirements: expected more than 1024, seen %0d", core, retire_count[core] - start_count[core]));
    end
    if (rejects_seen != rejects_before) fail($sformatf("rejects below capacity: expected 0, seen %0d", rejects_seen - rejects_before));
    if (obligations_met < 50) fail($sformatf("wrap: expected at least 50 required reports, seen %0d", obligations_met));
  endtask

  // Error correction through the injection registers

  task automatic inject(input int bank, input int bit_a, input int bit_b, input bit double_error);
    logic [15:0] control;
    ring_write(REG_INJECT_BITS, {2'b00, 6'(bit_b), 2'b00, 6'(bit_a)});
    control = {10'h000, 2'(bank), 2'b00, double_error, 1'b1};
    ring_write(REG_INJECT_CONTROL, control);
    expect_register(REG_INJECT_CONTROL, control, "injection armed");
  endtask

  // Single-bit errors at every code bit in every way, each with an unused B, and double-bit errors with B at every code bit
  task automatic ecc_sweep();
    int bank;
    int partner;
    int core;
    int index;
    int met_before;
    int single_count [4];
    int double_count [4];
    int corrected_before [4];
    int uncorrectable_before [4];
    logic [15:0] value;
    logic [39:0] single_lines [WAYS];
    logic [39:0] double_line;
    logic [8:0] ages [$];
    for (int lane = 0; lane < 4; lane++) begin
      ring_read(7'(REG_CORRECTED + lane), value);
      corrected_before[lane] = int'(value);
      ring_read(7'(REG_UNCORRECTABLE + lane), value);
      uncorrectable_before[lane] = int'(value);
      single_count[lane] = 0;
      double_count[lane] = 0;
    end
    met_before = obligations_met;

    for (int position = 0; position < CODE_BITS; position++) begin
      bank = (position + (position >> 2) + (position >> 4)) % 4;
      partner = position ^ (1 << ((position / 8) % 3));

      // Fill an empty set with eight entries, each written with a single-bit error at A while B is set
      ring_write(REG_INJECT_BITS, {2'b00, 6'(partner), 2'b00, 6'(position)});
      for (int way = 0; way < WAYS; way++) begin
        ring_write(REG_INJECT_CONTROL, {10'h000, 2'(bank), 4'b0001});
        core = (position + way) % 4;
        single_lines[way] = line_address(bank, 32 + position / 4, 32'h7a000000 + 32'(position * WAYS + way));
        push_insert(core, single_lines[way], take_age(core), cyc);
      end

      // Then a double-bit error at A and B in another set
      ring_write(REG_INJECT_CONTROL, {10'h000, 2'(bank), 4'b0011});
      core = (position + 1) % 4;
      double_line = line_address(bank, 30, 32'h7b000000 + 32'(position));
      push_insert(core, double_line, take_age(core), cyc);
      wait_cycles(6);
      index = newest_insert(double_line);
      inserts[index % RECORDS].corrupt = 1;

      // Every entry is found with its own age after correction
      for (int way = 0; way < WAYS; way++) push_probe(position % 4, single_lines[way], 3'd4, cyc + way);
      single_count[bank] += WAYS;
      wait_cycles(WAYS + 20);

      // The double-bit error squashes every core at its pointer
      clear_logs();
      pointer_squash_until = cyc + 60;
      push_probe((position + 1) % 4, double_line, 3'd4, cyc);
      wait_cycles(24);
      pointer_squash_until = -1;
      for (int lane = 0; lane < 4; lane++) begin
        ages = '{retire_target[lane]};
        expect_squashes(lane, ages, $sformatf("double-bit error at code bits %0d and %0d in bank %0d", position, partner, bank));
      end
      double_count[bank]++;
      if (position % 10 == 9) $display("[%0d] ecc: code bits 0 to %0d swept", cyc, position);
    end
    if (obligations_met - met_before < CODE_BITS * WAYS) fail($sformatf("entries with single-bit errors: expected %0d required reports met, seen %0d", CODE_BITS * WAYS, obligations_met - met_before));

    // Every read of a set with an error counts once
    for (int lane = 0; lane < 4; lane++) begin
      expect_register(7'(REG_CORRECTED + lane), 16'(corrected_before[lane] + single_count[lane]), $sformatf("corrected count of bank %0d after the sweep", lane));
      expect_register(7'(REG_UNCORRECTABLE + lane), 16'(uncorrectable_before[lane] + double_count[lane]), $sformatf("uncorrectable count of bank %0d after the sweep", lane));
    end
  endtask

  // Double-bit errors with B at every index, 0 to 63, in every bank. A differs from B and from
  // every neighbour of B in at least two bits, so that a flip at a neighbour of B shows as a miscorrection.
  task automatic ecc_bit_b_sweep();
    int bit_a;
    int core;
    int index;
    int expected_single [4];
    int expected_double [4];
    int corrected_before [4];
    int uncorrectable_before [4];
    logic [15:0] value;
    logic [39:0] address;
    for (int bank = 0; bank < 4; bank++) begin
      ring_read(7'(REG_CORRECTED + bank), value);
      corrected_before[bank] = int'(value);
      ring_read(7'(REG_UNCORRECTABLE + bank), value);
      uncorrectable_before[bank] = int'(value);
      expected_single[bank] = 0;
      expected_double[bank] = 0;
    end

    // An index past the code word flips nothing, so A alone is corrected
    pointer_squash_until = cyc + 100000;
    for (int bit_b = 0; bit_b < 64; bit_b++) begin
      bit_a = $countones(6'(bit_b) ^ 6'd3) >= 2 ? 3 : 12;
      ring_write(REG_INJECT_BITS, {2'b00, 6'(bit_b), 2'b00, 6'(bit_a)});
      for (int bank = 0; bank < 4; bank++) begin
        ring_write(REG_INJECT_CONTROL, {10'h000, 2'(bank), 4'b0011});
        core = (bit_b + bank) % 4;
        address = line_address(bank, 52 + bit_b % 12, 32'h7c000000 + 32'(bit_b * 4 + bank));
        push_insert(core, address, take_age(core), cyc);
        wait_cycles(10);
        if (bit_b < CODE_BITS) begin
          index = newest_insert(address);
          inserts[index % RECORDS].corrupt = 1;
          expected_double[bank]++;
        end else begin
          expected_single[bank]++;
        end
        push_probe(bit_b % 4, address, 3'd4, cyc);
      end
    end
    settle();
    pointer_squash_until = -1;
    for (int bank = 0; bank < 4; bank++) begin
      expect_register(7'(REG_CORRECTED + bank), 16'(corrected_before[bank] + expected_single[bank]), $sformatf("corrected count of bank %0d after the sweep of bit B", bank));
      expect_register(7'(REG_UNCORRECTABLE + bank), 16'(uncorrectable_before[bank] + expected_double[bank]), $sformatf("uncorrectable count of bank %0d after the sweep of bit B", bank));
    end
    $display("[%0d] ecc: bit B swept over 0 to 63 in every bank", cyc);
  endtask

  task automatic test_ecc();
    int single_bits [4];
    int double_a [4];
    int double_b [4];
    int index;
    int rejects_before;
    logic [39:0] address;
    logic [8:0] age;
    logic [8:0] ages [$];
    logic [15:0] value;
    int waited;
    int count_before;
    bit all_seen;
    single_bits = '{17, 3, 0, 49};
    double_a = '{17, 3, 0, 32};
    double_b = '{49, 5, 1, 40};

    // Check the fixed registers and the map
    ring_read_expect(REG_VERSION, VERSION_VALUE, 7'h0);
    ring_read_expect(7'h05, 16'h0000, 7'h2);
    ring_read_expect(7'h7f, 16'h0000, 7'h2);
    ring_write(REG_VERSION, 16'h1234);
    ring_read_expect(REG_VERSION, VERSION_VALUE, 7'h0);
    ring_read_expect(REG_CONTROL, 16'h0001, 7'h0);
    ring_read_expect(REG_INJECT_BITS, 16'h0000, 7'h0);

    // Set the bank and the double-bit flag without arming
    ring_write(REG_INJECT_CONTROL, 16'h0032);
    expect_register(REG_INJECT_CONTROL, 16'h0032, "bank and double-bit flag written without an arm");

    // Stop the scrubber so that every count is exact
    ring_write(REG_CONTROL, 16'h0000);
    expect_register(REG_CONTROL, 16'h0000, "scrubber off");

    for (int bank = 0; bank < 4; bank++) begin

      // Fill a set, so that a rejected insert can be seen to leave the injection armed
      for (int way = 0; way < WAYS; way++) push_insert(way % 4, line_address(bank, 20, 32'h7400 + 32'(way)), take_age(way % 4), cyc + way);
      wait_cycles(WAYS + 16);

      // Single-bit error: corrected, counted at every read
      inject(bank, single_bits[bank], 0, 0);
      rejects_before = rejects_seen;
      push_insert(2, line_address(bank, 20, 32'h7410), take_age(2), cyc);
      wait_cycles(16);
      if (rejects_seen != rejects_before + 1) fail($sformatf("insert into a full set: expected 1 reject, seen %0d", rejects_seen - rejects_before));
      expect_register(REG_INJECT_CONTROL, {10'h000, 2'(bank), 4'b0001}, "injection still armed after a rejected insert");
      address = line_address(bank, 7, 32'h7000 + 32'(bank));
      age = take_age(0);
      push_insert(0, address, age, cyc);
      wait_cycles(30);
      expect_register(REG_INJECT_CONTROL, {7'h00, 1'b1, 2'b00, 2'(bank), 4'b0000}, "single injection fired");
      clear_logs();
      push_probe(1, address, 3'd4, cyc);
      wait_cycles(30);
      ages = '{age};
      expect_squashes(0, ages, $sformatf("probe of a corrected entry in bank %0d", bank));
      expect_register(7'(REG_CORRECTED + bank), 16'd1, "corrected count after one read");
      push_probe(2, address, 3'd1, cyc);
      wait_cycles(30);
      expect_register(7'(REG_CORRECTED + bank), 16'd2, "corrected count after two reads");
      expect_register(7'(REG_UNCORRECTABLE + bank), 16'd0, "no uncorrectable error");
      $display("[%0d] ecc: bank %0d single-bit error at code bit %0d corrected", cyc, bank, single_bits[bank]);

      // Double-bit error: counted, way cleared, squash to every core at its pointer
      inject(bank, double_a[bank], double_b[bank], 1);
      address = line_address(bank, 9, 32'h7100 + 32'(bank));
      age = take_age(1);
      push_insert(1, address, age, cyc);
      wait_cycles(30);
      index = newest_insert(address);
      inserts[index % RECORDS].corrupt = 1;
      expect_register(REG_INJECT_CONTROL, {7'h00, 1'b1, 2'b00, 2'(bank), 4'b0010}, "double injection fired");
      clear_logs();
      pointer_squash_until = cyc + 60;
      push_probe(2, address, 3'd4, cyc);
      wait_cycles(40);
      pointer_squash_until = -1;
      for (int core = 0; core < 4; core++) begin
        ages = '{retire_target[core]};
        expect_squashes(core, ages, $sformatf("probe of an uncorrectable entry in bank %0d", bank));
      end
      expect_register(7'(REG_UNCORRECTABLE + bank), 16'd1, "uncorrectable count");

      // The way is cleared, so a second probe finds nothing
      clear_logs();
      push_probe(3, address, 3'd4, cyc);
      wait_cycles(30);
      ages = {};
      for (int core = 0; core < 4; core++) expect_squashes(core, ages, "probe after the uncorrectable entry was cleared");
      expect_register(7'(REG_UNCORRECTABLE + bank), 16'd1, "uncorrectable count after the way was cleared");
      $display("[%0d] ecc: bank %0d double-bit error at code bits %0d and %0d reported", cyc, bank, double_a[bank], double_b[bank]);
    end

    ecc_sweep();
    ecc_bit_b_sweep();

    // The scrubber finds a double-bit error without a probe
    ring_write(REG_CONTROL, 16'h0001);
    ring_read(7'(REG_UNCORRECTABLE + 1), value);
    count_before = int'(value);
    inject(1, 20, 45, 1);
    address = line_address(1, 50, 32'h7200);
    clear_logs();
    pointer_squash_until = cyc + 100000;
    push_insert(3, address, take_age(3), cyc);
    wait_cycles(20);
    index = newest_insert(address);
    inserts[index % RECORDS].corrupt = 1;
    waited = 0;
    all_seen = 0;
    while (!all_seen) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) fail("scrubber read of an uncorrectable entry: expected a squash on every core within 2000 cycles, seen fewer");
      all_seen = squash_log[0].size() > 0 && squash_log[1].size() > 0 && squash_log[2].size() > 0 && squash_log[3].size() > 0;
    end
    wait_cycles(20);
    pointer_squash_until = -1;
    for (int core = 0; core < 4; core++) begin
      ages = '{retire_target[core]};
      expect_squashes(core, ages, "scrubber read of an uncorrectable entry");
    end
    expect_register(7'(REG_UNCORRECTABLE + 1), 16'(count_before + 1), "uncorrectable count after the scrubber read");
    $display("[%0d] ecc: scrubber reported the double-bit error after %0d cycles", cyc, waited);

    // The scrubber counts a single-bit error at every pass over its set
    ring_read(7'(REG_CORRECTED + 3), value);
    count_before = int'(value);
    inject(3, 30, 0, 0);
    push_insert(2, line_address(3, 51, 32'h7300), take_age(2), cyc);
    wait_cycles(400);
    ring_read(7'(REG_CORRECTED + 3), value);
    if (int'(value) < count_before + 1) fail($sformatf("scrubber passes over a single-bit error in bank 3: expected at least 1 corrected count, seen %0d", int'(value) - count_before));
    $display("[%0d] ecc: scrubber counted the single-bit error %0d times", cyc, int'(value) - count_before);
  endtask

  // Squash back-pressure and merging

  task automatic squash_scenario(input int core, input int held_probe, input int later_first, input int later_second,
                                 input logic [8:0] expected [$], input logic [39:0] lines [3], input string what);
    clear_logs();
    squash_ready_mode[core] = 1;
    push_probe(0, lines[held_probe], 3'd4, cyc);
    wait_cycles(20);
    push_probe(1, lines[later_first], 3'd4, cyc);
    wait_cycles(3);
    push_probe(2, lines[later_second], 3'd5, cyc);
    wait_cycles(30);
    squash_ready_mode[core] = 0;
    wait_cycles(30);
    expect_squashes(core, expected, what);
    $display("[%0d] squash: core %0d %s gave%s", cyc, core, what, log_text(core));
  endtask

  // Hold, merge and cover the squashes of one core, with a neighbour on one line
  task automatic squash_core(input int core);
    int other;
    logic [39:0] lines [3];
    logic [8:0] core_ages [3];
    logic [8:0] other_age;
    logic [8:0] older_age;
    logic [8:0] held_age;
    logic [8:0] younger_age;
    logic [39:0] older_line;
    logic [39:0] held_line;
    logic [39:0] younger_line;
    retire_change_t change;
    int start;
    logic [8:0] ages [$];
    other = (core + 1) % 4;

    // Give the core three entries, oldest first, and its neighbour one entry on the middle line
    for (int k = 0; k < 3; k++) begin
      lines[k] = line_address(k, 12, 32'h8000 + 32'(core * 16 + k));
      core_ages[k] = take_age(core);
      push_insert(core, lines[k], core_ages[k], cyc + k);
    end
    other_age = take_age(other);
    push_insert(other, lines[1], other_age, cyc + 1);
    wait_cycles(20);

    // Older offender merged behind a held squash is presented after it
    ages = '{core_ages[1], core_ages[0]};
    squash_scenario(core, 1, 2, 0, ages, lines, "held middle age, younger and older merged");
    ages = '{other_age};
    expect_squashes(other, ages, $sformatf("core %0d beside the held squash of core %0d", other, core));

    // Younger offenders are covered by the held age
    ages = '{core_ages[0]};
    squash_scenario(core, 0, 1, 2, ages, lines, "held oldest age, younger merged");

    // The same age again is covered
    ages = '{core_ages[1]};
    squash_scenario(core, 1, 1, 1, ages, lines, "held middle age, same age merged");

    // The merge keeps the oldest of two merged offenders
    ages = '{core_ages[2], core_ages[0]};
    squash_scenario(core, 2, 1, 0, ages, lines, "held youngest age, two older merged");

    // A held age that retires does not hide a live one
    clear_logs();
    squash_ready_mode[core] = 1;
    push_probe(0, lines[0], 3'd4, cyc);
    wait_cycles(20);
    retire_target[core] = 9'(core_ages[0] + 1);
    wait_cycles(4);
    push_probe(1, lines[1], 3'd4, cyc);
    wait_cycles(30);
    squash_ready_mode[core] = 0;
    wait_cycles(30);
    ages = '{core_ages[0], core_ages[1]};
    expect_squashes(core, ages, "held age retired, live age merged");
    $display("[%0d] squash: core %0d retired held age gave%s", cyc, core, log_text(core));

    // A younger offender due at the edge that takes the held squash is merged and covered;
    // one due an edge later is presented
    for (int early = 0; early < 2; early++) begin
      clear_logs();
      squash_ready_mode[core] = 1;
      push_probe(0, lines[1], 3'd4, cyc);
      wait_cycles(20);
      start = cyc + 2;
      squash_ready_from[core] = start + 8 - early;
      squash_ready_mode[core] = 3;
      push_probe(2, lines[2], 3'd4, start);
      wait_cycles(40);
      squash_ready_mode[core] = 0;
      if (probe_last_accept[2] != start + 1) fail($sformatf("probe of the younger offender: expected taken at edge %0d, seen at edge %0d", start + 1, probe_last_accept[2]));
      if (early == 0) ages = '{core_ages[1]};
      else ages = '{core_ages[1], core_ages[2]};
      expect_squashes(core, ages, $sformatf("held squash taken %0d edges before a younger offender is due", early));
      $display("[%0d] squash: core %0d held age taken %0d edges before the younger result gave%s", cyc, core, early, log_text(core));
    end

    // An offender that retires before it reaches the merge is covered by a taken squash at the pointer,
    // whether it arrives at the edge that takes the squash or one edge earlier
    for (int late = 0; late < 2; late++) begin
      older_age = take_age(core);
      younger_age = take_age(core);
      older_line = line_address(0, 13, 32'h8100 + 32'(core * 4 + late));
      younger_line = line_address(1, 13, 32'h8200 + 32'(core * 4 + late));
      push_insert(core, older_line, older_age, cyc);
      push_insert(core, younger_line, younger_age, cyc + 1);
      wait_cycles(16);
      move_pointer(core, older_age);
      wait_cycles(4);
      clear_logs();
      squash_ready_mode[core] = 1;
      push_probe(0, younger_line, 3'd4, cyc);
      wait_cycles(20);
      start = cyc + 2;
      push_probe(1, older_line, 3'd4, start);
      change.core = core;
      change.cycle = start + 3;
      change.age = younger_age;
      retire_schedule.push_back(change);
      squash_ready_from[core] = start + 7 - late;
      squash_ready_mode[core] = 3;
      wait_cycles(40);
      squash_ready_mode[core] = 0;
      if (probe_last_accept[1] != start + 1) fail($sformatf("probe of the older offender: expected taken at edge %0d, seen at edge %0d", start + 1, probe_last_accept[1]));
      ages = '{younger_age};
      expect_squashes(core, ages, $sformatf("squash at the pointer taken %0d edges after a retired offender is due", late));
      $display("[%0d] squash: core %0d held age at the pointer taken %0d edges after a retired offender gave%s", cyc, core, late, log_text(core));
    end

    // An older offender that the pointer passes as it reaches the merge register replaces the age held there
    // with the pointer. The pointer moves at several edges around the merge.
    for (int delay = 5; delay <= 9; delay++) begin
      older_age = take_age(core);
      void'(take_age(core));
      held_age = take_age(core);
      younger_age = take_age(core);
      older_line = line_address(0, 14, 32'h8300 + 32'(core * 16 + delay));
      held_line = line_address(1, 14, 32'h8400 + 32'(core * 16 + delay));
      younger_line = line_address(2, 14, 32'h8500 + 32'(core * 16 + delay));
      push_insert(core, older_line, older_age, cyc);
      push_insert(core, held_line, held_age, cyc + 1);
      push_insert(core, younger_line, younger_age, cyc + 2);
      wait_cycles(16);
      move_pointer(core, older_age);
      wait_cycles(4);
      clear_logs();
      squash_ready_mode[core] = 1;
      push_probe(0, younger_line, 3'd4, cyc);
      wait_cycles(16);
      push_probe(1, held_line, 3'd4, cyc);
      wait_cycles(16);
      start = cyc + 2;
      push_probe(2, older_line, 3'd4, start);
      change.core = core;
      change.cycle = start + delay;
      change.age = 9'(older_age + 1);
      retire_schedule.push_back(change);
      wait_cycles(30);
      squash_ready_mode[core] = 0;
      wait_cycles(20);
      ages = '{younger_age, 9'(older_age + 1)};
      expect_squashes(core, ages, $sformatf("older offender passed %0d edges after its probe while a younger age was held", delay));
      $display("[%0d] squash: core %0d older offender passed %0d edges after its probe gave%s", cyc, core, delay, log_text(core));
    end
  endtask

  task automatic test_squash();
    for (int core = 0; core < 4; core++) squash_core(core);

    // Random back-pressure on every core under random traffic
    for (int core = 0; core < 4; core++) squash_ready_mode[core] = 2;
    ready_percent = 30;
    traffic_mode = 1;
    wait_cycles(1500);
    stop_traffic_and_drain();
    if (obligations_met < 30) fail($sformatf("random back-pressure: expected at least 30 required reports, seen %0d", obligations_met));
  endtask

  // Main reset alone in mid-traffic

  task automatic test_main_reset();
    logic [39:0] first_lines [4];
    logic [8:0] first_ages [4];
    logic [8:0] ages [$];
    logic [15:0] value;
    int full_count [4];
    int timeout_count [4];

    // Set configuration that the main reset must keep
    ring_write(REG_CONTROL, 16'h0000);
    ring_write(REG_INJECT_BITS, 16'h0a15);

    // Run random traffic with back-pressure, then stop retiring and reset
    traffic_mode = 1;
    for (int core = 0; core < 4; core++) begin
      squash_ready_mode[core] = 2;
      reject_ready_mode[core] = 2;
    end
    wait_cycles(400);
    for (int core = 0; core < 4; core++) retire_frozen[core] = 1;
    wait_cycles(6);
    main_reset_begin();
    wait_cycles(30);

    // Queue a request on every port so that it is offered as the reset ends
    traffic_mode = 0;
    wait_cycles(2);
    for (int core = 0; core < 4; core++) begin
      squash_ready_mode[core] = 0;
      reject_ready_mode[core] = 0;
      insert_queue[core].delete();
      probe_queue[core].delete();
    end
    for (int lane = 0; lane < 4; lane++) begin
      first_lines[lane] = line_address(lane, 60, 32'h9000 + 32'(lane));
      first_ages[lane] = take_age(lane);
      push_insert(lane, first_lines[lane], first_ages[lane], cyc);
      push_probe(lane, line_address(lane, 61, 32'h9100), 3'd4, cyc);
    end
    wait_cycles(4);
    main_reset_end();
    wait_cycles(8);
    if (ready_first_high < 0) fail("readies after the main reset: expected all high, seen them low");
    if (taken_first_cycle != 8'hff) begin
      fail($sformatf("requests offered in the first cycle after the main reset (cycle %0d): expected probe ports 1111 insert ports 1111 taken, seen %b %b",
                     ready_first_high, taken_first_cycle[3:0], taken_first_cycle[7:4]));
    end
    $display("[%0d] main_reset: readies rose %0d edges after rst_n was first high, requests taken in that cycle", cyc, ready_first_high - main_reset_release_cycle);
    wait_reset_squashes();
    $display("[%0d] main_reset: every core took its squash at the retire pointer", cyc);

    // The inserts taken in the first cycle are held
    clear_logs();
    for (int lane = 0; lane < 4; lane++) push_probe(lane, first_lines[(lane + 1) % 4], 3'd4, cyc);
    wait_cycles(30);
    for (int lane = 0; lane < 4; lane++) begin
      ages = '{first_ages[lane]};
      expect_squashes(lane, ages, "probe of an insert taken in the first cycle after the main reset");
    end

    // Resume traffic and retirement after the squash
    traffic_mode = 1;
    wait_cycles(300);
    stop_traffic_and_drain();
    settle();

    // A second reset while idle clears counters and an armed injection, and keeps configuration
    ring_write(REG_INJECT_CONTROL, 16'h0001);
    expect_register(REG_INJECT_CONTROL, 16'h0001, "injection armed before reset");
    main_reset_pulse(6);
    wait_reset_squashes();
    read_reject_counters(full_count, timeout_count);
    for (int core = 0; core < 4; core++) begin
      if (full_count[core] != 0 || timeout_count[core] != 0) fail($sformatf("core %0d reject counters after the main reset: expected 0 0, seen %0d %0d", core, full_count[core], timeout_count[core]));
      expect_register(7'(REG_CORRECTED + core), 16'd0, "corrected count after main reset");
      expect_register(7'(REG_UNCORRECTABLE + core), 16'd0, "uncorrectable count after main reset");
    end
    expect_register(REG_CONTROL, 16'h0000, "CONTROL kept through main reset");
    expect_register(REG_INJECT_BITS, 16'h0a15, "INJECT_BITS kept through main reset");
    ring_read(REG_INJECT_CONTROL, value);
    if (value[0] !== 1'b0 || value[8] !== 1'b0) fail($sformatf("INJECT_CONTROL after the main reset: expected bits 0 and 8 clear, seen %h", value));

    // An insert to bank 0 now is stored clean
    clear_logs();
    first_ages[0] = take_age(0);
    push_insert(0, line_address(0, 62, 32'h9200), first_ages[0], cyc);
    wait_cycles(16);
    push_probe(0, line_address(0, 62, 32'h9200), 3'd4, cyc);
    wait_cycles(30);
    ages = '{first_ages[0]};
    expect_squashes(0, ages, "probe after the main reset cleared the injection");
    expect_register(REG_CORRECTED, 16'd0, "no corrected error after the injection was cleared");
  endtask

  // Ring reset alone in mid-traffic and mid-packet

  task automatic expect_ring_bytes(input logic [8:0] expected [$], input string what);
    logic [8:0] bytes [4];
    int waited;
    waited = 0;
    while (ring_received.size() < expected.size()) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 200) fail($sformatf("%s: expected %0d bytes on ring_out, seen %0d", what, expected.size(), ring_received.size()));
    end
    foreach (expected[k]) begin
      if (ring_received[k] !== expected[k]) fail($sformatf("%s: ring_out byte %0d expected %h, seen %h", what, k, expected[k], ring_received[k]));
    end
    ring_received.delete();
  endtask

  task automatic test_ring_reset();
    logic [8:0] expected [$];
    logic [8:0] ages [$];
    logic [39:0] address;
    logic [8:0] age;
    logic [6:0] status;
    logic [15:0] value;
    int full_count [4];
    int timeout_count [4];
    int full_after [4];
    int timeout_after [4];

    // Leave a single-bit error in a set that no traffic probes, with the scrubber off
    ring_write(REG_CONTROL, 16'h0000);
    inject(2, 33, 0, 0);
    push_insert(3, line_address(2, 60, 32'ha100), take_age(3), cyc);
    wait_cycles(200);
    expect_register(7'(REG_CORRECTED + 2), 16'd0, "single-bit error unread with the scrubber off");

    // Set configuration that the ring reset must clear
    ring_write(REG_INJECT_BITS, 16'h0a15);
    traffic_mode = 1;
    wait_cycles(200);

    // Stop in the middle of a write, then reset the ring with a byte still offered
    ring_send_byte(8'h00, 1);
    ring_send_byte({1'b1, REG_CONTROL}, 0);
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = 8'h01;
    ring_in_first = 0;
    ring_reset_begin();
    repeat (12) @(posedge ring_clk);
    ring_reset_end();

    // Offer a marked read from the first cycle after the reset
    ring_send_byte(8'h00, 1);
    if (ring_last_request_edge != ring_ready_first_high + 1) begin
      fail($sformatf("first ring byte after the reset: expected taken at edge %0d, seen at edge %0d", ring_ready_first_high + 1, ring_last_request_edge));
    end
    ring_send_byte({1'b0, REG_CONTROL}, 0);
    ring_idle();
    expected = '{{1'b1, 8'h80}, {1'b0, 1'b0, REG_CONTROL}, {1'b0, 8'h01}, {1'b0, 8'h00}};
    expect_ring_bytes(expected, "read of CONTROL in the first cycle after the ring reset");
    $display("[%0d] ring_reset: ring_in_ready rose %0d ring edges after release, first read answered", cyc, ring_ready_first_high - ring_reset_release_cycle);
    expect_register(REG_INJECT_BITS, 16'h0000, "INJECT_BITS after ring reset");
    expect_register(REG_INJECT_CONTROL, 16'h0000, "INJECT_CONTROL after ring reset");

    // The scrubber runs again, so it finds the single-bit error
    wait_cycles(300);
    ring_read(7'(REG_CORRECTED + 2), value);
    if (value == 16'd0) fail("CORRECTED bank 2 after the ring reset: expected a count from the scrubber, seen 0");

    // Unmarked bytes are discarded until a marked one
    ring_send_byte(8'h13, 0);
    ring_send_byte({1'b1, REG_CONTROL}, 0);
    ring_send_byte(8'h00, 0);
    ring_idle();
    expect_register(REG_VERSION, VERSION_VALUE, "read after discarded bytes");
    expect_register(REG_CONTROL, 16'h0001, "CONTROL after discarded bytes");

    // A marked byte abandons an unfinished write
    ring_send_byte(8'h00, 1);
    ring_send_byte({1'b1, REG_CONTROL}, 0);
    ring_send_byte(8'h00, 0);
    expect_register(REG_CONTROL, 16'h0001, "CONTROL after an abandoned write");
    if (ring_received.size() != 0) fail($sformatf("abandoned packet: expected no response, seen %0d bytes", ring_received.size()));

    // Forward requests with the hop count decreased, and pass responses unchanged, with ring_out stalling
    ring_out_ready_percent = 40;
    ring_send_byte(8'h02, 1);
    ring_send_byte({1'b0, REG_CONTROL}, 0);
    ring_idle();
    expected = '{{1'b1, 8'h01}, {1'b0, 1'b0, REG_CONTROL}};
    expect_ring_bytes(expected, "forwarded read");
    ring_send_byte(8'h01, 1);
    ring_send_byte({1'b1, REG_INJECT_BITS}, 0);
    ring_send_byte(8'h34, 0);
    ring_send_byte(8'h12, 0);
    ring_idle();
    expected = '{{1'b1, 8'h00}, {1'b0, 1'b1, REG_INJECT_BITS}, {1'b0, 8'h34}, {1'b0, 8'h12}};
    expect_ring_bytes(expected, "forwarded write");
    ring_send_byte(8'h83, 1);
    ring_send_byte(8'h05, 0);
    ring_send_byte(8'haa, 0);
    ring_send_byte(8'hbb, 0);
    ring_idle();
    expected = '{{1'b1, 8'h83}, {1'b0, 8'h05}, {1'b0, 8'haa}, {1'b0, 8'hbb}};
    expect_ring_bytes(expected, "passed response");
    ring_out_ready_percent = 100;
    expect_register(REG_INJECT_BITS, 16'h0000, "INJECT_BITS after a forwarded write");
    $display("[%0d] ring_reset: discard, abandon and forwarding done", cyc);

    // Counters keep their values through a ring reset
    stop_traffic_and_drain();
    settle();
    read_reject_counters(full_count, timeout_count);
    ring_reset_begin();
    repeat (6) @(posedge ring_clk);
    ring_reset_end();
    repeat (6) @(posedge ring_clk);
    read_reject_counters(full_after, timeout_after);
    for (int core = 0; core < 4; core++) begin
      if (full_after[core] != full_count[core] || timeout_after[core] != timeout_count[core]) fail($sformatf("core %0d reject counters through the ring reset: expected %0d %0d, seen %0d %0d", core, full_count[core], timeout_count[core], full_after[core], timeout_after[core]));
    end

    // Counter reads during a main reset complete at once with data 0
    main_reset_begin();
    repeat (12) @(posedge ring_clk);
    for (int register = 'h10; register < 'h20; register++) begin
      ring_access(0, 7'(register), 16'h0, status, value);
      if (status !== 7'h1 || value !== 16'h0) fail($sformatf("counter %h read in main reset: expected status 1 data 0000, seen status %0d data %h", register, status, value));
    end
    ring_access(0, REG_VERSION, 16'h0, status, value);
    if (status !== 7'h1 || value !== VERSION_VALUE) fail($sformatf("VERSION read in main reset: expected status 1 data %h, seen status %0d data %h", VERSION_VALUE, status, value));
    main_reset_end();
    wait_reset_squashes();
    repeat (12) @(posedge ring_clk);
    read_reject_counters(full_after, timeout_after);
    for (int core = 0; core < 4; core++) begin
      if (full_after[core] != 0 || timeout_after[core] != 0) fail($sformatf("core %0d reject counters after the main reset: expected 0 0, seen %0d %0d", core, full_after[core], timeout_after[core]));
    end
    $display("[%0d] ring_reset: counter reads during the main reset done", cyc);

    // Let the main reset meet a counter read at several points; either answer is allowed
    for (int offset = 0; offset < 6; offset++) begin
      fork
        ring_access(0, REG_TIMEOUT_REJECT, 16'h0, status, value);
        begin
          repeat (offset + 1) @(posedge ring_clk);
          main_reset_begin();
        end
      join
      if (status > 7'h1 || value !== 16'h0) fail($sformatf("counter read as the main reset came: expected status 0 or 1 data 0000, seen status %0d data %h", status, value));
      wait_cycles(4);
      main_reset_end();
      wait_reset_squashes();
    end
    $display("[%0d] ring_reset: counter reads meeting a main reset done", cyc);

    // Slow the main clock below the ring clock, so that a counter read finds the acknowledge of the read before it still high
    period_ns = 16.0;
    wait_cycles(2);
    for (int register = 'h18; register < 'h1c; register++) begin
      ring_access(0, 7'(register), 16'h0, status, value);
      if (status !== 7'h0 || value !== 16'h0) fail($sformatf("counter %h read with a slow main clock: expected status 0 data 0000, seen status %0d data %h", register, status, value));
    end
    period_ns = clock_period_ns;
    wait_cycles(2);
    $display("[%0d] ring_reset: counter reads with a slow main clock done", cyc);

    // Hold both resets inactive with test_mode, so that neither domain resets
    clear_logs();
    address = line_address(3, 58, 32'ha000);
    age = take_age(2);
    push_insert(2, address, age, cyc);
    wait_cycles(16);
    test_mode = 1;
    wait_cycles(4);
    rst_n = 0;
    ring_rst_n = 0;
    for (int step = 0; step < 20; step++) begin
      @(posedge clk);
      if (probe_ready !== 4'hf || insert_ready !== 4'hf) fail($sformatf("readies in test mode with rst_n low: expected 1111 1111, seen %b %b", probe_ready, insert_ready));
    end
    expect_register(REG_VERSION, VERSION_VALUE, "ring read in test mode with ring_rst_n low");
    ring_rst_n = 1;
    rst_n = 1;
    wait_cycles(6);
    test_mode = 0;
    push_probe(1, address, 3'd4, cyc);
    wait_cycles(24);
    ages = '{age};
    expect_squashes(2, ages, "entry kept through a reset held off by test_mode");
    $display("[%0d] ring_reset: test_mode held both resets inactive", cyc);
  endtask

  // Retire pointers moving during contended probes

  task automatic test_window();
    logic [39:0] window_lines [16];
    int line_count;
    int retired_before;
    int reports_before;
    logic [39:0] address;
    line_count = 0;
    retired_before = obligations_retired;
    reports_before = window_reports;
    for (int step = 0; step < 700; step++) begin

      // Insert close to the pointer at bank 2, and move every pointer each cycle
      for (int core = 0; core < 4; core++) begin
        if ((step + core) % 2 == 0 && insert_queue[core].size() == 0 && ages_in_flight(core) < 20) begin
          address = line_address(2, pick(64), next_random());
          window_lines[line_count % 16] = address;
          line_count++;
          push_insert(core, address, take_age(core), cyc);
        end
        if (ages_in_flight(core) > 8) retire_advance(core, 1);
      end

      // Four probe ports hammer the same bank
      for (int port = 0; port < 4; port++) begin
        if (probe_queue[port].size() == 0 && line_count > 0) begin
          push_probe(port, window_lines[pick(line_count < 16 ? line_count : 16)], 3'(4 + pick(4)), cyc);
        end
      end
      @(posedge clk);
    end
    settle();
    $display("window: %0d reports of entries retiring inside the window, %0d unreported entries that retired inside it, %0d required reports met",
             window_reports - reports_before, obligations_retired - retired_before, obligations_met);
    if (obligations_met < 50) fail($sformatf("window: expected at least 50 required reports, seen %0d", obligations_met));
    if (window_reports == reports_before && obligations_retired == retired_before) fail("window: expected at least one entry retiring inside a probe window, seen none");
  endtask

  // Vectors from the reference model

  localparam int VECTOR_WORDS = 8192;
  localparam logic [7:0] KIND_INSERT = 8'h01;
  localparam logic [7:0] KIND_PROBE = 8'h02;
  localparam logic [7:0] KIND_RETIRE = 8'h03;
  localparam logic [7:0] KIND_SQUASH = 8'h10;
  localparam logic [7:0] KIND_REJECT = 8'h11;
  localparam logic [7:0] KIND_NO_SQUASH = 8'h12;
  localparam logic [7:0] KIND_END = 8'hff;
  localparam logic [7:0] KIND_UNUSED = 8'hee;

  logic [127:0] vectors [VECTOR_WORDS];

  // Run the case that starts at a word; return the word after its end
  task automatic run_case(input string file_name, input int first_word, output int next_word);
    int word;
    int base;
    int last_cycle;
    bit found;
    int core;
    logic [7:0] kind;
    int cycle;
    logic [8:0] age;
    logic [127:0] vector;
    retire_change_t change;

    // Find the end of the case
    word = first_word;
    while (word < VECTOR_WORDS && vectors[word][127:120] != KIND_END && vectors[word][127:120] != KIND_UNUSED) word++;
    if (word >= VECTOR_WORDS || vectors[word][127:120] != KIND_END) fail($sformatf("%s case at word %0d: expected an end word, seen none", file_name, first_word));
    last_cycle = int'(vectors[word][119:100]);
    next_word = word + 1;

    // Cycle 0 is the first edge with rst_n high. Edge base + c takes a request offered at cycle c,
    // and an output given at cycle c is seen in bench cycle base + c.
    main_reset_begin();

    // Set the pointers of cycle 0 during the reset, so that the reset squash names them
    for (word = first_word; word < next_word - 1; word++) begin
      if (vectors[word][127:120] == KIND_RETIRE && vectors[word][119:100] == 20'd0) retire_target[vectors[word][97:96]] = vectors[word][55:47];
    end
    wait_cycles(4);
    clear_logs();
    main_reset_end();
    base = cyc + 1;
    strict_offer = 1;
    for (word = first_word; word < next_word - 1; word++) begin
      vector = vectors[word];
      kind = vector[127:120];
      cycle = int'(vector[119:100]);
      core = int'(vector[99:96]);
      age = vector[55:47];
      case (kind)
        KIND_INSERT: push_insert(core, vector[95:56], age, base + cycle - 1);
        KIND_PROBE: push_probe(core, vector[95:56], vector[46:44], base + cycle - 1);
        KIND_RETIRE: begin
          if (cycle > 0) begin
            change.cycle = base + cycle - 1;
            change.core = core;
            change.age = age;
            retire_schedule.push_back(change);
          end
        end
        KIND_SQUASH, KIND_REJECT, KIND_NO_SQUASH: ;
        default: fail($sformatf("%s word %0d: expected a known kind, seen %h", file_name, word, kind));
      endcase
    end
    while (cyc < base + last_cycle + 2) @(posedge clk);
    strict_offer = 0;
    settle();

    // Compare the expectations with what was seen
    for (word = first_word; word < next_word - 1; word++) begin
      vector = vectors[word];
      kind = vector[127:120];
      cycle = int'(vector[119:100]);
      core = int'(vector[99:96]);
      age = vector[55:47];
      found = 0;
      case (kind)
        KIND_SQUASH: begin
          // An offender passed by the pointer before it is shown names the pointer instead
          foreach (squash_log[core][k]) begin
            if (squash_log[core][k].cycle <= base + cycle
                && (squash_log[core][k].age == age
                    || (squash_log[core][k].age == pointer_at(core, squash_log[core][k].cycle - 1)
                        && !age_live(age, pointer_at(core, squash_log[core][k].cycle - 1))))) found = 1;
          end
          if (!found) fail($sformatf("%s word %0d: squash age %0d on core %0d expected by cycle %0d, seen%s", file_name, word, age, core, cycle, log_text(core)));
        end
        KIND_REJECT: begin
          foreach (reject_log[core][k]) begin
            if (reject_log[core][k].age == age && reject_log[core][k].cycle == base + cycle) found = 1;
          end
          if (!found) fail($sformatf("%s word %0d: expected a reject age %0d on core %0d at cycle %0d, seen none then", file_name, word, age, core, cycle));
        end
        KIND_NO_SQUASH: begin

          // The squash that follows the reset is expected on its own
          foreach (squash_log[core][k]) begin
            if (k > 0 && squash_log[core][k].cycle <= base + cycle) found = 1;
          end
          if (found) fail($sformatf("%s word %0d: no squash expected on core %0d up to cycle %0d, seen%s", file_name, word, core, cycle, log_text(core)));
        end
        default: ;
      endcase
    end
  endtask

  task automatic test_cases();
    string files [6];
    int handle;
    int word;
    int next_word;
    int case_count;
    files = '{"tests/cases/ordering.mem", "tests/cases/oldest.mem", "tests/cases/retired.mem",
              "tests/cases/full_set.mem", "tests/cases/wrap.mem", "tests/cases/counterexamples.mem"};
    foreach (files[f]) begin

      // A missing vector file fails the run
      handle = $fopen(files[f], "r");
      if (handle == 0) fail($sformatf("vector file %s: expected it present, seen it missing", files[f]));
      $fclose(handle);
      for (int index = 0; index < VECTOR_WORDS; index++) vectors[index] = {KIND_UNUSED, 120'h0};
      $readmemh(files[f], vectors);
      if (vectors[0][127:120] == KIND_UNUSED) fail($sformatf("vector file %s: expected events, seen none", files[f]));
      word = 0;
      case_count = 0;
      while (word < VECTOR_WORDS && vectors[word][127:120] != KIND_UNUSED) begin
        run_case(files[f], word, next_word);
        word = next_word;
        case_count++;
      end
      $display("[%0d] cases: %s, %0d cases passed", cyc, files[f], case_count);
    end
  endtask

  // Constrained random traffic

  task automatic test_random();
    int burst_bank;
    logic [15:0] value;
    for (int core = 0; core < 4; core++) begin
      squash_ready_mode[core] = 2;
      reject_ready_mode[core] = 2;
    end
    ready_percent = 60 + pick(30);
    traffic_mode = 1;
    for (int phase = 0; phase < 10; phase++) begin
      traffic_insert_percent = 20 + pick(60);
      traffic_probe_percent = 20 + pick(60);
      traffic_retire_percent = 10 + pick(60);
      traffic_in_flight = 16 + pick(200);
      $display("[%0d] random: phase %0d inserts %0d%% probes %0d%% retire %0d%% in flight %0d ready %0d%%", cyc, phase,
               traffic_insert_percent, traffic_probe_percent, traffic_retire_percent, traffic_in_flight, ready_percent);

      // Crowd one bank for a while in some phases
      if (chance(40)) begin
        burst_bank = pick(4);
        for (int step = 0; step < 8; step++) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (ages_in_flight(lane) < 200) push_insert(lane, line_address(burst_bank, pick(64), next_random()), take_age(lane), cyc + step);
            push_probe(lane, pool_lines[4 * pick(32) + burst_bank], 3'(pick(8)), cyc + step);
          end
        end
      end
      wait_cycles(450);
      if (phase == 5) begin
        ring_read(REG_FULL_REJECT, value);
        $display("[%0d] random: FULL_REJECT core 0 reads %0d", cyc, value);
      end
    end
    stop_traffic_and_drain();
    if (obligations_met < 100 || rejects_seen == 0) fail($sformatf("random run: expected at least 100 required reports and 1 reject, seen %0d and %0d", obligations_met, rejects_seen));
  endtask

  // In-order mode

  // Compare the reject counters with the rejects seen since the last main reset. Call it only when
  // no result is open.
  task automatic check_reject_counters(input string what);
    int full [4];
    int timeout [4];
    read_reject_counters(full, timeout);
    for (int core = 0; core < 4; core++) begin
      if (full[core] + timeout[core] < counted_rejects[core] || full[core] + timeout[core] > counted_rejects[core] + uncertain_rejects[core]) begin
        fail($sformatf("%s: core %0d FULL_REJECT + TIMEOUT_REJECT expected %0d (up to %0d more from inserts at a mode change), seen %0d + %0d",
                       what, core, counted_rejects[core], uncertain_rejects[core], full[core], timeout[core]));
      end
    end
    $display("[%0d] in_order: %s, reject counters hold the %0d %0d %0d %0d rejects not sent back in order", cyc, what,
             counted_rejects[0], counted_rejects[1], counted_rejects[2], counted_rejects[3]);
  endtask

  function automatic int insert_of_edge(input int core, input int edge_number);
    int walk;
    walk = insert_total - 1;
    while (insert_in_window(walk) && insert_at(walk).accepted_edge >= edge_number) begin
      if (insert_at(walk).core == core && insert_at(walk).accepted_edge == edge_number) return walk;
      walk--;
    end
    return -1;
  endfunction

  function automatic string state_text(input int state);
    case (state)
      ACCEPTED: return "accepted";
      REJECTED: return "rejected";
      CLEARED: return "cleared";
      default: return "open";
    endcase
  endfunction

  // Check the inserts of a core accepted from w + 2 to w + 4 of a CONTROL write. The old value
  // judges the first, either value the one at w + 3, and the new value the last. Edges w_early and
  // w_late differ only where a clk edge meets the ring edge.
  task automatic check_mode_window(input int core, input int w_early, input int w_late, input bit old_value, input bit new_value, input string what);
    int index;
    int state;
    string seen;
    seen = "";
    for (int edge_number = w_early + CONTROL_OLD_LAST; edge_number <= w_late + CONTROL_NEW_FIRST; edge_number++) begin
      index = insert_of_edge(core, edge_number);
      if (index < 0) fail($sformatf("%s: expected an insert of core %0d accepted at edge %0d (w %0d), seen none", what, core, edge_number, w_early));
      state = insert_at(index).state;
      if (state != ACCEPTED && state != REJECTED) fail($sformatf("%s: insert of core %0d at edge %0d expected accepted or rejected, seen %s", what, core, edge_number, state_text(state)));
      if (edge_number <= w_early + CONTROL_OLD_LAST && state != (old_value ? REJECTED : ACCEPTED)) begin
        fail($sformatf("%s: insert of core %0d at edge w + %0d expected %s by the old value, seen %s", what, core, edge_number - w_early,
                       state_text(old_value ? REJECTED : ACCEPTED), state_text(state)));
      end
      if (edge_number >= w_late + CONTROL_NEW_FIRST && state != (new_value ? REJECTED : ACCEPTED)) begin
        fail($sformatf("%s: insert of core %0d at edge w + %0d expected %s by the new value, seen %s", what, core, edge_number - w_early,
                       state_text(new_value ? REJECTED : ACCEPTED), state_text(state)));
      end
      seen = {seen, $sformatf(" w+%0d %s", edge_number - w_early, state_text(state))};
    end
    $display("[%0d] in_order: %s, core %0d inserts at%s", cyc, what, core, seen);
  endtask

  function automatic int stall_total();
    int total;
    total = 0;
    for (int lane = 0; lane < 4; lane++) total += insert_stalls[lane] + probe_stalls[lane];
    return total;
  endfunction

  // Set and clear the bit of one core in mid-traffic, while its older entries are probed
  task automatic in_order_core(input int subject);
    logic [15:0] mode_on;
    int set_early;
    int set_late;
    int clear_early;
    int clear_late;
    int hits_before;
    int hits;
    int stalls_before;
    mode_on = 16'h0001 | (16'h0010 << subject);
    stalls_before = stall_total();
    order_subject = subject;
    order_pool_open = 1;
    for (int bank = 0; bank < 4; bank++) order_pool_count[bank] = 0;
    traffic_mode = 2;
    wait_cycles(100);

    // Hold the pointer of the subject, so that its older entries stay live while it is in order
    order_pool_open = 0;
    retire_hold[subject] = 1;
    ring_write(REG_CONTROL, mode_on);
    set_early = edge_from(control_write_time, 0);
    set_late = edge_from(control_write_time, 1);
    hits_before = obligations_by_core[subject];
    wait_cycles(40);
    hits = obligations_by_core[subject] - hits_before;
    ring_write(REG_CONTROL, 16'h0001);
    clear_early = edge_from(control_write_time, 0);
    clear_late = edge_from(control_write_time, 1);
    retire_hold[subject] = 0;
    wait_cycles(60);
    stop_traffic_and_drain();
    settle();
    order_subject = -1;

    check_mode_window(subject, set_early, set_late, 0, 1, "bit set in mid-traffic");
    check_mode_window(subject, clear_early, clear_late, 1, 0, "bit cleared in mid-traffic");
    if (hits < 10) fail($sformatf("core %0d in order: expected at least 10 probes to hit its older live entries, seen %0d", subject, hits));
    if (stall_total() != stalls_before) fail($sformatf("spread traffic with core %0d in order: expected every request taken when offered, seen %0d cycles with one held", subject, stall_total() - stalls_before));
    $display("[%0d] in_order: core %0d in order for edges %0d to %0d, %0d probes hit its older entries", cyc, subject, set_early, clear_early, hits);
    check_reject_counters($sformatf("core %0d set and cleared", subject));
  endtask

  // Hold the rejects of an in-order core, so that its reject queue fills
  task automatic in_order_back_pressure();
    int inserts_before;
    int rejects_before;
    int ready_fell;
    int taken;
    ring_write(REG_CONTROL, 16'h0041);
    rejects_before = rejects_seen;
    inserts_before = inserts_accepted;
    reject_ready_mode[2] = 1;
    ready_fell = 0;
    for (int step = 0; step < 120; step++) begin
      if (insert_queue[2].size() == 0) push_insert(2, line_address(step % 4, 40 + step % 8, 32'hc000 + 32'(step)), take_age(2), cyc);
      @(posedge clk);
      if (insert_ready[2] === 1'b0) ready_fell++;
    end
    if (ready_fell == 0) fail("insert_ready of in-order core 2 with its rejects held: expected it to fall, seen it high for 120 cycles");
    taken = inserts_accepted - inserts_before;
    if (taken != 1 + REJECT_QUEUE) fail($sformatf("in-order core 2 with its rejects held: expected %0d inserts taken (output register and queue), seen %0d", 1 + REJECT_QUEUE, taken));
    reject_ready_mode[2] = 0;
    settle();
    if (rejects_seen - rejects_before != inserts_accepted - inserts_before) fail($sformatf("in-order core 2 after its rejects were held: expected %0d rejects, seen %0d", inserts_accepted - inserts_before, rejects_seen - rejects_before));
    $display("[%0d] in_order: %0d inserts taken while the rejects of core 2 were held, insert_ready low for %0d cycles", cyc, taken, ready_fell);

    // Run random traffic with random back-pressure, which fills sets and crowds banks
    for (int core = 0; core < 4; core++) begin
      squash_ready_mode[core] = 2;
      reject_ready_mode[core] = 2;
    end
    ready_percent = 40;
    traffic_mode = 1;
    wait_cycles(500);
    stop_traffic_and_drain();
    settle();
    ring_write(REG_CONTROL, 16'h0001);
    ready_percent = 70;
    check_reject_counters("random traffic with core 2 in order");
  endtask

  // Ring reset of the minimum length with two cores in order, in mid-traffic
  task automatic in_order_ring_reset();
    int first_edge;
    int index;
    ring_write(REG_CONTROL, 16'h0051);
    expect_register(REG_CONTROL, 16'h0051, "CONTROL with cores 0 and 2 in order");
    traffic_mode = 2;
    wait_cycles(60);
    ring_reset_begin();
    repeat (2) @(posedge ring_clk);
    ring_reset_end();
    $display("[%0d] in_order: ring_rst_n low for %0.1f ns in mid-traffic", cyc, ring_reset_release_time - ring_reset_assert_time);
    wait_cycles(4);
    first_edge = edge_from(ring_reset_release_time, 1);
    wait_cycles(60);
    stop_traffic_and_drain();
    settle();

    // The inserts in the first cycle after the reset are handled as usual
    for (int core = 0; core < 4; core++) begin
      index = insert_of_edge(core, first_edge);
      if (index < 0) fail($sformatf("ring reset with cores in order: expected an insert of core %0d at edge %0d, the first after ring_rst_n rose, seen none", core, first_edge));
      if (insert_at(index).state != ACCEPTED) fail($sformatf("ring reset with cores in order: insert of core %0d at edge %0d, the first after ring_rst_n rose, expected accepted, seen %s", core, first_edge, state_text(insert_at(index).state)));
    end
    expect_register(REG_CONTROL, 16'h0001, "CONTROL after a ring reset with cores 0 and 2 in order");
    $display("[%0d] in_order: ring reset cleared the bits, inserts at edge %0d after it accepted", cyc, first_edge);
    check_reject_counters("ring reset with cores 0 and 2 in order");
  endtask

  // Main reset with two cores in order, with a request on every port in the first cycle after it
  task automatic in_order_main_reset();
    logic [39:0] first_lines [4];
    logic [8:0] first_ages [4];
    logic [8:0] ages [$];
    int index;
    ring_write(REG_CONTROL, 16'h00a1);

    // Run random traffic with back-pressure, then stop retiring and reset with results in flight
    for (int core = 0; core < 4; core++) begin
      squash_ready_mode[core] = 2;
      reject_ready_mode[core] = 2;
    end
    traffic_mode = 1;
    wait_cycles(300);
    for (int core = 0; core < 4; core++) retire_frozen[core] = 1;
    traffic_mode = 0;
    while (insert_queue[0].size() + insert_queue[1].size() + insert_queue[2].size() + insert_queue[3].size()
           + probe_queue[0].size() + probe_queue[1].size() + probe_queue[2].size() + probe_queue[3].size() > 0
           || insert_valid != 4'b0 || probe_valid != 4'b0) @(posedge clk);
    main_reset_begin();
    for (int core = 0; core < 4; core++) begin
      squash_ready_mode[core] = 0;
      reject_ready_mode[core] = 0;
    end

    // Queue a request on every port once the readies are low, so that it is offered as the reset ends
    wait_cycles(3);
    for (int lane = 0; lane < 4; lane++) begin
      first_lines[lane] = line_address(lane, 59, 32'hc800 + 32'(lane));
      first_ages[lane] = take_age(lane);
      push_insert(lane, first_lines[lane], first_ages[lane], cyc);
      push_probe(lane, line_address(lane, 57, 32'hc900), 3'd4, cyc);
    end
    main_reset_end();
    wait_cycles(8);
    if (ready_first_high < 0) fail("readies after the main reset with cores in order: expected all high, seen them low");
    if (taken_first_cycle != 8'hff) begin
      fail($sformatf("requests offered in the first cycle after the main reset with cores in order: expected probe ports 1111 insert ports 1111 taken, seen %b %b",
                     taken_first_cycle[3:0], taken_first_cycle[7:4]));
    end
    wait_reset_squashes();
    settle();

    // The bits were kept, so cores 1 and 3 had their first inserts sent back
    for (int lane = 0; lane < 4; lane++) begin
      index = insert_of_edge(lane, ready_first_high + 1);
      if (index < 0 || insert_at(index).addr != first_lines[lane]) fail($sformatf("main reset with cores in order: expected the insert of core %0d taken at edge %0d, seen none", lane, ready_first_high + 1));
      if (insert_at(index).state != (lane % 2 == 1 ? REJECTED : ACCEPTED)) begin
        fail($sformatf("main reset with cores 1 and 3 in order: insert of core %0d in the first cycle expected %s, seen %s", lane,
                       state_text(lane % 2 == 1 ? REJECTED : ACCEPTED), state_text(insert_at(index).state)));
      end
    end
    clear_logs();
    for (int lane = 0; lane < 4; lane++) push_probe(lane, first_lines[(lane + 1) % 4], 3'd4, cyc);
    wait_cycles(30);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane % 2 == 1) ages = {};
      else ages = '{first_ages[lane]};
      expect_squashes(lane, ages, "probe of an insert in the first cycle after the main reset with cores 1 and 3 in order");
    end
    expect_register(REG_CONTROL, 16'h00a1, "CONTROL kept through the main reset");
    check_reject_counters("main reset with cores 1 and 3 in order");
    ring_write(REG_CONTROL, 16'h0001);
    $display("[%0d] in_order: main reset kept the bits of cores 1 and 3, first inserts judged by them", cyc);
  endtask

  task automatic in_order_registers();
    int rejects_before;
    logic [8:0] ages [$];
    expect_register(REG_VERSION, VERSION_VALUE, "VERSION");
    ring_write(REG_CONTROL, 16'hffff);
    expect_register(REG_CONTROL, 16'h00f1, "CONTROL after writing ffff");

    // Every core is in order, so an insert of each into a free set is sent back
    rejects_before = rejects_seen;
    for (int lane = 0; lane < 4; lane++) push_insert(lane, line_address(lane, 44, 32'hca00 + 32'(lane)), take_age(lane), cyc);
    wait_cycles(20);
    if (rejects_seen - rejects_before != 4) fail($sformatf("every core in order: expected 4 rejects, seen %0d", rejects_seen - rejects_before));
    ring_write(REG_CONTROL, 16'hff5e);
    expect_register(REG_CONTROL, 16'h0050, "CONTROL after writing ff5e");
    ring_write(REG_CONTROL, 16'h0001);
    expect_register(REG_CONTROL, 16'h0001, "CONTROL after writing 0001");

    // Probe the lines of the inserts sent back, which left no entry
    clear_logs();
    for (int lane = 0; lane < 4; lane++) push_probe(lane, line_address((lane + 1) % 4, 44, 32'hca00 + 32'((lane + 1) % 4)), 3'd4, cyc);
    wait_cycles(30);
    ages = {};
    for (int lane = 0; lane < 4; lane++) expect_squashes(lane, ages, "probe of a line whose insert was sent back in order");
    settle();
    check_reject_counters("every core in order");
    $display("[%0d] in_order: VERSION %h, CONTROL keeps bits 7:4 and 0", cyc, VERSION_VALUE);
  endtask

  task automatic test_in_order();
    for (int core = 0; core < 4; core++) in_order_core(core);
    in_order_back_pressure();
    in_order_ring_reset();
    in_order_main_reset();
    in_order_registers();
  endtask

  // Clocks and run selection

  initial begin
    clock_period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", clock_period_ns));
    period_ns = clock_period_ns;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    forever #2.5 ring_clk = ~ring_clk;
  end

  initial begin
    // Idle every input
    cyc = 0;
    ring_cyc = 0;
    run_index = 0;
    error_count = 0;
    epoch = 0;
    checking = 0;
    ring_checking = 0;
    rst_n = 0;
    ring_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    probe_valid = '0;
    insert_valid = '0;
    squash_ready = '1;
    reject_ready = '1;
    ring_in_valid = 0;
    ring_in_first = 0;
    ring_in_data = 8'h00;
    ring_out_ready = 1;
    ring_out_ready_percent = 100;
    ready_percent = 70;
    main_reset_active = 0;
    main_reset_epoch_done = 1;
    main_reset_assert_cycle = 0;
    main_reset_release_cycle = 0;
    ready_first_high = 0;
    ring_reset_active = 0;
    ring_reset_assert_cycle = 0;
    ring_reset_release_cycle = 0;
    ring_ready_first_high = 0;
    pointer_squash_until = -1;
    traffic_mode = 0;
    strict_offer = 0;
    control_write_time = 0.0;
    main_reset_assert_time = 0.0;
    ring_reset_assert_time = 0.0;
    ring_reset_release_time = 0.0;
    order_subject = -1;
    order_pool_open = 0;
    traffic_insert_percent = 40;
    traffic_probe_percent = 40;
    traffic_retire_percent = 40;
    traffic_in_flight = 120;
    hot_period = 0;
    insert_total = 0;
    probe_total = 0;
    for (int core = 0; core < 4; core++) begin
      probe_addr[core] = '0;
      probe_src[core] = '0;
      insert_addr[core] = '0;
      insert_age[core] = '0;
      retire_target[core] = '0;
      retire_age[core] = '0;
      retire_count[core] = 0;
      retire_frozen[core] = 0;
      next_age[core] = '0;
      probe_held[core] = 0;
      insert_held[core] = 0;
      squash_held[core] = 0;
      reject_held[core] = 0;
      reject_previous_valid[core] = 0;
      reject_valid_low_last[core] = 0;
      reject_ready_low_last[core] = -1;
      squash_ready_mode[core] = 0;
      squash_ready_from[core] = 0;
      reject_ready_mode[core] = 0;
      squash_stall_total[core] = 0;
      squash_shown_count[core] = 0;
      reset_squash_due[core] = 0;
      reset_squash_taken[core] = 0;
      reset_squash_deadline[core] = 32'h7fffffff;
      probe_last_accept[core] = -1;
      insert_last_accept[core] = -1;
      spread_set[core] = 0;
      crowd_count[core] = 0;
      mode_base[core] = 0;
      retire_hold[core] = 0;
      order_pool_count[core] = 0;
      counted_rejects[core] = 0;
      uncertain_rejects[core] = 0;
      obligations_by_core[core] = 0;
      insert_stalls[core] = 0;
      probe_stalls[core] = 0;
      recent_count[core] = 0;
      for (int age = 0; age < 512; age++) insert_age_head[core][age] = -1;
      for (int index = 0; index < HISTORY; index++) begin
        retire_history[core][index] = '0;
        retire_count_history[core][index] = 0;
        squash_stall_history[core][index] = 0;
        probe_bank_count[core][index] = 0;
        insert_bank_count[core][index] = 0;
      end
    end
    for (int index = 0; index < 256; index++) insert_set_head[index] = -1;
    build_pool();

    // Pick the run
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
    if (random_state == 0) random_state = 32'h1;
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    start_checker();

    // Take a list of runs separated by commas, each run once
    run_word = "";
    for (int position = 0; position <= test_name.len(); position++) begin
      if (position == test_name.len() || test_name[position] == ",") begin
        case (run_word)
          "workload":   run_number = 1;
          "latency":    run_number = 2;
          "ordering":   run_number = 3;
          "full":       run_number = 4;
          "wrap":       run_number = 5;
          "ecc":        run_number = 6;
          "squash":     run_number = 7;
          "main_reset": run_number = 8;
          "ring_reset": run_number = 9;
          "window":     run_number = 10;
          "cases":      run_number = 11;
          "random":     run_number = 12;
          "in_order":   run_number = 13;
          default:      fail($sformatf("run selection: expected a known run, seen %s", run_word));
        endcase
        foreach (run_list[k]) begin
          if (run_list[k] == run_number) fail($sformatf("run selection: expected each run once, seen %s twice", run_word));
        end
        run_list.push_back(run_number);
        run_word = "";
      end else begin
        run_word = {run_word, test_name.substr(position, position)};
      end
    end
    run_index = run_list.pop_front();
  end

  // Reset both domains between two runs of one simulation, so that each starts as after start_checker
  task automatic restart_checker();
    stop_traffic_and_drain();
    settle();
    ready_percent = 70;
    ring_out_ready_percent = 100;
    pointer_squash_until = -1;
    hot_period = 0;
    traffic_insert_percent = 40;
    traffic_probe_percent = 40;
    traffic_retire_percent = 40;
    traffic_in_flight = 120;
    ring_reset_begin();
    main_reset_begin();
    ring_reset_end();
    main_reset_end();
    wait_reset_squashes();
    $display("[%0d] both domains reset for the next run", cyc);
  endtask

  task automatic next_run();
    if (run_list.size() == 0) finish_run();
    restart_checker();
    run_index = run_list.pop_front();
  endtask

  // Give each run its own process. One process holding every run takes minutes to compile.
  initial begin wait (run_index == 1); test_workload(); next_run(); end
  initial begin wait (run_index == 2); test_latency(); next_run(); end
  initial begin wait (run_index == 3); test_ordering(); next_run(); end
  initial begin wait (run_index == 4); test_full(); next_run(); end
  initial begin wait (run_index == 5); test_wrap(); next_run(); end
  initial begin wait (run_index == 6); test_ecc(); next_run(); end
  initial begin wait (run_index == 7); test_squash(); next_run(); end
  initial begin wait (run_index == 8); test_main_reset(); next_run(); end
  initial begin wait (run_index == 9); test_ring_reset(); next_run(); end
  initial begin wait (run_index == 10); test_window(); next_run(); end
  initial begin wait (run_index == 11); test_cases(); next_run(); end
  initial begin wait (run_index == 12); test_random(); next_run(); end
  initial begin wait (run_index == 13); test_in_order(); next_run(); end

endmodule
