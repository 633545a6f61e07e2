diff --git a/tb/shakuhachi_tb.sv b/tb/shakuhachi_tb.sv
index d8825c2..d27695b 100644
--- a/tb/shakuhachi_tb.sv
+++ b/tb/shakuhachi_tb.sv
@@ -19,7 +19,7 @@ module shakuhachi_tb;
   localparam int RING_WRITE_SETTLE = 5;
   localparam real RESET_LOW_MIN_NS = 15.0;
   localparam int REJECT_QUEUE = 8;
-  localparam logic [15:0] VERSION_VALUE = 16'h0101;
+  localparam logic [15:0] VERSION_VALUE = 16'h0102;
 
   // Edges of clk, counted from w, that bound the window of a CONTROL write, and of a ring reset
   localparam int CONTROL_OLD_LAST = 2;
@@ -279,9 +279,12 @@ module shakuhachi_tb;
     return retire_count_history[core][cycle_index % HISTORY];
   endfunction
 
-  // In-order mode as the main domain holds it
+  // In-order and map-out bits as the main domain holds them. Mode m is CONTROL bit 4 + m: the
+  // in-order bit of core m, or from MAP_OUT_MODE the map-out bit of bank m - MAP_OUT_MODE.
 
   localparam int EDGE_TIMES = 256;
+  localparam int MODES = 8;
+  localparam int MAP_OUT_MODE = 4;
 
   typedef struct {
     realtime at;
@@ -291,8 +294,8 @@ module shakuhachi_tb;
   } mode_change_t;
 
   realtime edge_time [EDGE_TIMES];
-  mode_change_t mode_changes [4][$];
-  bit mode_base [4];
+  mode_change_t mode_changes [MODES][$];
+  bit mode_base [MODES];
   realtime control_write_time;
 
   // Note the time of every edge. Here cyc still holds the count before the edge.
@@ -316,33 +319,33 @@ module shakuhachi_tb;
     return edge_number;
   endfunction
 
-  // Start a change of the in-order bit of a core. Edge w is the first edge after the change. An
-  // insert accepted up to w + old_last sees the old value, and one from w + new_first the new one.
-  function automatic void note_mode_change(input int core, input bit value, input int old_last, input int new_first);
+  // Start a change of a mode bit. Edge w is the first edge after the change. An insert accepted up
+  // to w + old_last sees the old value, and one from w + new_first the new one.
+  function automatic void note_mode_change(input int mode, input bit value, input int old_last, input int new_first);
     mode_change_t change;
     change.at = $realtime;
     change.old_last = old_last;
     change.new_first = new_first;
     change.value = value;
-    mode_changes[core].push_back(change);
-    if (mode_changes[core].size() > 4) mode_base[core] = mode_changes[core].pop_front().value;
+    mode_changes[mode].push_back(change);
+    if (mode_changes[mode].size() > 4) mode_base[mode] = mode_changes[mode].pop_front().value;
   endfunction
 
   function automatic void note_control_write(input logic [15:0] data);
     control_write_time = $realtime;
-    for (int core = 0; core < 4; core++) note_mode_change(core, data[4 + core], CONTROL_OLD_LAST, CONTROL_NEW_FIRST);
+    for (int mode = 0; mode < MODES; mode++) note_mode_change(mode, data[4 + mode], CONTROL_OLD_LAST, CONTROL_NEW_FIRST);
   endfunction
 
-  // Give the values of the bit that may judge an insert accepted at an edge. Only the edges before
-  // it are needed, so a change whose ring edge is still to come leaves the old value.
-  function automatic void in_order_judge(input int core, input int edge_number, output bit may_clear, output bit may_set);
+  // Give the values of a mode bit that may judge an insert accepted at an edge. Only the edges
+  // before it are needed, so a change whose ring edge is still to come leaves the old value.
+  function automatic void mode_judge(input int mode, input int edge_number, output bit may_clear, output bit may_set);
     bit value;
     mode_change_t change;
-    value = mode_base[core];
+    value = mode_base[mode];
     may_clear = !value;
     may_set = value;
-    foreach (mode_changes[core][k]) begin
-      change = mode_changes[core][k];
+    foreach (mode_changes[mode][k]) begin
+      change = mode_changes[mode][k];
       if (time_of_edge(edge_number - change.old_last - 1) < change.at) break;
       if (time_of_edge(edge_number - change.new_first) > change.at) begin
         value = change.value;
@@ -356,13 +359,18 @@ module shakuhachi_tb;
     end
   endfunction
 
-  function automatic bit in_order_sure(input int core, input int edge_number);
+  function automatic bit mode_sure(input int mode, input int edge_number);
     bit may_clear;
     bit may_set;
-    in_order_judge(core, edge_number, may_clear, may_set);
+    mode_judge(mode, edge_number, may_clear, may_set);
     return may_set && !may_clear;
   endfunction
 
