--- a/rtl/shakuhachi.sv
+++ b/rtl/shakuhachi.sv
@@ -273,6 +273,9 @@
   logic [2*CORES-1:0][BANK_BITS-1:0] waiting_bank;
   logic [2*CORES-1:0][1:0]           waiting_wait;
 
+  // Cores whose inserts are all rejected, from the configuration
+  logic [CORES-1:0]                  in_order;
+
   for (genvar c = 0; c < CORES; c++) begin : g_insert
     logic [1:0] unused_head_next_wait;
 
@@ -282,7 +285,7 @@
     ) u_buffer (
       .clk            (clk),
       .rst_n          (main_rst_n),
-      .in_valid       (insert_valid[c]),
+      .in_valid       (insert_valid[c] & !in_order[c]),
       .in_ready       (insert_ready[c]),
       .in_data        ({insert_age[c], insert_addr[c]}),
       .room           (insert_room[c]),
@@ -560,6 +563,7 @@
       .accept        (insert_valid[c] & insert_ready[c]),
       .accept_age    (insert_age[c]),
       .timeout       (insert_timeout[c]),
+      .in_order      (in_order[c]),
       .outcome_full  (outcome_full),
       .outcome_core  (outcome_core),
       .outcome_wait  (outcome_wait),
@@ -610,6 +614,7 @@
   // injection that has already fired.
   logic       config_toggle;
   logic       word_scrub_enable;
+  logic [3:0] word_in_order;
   logic [5:0] word_bit_a;
   logic [5:0] word_bit_b;
   logic       word_double;
@@ -622,12 +627,14 @@
     .rst_n             (ring_rst_main_n),
     .config_toggle     (config_toggle),
     .word_scrub_enable (word_scrub_enable),
+    .word_in_order     (word_in_order),
     .word_bit_a        (word_bit_a),
     .word_bit_b        (word_bit_b),
     .word_double       (word_double),
     .word_bank         (word_bank),
     .word_arm          (word_arm),
     .scrub_enable      (scrub_enable),
+    .in_order          (in_order),
     .inject_bit_a      (inject_bit_a),
     .inject_bit_b      (inject_bit_b),
     .inject_double     (inject_double),
@@ -651,6 +658,7 @@
     .ring_out_data    (ring_out_data),
     .config_toggle    (config_toggle),
     .scrub_enable     (word_scrub_enable),
+    .in_order         (word_in_order),
     .inject_bit_a     (word_bit_a),
     .inject_bit_b     (word_bit_b),
     .inject_double    (word_double),
--- a/rtl/spine/config_receiver.sv
+++ b/rtl/spine/config_receiver.sv
@@ -9,6 +9,7 @@
   // Held word and its toggle from the ring domain
   input  logic             config_toggle,
   input  logic             word_scrub_enable,
+  input  logic [CORES-1:0] word_in_order,
   input  logic [5:0]       word_bit_a,
   input  logic [5:0]       word_bit_b,
   input  logic             word_double,
@@ -17,6 +18,7 @@
 
   // Bank controls
   output logic             scrub_enable,
+  output logic [CORES-1:0] in_order,
   output logic [5:0]       inject_bit_a,
   output logic [5:0]       inject_bit_b,
   output logic             inject_double,
@@ -47,6 +49,7 @@
     if (!rst_n) begin
       toggle_seen <= 1'b0;
       scrub_enable <= 1'b1;
+      in_order <= '0;
       inject_bit_a <= '0;
       inject_bit_b <= '0;
       inject_double <= 1'b0;
@@ -55,6 +58,7 @@
       toggle_seen <= toggle_sync;
       if (change) begin
         scrub_enable <= word_scrub_enable;
+        in_order <= word_in_order;
         inject_bit_a <= word_bit_a;
         inject_bit_b <= word_bit_b;
         inject_double <= word_double;
--- a/rtl/spine/reject_path.sv
+++ b/rtl/spine/reject_path.sv
@@ -12,6 +12,7 @@
   input  logic                            accept,
   input  logic [AGE_BITS-1:0]             accept_age,
   input  logic                            timeout,
+  input  logic                            in_order,
 
   // Full-set rejects from the insert crossbar
   input  logic [BANKS-1:0]                outcome_full,
@@ -36,6 +37,7 @@
   logic [SLOTS-1:0][AGE_BITS-1:0]  slot_age;
   logic [SLOTS-1:4]                slot_full;
   logic [SLOTS-1:4]                slot_timeout;
+  logic [SLOTS-1:0]                slot_in_order;
   logic [SLOTS-1:3]                full_hit;
   logic                            exit_full;
   logic                            exit_reject;
@@ -77,10 +79,12 @@
       slot_valid <= '0;
       slot_full <= '0;
       slot_timeout <= '0;
+      slot_in_order <= '0;
     end else begin
       slot_valid <= {slot_valid[SLOTS-2:0], accept};
+      slot_in_order <= {slot_in_order[SLOTS-2:0], accept & in_order};
       slot_full[4] <= full_hit[3];
-      slot_timeout[4] <= timeout;
+      slot_timeout[4] <= timeout | slot_in_order[3];
       for (int s = 5; s < SLOTS; s++) begin
         slot_full[s] <= slot_full[s-1] | full_hit[s-1];
         slot_timeout[s] <= slot_timeout[s-1];
@@ -92,11 +96,13 @@
     slot_age <= {slot_age[SLOTS-2:0], accept_age};
   end
 
-  // Leave the delay line seven cycles after acceptance
+  // Leave the delay line seven cycles after acceptance. An insert taken in
+  // order is marked as a timeout in slot 4, so it leaves as a reject, but is
+  // not counted as one.
   assign exit_full = slot_full[SLOTS-1] | full_hit[SLOTS-1];
   assign exit_reject = slot_valid[SLOTS-1] & (exit_full | slot_timeout[SLOTS-1]);
   assign full_event = slot_valid[SLOTS-1] & exit_full;
-  assign timeout_event = slot_valid[SLOTS-1] & slot_timeout[SLOTS-1];
+  assign timeout_event = slot_valid[SLOTS-1] & slot_timeout[SLOTS-1] & !slot_in_order[SLOTS-1];
 
   // Queue behind the output register
   assign queue_empty = queue_count == 4'd0;
--- a/rtl/spine/ring_station.sv
+++ b/rtl/spine/ring_station.sv
@@ -18,6 +18,7 @@
   // Held configuration word and its toggle
   output logic        config_toggle,
   output logic        scrub_enable,
+  output logic [3:0]  in_order,
   output logic [5:0]  inject_bit_a,
   output logic [5:0]  inject_bit_b,
   output logic        inject_double,
@@ -39,7 +40,7 @@
     SEND
   } state_t;
 
-  localparam logic [15:0] VERSION = 16'h0100;
+  localparam logic [15:0] VERSION = 16'h0101;
 
   state_t          state;
   logic            ready_q;
@@ -89,7 +90,7 @@
   always_comb begin
     case (address[1:0])
       2'd0: register_value = VERSION;
-      2'd1: register_value = {15'd0, scrub_enable};
+      2'd1: register_value = {8'd0, in_order, 3'd0, scrub_enable};
       2'd2: register_value = {2'd0, inject_bit_b, 2'd0, inject_bit_a};
       default: register_value = {7'd0, fired, 2'd0, inject_bank, 2'd0, inject_double, armed};
     endcase
@@ -227,6 +228,7 @@
     if (!rst_n) begin
       config_toggle <= 1'b0;
       scrub_enable <= 1'b1;
+      in_order <= '0;
       inject_bit_a <= '0;
       inject_bit_b <= '0;
       inject_double <= 1'b0;
@@ -250,6 +252,7 @@
         case (address[1:0])
           2'd1: begin
             scrub_enable <= packet[2][0];
+            in_order <= packet[2][7:4];
           end
           2'd2: begin
             inject_bit_a <= packet[2][5:0];
