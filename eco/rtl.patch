diff -ruN a/rtl/shakuhachi.sv b/rtl/shakuhachi.sv
--- a/rtl/shakuhachi.sv	2026-12-24 08:30:10.273453041 +0000
+++ b/rtl/shakuhachi.sv	2026-12-24 08:31:27.789631043 +0000
@@ -247,8 +247,9 @@
       .in_ready       (probe_ready[p]),
       .in_data        ({probe_src[p], probe_addr[p]}),
       .room           (1'b1),
+      .drop_key       ('0),
       .pop            (probe_pop[p]),
-      .head_valid     (unused_head_valid),
+      .head_live      (unused_head_valid),
       .head_data      ({probe_head_src[p], probe_head_addr[p]}),
       .head_wait      (unused_head_wait),
       .tail_valid     (unused_tail_valid),
@@ -276,12 +277,17 @@
   // Cores whose inserts are all rejected, from the configuration
   logic [CORES-1:0]                  in_order;
 
+  // Banks taken out of use: inserts to them are rejected, from the configuration
+  logic [BANKS-1:0]                  map_out;
+  logic [CORES-1:0]                  insert_drop;
+
   for (genvar c = 0; c < CORES; c++) begin : g_insert
     logic [1:0] unused_head_next_wait;
 
     port_buffer #(
       .WIDTH    (AGE_BITS + ADDR_BITS),
-      .KEY_BITS (BANK_BITS)
+      .KEY_BITS (BANK_BITS),
+      .DROP     (1'b1)
     ) u_buffer (
       .clk            (clk),
       .rst_n          (main_rst_n),
@@ -289,8 +295,9 @@
       .in_ready       (insert_ready[c]),
       .in_data        ({insert_age[c], insert_addr[c]}),
       .room           (insert_room[c]),
+      .drop_key       (map_out),
       .pop            (insert_granted[c] | insert_timeout[c]),
-      .head_valid     (insert_head_valid[c]),
+      .head_live      (insert_head_valid[c]),
       .head_data      ({insert_head_age[c], insert_head_addr[c]}),
       .head_wait      (insert_head_wait[c]),
       .tail_valid     (waiting_stay[2*c+1]),
@@ -301,6 +308,9 @@
       .head_request   (insert_head_request[c])
     );
 
+    // The insert's bank is mapped out, judged at the edge that accepts it
+    assign insert_drop[c] = map_out[insert_addr[c][BANK_BITS-1:0]];
+
     // Give up on a head not granted by its fourth cycle
     assign insert_timeout[c] = insert_head_valid[c] & (insert_head_wait[c] == 2'd3) & !insert_granted[c];
 
@@ -564,6 +574,7 @@
       .accept_age    (insert_age[c]),
       .timeout       (insert_timeout[c]),
       .in_order      (in_order[c]),
+      .drop          (insert_drop[c]),
       .outcome_full  (outcome_full),
       .outcome_core  (outcome_core),
       .outcome_wait  (outcome_wait),
@@ -615,6 +626,7 @@
   logic       config_toggle;
   logic       word_scrub_enable;
   logic [3:0] word_in_order;
+  logic [3:0] word_map_out;
   logic [5:0] word_bit_a;
   logic [5:0] word_bit_b;
   logic       word_double;
@@ -628,6 +640,7 @@
     .config_toggle     (config_toggle),
     .word_scrub_enable (word_scrub_enable),
     .word_in_order     (word_in_order),
+    .word_map_out      (word_map_out),
     .word_bit_a        (word_bit_a),
     .word_bit_b        (word_bit_b),
     .word_double       (word_double),
@@ -635,6 +648,7 @@
     .word_arm          (word_arm),
     .scrub_enable      (scrub_enable),
     .in_order          (in_order),
+    .map_out           (map_out),
     .inject_bit_a      (inject_bit_a),
     .inject_bit_b      (inject_bit_b),
     .inject_double     (inject_double),
@@ -659,6 +673,7 @@
     .config_toggle    (config_toggle),
     .scrub_enable     (word_scrub_enable),
     .in_order         (word_in_order),
+    .map_out          (word_map_out),
     .inject_bit_a     (word_bit_a),
     .inject_bit_b     (word_bit_b),
     .inject_double    (word_double),
diff -ruN a/rtl/spine/config_receiver.sv b/rtl/spine/config_receiver.sv
--- a/rtl/spine/config_receiver.sv	2026-12-24 08:30:10.275176417 +0000
+++ b/rtl/spine/config_receiver.sv	2026-12-24 08:31:27.789994353 +0000
@@ -10,6 +10,7 @@
   input  logic             config_toggle,
   input  logic             word_scrub_enable,
   input  logic [CORES-1:0] word_in_order,
+  input  logic [BANKS-1:0] word_map_out,
   input  logic [5:0]       word_bit_a,
   input  logic [5:0]       word_bit_b,
   input  logic             word_double,
@@ -19,6 +20,7 @@
   // Bank controls
   output logic             scrub_enable,
   output logic [CORES-1:0] in_order,
+  output logic [BANKS-1:0] map_out,
   output logic [5:0]       inject_bit_a,
   output logic [5:0]       inject_bit_b,
   output logic             inject_double,
@@ -53,6 +55,7 @@
       inject_bit_a <= '0;
       inject_bit_b <= '0;
       inject_double <= 1'b0;
+      map_out <= '0;
       arm_seen <= 1'b0;
     end else begin
       toggle_seen <= toggle_sync;
@@ -62,6 +65,7 @@
         inject_bit_a <= word_bit_a;
         inject_bit_b <= word_bit_b;
         inject_double <= word_double;
+        map_out <= word_map_out;
         arm_seen <= word_arm;
       end
     end
diff -ruN a/rtl/spine/port_buffer.sv b/rtl/spine/port_buffer.sv
--- a/rtl/spine/port_buffer.sv	2026-12-24 08:30:10.275296041 +0000
+++ b/rtl/spine/port_buffer.sv	2026-12-24 08:31:27.930473656 +0000
@@ -3,7 +3,9 @@
 module port_buffer #(
   parameter int WIDTH = 8,
   parameter int KEY_BITS = 2,
-  parameter int KEYS = 1 << KEY_BITS
+  parameter int KEYS = 1 << KEY_BITS,
+  // Drop the entries whose key is mapped out, where they would become the head
+  parameter bit DROP = 1'b0
 ) (
   input  logic                clk,
   input  logic                rst_n,
@@ -13,10 +15,11 @@
   output logic                in_ready,
   input  logic [WIDTH-1:0]    in_data,
   input  logic                room,
+  input  logic [KEYS-1:0]     drop_key,
 
   // Crossbar side
   input  logic                pop,
-  output logic                head_valid,
+  output logic                head_live,
   output logic [WIDTH-1:0]    head_data,
   output logic [1:0]          head_wait,
   output logic                tail_valid,
@@ -30,6 +33,7 @@
 );
 
   logic             ready_q;
+  logic             head_valid;
   logic             push;
   logic             head_free;
   logic [WIDTH-1:0] tail_data;
@@ -44,11 +48,12 @@
   logic [KEYS-1:0]  tail_request;
   logic [KEYS-1:0]  held_request;
   logic [KEYS-1:0]  head_request_next;
+  logic [KEYS-1:0]  drop_request;
 
   // Gate with the synchronized reset, so that ready is low in the first cycle of reset
   assign in_ready = ready_q & rst_n;
   assign push = in_valid & in_ready;
-  assign head_free = pop | !head_valid;
+  assign head_free = pop | !head_live;
 
   // Age both entries, saturating at three cycles
   assign head_wait_step = (head_wait == 2'd3) ? 2'd3 : head_wait + 2'd1;
@@ -98,6 +103,39 @@
     end
   end
 
+  // Map-out. An entry is judged by the mapped-out keys at the edge that
+  // accepts it: one that goes straight to the head by the key's own bit, one
+  // that waits in the tail by the flag that it takes with it. A dropped entry
+  // reaches the head without a request, so it is no live head: there it holds
+  // back no probe, can't time out, and its place is free again at once. While
+  // it waits in the tail it holds back probes to its bank as any tail entry
+  // does. The push and the pins' paths into the ready and request flops don't
+  // see the map-out.
+  if (DROP) begin : g_drop
+    logic in_drop;
+    logic tail_drop;
+
+    assign in_drop = drop_key[in_data[KEY_BITS-1:0]];
+
+    // The tail's flag is loaded and kept as the tail's data is
+    always_ff @(posedge clk) begin
+      if (head_free == tail_valid) begin
+        tail_drop <= in_drop;
+      end
+    end
+
+    assign head_live = head_valid & |head_request;
+    for (genvar k = 0; k < KEYS; k++) begin : g_key
+      assign drop_request[k] = head_free & (tail_valid ? tail_drop : drop_key[k]);
+    end
+  end else begin : g_keep
+    logic [KEYS-1:0] unused_drop_key;
+
+    assign unused_drop_key = drop_key;
+    assign head_live = head_valid;
+    assign drop_request = '0;
+  end
+
   // Control flops
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -110,7 +148,7 @@
     end else begin
       ready_q <= !tail_next_valid & room;
       head_valid <= head_next_valid;
-      head_request <= head_request_next & allow;
+      head_request <= head_request_next & allow & ~drop_request;
       tail_valid <= tail_next_valid;
       head_wait <= head_next_wait;
       tail_wait <= tail_next_wait;
diff -ruN a/rtl/spine/reject_path.sv b/rtl/spine/reject_path.sv
--- a/rtl/spine/reject_path.sv	2026-12-24 08:30:10.275371863 +0000
+++ b/rtl/spine/reject_path.sv	2026-12-24 08:31:27.790321125 +0000
@@ -13,6 +13,7 @@
   input  logic [AGE_BITS-1:0]             accept_age,
   input  logic                            timeout,
   input  logic                            in_order,
+  input  logic                            drop,
 
   // Full-set rejects from the insert crossbar
   input  logic [BANKS-1:0]                outcome_full,
@@ -58,6 +59,7 @@
   logic [2:0]                      taken_tail;
   logic [2:0]                      held_tail;
   logic [3:0]                      later_slots;
+  logic                            accept_drop;
 
   // Match full-set rejects to the slot of their insert. An insert granted
   // k cycles after acceptance has its outcome here while it sits in slot
@@ -82,7 +84,7 @@
       slot_in_order <= '0;
     end else begin
       slot_valid <= {slot_valid[SLOTS-2:0], accept};
-      slot_in_order <= {slot_in_order[SLOTS-2:0], accept & in_order};
+      slot_in_order <= {slot_in_order[SLOTS-2:1], slot_in_order[0] | (slot_valid[0] & accept_drop), accept & in_order};
       slot_full[4] <= full_hit[3];
       slot_timeout[4] <= timeout | slot_in_order[3];
       for (int s = 5; s < SLOTS; s++) begin
@@ -96,6 +98,13 @@
     slot_age <= {slot_age[SLOTS-2:0], accept_age};
   end
 
+  // An insert whose bank is mapped out at the edge that accepts it is marked
+  // in slot 1 as an in-order insert is in slot 0, so it leaves as a reject
+  // that no counter counts
+  always_ff @(posedge clk) begin
+    accept_drop <= drop;
+  end
+
   // Leave the delay line seven cycles after acceptance. An insert taken in
   // order is marked as a timeout in slot 4, so it leaves as a reject, but is
   // not counted as one.
diff -ruN a/rtl/spine/ring_station.sv b/rtl/spine/ring_station.sv
--- a/rtl/spine/ring_station.sv	2026-12-24 08:30:10.275455369 +0000
+++ b/rtl/spine/ring_station.sv	2026-12-24 08:31:27.790490913 +0000
@@ -19,6 +19,7 @@
   output logic        config_toggle,
   output logic        scrub_enable,
   output logic [3:0]  in_order,
+  output logic [3:0]  map_out,
   output logic [5:0]  inject_bit_a,
   output logic [5:0]  inject_bit_b,
   output logic        inject_double,
@@ -40,7 +41,7 @@
     SEND
   } state_t;
 
-  localparam logic [15:0] VERSION = 16'h0101;
+  localparam logic [15:0] VERSION = 16'h0102;
 
   state_t          state;
   logic            ready_q;
@@ -90,7 +91,7 @@
   always_comb begin
     case (address[1:0])
       2'd0: register_value = VERSION;
-      2'd1: register_value = {8'd0, in_order, 3'd0, scrub_enable};
+      2'd1: register_value = {4'd0, map_out, in_order, 3'd0, scrub_enable};
       2'd2: register_value = {2'd0, inject_bit_b, 2'd0, inject_bit_a};
       default: register_value = {7'd0, fired, 2'd0, inject_bank, 2'd0, inject_double, armed};
     endcase
@@ -229,6 +230,7 @@
       config_toggle <= 1'b0;
       scrub_enable <= 1'b1;
       in_order <= '0;
+      map_out <= '0;
       inject_bit_a <= '0;
       inject_bit_b <= '0;
       inject_double <= 1'b0;
@@ -253,6 +255,7 @@
           2'd1: begin
             scrub_enable <= packet[2][0];
             in_order <= packet[2][7:4];
+            map_out <= ring_in_data[3:0];
           end
           2'd2: begin
             inject_bit_a <= packet[2][5:0];