+  // An insert surely sent back at acceptance, in order or because its bank is mapped out
+  function automatic bit sent_back_sure(input int core, input logic [39:0] address, input int edge_number);
+    return mode_sure(core, edge_number) || mode_sure(MAP_OUT_MODE + int'(address[1:0]), edge_number);
+  endfunction
+
   // Request queues
 
   typedef struct {
@@ -442,8 +450,8 @@ module shakuhachi_tb;
     logic [3:0] rivals;
     bit grant_sure;
     int resolved_cycle;
-    bit in_order_sure;
-    bit in_order_maybe;
+    bit back_sure;
+    bit back_maybe;
   } insert_record_t;
 
   typedef struct {
@@ -498,10 +506,11 @@ module shakuhachi_tb;
   output_event_t reject_log [4][$];
 
   // Count the rejects since the last main reset that the counters must hold, apart from those of
-  // inserts that in-order mode may have sent back
+  // inserts that in-order mode or map-out may have sent back
   int counted_rejects [4];
   int uncertain_rejects [4];
   int obligations_by_core [4];
+  int obligations_by_bank [4];
   int insert_stalls [4];
   int probe_stalls [4];
 
@@ -620,13 +629,13 @@ module shakuhachi_tb;
       foreach (insert_waiting[bank][k]) begin
         index = insert_waiting[bank][k];
         slot = index % RECORDS;
-        if (inserts[slot].eligible_from < 0 && core_waiting[inserts[slot].core][0] == index) begin
+        if (inserts[slot].eligible_from < 0 && !inserts[slot].back_sure && core_waiting[inserts[slot].core][0] == index) begin
           inserts[slot].eligible_from = now_cycle;
         end
         if (inserts[slot].eligible_from >= 0) begin
           foreach (insert_waiting[bank][j]) begin
             other = insert_waiting[bank][j] % RECORDS;
-            if (inserts[other].core != inserts[slot].core) inserts[slot].rivals[inserts[other].core] = 1'b1;
+            if (inserts[other].core != inserts[slot].core && !inserts[other].back_sure) inserts[slot].rivals[inserts[other].core] = 1'b1;
           end
         end
         if (inserts[slot].eligible_from >= 0 && $countones(inserts[slot].rivals) <= now_cycle - inserts[slot].eligible_from) begin
@@ -695,6 +704,8 @@ module shakuhachi_tb;
     int set_key;
     bit may_clear;
     bit may_set;
+    bit map_clear;
+    bit map_set;
     index = insert_total;
     slot = index % RECORDS;
     set_key = line_set_index(address);
@@ -716,9 +727,10 @@ module shakuhachi_tb;
     inserts[slot].rivals = '0;
     inserts[slot].grant_sure = 0;
     inserts[slot].resolved_cycle = -1;
-    in_order_judge(core, edge_number, may_clear, may_set);
-    inserts[slot].in_order_sure = may_set && !may_clear;
-    inserts[slot].in_order_maybe = may_set;
+    mode_judge(core, edge_number, may_clear, may_set);
+    mode_judge(MAP_OUT_MODE + line_bank(address), edge_number, map_clear, map_set);
+    inserts[slot].back_sure = (may_set && !may_clear) || (map_set && !map_clear);
+    inserts[slot].back_maybe = may_set || map_set;
     insert_line_head[address] = index;
     insert_set_head[set_key] = index;
     insert_age_head[core][age] = index;
@@ -726,10 +738,17 @@ module shakuhachi_tb;
     inserts_accepted++;
     reject_fifo[core].push_back(index);
     insert_last_accept[core] = edge_number;
-    if (trace) $display("[%0d] insert core %0d line %h age %0d taken at edge %0d (pointer %0d, in order %b%b)", cyc, core, address, age, edge_number, retire_age[core], may_clear, may_set);
+    if (trace) $display("[%0d] insert core %0d line %h age %0d taken at edge %0d (pointer %0d, in order %b%b, mapped out %b%b)", cyc, core, address, age, edge_number, retire_age[core], may_clear, may_set, map_clear, map_set);
 
     // An insert surely sent back in order never enters the port buffer nor asks for its bank
-    if (inserts[slot].in_order_sure) return;
+    if (may_set && !may_clear) return;
+
+    // One surely mapped out asks for no bank, but may hold back probes to its bank while it
+    // passes the port buffer, as any earlier insert may
+    if (inserts[slot].back_sure) begin
+      insert_waiting[line_bank(address)].push_back(index);
+      return;
+    end
 
     // Only the newest older insert can still sit in the two-entry buffer
     while (core_waiting[core].size() > 1) settle_insert(core_waiting[core][0], edge_number - 1);
@@ -771,7 +790,7 @@ module shakuhachi_tb;
     while (insert_in_window(walk)) begin
       entry = insert_at(walk);
       if (entry.epoch != epoch || entry.accepted_edge < edge_number - LOOKBACK) break;
-      if (entry.accepted_edge < edge_number && entry.state != REJECTED && entry.state != CLEARED && !entry.in_order_sure
+      if (entry.accepted_edge < edge_number && entry.state != REJECTED && entry.state != CLEARED && !entry.back_sure
           && !entry.corrupt && !(source < 4 && int'(source) == entry.core) && entry_live(entry, edge_number)) begin
         duty.core = entry.core;
         duty.insert_index = walk;
@@ -783,6 +802,7 @@ module shakuhachi_tb;
         obligations.push_back(duty);
         obligations_made++;
         obligations_by_core[entry.core]++;
+        obligations_by_bank[line_bank(address)]++;
       end
       walk = entry.previous_line;
     end
@@ -823,7 +843,7 @@ module shakuhachi_tb;
         while (insert_in_window(walk)) begin
           entry = insert_at(walk);
           if (entry.epoch != epoch || entry.accepted_edge < now - LOOKBACK) break;
-          if (entry.core == core && entry.state != REJECTED && !entry.in_order_sure && !entry.corrupt
+          if (entry.core == core && entry.state != REJECTED && !entry.back_sure && !entry.corrupt
               && entry.accepted_edge <= probe.accepted_edge + PROBE_WAIT_MAX + 1
               && entry_live(entry, probe.accepted_edge + JUDGE_EDGE) && !entry_live(entry, now - 1)) return 1;
           walk = entry.previous_line;
@@ -860,7 +880,7 @@ module shakuhachi_tb;
     while (insert_in_window(walk)) begin
       entry = insert_at(walk);
       if (entry.epoch != epoch || entry.accepted_edge < now - LOOKBACK) break;
-      if (entry.state != REJECTED && !entry.in_order_sure && !entry.corrupt && entry.accepted_edge < now) begin
+      if (entry.state != REJECTED && !entry.back_sure && !entry.corrupt && entry.accepted_edge < now) begin
         probe_walk = probe_line_head.exists(entry.addr) ? probe_line_head[entry.addr] : -1;
         while (probe_in_window(probe_walk)) begin
           probe = probes[probe_walk % RECORDS];
@@ -1000,7 +1020,7 @@ module shakuhachi_tb;
       entry = insert_at(walk);
       if (entry.epoch != subject.epoch || entry.accepted_edge < subject.accepted_edge - LOOKBACK) break;
       if (walk != index && entry.accepted_edge <= subject.accepted_edge + GRANT_LAST
-          && entry.state != REJECTED && entry.state != CLEARED && !entry.in_order_sure) begin
+          && entry.state != REJECTED && entry.state != CLEARED && !entry.back_sure) begin
         if (!entry_surely_gone(entry, subject.accepted_edge)) possible++;
         if (entry.state == ACCEPTED && !entry.corrupt
             && ((entry.core == subject.core && entry.accepted_edge < subject.accepted_edge)
@@ -1018,7 +1038,7 @@ module shakuhachi_tb;
     int sure;
     int possible;
     subject = insert_at(index);
-    if (subject.in_order_sure) return 1;
+    if (subject.back_sure) return 1;
     if (!entry_live(subject, subject.accepted_edge + GRANT_LAST + 1)) return 0;
     count_set(index, sure, possible);
     return sure >= WAYS;
@@ -1029,7 +1049,7 @@ module shakuhachi_tb;
     int sure;
     int possible;
     subject = insert_at(index);
-    if (subject.in_order_maybe) return 1;
+    if (subject.back_maybe) return 1;
 
     // Contention allows a timeout, unless round robin surely granted the insert by its last cycle
     if (!subject.grant_sure && bank_count_sum(0, line_bank(subject.addr), subject.accepted_edge - GRANT_LAST, subject.accepted_edge + GRANT_LAST) > 1) return 1;
@@ -1046,7 +1066,7 @@ module shakuhachi_tb;
     inserts_resolved_accepted++;
     if (reject_required(index)) begin
       fail($sformatf("core %0d insert age %0d line %h accepted at edge %0d %s: expected a reject at cycle %0d, seen none",
-                     core, entry.age, entry.addr, entry.accepted_edge, entry.in_order_sure ? "in in-order mode" : "into a full set",
+                     core, entry.age, entry.addr, entry.accepted_edge, entry.back_sure ? "in in-order mode or to a mapped-out bank" : "into a full set",
                      entry.accepted_edge + RESULT_EDGE));
     end
   endtask
@@ -1076,8 +1096,8 @@ module shakuhachi_tb;
             inserts[index % RECORDS].state = REJECTED;
             inserts[index % RECORDS].resolved_cycle = now;
             rejects_seen++;
-            if (!entry.in_order_maybe) counted_rejects[core]++;
-            else if (!entry.in_order_sure) uncertain_rejects[core]++;
+            if (!entry.back_maybe) counted_rejects[core]++;
+            else if (!entry.back_sure) uncertain_rejects[core]++;
             if (trace) $display("[%0d] reject core %0d age %0d of edge %0d", now, core, entry.age, entry.accepted_edge);
             event_record.cycle = now;
             event_record.age = entry.age;
@@ -1089,7 +1109,7 @@ module shakuhachi_tb;
                              core, entry.age, entry.accepted_edge + RESULT_EDGE, now));
             end
             if (!reject_possible(index)) begin
-              fail($sformatf("core %0d insert age %0d line %h accepted at edge %0d: expected no reject (not in order, set not full, and no bank contention or a grant made sure by round robin), seen a reject",
+              fail($sformatf("core %0d insert age %0d line %h accepted at edge %0d: expected no reject (not in order, bank not mapped out, set not full, and no bank contention or a grant made sure by round robin), seen a reject",
                              core, entry.age, entry.addr, entry.accepted_edge));
             end
             break;
@@ -1263,7 +1283,7 @@ module shakuhachi_tb;
       if (probe_taken[port]) probe_bank_count[line_bank(probe_addr[port])][accept_edge % HISTORY]++;
     end
     for (int core = 0; core < 4; core++) begin
-      if (insert_taken[core] && !in_order_sure(core, accept_edge)) insert_bank_count[line_bank(insert_addr[core])][accept_edge % HISTORY]++;
+      if (insert_taken[core] && !sent_back_sure(core, insert_addr[core], accept_edge)) insert_bank_count[line_bank(insert_addr[core])][accept_edge % HISTORY]++;
     end
 
     // Note the ports that take a request in the first cycle after a main reset
@@ -1593,7 +1613,7 @@ module shakuhachi_tb;
     ring_reset_assert_cycle = ring_cyc;
     ring_reset_assert_time = $realtime;
     ring_reset_active = 1;
-    for (int core = 0; core < 4; core++) note_mode_change(core, 0, RING_RESET_OLD_LAST, RING_RESET_NEW_FIRST);
+    for (int mode = 0; mode < MODES; mode++) note_mode_change(mode, 0, RING_RESET_OLD_LAST, RING_RESET_NEW_FIRST);
     $display("[%0d] ring reset asserted", cyc);
   endtask
 
@@ -1883,6 +1903,7 @@ module shakuhachi_tb;
     int insert_count;
     real probe_pct;
     real insert_pct;
+    expect_register(REG_CONTROL, 16'h0001, "CONTROL before the workload, no bank mapped out");
     length = 2400;
     window_first = cyc + 200;
     window_last = cyc + length - 100;
@@ -1939,8 +1960,10 @@ module shakuhachi_tb;
     int rejects_before;
     int accepted_index [4][4];
     int rejected_index [4][4];
+    int mapped_index [4][4];
     int accepted_cycles;
     int rejected_cycles;
+    int mapped_cycles;
     logic [39:0] address;
     logic [8:0] age;
     logic [8:0] ages [$];
@@ -1972,6 +1995,28 @@ module shakuhachi_tb;
         if (latency > worst_probe) worst_probe = latency;
       end
     end
+
+    // Probe the same entries with every bank mapped out
+    ring_write(REG_CONTROL, 16'h0f01);
+    for (int bank = 0; bank < 4; bank++) begin
+      for (int port = 0; port < 4; port++) begin
+        core = (bank + port) % 4;
+        address = line_address(bank, 8 + port, 32'h100 + 32'(bank * 4 + port));
+        clear_logs();
+        push_probe(port, address, 3'd5, cyc);
+        wait_cycles(24);
+        ages = '{insert_at(accepted_index[core][bank]).age};
+        expect_squashes(core, ages, "lone probe to a mapped-out bank");
+        if (probe_wait_bound(probe_line_head[address]) != 0) begin
+          fail($sformatf("latency: probe port %0d to mapped-out bank %0d expected uncontended (wait bound 0), seen wait bound %0d",
+                         port, bank, probe_wait_bound(probe_line_head[address])));
+        end
+        latency = squash_log[core][0].cycle - probe_last_accept[port];
+        $display("[%0d] latency: probe port %0d to mapped-out bank %0d, squash on core %0d after %0d cycles", cyc, port, bank, core, latency);
+        if (latency > worst_probe) worst_probe = latency;
+      end
+    end
+    ring_write(REG_CONTROL, 16'h0001);
     $display("FIGURE probe_to_squash_cycles %0d", worst_probe);
     if (worst_probe > PROBE_BOUND) fail($sformatf("probe to squash: expected at most %0d cycles, seen %0d", PROBE_BOUND, worst_probe));
 
@@ -1989,6 +2034,18 @@ module shakuhachi_tb;
       end
     end
 
+    // Map out each bank alone and send it one lone insert from every core
+    for (int bank = 0; bank < 4; bank++) begin
+      ring_write(REG_CONTROL, 16'h0001 | (16'h0100 << bank));
+      for (int lane = 0; lane < 4; lane++) begin
+        address = line_address(bank, 36, 32'h1a00 + 32'(bank * 4 + lane));
+        push_insert(lane, address, take_age(lane), cyc);
+        wait_cycles(16);
+        mapped_index[lane][bank] = newest_insert(address);
+      end
+    end
+    ring_write(REG_CONTROL, 16'h0001);
+
     // Report both outcomes of every core at every bank
     for (int bank = 0; bank < 4; bank++) begin
       for (int lane = 0; lane < 4; lane++) begin
@@ -1996,9 +2053,13 @@ module shakuhachi_tb;
         rejected_cycles = outcome_latency(rejected_index[lane][bank], REJECTED);
         if (accepted_cycles < 0) fail($sformatf("latency: insert of core %0d to bank %0d expected accepted, seen it open or rejected", lane, bank));
         if (rejected_cycles < 0) fail($sformatf("latency: insert of core %0d to the full set of bank %0d expected rejected, seen it open or accepted", lane, bank));
-        $display("[%0d] latency: insert core %0d to bank %0d, accepted after %0d cycles, rejected after %0d cycles", cyc, lane, bank, accepted_cycles, rejected_cycles);
+        mapped_cycles = outcome_latency(mapped_index[lane][bank], REJECTED);
+        if (mapped_cycles < 0) fail($sformatf("latency: insert of core %0d to mapped-out bank %0d expected rejected, seen it open or accepted", lane, bank));
+        $display("[%0d] latency: insert core %0d to bank %0d, accepted after %0d cycles, rejected after %0d cycles, rejected mapped out after %0d cycles",
+                 cyc, lane, bank, accepted_cycles, rejected_cycles, mapped_cycles);
         if (accepted_cycles > worst_insert) worst_insert = accepted_cycles;
         if (rejected_cycles > worst_insert) worst_insert = rejected_cycles;
+        if (mapped_cycles > worst_insert) worst_insert = mapped_cycles;
       end
     end
     if (worst_insert > RESULT_EDGE) fail($sformatf("insert to result: expected at most %0d cycles, seen %0d", RESULT_EDGE, worst_insert));
@@ -3560,30 +3621,48 @@ module shakuhachi_tb;
     endcase
   endfunction
 
-  // Check the inserts of a core accepted from w + 2 to w + 4 of a CONTROL write. The old value
-  // judges the first, either value the one at w + 3, and the new value the last. Edges w_early and
-  // w_late differ only where a clk edge meets the ring edge.
-  task automatic check_mode_window(input int core, input int w_early, input int w_late, input bit old_value, input bit new_value, input string what);
+  // Find the insert to a bank accepted at an edge
+  function automatic int bank_insert_of_edge(input int bank, input int edge_number);
+    int walk;
+    walk = insert_total - 1;
+    while (insert_in_window(walk) && insert_at(walk).accepted_edge >= edge_number) begin
+      if (line_bank(insert_at(walk).addr) == bank && insert_at(walk).accepted_edge == edge_number) return walk;
+      walk--;
+    end
+    return -1;
+  endfunction
+
+  function automatic string mode_text(input int mode);
+    if (mode < MAP_OUT_MODE) return $sformatf("core %0d", mode);
+    return $sformatf("bank %0d", mode - MAP_OUT_MODE);
+  endfunction
+
+  // Check the inserts of a core, or to a bank, accepted from w + 2 to w + 4 of a CONTROL write. The
+  // old value judges the first, either value the one at w + 3, and the new value the last. Edges
+  // w_early and w_late differ only where a clk edge meets the ring edge.
+  task automatic check_mode_window(input int mode, input int w_early, input int w_late, input bit old_value, input bit new_value, input string what);
     int index;
     int state;
     string seen;
     seen = "";
     for (int edge_number = w_early + CONTROL_OLD_LAST; edge_number <= w_late + CONTROL_NEW_FIRST; edge_number++) begin
-      index = insert_of_edge(core, edge_number);
-      if (index < 0) fail($sformatf("%s: expected an insert of core %0d accepted at edge %0d (w %0d), seen none", what, core, edge_number, w_early));
+      if (mode < MAP_OUT_MODE) index = insert_of_edge(mode, edge_number);
+      else index = bank_insert_of_edge(mode - MAP_OUT_MODE, edge_number);
+      if (index < 0) fail($sformatf("%s: expected an insert of %s accepted at edge %0d (w %0d), seen none", what, mode_text(mode), edge_number, w_early));
       state = insert_at(index).state;
-      if (state != ACCEPTED && state != REJECTED) fail($sformatf("%s: insert of core %0d at edge %0d expected accepted or rejected, seen %s", what, core, edge_number, state_text(state)));
+      if (state != ACCEPTED && state != REJECTED) fail($sformatf("%s: insert of %s at edge %0d expected accepted or rejected, seen %s", what, mode_text(mode), edge_number, state_text(state)));
       if (edge_number <= w_early + CONTROL_OLD_LAST && state != (old_value ? REJECTED : ACCEPTED)) begin
-        fail($sformatf("%s: insert of core %0d at edge w + %0d expected %s by the old value, seen %s", what, core, edge_number - w_early,
+        fail($sformatf("%s: insert of %s at edge w + %0d expected %s by the old value, seen %s", what, mode_text(mode), edge_number - w_early,
                        state_text(old_value ? REJECTED : ACCEPTED), state_text(state)));
       end
       if (edge_number >= w_late + CONTROL_NEW_FIRST && state != (new_value ? REJECTED : ACCEPTED)) begin
-        fail($sformatf("%s: insert of core %0d at edge w + %0d expected %s by the new value, seen %s", what, core, edge_number - w_early,
+        fail($sformatf("%s: insert of %s at edge w + %0d expected %s by the new value, seen %s", what, mode_text(mode), edge_number - w_early,
                        state_text(new_value ? REJECTED : ACCEPTED), state_text(state)));
       end
       seen = {seen, $sformatf(" w+%0d %s", edge_number - w_early, state_text(state))};
     end
-    $display("[%0d] in_order: %s, core %0d inserts at%s", cyc, what, core, seen);
+    if (mode < MAP_OUT_MODE) $display("[%0d] in_order: %s, %s inserts at%s", cyc, what, mode_text(mode), seen);
+    else $display("[%0d] map_out: %s, %s inserts at%s", cyc, what, mode_text(mode), seen);
   endtask
 
   function automatic int stall_total();
@@ -3676,12 +3755,12 @@ module shakuhachi_tb;
     check_reject_counters("random traffic with core 2 in order");
   endtask
 
-  // Ring reset of the minimum length with two cores in order, in mid-traffic
+  // Ring reset of the minimum length with two cores in order and two banks mapped out, in mid-traffic
   task automatic in_order_ring_reset();
     int first_edge;
     int index;
-    ring_write(REG_CONTROL, 16'h0051);
-    expect_register(REG_CONTROL, 16'h0051, "CONTROL with cores 0 and 2 in order");
+    ring_write(REG_CONTROL, 16'h0351);
+    expect_register(REG_CONTROL, 16'h0351, "CONTROL with cores 0 and 2 in order and banks 0 and 1 mapped out");
     traffic_mode = 2;
     wait_cycles(60);
     ring_reset_begin();
@@ -3694,24 +3773,25 @@ module shakuhachi_tb;
     stop_traffic_and_drain();
     settle();
 
-    // The inserts in the first cycle after the reset are handled as usual
+    // The inserts in the first cycle after the reset, one to each bank, are handled as usual
     for (int core = 0; core < 4; core++) begin
       index = insert_of_edge(core, first_edge);
-      if (index < 0) fail($sformatf("ring reset with cores in order: expected an insert of core %0d at edge %0d, the first after ring_rst_n rose, seen none", core, first_edge));
-      if (insert_at(index).state != ACCEPTED) fail($sformatf("ring reset with cores in order: insert of core %0d at edge %0d, the first after ring_rst_n rose, expected accepted, seen %s", core, first_edge, state_text(insert_at(index).state)));
+      if (index < 0) fail($sformatf("ring reset with cores in order and banks mapped out: expected an insert of core %0d at edge %0d, the first after ring_rst_n rose, seen none", core, first_edge));
+      if (insert_at(index).state != ACCEPTED) fail($sformatf("ring reset with cores in order and banks mapped out: insert of core %0d to bank %0d at edge %0d, the first after ring_rst_n rose, expected accepted, seen %s", core, line_bank(insert_at(index).addr), first_edge, state_text(insert_at(index).state)));
     end
-    expect_register(REG_CONTROL, 16'h0001, "CONTROL after a ring reset with cores 0 and 2 in order");
+    expect_register(REG_CONTROL, 16'h0001, "CONTROL after a ring reset with cores 0 and 2 in order and banks 0 and 1 mapped out");
     $display("[%0d] in_order: ring reset cleared the bits, inserts at edge %0d after it accepted", cyc, first_edge);
-    check_reject_counters("ring reset with cores 0 and 2 in order");
+    check_reject_counters("ring reset with cores 0 and 2 in order and banks 0 and 1 mapped out");
   endtask
 
-  // Main reset with two cores in order, with a request on every port in the first cycle after it
+  // Main reset with two cores in order and bank 2 mapped out, with a request on every port in the
+  // first cycle after it. Core c inserts to bank c, so only core 0 keeps its insert.
   task automatic in_order_main_reset();
     logic [39:0] first_lines [4];
     logic [8:0] first_ages [4];
     logic [8:0] ages [$];
     int index;
-    ring_write(REG_CONTROL, 16'h00a1);
+    ring_write(REG_CONTROL, 16'h04a1);
 
     // Run random traffic with back-pressure, then stop retiring and reset with results in flight
     for (int core = 0; core < 4; core++) begin
@@ -3749,27 +3829,28 @@ module shakuhachi_tb;
     wait_reset_squashes();
     settle();
 
-    // The bits were kept, so cores 1 and 3 had their first inserts sent back
+    // The bits were kept, so cores 1 and 3 had their first inserts sent back in order and core 2 its
+    // insert to the mapped-out bank
     for (int lane = 0; lane < 4; lane++) begin
       index = insert_of_edge(lane, ready_first_high + 1);
       if (index < 0 || insert_at(index).addr != first_lines[lane]) fail($sformatf("main reset with cores in order: expected the insert of core %0d taken at edge %0d, seen none", lane, ready_first_high + 1));
-      if (insert_at(index).state != (lane % 2 == 1 ? REJECTED : ACCEPTED)) begin
-        fail($sformatf("main reset with cores 1 and 3 in order: insert of core %0d in the first cycle expected %s, seen %s", lane,
-                       state_text(lane % 2 == 1 ? REJECTED : ACCEPTED), state_text(insert_at(index).state)));
+      if (insert_at(index).state != (lane == 0 ? ACCEPTED : REJECTED)) begin
+        fail($sformatf("main reset with cores 1 and 3 in order and bank 2 mapped out: insert of core %0d in the first cycle expected %s, seen %s", lane,
+                       state_text(lane == 0 ? ACCEPTED : REJECTED), state_text(insert_at(index).state)));
       end
     end
     clear_logs();
     for (int lane = 0; lane < 4; lane++) push_probe(lane, first_lines[(lane + 1) % 4], 3'd4, cyc);
     wait_cycles(30);
     for (int lane = 0; lane < 4; lane++) begin
-      if (lane % 2 == 1) ages = {};
+      if (lane != 0) ages = {};
       else ages = '{first_ages[lane]};
-      expect_squashes(lane, ages, "probe of an insert in the first cycle after the main reset with cores 1 and 3 in order");
+      expect_squashes(lane, ages, "probe of an insert in the first cycle after the main reset with cores 1 and 3 in order and bank 2 mapped out");
     end
-    expect_register(REG_CONTROL, 16'h00a1, "CONTROL kept through the main reset");
-    check_reject_counters("main reset with cores 1 and 3 in order");
+    expect_register(REG_CONTROL, 16'h04a1, "CONTROL kept through the main reset");
+    check_reject_counters("main reset with cores 1 and 3 in order and bank 2 mapped out");
     ring_write(REG_CONTROL, 16'h0001);
-    $display("[%0d] in_order: main reset kept the bits of cores 1 and 3, first inserts judged by them", cyc);
+    $display("[%0d] in_order: main reset kept the bits of cores 1 and 3 and of bank 2, first inserts judged by them", cyc);
   endtask
 
   task automatic in_order_registers();
@@ -3777,15 +3858,16 @@ module shakuhachi_tb;
     logic [8:0] ages [$];
     expect_register(REG_VERSION, VERSION_VALUE, "VERSION");
     ring_write(REG_CONTROL, 16'hffff);
-    expect_register(REG_CONTROL, 16'h00f1, "CONTROL after writing ffff");
+    expect_register(REG_CONTROL, 16'h0ff1, "CONTROL after writing ffff");
 
-    // Every core is in order, so an insert of each into a free set is sent back
+    // Every core is in order and every bank mapped out, so an insert of each into a free set is
+    // sent back, once
     rejects_before = rejects_seen;
     for (int lane = 0; lane < 4; lane++) push_insert(lane, line_address(lane, 44, 32'hca00 + 32'(lane)), take_age(lane), cyc);
     wait_cycles(20);
     if (rejects_seen - rejects_before != 4) fail($sformatf("every core in order: expected 4 rejects, seen %0d", rejects_seen - rejects_before));
     ring_write(REG_CONTROL, 16'hff5e);
-    expect_register(REG_CONTROL, 16'h0050, "CONTROL after writing ff5e");
+    expect_register(REG_CONTROL, 16'h0f50, "CONTROL after writing ff5e");
     ring_write(REG_CONTROL, 16'h0001);
     expect_register(REG_CONTROL, 16'h0001, "CONTROL after writing 0001");
 
@@ -3797,7 +3879,7 @@ module shakuhachi_tb;
     for (int lane = 0; lane < 4; lane++) expect_squashes(lane, ages, "probe of a line whose insert was sent back in order");
     settle();
     check_reject_counters("every core in order");
-    $display("[%0d] in_order: VERSION %h, CONTROL keeps bits 7:4 and 0", cyc, VERSION_VALUE);
+    $display("[%0d] in_order: VERSION %h, CONTROL keeps bits 11:4 and 0", cyc, VERSION_VALUE);
   endtask
 
   task automatic test_in_order();
@@ -3808,6 +3890,360 @@ module shakuhachi_tb;
     in_order_registers();
   endtask
 
+  // Bank map-out
+
+  // Retire every entry, once nothing is open
+  task automatic retire_all();
+    for (int core = 0; core < 4; core++) move_pointer(core, next_age[core]);
+    wait_cycles(8);
+  endtask
+
+  function automatic string on_off(input bit value);
+    if (value) return "on";
+    return "off";
+  endfunction
+
+  function automatic int answers_total();
+    return inserts_resolved_accepted + rejects_seen;
+  endfunction
+
+  task automatic map_out_registers();
+    expect_register(REG_VERSION, VERSION_VALUE, "VERSION");
+    expect_register(REG_CONTROL, 16'h0001, "CONTROL after reset, no bank mapped out");
+    for (int bank = 0; bank < 4; bank++) begin
+      ring_write(REG_CONTROL, 16'h0001 | (16'h0100 << bank));
+      expect_register(REG_CONTROL, 16'h0001 | (16'h0100 << bank), $sformatf("CONTROL with bank %0d mapped out", bank));
+    end
+    ring_write(REG_CONTROL, 16'hf0a0);
+    expect_register(REG_CONTROL, 16'h00a0, "CONTROL after writing f0a0");
+    ring_write(REG_CONTROL, 16'h0a50);
+    expect_register(REG_CONTROL, 16'h0a50, "CONTROL after writing 0a50");
+    ring_write(REG_CONTROL, 16'h0001);
+    expect_register(REG_CONTROL, 16'h0001, "CONTROL after writing 0001");
+    $display("[%0d] map_out: VERSION %h, CONTROL bits 11:8 reset to 0 and read back as written", cyc, VERSION_VALUE);
+  endtask
+
+  // Core 3 fills set 63 of bank 1, whose entries then retire inside their quarter, so that only a
+  // read can free the ways. With the scrubber off they stay, and with it on while the bank is mapped
+  // out they are cleared.
+  task automatic map_out_scrubber();
+    logic [8:0] base;
+    int rejects_before;
+    ring_write(REG_CONTROL, 16'h0000);
+    base = 9'((int'(next_age[3]) / 128 + 1) * 128);
+    move_pointer(3, base);
+    next_age[3] = base;
+    wait_cycles(8);
+    rejects_before = rejects_seen;
+    for (int way = 0; way < WAYS; way++) push_insert(3, line_address(1, 63, 32'hd800 + 32'(way)), take_age(3), cyc + 1 + 2 * way);
+    settle();
+    if (rejects_seen != rejects_before) fail($sformatf("filling set 63 of bank 1: expected no reject, seen %0d", rejects_seen - rejects_before));
+
+    // Map out bank 1 and retire the entries, with the scrubber off
+    ring_write(REG_CONTROL, 16'h0200);
+    move_pointer(3, 9'(base + WAYS));
+    wait_cycles(100);
+    ring_write(REG_CONTROL, 16'h0000);
+    rejects_before = rejects_seen;
+    push_insert(0, line_address(1, 63, 32'hd810), take_age(0), cyc);
+    settle();
+    if (rejects_seen - rejects_before != 1) fail($sformatf("insert into a set of retired ways with the scrubber off: expected 1 reject, seen %0d", rejects_seen - rejects_before));
+
+    // Run the scrubber only while the bank is mapped out
+    ring_write(REG_CONTROL, 16'h0201);
+    wait_cycles(200);
+    ring_write(REG_CONTROL, 16'h0000);
+    rejects_before = rejects_seen;
+    for (int way = 0; way < WAYS; way++) push_insert(0, line_address(1, 63, 32'hd820 + 32'(way)), take_age(0), cyc + 1 + 2 * way);
+    settle();
+    if (rejects_seen != rejects_before) fail($sformatf("inserts after the scrubber ran in mapped-out bank 1: expected every retired way cleared and no reject, seen %0d", rejects_seen - rejects_before));
+    ring_write(REG_CONTROL, 16'h0001);
+    retire_all();
+    $display("[%0d] map_out: the scrubber cleared the retired ways of mapped-out bank 1", cyc);
+  endtask
+
+  // Entries written before their bank is mapped out still cause squashes, and stop once retired
+  task automatic map_out_live_entries();
+    logic [39:0] lines [4];
+    logic [8:0] line_ages [4];
+    logic [8:0] ages [$];
+    for (int bank = 0; bank < 4; bank++) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        lines[lane] = line_address(bank, 50 + lane, 32'hd400 + 32'(bank * 4 + lane));
+        line_ages[lane] = take_age(lane);
+        push_insert(lane, lines[lane], line_ages[lane], cyc + 1 + 2 * lane);
+      end
+      settle();
+      for (int lane = 0; lane < 4; lane++) begin
+        if (insert_at(newest_insert(lines[lane])).state != ACCEPTED) fail($sformatf("insert of core %0d to bank %0d before the map-out: expected accepted, seen %s", lane, bank, state_text(insert_at(newest_insert(lines[lane])).state)));
+      end
+      ring_write(REG_CONTROL, 16'h0001 | (16'h0100 << bank));
+
+      clear_logs();
+      for (int lane = 0; lane < 4; lane++) push_probe((lane + 1) % 4, lines[lane], 3'd4, cyc + 1 + 14 * lane);
+      wait_cycles(14 * 4 + 20);
+      for (int lane = 0; lane < 4; lane++) begin
+        ages = '{line_ages[lane]};
+        expect_squashes(lane, ages, $sformatf("probe of an entry live in mapped-out bank %0d", bank));
+      end
+
+      // Retire them while the bank stays mapped out
+      retire_all();
+      clear_logs();
+      for (int lane = 0; lane < 4; lane++) push_probe((lane + 2) % 4, lines[lane], 3'd6, cyc + 1 + 14 * lane);
+      wait_cycles(14 * 4 + 20);
+      ages = {};
+      for (int lane = 0; lane < 4; lane++) expect_squashes(lane, ages, $sformatf("probe of an entry retired in mapped-out bank %0d", bank));
+      ring_write(REG_CONTROL, 16'h0001);
+    end
+    $display("[%0d] map_out: entries of every bank squashed while it was mapped out, and retired", cyc);
+  endtask
+
+  // Map out each bank alone and all four together, with in-order mode off and on, and send one
+  // insert from every core to every bank. Each insert to a mapped-out bank, or of a core in order,
+  // is rejected exactly once, and probes find only the others.
+  task automatic map_out_matrix();
+    logic [3:0] masks [5];
+    logic [39:0] lines [4][4];
+    logic [8:0] line_ages [4][4];
+    logic [8:0] ages [4][$];
+    bit back;
+    int rejects_before;
+    int expected;
+    int trial;
+    int start;
+    int bank;
+    int lane;
+    int state;
+    masks = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1111};
+    trial = 0;
+    foreach (masks[m]) begin
+      for (int order = 0; order < 2; order++) begin
+        ring_write(REG_CONTROL, {4'h0, masks[m], order == 1 ? 4'hf : 4'h0, 4'h1});
+        rejects_before = rejects_seen;
+        expected = 0;
+        start = cyc + 1;
+        for (int step = 0; step < 4; step++) begin
+          for (lane = 0; lane < 4; lane++) begin
+            bank = (lane + step) % 4;
+            lines[lane][bank] = line_address(bank, 40 + trial, 32'hd000 + 32'(trial * 16 + lane * 4 + bank));
+            line_ages[lane][bank] = take_age(lane);
+            push_insert(lane, lines[lane][bank], line_ages[lane][bank], start + step);
+          end
+        end
+        wait_cycles(20);
+        for (lane = 0; lane < 4; lane++) begin
+          for (bank = 0; bank < 4; bank++) begin
+            back = order == 1 || masks[m][bank];
+            state = insert_at(newest_insert(lines[lane][bank])).state;
+            if (back) expected++;
+            if (state != (back ? REJECTED : ACCEPTED)) begin
+              fail($sformatf("insert of core %0d to bank %0d with banks %b mapped out and in-order mode %s: expected %s, seen %s", lane, bank,
+                             masks[m], on_off(order == 1), state_text(back ? REJECTED : ACCEPTED), state_text(state)));
+            end
+          end
+        end
+        if (rejects_seen - rejects_before != expected) fail($sformatf("banks %b mapped out, in-order mode %s: expected %0d rejects, seen %0d", masks[m], on_off(order == 1), expected, rejects_seen - rejects_before));
+
+        // Probe every line alone, so that each squash stands by itself
+        clear_logs();
+        for (lane = 0; lane < 4; lane++) ages[lane] = {};
+        start = cyc + 1;
+        for (int k = 0; k < 16; k++) begin
+          lane = k % 4;
+          bank = k / 4;
+          push_probe((lane + 1) % 4, lines[lane][bank], 3'd4, start + 14 * k);
+          if (!(order == 1 || masks[m][bank])) ages[lane].push_back(line_ages[lane][bank]);
+        end
+        wait_cycles(14 * 16 + 20);
+        for (lane = 0; lane < 4; lane++) begin
+          expect_squashes(lane, ages[lane], $sformatf("probes after inserts with banks %b mapped out and in-order mode %s", masks[m], on_off(order == 1)));
+        end
+        $display("[%0d] map_out: banks %b mapped out, in-order mode %s, %0d of 16 inserts rejected once each", cyc, masks[m], on_off(order == 1), expected);
+        trial++;
+      end
+      check_reject_counters($sformatf("banks %b mapped out", masks[m]));
+    end
+    ring_write(REG_CONTROL, 16'h0001);
+    retire_all();
+  endtask
+
+  // A core's insert to a mapped-out bank waits in its port buffer behind an insert to a crowded
+  // bank, and the core inserts to the crowded bank again behind it
+  task automatic map_out_tail();
+    logic [39:0] crowded_line;
+    logic [39:0] mapped_line;
+    logic [39:0] after_line;
+    logic [8:0] ages [$];
+    int crowded;
+    int mapped;
+    int start;
+    for (int victim = 0; victim < 4; victim++) begin
+      crowded = victim;
+      mapped = (victim + 1) % 4;
+      ring_write(REG_CONTROL, 16'h0001 | (16'h0100 << mapped));
+      start = cyc + 2;
+      for (int lane = 0; lane < 4; lane++) begin
+        if (lane != victim) push_insert(lane, line_address(crowded, 12 + lane, 32'hde00 + 32'(victim * 8 + lane)), take_age(lane), start);
+      end
+      crowded_line = line_address(crowded, 16, 32'hdf00 + 32'(victim));
+      mapped_line = line_address(mapped, 16, 32'hdf10 + 32'(victim));
+      after_line = line_address(crowded, 17, 32'hdf20 + 32'(victim));
+      push_insert(victim, crowded_line, take_age(victim), start + 1);
+      push_insert(victim, mapped_line, take_age(victim), start + 2);
+      push_insert(victim, after_line, take_age(victim), start + 3);
+      settle();
+      if (insert_at(newest_insert(mapped_line)).state != REJECTED) fail($sformatf("insert of core %0d to mapped-out bank %0d behind a crowded bank: expected rejected, seen %s", victim, mapped, state_text(insert_at(newest_insert(mapped_line)).state)));
+      if (insert_at(newest_insert(after_line)).state != ACCEPTED) fail($sformatf("insert of core %0d after its insert to mapped-out bank %0d: expected accepted, seen %s", victim, mapped, state_text(insert_at(newest_insert(after_line)).state)));
+
+      // The mapped-out line has no entry, and the line after it has one
+      clear_logs();
+      push_probe(0, mapped_line, 3'd4, cyc + 1);
+      wait_cycles(20);
+      ages = {};
+      expect_squashes(victim, ages, $sformatf("probe of the line of core %0d's insert to mapped-out bank %0d", victim, mapped));
+      push_probe(1, after_line, 3'd4, cyc + 1);
+      push_probe(2, crowded_line, 3'd5, cyc + 16);
+      wait_cycles(40);
+      ring_write(REG_CONTROL, 16'h0001);
+    end
+    retire_all();
+    $display("[%0d] map_out: inserts to a mapped-out bank behind crowded inserts dropped", cyc);
+  endtask
+
+  // Hold the rejects of a core that inserts only to a mapped-out bank, so that its reject queue fills
+  task automatic map_out_back_pressure();
+    int inserts_before;
+    int rejects_before;
+    int ready_fell;
+    int taken;
+    ring_write(REG_CONTROL, 16'h0401);
+    rejects_before = rejects_seen;
+    inserts_before = inserts_accepted;
+    reject_ready_mode[1] = 1;
+    ready_fell = 0;
+    for (int step = 0; step < 120; step++) begin
+      if (insert_queue[1].size() == 0) push_insert(1, line_address(2, 40 + step % 8, 32'hdc00 + 32'(step)), take_age(1), cyc);
+      @(posedge clk);
+      if (insert_ready[1] === 1'b0) ready_fell++;
+    end
+    if (ready_fell == 0) fail("insert_ready of core 1 with its map-out rejects held: expected it to fall, seen it high for 120 cycles");
+    taken = inserts_accepted - inserts_before;
+    if (taken != 1 + REJECT_QUEUE) fail($sformatf("core 1 inserting to mapped-out bank 2 with its rejects held: expected %0d inserts taken (output register and queue), seen %0d", 1 + REJECT_QUEUE, taken));
+    reject_ready_mode[1] = 0;
+    settle();
+    if (rejects_seen - rejects_before != inserts_accepted - inserts_before) fail($sformatf("core 1 after its map-out rejects were held: expected %0d rejects, seen %0d", inserts_accepted - inserts_before, rejects_seen - rejects_before));
+    ring_write(REG_CONTROL, 16'h0001);
+    retire_all();
+    check_reject_counters("map-out rejects held in the queue");
+    $display("[%0d] map_out: %0d inserts to mapped-out bank 2 taken while the rejects of core 1 were held", cyc, taken);
+  endtask
+
+  // Map out banks in mid-traffic, with every core inserting to every bank in turn and the pointer
+  // of one core held, so that its older entries in the banks stay live while probes hit them. The
+  // held entries then retire while the banks stay mapped out.
+  task automatic map_out_traffic(input logic [3:0] mask, input int subject);
+    int set_early;
+    int set_late;
+    int clear_early;
+    int clear_late;
+    int hits_before [4];
+    int hits;
+    int stalls_before;
+    int inserts_before;
+    int answers_before;
+    stalls_before = stall_total();
+    inserts_before = inserts_accepted;
+    answers_before = answers_total();
+    order_subject = subject;
+    order_pool_open = 1;
+    for (int bank = 0; bank < 4; bank++) order_pool_count[bank] = 0;
+    traffic_mode = 2;
+    wait_cycles(100);
+
+    order_pool_open = 0;
+    retire_hold[subject] = 1;
+    for (int bank = 0; bank < 4; bank++) hits_before[bank] = obligations_by_bank[bank];
+    ring_write(REG_CONTROL, {4'h0, mask, 8'h01});
+    set_early = edge_from(control_write_time, 0);
+    set_late = edge_from(control_write_time, 1);
+    wait_cycles(40);
+    retire_hold[subject] = 0;
+    for (int step = 0; step < 80; step++) begin
+      retire_advance(subject, 1);
+      @(posedge clk);
+    end
+    ring_write(REG_CONTROL, 16'h0001);
+    clear_early = edge_from(control_write_time, 0);
+    clear_late = edge_from(control_write_time, 1);
+    wait_cycles(60);
+    stop_traffic_and_drain();
+    settle();
+    order_subject = -1;
+
+    for (int bank = 0; bank < 4; bank++) begin
+      if (mask[bank]) begin
+        check_mode_window(MAP_OUT_MODE + bank, set_early, set_late, 0, 1, "bank mapped out in mid-traffic");
+        check_mode_window(MAP_OUT_MODE + bank, clear_early, clear_late, 1, 0, "bank back in use in mid-traffic");
+        hits = obligations_by_bank[bank] - hits_before[bank];
+        if (hits < 10) fail($sformatf("bank %0d mapped out in mid-traffic: expected at least 10 probes to hit its live entries, seen %0d", bank, hits));
+        $display("[%0d] map_out: bank %0d mapped out for edges %0d to %0d, %0d probes hit its live entries", cyc, bank, set_early, clear_early, hits);
+      end
+    end
+    if (stall_total() != stalls_before) fail($sformatf("spread traffic with banks %b mapped out: expected every request taken when offered, seen %0d cycles with one held", mask, stall_total() - stalls_before));
+    if (answers_total() - answers_before != inserts_accepted - inserts_before) begin
+      fail($sformatf("spread traffic with banks %b mapped out: expected each of %0d inserts answered once, seen %0d answers", mask, inserts_accepted - inserts_before, answers_total() - answers_before));
+    end
+    check_reject_counters($sformatf("banks %b mapped out in mid-traffic", mask));
+  endtask
+
+  // Random traffic with back-pressure on a small pool of lines while the bits change, so that
+  // inserts to mapped-out banks wait behind contended ones and their lines are probed
+  task automatic map_out_random();
+    logic [15:0] value;
+    int inserts_before;
+    int answers_before;
+    inserts_before = inserts_accepted;
+    answers_before = answers_total();
+    for (int core = 0; core < 4; core++) begin
+      squash_ready_mode[core] = 2;
+      reject_ready_mode[core] = 2;
+    end
+    ready_percent = 60;
+    traffic_insert_percent = 70;
+    traffic_probe_percent = 60;
+    traffic_retire_percent = 40;
+    traffic_in_flight = 120;
+    traffic_mode = 1;
+    for (int change = 0; change < 8; change++) begin
+      value = 16'h0001 | (16'(pick(16)) << 8);
+      if (chance(25)) value = value | (16'h0010 << pick(4));
+      ring_write(REG_CONTROL, value);
+      $display("[%0d] map_out: random traffic with CONTROL %h", cyc, value);
+      wait_cycles(60 + pick(60));
+    end
+    stop_traffic_and_drain();
+    settle();
+    ring_write(REG_CONTROL, 16'h0001);
+    ready_percent = 70;
+    if (answers_total() - answers_before != inserts_accepted - inserts_before) begin
+      fail($sformatf("random traffic with the map-out bits changing: expected each of %0d inserts answered once, seen %0d answers", inserts_accepted - inserts_before, answers_total() - answers_before));
+    end
+    check_reject_counters("random traffic with the map-out bits changing");
+  endtask
+
+  task automatic test_map_out();
+    map_out_registers();
+    map_out_scrubber();
+    map_out_live_entries();
+    map_out_matrix();
+    map_out_tail();
+    map_out_back_pressure();
+    for (int bank = 0; bank < 4; bank++) map_out_traffic(4'b0001 << bank, bank);
+    map_out_traffic(4'b1111, 1);
+    map_out_random();
+  endtask
+
   // Clocks and run selection
 
   initial begin
@@ -3901,12 +4337,12 @@ module shakuhachi_tb;
       insert_last_accept[core] = -1;
       spread_set[core] = 0;
       crowd_count[core] = 0;
-      mode_base[core] = 0;
       retire_hold[core] = 0;
       order_pool_count[core] = 0;
       counted_rejects[core] = 0;
       uncertain_rejects[core] = 0;
       obligations_by_core[core] = 0;
+      obligations_by_bank[core] = 0;
       insert_stalls[core] = 0;
       probe_stalls[core] = 0;
       recent_count[core] = 0;
@@ -3919,6 +4355,7 @@ module shakuhachi_tb;
         insert_bank_count[core][index] = 0;
       end
     end
+    for (int mode = 0; mode < MODES; mode++) mode_base[mode] = 0;
     for (int index = 0; index < 256; index++) insert_set_head[index] = -1;
     build_pool();
 
@@ -3950,6 +4387,7 @@ module shakuhachi_tb;
           "cases":      run_number = 11;
           "random":     run_number = 12;
           "in_order":   run_number = 13;
+          "map_out":    run_number = 14;
           default:      fail($sformatf("run selection: expected a known run, seen %s", run_word));
         endcase
         foreach (run_list[k]) begin
@@ -4004,5 +4442,6 @@ module shakuhachi_tb;
   initial begin wait (run_index == 11); test_cases(); next_run(); end
   initial begin wait (run_index == 12); test_random(); next_run(); end
   initial begin wait (run_index == 13); test_in_order(); next_run(); end
+  initial begin wait (run_index == 14); test_map_out(); next_run(); end
 
 endmodule
