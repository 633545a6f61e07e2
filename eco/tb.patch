--- a/tb/shakuhachi_tb.sv
+++ b/tb/shakuhachi_tb.sv
@@ -17,6 +17,15 @@
   localparam int DED_POINTER_LAG = 5;
   localparam int RING_RESPONSE_LIMIT = 32;
   localparam int RING_WRITE_SETTLE = 5;
+  localparam real RESET_LOW_MIN_NS = 15.0;
+  localparam int REJECT_QUEUE = 8;
+  localparam logic [15:0] VERSION_VALUE = 16'h0101;
+
+  // Edges of clk, counted from w, that bound the window of a CONTROL write, and of a ring reset
+  localparam int CONTROL_OLD_LAST = 2;
+  localparam int CONTROL_NEW_FIRST = 4;
+  localparam int RING_RESET_OLD_LAST = 0;
+  localparam int RING_RESET_NEW_FIRST = 5;
 
   // Scoreboard sizes
   localparam int HISTORY = 16384;
@@ -164,6 +173,9 @@
   // Run control
 
   string test_name;
+  string run_word;
+  int run_number;
+  int run_list [$];
   int run_index;
   int seed;
   bit trace;
@@ -267,6 +279,90 @@
     return retire_count_history[core][cycle_index % HISTORY];
   endfunction
 
+  // In-order mode as the main domain holds it
+
+  localparam int EDGE_TIMES = 256;
+
+  typedef struct {
+    realtime at;
+    int old_last;
+    int new_first;
+    bit value;
+  } mode_change_t;
+
+  realtime edge_time [EDGE_TIMES];
+  mode_change_t mode_changes [4][$];
+  bit mode_base [4];
+  realtime control_write_time;
+
+  // Note the time of every edge. Here cyc still holds the count before the edge.
+  always @(posedge clk) edge_time[(cyc + 1) % EDGE_TIMES] = $realtime;
+
+  // Give an edge still to come a time after every noted change
+  function automatic realtime time_of_edge(input int edge_number);
+    if (edge_number <= 0) return -1.0;
+    if (edge_number > cyc) return 1.0e30;
+    return edge_time[edge_number % EDGE_TIMES];
+  endfunction
+
+  // Find the first recent edge at a time or after it, or strictly after it
+  function automatic int edge_from(input realtime at, input bit strict);
+    int edge_number;
+    edge_number = cyc + 1;
+    while (edge_number > 1 && edge_number > cyc - EDGE_TIMES + 2) begin
+      if (strict ? time_of_edge(edge_number - 1) <= at : time_of_edge(edge_number - 1) < at) break;
+      edge_number--;
+    end
+    return edge_number;
+  endfunction
+
+  // Start a change of the in-order bit of a core. Edge w is the first edge after the change. An
+  // insert accepted up to w + old_last sees the old value, and one from w + new_first the new one.
+  function automatic void note_mode_change(input int core, input bit value, input int old_last, input int new_first);
+    mode_change_t change;
+    change.at = $realtime;
+    change.old_last = old_last;
+    change.new_first = new_first;
+    change.value = value;
+    mode_changes[core].push_back(change);
+    if (mode_changes[core].size() > 4) mode_base[core] = mode_changes[core].pop_front().value;
+  endfunction
+
+  function automatic void note_control_write(input logic [15:0] data);
+    control_write_time = $realtime;
+    for (int core = 0; core < 4; core++) note_mode_change(core, data[4 + core], CONTROL_OLD_LAST, CONTROL_NEW_FIRST);
+  endfunction
+
+  // Give the values of the bit that may judge an insert accepted at an edge. Only the edges before
+  // it are needed, so a change whose ring edge is still to come leaves the old value.
+  function automatic void in_order_judge(input int core, input int edge_number, output bit may_clear, output bit may_set);
+    bit value;
+    mode_change_t change;
+    value = mode_base[core];
+    may_clear = !value;
+    may_set = value;
+    foreach (mode_changes[core][k]) begin
+      change = mode_changes[core][k];
+      if (time_of_edge(edge_number - change.old_last - 1) < change.at) break;
+      if (time_of_edge(edge_number - change.new_first) > change.at) begin
+        value = change.value;
+        may_clear = !value;
+        may_set = value;
+        continue;
+      end
+      if (change.value) may_set = 1;
+      else may_clear = 1;
+      break;
+    end
+  endfunction
+
+  function automatic bit in_order_sure(input int core, input int edge_number);
+    bit may_clear;
+    bit may_set;
+    in_order_judge(core, edge_number, may_clear, may_set);
+    return may_set && !may_clear;
+  endfunction
+
   // Request queues
 
   typedef struct {
@@ -346,6 +442,8 @@
     logic [3:0] rivals;
     bit grant_sure;
     int resolved_cycle;
+    bit in_order_sure;
+    bit in_order_maybe;
   } insert_record_t;
 
   typedef struct {
@@ -399,6 +497,14 @@
   output_event_t squash_log [4][$];
   output_event_t reject_log [4][$];
 
+  // Count the rejects since the last main reset that the counters must hold, apart from those of
+  // inserts that in-order mode may have sent back
+  int counted_rejects [4];
+  int uncertain_rejects [4];
+  int obligations_by_core [4];
+  int insert_stalls [4];
+  int probe_stalls [4];
+
   // Statistics
   int probes_accepted;
   int inserts_accepted;
@@ -431,6 +537,7 @@
   // Reset tracking
   bit checking;
   int main_reset_assert_cycle;
+  realtime main_reset_assert_time;
   int main_reset_release_cycle;
   bit main_reset_active;
   bit main_reset_epoch_done;
@@ -586,6 +693,8 @@
     int index;
     int slot;
     int set_key;
+    bit may_clear;
+    bit may_set;
     index = insert_total;
     slot = index % RECORDS;
     set_key = line_set_index(address);
@@ -607,6 +716,9 @@
     inserts[slot].rivals = '0;
     inserts[slot].grant_sure = 0;
     inserts[slot].resolved_cycle = -1;
+    in_order_judge(core, edge_number, may_clear, may_set);
+    inserts[slot].in_order_sure = may_set && !may_clear;
+    inserts[slot].in_order_maybe = may_set;
     insert_line_head[address] = index;
     insert_set_head[set_key] = index;
     insert_age_head[core][age] = index;
@@ -614,12 +726,15 @@
     inserts_accepted++;
     reject_fifo[core].push_back(index);
     insert_last_accept[core] = edge_number;
+    if (trace) $display("[%0d] insert core %0d line %h age %0d taken at edge %0d (pointer %0d, in order %b%b)", cyc, core, address, age, edge_number, retire_age[core], may_clear, may_set);
+
+    // An insert surely sent back in order never enters the port buffer nor asks for its bank
+    if (inserts[slot].in_order_sure) return;
 
     // Only the newest older insert can still sit in the two-entry buffer
     while (core_waiting[core].size() > 1) settle_insert(core_waiting[core][0], edge_number - 1);
     insert_waiting[line_bank(address)].push_back(index);
     core_waiting[core].push_back(index);
-    if (trace) $display("[%0d] insert core %0d line %h age %0d taken at edge %0d (pointer %0d)", cyc, core, address, age, edge_number, retire_age[core]);
   endfunction
 
   function automatic void record_probe(input int port, input logic [39:0] address, input logic [2:0] source, input int edge_number);
@@ -656,7 +771,7 @@
     while (insert_in_window(walk)) begin
       entry = insert_at(walk);
       if (entry.epoch != epoch || entry.accepted_edge < edge_number - LOOKBACK) break;
-      if (entry.accepted_edge < edge_number && entry.state != REJECTED && entry.state != CLEARED
+      if (entry.accepted_edge < edge_number && entry.state != REJECTED && entry.state != CLEARED && !entry.in_order_sure
           && !entry.corrupt && !(source < 4 && int'(source) == entry.core) && entry_live(entry, edge_number)) begin
         duty.core = entry.core;
         duty.insert_index = walk;
@@ -667,6 +782,7 @@
         duty.overdue = 0;
         obligations.push_back(duty);
         obligations_made++;
+        obligations_by_core[entry.core]++;
       end
       walk = entry.previous_line;
     end
@@ -707,7 +823,7 @@
         while (insert_in_window(walk)) begin
           entry = insert_at(walk);
           if (entry.epoch != epoch || entry.accepted_edge < now - LOOKBACK) break;
-          if (entry.core == core && entry.state != REJECTED && !entry.corrupt
+          if (entry.core == core && entry.state != REJECTED && !entry.in_order_sure && !entry.corrupt
               && entry.accepted_edge <= probe.accepted_edge + PROBE_WAIT_MAX + 1
               && entry_live(entry, probe.accepted_edge + JUDGE_EDGE) && !entry_live(entry, now - 1)) return 1;
           walk = entry.previous_line;
@@ -744,7 +860,7 @@
     while (insert_in_window(walk)) begin
       entry = insert_at(walk);
       if (entry.epoch != epoch || entry.accepted_edge < now - LOOKBACK) break;
-      if (entry.state != REJECTED && !entry.corrupt && entry.accepted_edge < now) begin
+      if (entry.state != REJECTED && !entry.in_order_sure && !entry.corrupt && entry.accepted_edge < now) begin
         probe_walk = probe_line_head.exists(entry.addr) ? probe_line_head[entry.addr] : -1;
         while (probe_in_window(probe_walk)) begin
           probe = probes[probe_walk % RECORDS];
@@ -884,7 +1000,7 @@
       entry = insert_at(walk);
       if (entry.epoch != subject.epoch || entry.accepted_edge < subject.accepted_edge - LOOKBACK) break;
       if (walk != index && entry.accepted_edge <= subject.accepted_edge + GRANT_LAST
-          && entry.state != REJECTED && entry.state != CLEARED) begin
+          && entry.state != REJECTED && entry.state != CLEARED && !entry.in_order_sure) begin
         if (!entry_surely_gone(entry, subject.accepted_edge)) possible++;
         if (entry.state == ACCEPTED && !entry.corrupt
             && ((entry.core == subject.core && entry.accepted_edge < subject.accepted_edge)
@@ -902,6 +1018,7 @@
     int sure;
     int possible;
     subject = insert_at(index);
+    if (subject.in_order_sure) return 1;
     if (!entry_live(subject, subject.accepted_edge + GRANT_LAST + 1)) return 0;
     count_set(index, sure, possible);
     return sure >= WAYS;
@@ -912,6 +1029,7 @@
     int sure;
     int possible;
     subject = insert_at(index);
+    if (subject.in_order_maybe) return 1;
 
     // Contention allows a timeout, unless round robin surely granted the insert by its last cycle
     if (!subject.grant_sure && bank_count_sum(0, line_bank(subject.addr), subject.accepted_edge - GRANT_LAST, subject.accepted_edge + GRANT_LAST) > 1) return 1;
@@ -927,8 +1045,9 @@
     inserts[index % RECORDS].resolved_cycle = now;
     inserts_resolved_accepted++;
     if (reject_required(index)) begin
-      fail($sformatf("core %0d insert age %0d line %h accepted at edge %0d into a full set: expected a reject at cycle %0d, seen none",
-                     core, entry.age, entry.addr, entry.accepted_edge, entry.accepted_edge + RESULT_EDGE));
+      fail($sformatf("core %0d insert age %0d line %h accepted at edge %0d %s: expected a reject at cycle %0d, seen none",
+                     core, entry.age, entry.addr, entry.accepted_edge, entry.in_order_sure ? "in in-order mode" : "into a full set",
+                     entry.accepted_edge + RESULT_EDGE));
     end
   endtask
 
@@ -957,6 +1076,8 @@
             inserts[index % RECORDS].state = REJECTED;
             inserts[index % RECORDS].resolved_cycle = now;
             rejects_seen++;
+            if (!entry.in_order_maybe) counted_rejects[core]++;
+            else if (!entry.in_order_sure) uncertain_rejects[core]++;
             if (trace) $display("[%0d] reject core %0d age %0d of edge %0d", now, core, entry.age, entry.accepted_edge);
             event_record.cycle = now;
             event_record.age = entry.age;
@@ -968,7 +1089,7 @@
                              core, entry.age, entry.accepted_edge + RESULT_EDGE, now));
             end
             if (!reject_possible(index)) begin
-              fail($sformatf("core %0d insert age %0d line %h accepted at edge %0d: expected no reject (set not full, and no bank contention or a grant made sure by round robin), seen a reject",
+              fail($sformatf("core %0d insert age %0d line %h accepted at edge %0d: expected no reject (not in order, set not full, and no bank contention or a grant made sure by round robin), seen a reject",
                              core, entry.age, entry.addr, entry.accepted_edge));
             end
             break;
@@ -1014,6 +1135,8 @@
       reset_squash_due[core] = 1;
       reset_squash_deadline[core] = 32'h7fffffff;
       reset_squash_taken[core] = 0;
+      counted_rejects[core] = 0;
+      uncertain_rejects[core] = 0;
     end
   endfunction
 
@@ -1099,6 +1222,7 @@
           if (strict_offer && now != probe_offer_start[port]) fail($sformatf("probe port %0d: expected the probe taken in its offer cycle %0d, seen it taken at cycle %0d", port, probe_offer_start[port], now));
         end else begin
           probe_held[port] = 1;
+          probe_stalls[port]++;
           if (now - probe_offer_start[port] > 2000) fail($sformatf("probe port %0d: expected probe_ready within 2000 cycles of cycle %0d, seen it low", port, probe_offer_start[port]));
         end
       end
@@ -1124,6 +1248,7 @@
           if (strict_offer && now != insert_offer_start[core]) fail($sformatf("insert port %0d: expected the insert taken in its offer cycle %0d, seen it taken at cycle %0d", core, insert_offer_start[core], now));
         end else begin
           insert_held[core] = 1;
+          insert_stalls[core]++;
           if (now - insert_offer_start[core] > 2000) fail($sformatf("insert port %0d: expected insert_ready within 2000 cycles of cycle %0d, seen it low", core, insert_offer_start[core]));
         end
       end
@@ -1138,7 +1263,7 @@
       if (probe_taken[port]) probe_bank_count[line_bank(probe_addr[port])][accept_edge % HISTORY]++;
     end
     for (int core = 0; core < 4; core++) begin
-      if (insert_taken[core]) insert_bank_count[line_bank(insert_addr[core])][accept_edge % HISTORY]++;
+      if (insert_taken[core] && !in_order_sure(core, accept_edge)) insert_bank_count[line_bank(insert_addr[core])][accept_edge % HISTORY]++;
     end
 
     // Note the ports that take a request in the first cycle after a main reset
@@ -1245,13 +1370,16 @@
     for (int core = 0; core < 4; core++) retire_frozen[core] = 1;
     rst_n = 0;
     main_reset_assert_cycle = cyc;
+    main_reset_assert_time = $realtime;
     main_reset_active = 1;
     main_reset_epoch_done = 0;
     $display("[%0d] main reset asserted", cyc);
   endtask
 
+  // Release at an edge once rst_n has been low for the minimum pulse
   task automatic main_reset_end();
     @(posedge clk);
+    while ($realtime - main_reset_assert_time < RESET_LOW_MIN_NS) @(posedge clk);
     rst_n = 1;
     main_reset_active = 0;
     main_reset_release_cycle = cyc;
@@ -1291,6 +1419,8 @@
   int ring_reset_release_cycle;
   int ring_ready_first_high;
   int ring_last_request_edge;
+  realtime ring_reset_assert_time;
+  realtime ring_reset_release_time;
 
   task automatic ring_step();
     int now;
@@ -1388,6 +1518,10 @@
       ring_send_byte(ring_request_data[15:8], 0);
     end
     sent_edge = ring_last_request_edge;
+
+    // Note a CONTROL write at the ring edge that takes its last byte
+    @(posedge ring_clk);
+    if (ring_request_write && ring_request_address == REG_CONTROL) note_control_write(ring_request_data);
     ring_idle();
     ring_receive(4, bytes);
     if (bytes[0][8] !== 1'b1 || bytes[0][7] !== 1'b1) begin
@@ -1452,19 +1586,24 @@
     wait_cycles(RING_WRITE_SETTLE + 2);
   endtask
 
+  // The ring reset clears CONTROL in both domains
   task automatic ring_reset_begin();
     @(posedge ring_clk);
     ring_rst_n = 0;
     ring_reset_assert_cycle = ring_cyc;
+    ring_reset_assert_time = $realtime;
     ring_reset_active = 1;
+    for (int core = 0; core < 4; core++) note_mode_change(core, 0, RING_RESET_OLD_LAST, RING_RESET_NEW_FIRST);
     $display("[%0d] ring reset asserted", cyc);
   endtask
 
   task automatic ring_reset_end();
     @(posedge ring_clk);
+    while ($realtime - ring_reset_assert_time < RESET_LOW_MIN_NS) @(posedge ring_clk);
     ring_rst_n = 1;
     ring_reset_active = 0;
     ring_reset_release_cycle = ring_cyc;
+    ring_reset_release_time = $realtime;
     ring_ready_first_high = -1;
     ring_received.delete();
     $display("[%0d] ring reset released", cyc);
@@ -1550,11 +1689,54 @@
     end
   endfunction
 
+  // Spread traffic in which every core inserts into its own bank in each cycle. While the pool is
+  // open it collects the lines of the subject core. Once it is closed, a third of the probes go to
+  // those older entries, from any source but the subject.
+  int order_subject;
+  bit order_pool_open;
+  logic [39:0] order_pool [4][8];
+  int order_pool_count [4];
+  bit retire_hold [4];
+
+  function automatic void in_order_traffic_cycle(input int now);
+    logic [39:0] address;
+    logic [2:0] source;
+    int bank;
+    for (int core = 0; core < 4; core++) begin
+      bank = (core + now) % 4;
+      address = line_address(bank, spread_set[bank], next_random());
+      spread_set[bank] = (spread_set[bank] + 1) % 63;
+      if (ages_in_flight(core) < 240) begin
+        push_insert(core, address, take_age(core), now);
+        remember_line(address);
+        if (core == order_subject && order_pool_open) begin
+          order_pool[bank][order_pool_count[bank] % 8] = address;
+          order_pool_count[bank]++;
+        end
+      end
+      if (!retire_hold[core] && ages_in_flight(core) > 40) retire_advance(core, 1);
+    end
+    for (int port = 0; port < 4; port++) begin
+      bank = (port + now + 2) % 4;
+      source = 3'(pick(8));
+      if (order_subject >= 0 && !order_pool_open && order_pool_count[bank] > 0 && chance(35)) begin
+        address = order_pool[bank][pick(order_pool_count[bank] < 8 ? order_pool_count[bank] : 8)];
+        if (int'(source) == order_subject) source = 3'd4;
+      end else if (chance(15)) begin
+        address = earlier_line(bank, 0, 160);
+      end else begin
+        address = line_address(bank, pick(64), next_random());
+      end
+      push_probe(port, address, source, now);
+    end
+  endfunction
+
   // Feed background traffic at each edge
   initial begin
     forever begin
       @(posedge clk);
       if (traffic_mode == 1) random_traffic_cycle(cyc);
+      else if (traffic_mode == 2) in_order_traffic_cycle(cyc);
     end
   end
 
@@ -2537,11 +2719,11 @@
     double_b = '{49, 5, 1, 40};
 
     // Check the fixed registers and the map
-    ring_read_expect(REG_VERSION, 16'h0100, 7'h0);
+    ring_read_expect(REG_VERSION, VERSION_VALUE, 7'h0);
     ring_read_expect(7'h05, 16'h0000, 7'h2);
     ring_read_expect(7'h7f, 16'h0000, 7'h2);
     ring_write(REG_VERSION, 16'h1234);
-    ring_read_expect(REG_VERSION, 16'h0100, 7'h0);
+    ring_read_expect(REG_VERSION, VERSION_VALUE, 7'h0);
     ring_read_expect(REG_CONTROL, 16'h0001, 7'h0);
     ring_read_expect(REG_INJECT_BITS, 16'h0000, 7'h0);
 
@@ -3006,7 +3188,7 @@
     ring_send_byte({1'b1, REG_CONTROL}, 0);
     ring_send_byte(8'h00, 0);
     ring_idle();
-    expect_register(REG_VERSION, 16'h0100, "read after discarded bytes");
+    expect_register(REG_VERSION, VERSION_VALUE, "read after discarded bytes");
     expect_register(REG_CONTROL, 16'h0001, "CONTROL after discarded bytes");
 
     // A marked byte abandons an unfinished write
@@ -3062,7 +3244,7 @@
       if (status !== 7'h1 || value !== 16'h0) fail($sformatf("counter %h read in main reset: expected status 1 data 0000, seen status %0d data %h", register, status, value));
     end
     ring_access(0, REG_VERSION, 16'h0, status, value);
-    if (status !== 7'h1 || value !== 16'h0100) fail($sformatf("VERSION read in main reset: expected status 1 data 0100, seen status %0d data %h", status, value));
+    if (status !== 7'h1 || value !== VERSION_VALUE) fail($sformatf("VERSION read in main reset: expected status 1 data %h, seen status %0d data %h", VERSION_VALUE, status, value));
     main_reset_end();
     wait_reset_squashes();
     repeat (12) @(posedge ring_clk);
@@ -3113,7 +3295,7 @@
       @(posedge clk);
       if (probe_ready !== 4'hf || insert_ready !== 4'hf) fail($sformatf("readies in test mode with rst_n low: expected 1111 1111, seen %b %b", probe_ready, insert_ready));
     end
-    expect_register(REG_VERSION, 16'h0100, "ring read in test mode with ring_rst_n low");
+    expect_register(REG_VERSION, VERSION_VALUE, "ring read in test mode with ring_rst_n low");
     ring_rst_n = 1;
     rst_n = 1;
     wait_cycles(6);
@@ -3341,6 +3523,291 @@
     if (obligations_met < 100 || rejects_seen == 0) fail($sformatf("random run: expected at least 100 required reports and 1 reject, seen %0d and %0d", obligations_met, rejects_seen));
   endtask
 
+  // In-order mode
+
+  // Compare the reject counters with the rejects seen since the last main reset. Call it only when
+  // no result is open.
+  task automatic check_reject_counters(input string what);
+    int full [4];
+    int timeout [4];
+    read_reject_counters(full, timeout);
+    for (int core = 0; core < 4; core++) begin
+      if (full[core] + timeout[core] < counted_rejects[core] || full[core] + timeout[core] > counted_rejects[core] + uncertain_rejects[core]) begin
+        fail($sformatf("%s: core %0d FULL_REJECT + TIMEOUT_REJECT expected %0d (up to %0d more from inserts at a mode change), seen %0d + %0d",
+                       what, core, counted_rejects[core], uncertain_rejects[core], full[core], timeout[core]));
+      end
+    end
+    $display("[%0d] in_order: %s, reject counters hold the %0d %0d %0d %0d rejects not sent back in order", cyc, what,
+             counted_rejects[0], counted_rejects[1], counted_rejects[2], counted_rejects[3]);
+  endtask
+
+  function automatic int insert_of_edge(input int core, input int edge_number);
+    int walk;
+    walk = insert_total - 1;
+    while (insert_in_window(walk) && insert_at(walk).accepted_edge >= edge_number) begin
+      if (insert_at(walk).core == core && insert_at(walk).accepted_edge == edge_number) return walk;
+      walk--;
+    end
+    return -1;
+  endfunction
+
+  function automatic string state_text(input int state);
+    case (state)
+      ACCEPTED: return "accepted";
+      REJECTED: return "rejected";
+      CLEARED: return "cleared";
+      default: return "open";
+    endcase
+  endfunction
+
+  // Check the inserts of a core accepted from w + 2 to w + 4 of a CONTROL write. The old value
+  // judges the first, either value the one at w + 3, and the new value the last. Edges w_early and
+  // w_late differ only where a clk edge meets the ring edge.
+  task automatic check_mode_window(input int core, input int w_early, input int w_late, input bit old_value, input bit new_value, input string what);
+    int index;
+    int state;
+    string seen;
+    seen = "";
+    for (int edge_number = w_early + CONTROL_OLD_LAST; edge_number <= w_late + CONTROL_NEW_FIRST; edge_number++) begin
+      index = insert_of_edge(core, edge_number);
+      if (index < 0) fail($sformatf("%s: expected an insert of core %0d accepted at edge %0d (w %0d), seen none", what, core, edge_number, w_early));
+      state = insert_at(index).state;
+      if (state != ACCEPTED && state != REJECTED) fail($sformatf("%s: insert of core %0d at edge %0d expected accepted or rejected, seen %s", what, core, edge_number, state_text(state)));
+      if (edge_number <= w_early + CONTROL_OLD_LAST && state != (old_value ? REJECTED : ACCEPTED)) begin
+        fail($sformatf("%s: insert of core %0d at edge w + %0d expected %s by the old value, seen %s", what, core, edge_number - w_early,
+                       state_text(old_value ? REJECTED : ACCEPTED), state_text(state)));
+      end
+      if (edge_number >= w_late + CONTROL_NEW_FIRST && state != (new_value ? REJECTED : ACCEPTED)) begin
+        fail($sformatf("%s: insert of core %0d at edge w + %0d expected %s by the new value, seen %s", what, core, edge_number - w_early,
+                       state_text(new_value ? REJECTED : ACCEPTED), state_text(state)));
+      end
+      seen = {seen, $sformatf(" w+%0d %s", edge_number - w_early, state_text(state))};
+    end
+    $display("[%0d] in_order: %s, core %0d inserts at%s", cyc, what, core, seen);
+  endtask
+
+  function automatic int stall_total();
+    int total;
+    total = 0;
+    for (int lane = 0; lane < 4; lane++) total += insert_stalls[lane] + probe_stalls[lane];
+    return total;
+  endfunction
+
+  // Set and clear the bit of one core in mid-traffic, while its older entries are probed
+  task automatic in_order_core(input int subject);
+    logic [15:0] mode_on;
+    int set_early;
+    int set_late;
+    int clear_early;
+    int clear_late;
+    int hits_before;
+    int hits;
+    int stalls_before;
+    mode_on = 16'h0001 | (16'h0010 << subject);
+    stalls_before = stall_total();
+    order_subject = subject;
+    order_pool_open = 1;
+    for (int bank = 0; bank < 4; bank++) order_pool_count[bank] = 0;
+    traffic_mode = 2;
+    wait_cycles(100);
+
+    // Hold the pointer of the subject, so that its older entries stay live while it is in order
+    order_pool_open = 0;
+    retire_hold[subject] = 1;
+    ring_write(REG_CONTROL, mode_on);
+    set_early = edge_from(control_write_time, 0);
+    set_late = edge_from(control_write_time, 1);
+    hits_before = obligations_by_core[subject];
+    wait_cycles(40);
+    hits = obligations_by_core[subject] - hits_before;
+    ring_write(REG_CONTROL, 16'h0001);
+    clear_early = edge_from(control_write_time, 0);
+    clear_late = edge_from(control_write_time, 1);
+    retire_hold[subject] = 0;
+    wait_cycles(60);
+    stop_traffic_and_drain();
+    settle();
+    order_subject = -1;
+
+    check_mode_window(subject, set_early, set_late, 0, 1, "bit set in mid-traffic");
+    check_mode_window(subject, clear_early, clear_late, 1, 0, "bit cleared in mid-traffic");
+    if (hits < 10) fail($sformatf("core %0d in order: expected at least 10 probes to hit its older live entries, seen %0d", subject, hits));
+    if (stall_total() != stalls_before) fail($sformatf("spread traffic with core %0d in order: expected every request taken when offered, seen %0d cycles with one held", subject, stall_total() - stalls_before));
+    $display("[%0d] in_order: core %0d in order for edges %0d to %0d, %0d probes hit its older entries", cyc, subject, set_early, clear_early, hits);
+    check_reject_counters($sformatf("core %0d set and cleared", subject));
+  endtask
+
+  // Hold the rejects of an in-order core, so that its reject queue fills
+  task automatic in_order_back_pressure();
+    int inserts_before;
+    int rejects_before;
+    int ready_fell;
+    int taken;
+    ring_write(REG_CONTROL, 16'h0041);
+    rejects_before = rejects_seen;
+    inserts_before = inserts_accepted;
+    reject_ready_mode[2] = 1;
+    ready_fell = 0;
+    for (int step = 0; step < 120; step++) begin
+      if (insert_queue[2].size() == 0) push_insert(2, line_address(step % 4, 40 + step % 8, 32'hc000 + 32'(step)), take_age(2), cyc);
+      @(posedge clk);
+      if (insert_ready[2] === 1'b0) ready_fell++;
+    end
+    if (ready_fell == 0) fail("insert_ready of in-order core 2 with its rejects held: expected it to fall, seen it high for 120 cycles");
+    taken = inserts_accepted - inserts_before;
+    if (taken != 1 + REJECT_QUEUE) fail($sformatf("in-order core 2 with its rejects held: expected %0d inserts taken (output register and queue), seen %0d", 1 + REJECT_QUEUE, taken));
+    reject_ready_mode[2] = 0;
+    settle();
+    if (rejects_seen - rejects_before != inserts_accepted - inserts_before) fail($sformatf("in-order core 2 after its rejects were held: expected %0d rejects, seen %0d", inserts_accepted - inserts_before, rejects_seen - rejects_before));
+    $display("[%0d] in_order: %0d inserts taken while the rejects of core 2 were held, insert_ready low for %0d cycles", cyc, taken, ready_fell);
+
+    // Run random traffic with random back-pressure, which fills sets and crowds banks
+    for (int core = 0; core < 4; core++) begin
+      squash_ready_mode[core] = 2;
+      reject_ready_mode[core] = 2;
+    end
+    ready_percent = 40;
+    traffic_mode = 1;
+    wait_cycles(500);
+    stop_traffic_and_drain();
+    settle();
+    ring_write(REG_CONTROL, 16'h0001);
+    ready_percent = 70;
+    check_reject_counters("random traffic with core 2 in order");
+  endtask
+
+  // Ring reset of the minimum length with two cores in order, in mid-traffic
+  task automatic in_order_ring_reset();
+    int first_edge;
+    int index;
+    ring_write(REG_CONTROL, 16'h0051);
+    expect_register(REG_CONTROL, 16'h0051, "CONTROL with cores 0 and 2 in order");
+    traffic_mode = 2;
+    wait_cycles(60);
+    ring_reset_begin();
+    repeat (2) @(posedge ring_clk);
+    ring_reset_end();
+    $display("[%0d] in_order: ring_rst_n low for %0.1f ns in mid-traffic", cyc, ring_reset_release_time - ring_reset_assert_time);
+    wait_cycles(4);
+    first_edge = edge_from(ring_reset_release_time, 1);
+    wait_cycles(60);
+    stop_traffic_and_drain();
+    settle();
+
+    // The inserts in the first cycle after the reset are handled as usual
+    for (int core = 0; core < 4; core++) begin
+      index = insert_of_edge(core, first_edge);
+      if (index < 0) fail($sformatf("ring reset with cores in order: expected an insert of core %0d at edge %0d, the first after ring_rst_n rose, seen none", core, first_edge));
+      if (insert_at(index).state != ACCEPTED) fail($sformatf("ring reset with cores in order: insert of core %0d at edge %0d, the first after ring_rst_n rose, expected accepted, seen %s", core, first_edge, state_text(insert_at(index).state)));
+    end
+    expect_register(REG_CONTROL, 16'h0001, "CONTROL after a ring reset with cores 0 and 2 in order");
+    $display("[%0d] in_order: ring reset cleared the bits, inserts at edge %0d after it accepted", cyc, first_edge);
+    check_reject_counters("ring reset with cores 0 and 2 in order");
+  endtask
+
+  // Main reset with two cores in order, with a request on every port in the first cycle after it
+  task automatic in_order_main_reset();
+    logic [39:0] first_lines [4];
+    logic [8:0] first_ages [4];
+    logic [8:0] ages [$];
+    int index;
+    ring_write(REG_CONTROL, 16'h00a1);
+
+    // Run random traffic with back-pressure, then stop retiring and reset with results in flight
+    for (int core = 0; core < 4; core++) begin
+      squash_ready_mode[core] = 2;
+      reject_ready_mode[core] = 2;
+    end
+    traffic_mode = 1;
+    wait_cycles(300);
+    for (int core = 0; core < 4; core++) retire_frozen[core] = 1;
+    traffic_mode = 0;
+    while (insert_queue[0].size() + insert_queue[1].size() + insert_queue[2].size() + insert_queue[3].size()
+           + probe_queue[0].size() + probe_queue[1].size() + probe_queue[2].size() + probe_queue[3].size() > 0
+           || insert_valid != 4'b0 || probe_valid != 4'b0) @(posedge clk);
+    main_reset_begin();
+    for (int core = 0; core < 4; core++) begin
+      squash_ready_mode[core] = 0;
+      reject_ready_mode[core] = 0;
+    end
+
+    // Queue a request on every port once the readies are low, so that it is offered as the reset ends
+    wait_cycles(3);
+    for (int lane = 0; lane < 4; lane++) begin
+      first_lines[lane] = line_address(lane, 59, 32'hc800 + 32'(lane));
+      first_ages[lane] = take_age(lane);
+      push_insert(lane, first_lines[lane], first_ages[lane], cyc);
+      push_probe(lane, line_address(lane, 57, 32'hc900), 3'd4, cyc);
+    end
+    main_reset_end();
+    wait_cycles(8);
+    if (ready_first_high < 0) fail("readies after the main reset with cores in order: expected all high, seen them low");
+    if (taken_first_cycle != 8'hff) begin
+      fail($sformatf("requests offered in the first cycle after the main reset with cores in order: expected probe ports 1111 insert ports 1111 taken, seen %b %b",
+                     taken_first_cycle[3:0], taken_first_cycle[7:4]));
+    end
+    wait_reset_squashes();
+    settle();
+
+    // The bits were kept, so cores 1 and 3 had their first inserts sent back
+    for (int lane = 0; lane < 4; lane++) begin
+      index = insert_of_edge(lane, ready_first_high + 1);
+      if (index < 0 || insert_at(index).addr != first_lines[lane]) fail($sformatf("main reset with cores in order: expected the insert of core %0d taken at edge %0d, seen none", lane, ready_first_high + 1));
+      if (insert_at(index).state != (lane % 2 == 1 ? REJECTED : ACCEPTED)) begin
+        fail($sformatf("main reset with cores 1 and 3 in order: insert of core %0d in the first cycle expected %s, seen %s", lane,
+                       state_text(lane % 2 == 1 ? REJECTED : ACCEPTED), state_text(insert_at(index).state)));
+      end
+    end
+    clear_logs();
+    for (int lane = 0; lane < 4; lane++) push_probe(lane, first_lines[(lane + 1) % 4], 3'd4, cyc);
+    wait_cycles(30);
+    for (int lane = 0; lane < 4; lane++) begin
+      if (lane % 2 == 1) ages = {};
+      else ages = '{first_ages[lane]};
+      expect_squashes(lane, ages, "probe of an insert in the first cycle after the main reset with cores 1 and 3 in order");
+    end
+    expect_register(REG_CONTROL, 16'h00a1, "CONTROL kept through the main reset");
+    check_reject_counters("main reset with cores 1 and 3 in order");
+    ring_write(REG_CONTROL, 16'h0001);
+    $display("[%0d] in_order: main reset kept the bits of cores 1 and 3, first inserts judged by them", cyc);
+  endtask
+
+  task automatic in_order_registers();
+    int rejects_before;
+    logic [8:0] ages [$];
+    expect_register(REG_VERSION, VERSION_VALUE, "VERSION");
+    ring_write(REG_CONTROL, 16'hffff);
+    expect_register(REG_CONTROL, 16'h00f1, "CONTROL after writing ffff");
+
+    // Every core is in order, so an insert of each into a free set is sent back
+    rejects_before = rejects_seen;
+    for (int lane = 0; lane < 4; lane++) push_insert(lane, line_address(lane, 44, 32'hca00 + 32'(lane)), take_age(lane), cyc);
+    wait_cycles(20);
+    if (rejects_seen - rejects_before != 4) fail($sformatf("every core in order: expected 4 rejects, seen %0d", rejects_seen - rejects_before));
+    ring_write(REG_CONTROL, 16'hff5e);
+    expect_register(REG_CONTROL, 16'h0050, "CONTROL after writing ff5e");
+    ring_write(REG_CONTROL, 16'h0001);
+    expect_register(REG_CONTROL, 16'h0001, "CONTROL after writing 0001");
+
+    // Probe the lines of the inserts sent back, which left no entry
+    clear_logs();
+    for (int lane = 0; lane < 4; lane++) push_probe(lane, line_address((lane + 1) % 4, 44, 32'hca00 + 32'((lane + 1) % 4)), 3'd4, cyc);
+    wait_cycles(30);
+    ages = {};
+    for (int lane = 0; lane < 4; lane++) expect_squashes(lane, ages, "probe of a line whose insert was sent back in order");
+    settle();
+    check_reject_counters("every core in order");
+    $display("[%0d] in_order: VERSION %h, CONTROL keeps bits 7:4 and 0", cyc, VERSION_VALUE);
+  endtask
+
+  task automatic test_in_order();
+    for (int core = 0; core < 4; core++) in_order_core(core);
+    in_order_back_pressure();
+    in_order_ring_reset();
+    in_order_main_reset();
+    in_order_registers();
+  endtask
+
   // Clocks and run selection
 
   initial begin
@@ -3392,6 +3859,12 @@
     pointer_squash_until = -1;
     traffic_mode = 0;
     strict_offer = 0;
+    control_write_time = 0.0;
+    main_reset_assert_time = 0.0;
+    ring_reset_assert_time = 0.0;
+    ring_reset_release_time = 0.0;
+    order_subject = -1;
+    order_pool_open = 0;
     traffic_insert_percent = 40;
     traffic_probe_percent = 40;
     traffic_retire_percent = 40;
@@ -3428,6 +3901,14 @@
       insert_last_accept[core] = -1;
       spread_set[core] = 0;
       crowd_count[core] = 0;
+      mode_base[core] = 0;
+      retire_hold[core] = 0;
+      order_pool_count[core] = 0;
+      counted_rejects[core] = 0;
+      uncertain_rejects[core] = 0;
+      obligations_by_core[core] = 0;
+      insert_stalls[core] = 0;
+      probe_stalls[core] = 0;
       recent_count[core] = 0;
       for (int age = 0; age < 512; age++) insert_age_head[core][age] = -1;
       for (int index = 0; index < HISTORY; index++) begin
@@ -3450,35 +3931,78 @@
     $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);
 
     start_checker();
-    case (test_name)
-      "workload":   run_index = 1;
-      "latency":    run_index = 2;
-      "ordering":   run_index = 3;
-      "full":       run_index = 4;
-      "wrap":       run_index = 5;
-      "ecc":        run_index = 6;
-      "squash":     run_index = 7;
-      "main_reset": run_index = 8;
-      "ring_reset": run_index = 9;
-      "window":     run_index = 10;
-      "cases":      run_index = 11;
-      "random":     run_index = 12;
-      default:      fail($sformatf("run selection: expected a known run, seen %s", test_name));
-    endcase
+
+    // Take a list of runs separated by commas, each run once
+    run_word = "";
+    for (int position = 0; position <= test_name.len(); position++) begin
+      if (position == test_name.len() || test_name[position] == ",") begin
+        case (run_word)
+          "workload":   run_number = 1;
+          "latency":    run_number = 2;
+          "ordering":   run_number = 3;
+          "full":       run_number = 4;
+          "wrap":       run_number = 5;
+          "ecc":        run_number = 6;
+          "squash":     run_number = 7;
+          "main_reset": run_number = 8;
+          "ring_reset": run_number = 9;
+          "window":     run_number = 10;
+          "cases":      run_number = 11;
+          "random":     run_number = 12;
+          "in_order":   run_number = 13;
+          default:      fail($sformatf("run selection: expected a known run, seen %s", run_word));
+        endcase
+        foreach (run_list[k]) begin
+          if (run_list[k] == run_number) fail($sformatf("run selection: expected each run once, seen %s twice", run_word));
+        end
+        run_list.push_back(run_number);
+        run_word = "";
+      end else begin
+        run_word = {run_word, test_name.substr(position, position)};
+      end
+    end
+    run_index = run_list.pop_front();
   end
 
+  // Reset both domains between two runs of one simulation, so that each starts as after start_checker
+  task automatic restart_checker();
+    stop_traffic_and_drain();
+    settle();
+    ready_percent = 70;
+    ring_out_ready_percent = 100;
+    pointer_squash_until = -1;
+    hot_period = 0;
+    traffic_insert_percent = 40;
+    traffic_probe_percent = 40;
+    traffic_retire_percent = 40;
+    traffic_in_flight = 120;
+    ring_reset_begin();
+    main_reset_begin();
+    ring_reset_end();
+    main_reset_end();
+    wait_reset_squashes();
+    $display("[%0d] both domains reset for the next run", cyc);
+  endtask
+
+  task automatic next_run();
+    if (run_list.size() == 0) finish_run();
+    restart_checker();
+    run_index = run_list.pop_front();
+  endtask
+
   // Give each run its own process. One process holding every run takes minutes to compile.
-  initial begin wait (run_index == 1); test_workload(); finish_run(); end
-  initial begin wait (run_index == 2); test_latency(); finish_run(); end
-  initial begin wait (run_index == 3); test_ordering(); finish_run(); end
-  initial begin wait (run_index == 4); test_full(); finish_run(); end
-  initial begin wait (run_index == 5); test_wrap(); finish_run(); end
-  initial begin wait (run_index == 6); test_ecc(); finish_run(); end
-  initial begin wait (run_index == 7); test_squash(); finish_run(); end
-  initial begin wait (run_index == 8); test_main_reset(); finish_run(); end
-  initial begin wait (run_index == 9); test_ring_reset(); finish_run(); end
-  initial begin wait (run_index == 10); test_window(); finish_run(); end
-  initial begin wait (run_index == 11); test_cases(); finish_run(); end
-  initial begin wait (run_index == 12); test_random(); finish_run(); end
+  initial begin wait (run_index == 1); test_workload(); next_run(); end
+  initial begin wait (run_index == 2); test_latency(); next_run(); end
+  initial begin wait (run_index == 3); test_ordering(); next_run(); end
+  initial begin wait (run_index == 4); test_full(); next_run(); end
+  initial begin wait (run_index == 5); test_wrap(); next_run(); end
+  initial begin wait (run_index == 6); test_ecc(); next_run(); end
+  initial begin wait (run_index == 7); test_squash(); next_run(); end
+  initial begin wait (run_index == 8); test_main_reset(); next_run(); end
+  initial begin wait (run_index == 9); test_ring_reset(); next_run(); end
+  initial begin wait (run_index == 10); test_window(); next_run(); end
+  initial begin wait (run_index == 11); test_cases(); next_run(); end
+  initial begin wait (run_index == 12); test_random(); next_run(); end
+  initial begin wait (run_index == 13); test_in_order(); next_run(); end
 
 endmodule
