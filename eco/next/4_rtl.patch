diff --git a/rtl/tfi_core.sv b/rtl/tfi_core.sv
index 7da6825..321fed9 100644
--- a/rtl/tfi_core.sv
+++ b/rtl/tfi_core.sv
@@ -218,6 +218,7 @@ module tfi_core #(
 
     // Slot timer, clk_tx side and core copy
     logic        slot_start;
+    logic        slot_moved;
     // The link transmitters compare the low four bits of the slot
     /* verilator lint_off UNUSEDSIGNAL */
     logic [8:0]  now_slot;
@@ -590,6 +591,7 @@ module tfi_core #(
         .fabric_time     (),
         .time_valid      (),
         .cycle_jump      (),
+        .slot_moved      (slot_moved),
         .core_time       (core_time),
         .core_time_valid (core_time_valid),
         .core_slot       (core_slot),
@@ -716,6 +718,7 @@ module tfi_core #(
             .slot_start    (slot_start),
             .now_slot      (now_slot[3:0]),
             .flush         (flush_tx),
+            .slot_moved    (slot_moved),
             .late_head     (late_head[link]),
             .fifo_empty    (tx_fifo_empty[link]),
             .cnt_late_drop (cnt_late_drop[link]),
diff --git a/rtl/tfi_eqm.sv b/rtl/tfi_eqm.sv
index 305e737..59fddd6 100644
--- a/rtl/tfi_eqm.sv
+++ b/rtl/tfi_eqm.sv
@@ -70,8 +70,11 @@ module tfi_eqm (
     localparam logic [1:0] CONTEXT_ASSEMBLING = 2'd1;
     localparam logic [1:0] CONTEXT_DISCARDING = 2'd2;
 
-    // Context time-out in ticks of 1024 cycles. A context is discarded between N and N + 1
-    // ticks after its last cell, where N is the programmed count; the age saturates at 255.
+    // Context time-out in ticks of 1024 cycles, N the programmed count. The age counts ticks
+    // of a free-running prescaler from 0 at the last cell and saturates at 255, so its first
+    // tick comes 1 to 1024 cycles after that cell and it reaches N between N - 1 and N units
+    // after it. A context times out at the tick after that, when it is overdue: between N
+    // and N + 1 units after its last cell, for N = 255 too.
 
     // Header word fields written here
     localparam logic [63:0] NEXT_MASK    = {4'h0, 8'hFF, 52'd0};
@@ -165,6 +168,7 @@ module tfi_eqm (
     logic [15:0]        compare_match;
     logic [15:0]        context_timed_out;
     logic [15:0]        context_expired;
+    logic [15:0]        context_overdue;
     logic [15:0]        context_expired_next;
     logic [15:0]        context_discarding;
     logic               match_found;
@@ -479,7 +483,7 @@ module tfi_eqm (
         discarding_index = 4'd0;
         for (int index = 15; index >= 0; index--) begin
             context_timed_out[index]  = context_state[index] == CONTEXT_ASSEMBLING
-                                        && context_expired[index];
+                                        && context_overdue[index];
             context_discarding[index] = context_state[index] == CONTEXT_DISCARDING;
             if (context_match[index]) begin
                 match_found = 1'b1;
@@ -891,6 +895,24 @@ module tfi_eqm (
         end
     end
 
+    // Overdue: the age had reached the time-out at a tick of an assembling context, so the
+    // age is now one above it (or, at 255, has passed it). Set from the registered compare
+    // alone, so no new logic stands behind the compare. An allocate or append clears it with
+    // the age, and it falls with context_expired when a larger time-out is written.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            context_overdue <= 16'd0;
+        end else begin
+            for (int index = 0; index < 16; index++) begin
+                if (context_allocate[index] || context_append[index] || !context_expired[index]) begin
+                    context_overdue[index] <= 1'b0;
+                end else if (age_tick && context_state[index] == CONTEXT_ASSEMBLING) begin
+                    context_overdue[index] <= 1'b1;
+                end
+            end
+        end
+    end
+
     for (genvar index = 0; index < 16; index++) begin : g_expired_check
         expired_current: assert property (@(posedge clk) disable iff (!rst_n || test_en)
             context_expired[index] == (context_timeout != 8'd0
diff --git a/rtl/tfi_link_tx.sv b/rtl/tfi_link_tx.sv
index c1ac871..520d6b7 100644
--- a/rtl/tfi_link_tx.sv
+++ b/rtl/tfi_link_tx.sv
@@ -25,6 +25,7 @@ module tfi_link_tx (
     input  logic       slot_start,
     input  logic [3:0] now_slot,
     input  logic       flush,
+    input  logic       slot_moved,
     output logic       late_head,
     output logic       fifo_empty,
 
@@ -115,8 +116,10 @@ module tfi_link_tx (
     assign tag_at_head  = ~queue_empty & fifo_rd_data[4];
     assign data_at_head = ~queue_empty & ~fifo_rd_data[4];
     assign tag_distance = fifo_rd_data[3:0] - now_slot;
-    assign on_time      = slot_start & ~flush & ~late_wait & tag_at_head & (tag_distance == 4'd0);
-    assign late         = slot_start & ~flush & ~late_wait & tag_at_head & tag_distance[3];
+    // At a slot start that a timer move makes, the tags still name the old slots and the flush
+    // that clears them has not begun, so the head is neither sent nor counted as late.
+    assign on_time      = slot_start & ~flush & ~slot_moved & ~late_wait & tag_at_head & (tag_distance == 4'd0);
+    assign late         = slot_start & ~flush & ~slot_moved & ~late_wait & tag_at_head & tag_distance[3];
     assign late_head    = late;
 
     // Slot position
diff --git a/rtl/tfi_reseq.sv b/rtl/tfi_reseq.sv
index 32e0a76..c947241 100644
--- a/rtl/tfi_reseq.sv
+++ b/rtl/tfi_reseq.sv
@@ -2,10 +2,10 @@
 // Cells committed or dropped by the four deframers wait in a two-entry buffer per link and are
 // taken one at a time: the flow's expected sequence number, release offset and egress queue are
 // read from the flow table, and the cell is passed on, held in the eight-entry reorder table,
-// freed as a late copy, or resynchronises its flow. Held cells that come into order follow at
-// once, and only the expected-number field is written back, through the mask. A cell held for
-// 2048 cycles, or for 256 while the table is full, makes its flow skip to the lowest held number
-// and report its open frame lost.
+// freed as a copy (late, or of a number already held), or resynchronises its flow. Held cells
+// that come into order follow at once, and only the expected-number field is written back,
+// through the mask. A cell held for 2048 cycles, or for 256 while the table is full, makes its
+// flow skip to the lowest held number and report its open frame lost.
 module tfi_reseq (
     input  logic              clk,
     input  logic              rst_n,
@@ -108,6 +108,8 @@ module tfi_reseq (
     logic [7:0]                        table_clear;
     logic [7:0]                        table_match;
     logic [7:0]                        table_flow_match;
+    logic [7:0]                        table_copy;
+    logic                              copy_held;
     logic [7:0]                        table_timed_out;
     logic                              table_full;
     logic                              match_found;
@@ -134,6 +136,7 @@ module tfi_reseq (
     logic [26:0]                       flow_config;
     logic [3:0]                        skip_steps;
     logic [7:0]                        distance;
+    logic                              copy;
     logic                              op_load;
     logic                              op_skip_load;
     logic                              config_load;
@@ -235,6 +238,8 @@ module tfi_reseq (
                                       && table_entry[entry][FLOW_TOP -: 8] == op_flow;
             table_match[entry]      = table_flow_match[entry]
                                       && table_entry[entry][SEQ_TOP -: 8] == expected;
+            table_copy[entry]       = table_flow_match[entry]
+                                      && table_entry[entry][SEQ_TOP -: 8] == op_seq;
             table_timed_out[entry]  = table_valid[entry]
                                       && (table_age[entry] == HOLD_TICKS
                                           || (table_full && table_age[entry] >= FULL_HOLD_TICKS));
@@ -275,6 +280,22 @@ module tfi_reseq (
     assign op_slot  = op_entry[SLOT_TOP -: 6];
     assign distance = op_seq - expected;
 
+    // A number already held is a copy, like a late one. Every held number of a flow is then
+    // 1 to 15 ahead of its expected number and held once, so CHAIN leaves none behind it and
+    // SKIP always finds the lowest within fifteen steps.
+    assign copy = distance >= LATE_START || copy_held;
+
+    // The held-number search is registered to keep it off the insert enables in DECIDE. It is
+    // exact there: from the op load in IDLE to DECIDE only READ and WAIT pass, which neither
+    // insert nor clear a table entry, op_entry holds, and WAIT lasts at least one cycle.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            copy_held <= 1'b0;
+        end else begin
+            copy_held <= |table_copy;
+        end
+    end
+
     // Output register handshake
     assign emit_ready = !ordered_valid || ordered_ready;
 
@@ -313,7 +334,7 @@ module tfi_reseq (
             end
 
             DECIDE: begin
-                if (!op_skip && distance >= 8'd1 && distance <= HOLD_LIMIT && free_found) begin
+                if (!op_skip && !copy_held && distance >= 8'd1 && distance <= HOLD_LIMIT && free_found) begin
                     table_insert[free_index] = 1'b1;
                 end
             end
@@ -408,17 +429,16 @@ module tfi_reseq (
 
                 DECIDE: begin
                     if (op_skip) begin
-                        state       <= SKIP;
-                        skip_steps  <= 4'd0;
-                        cnt_timeout <= 1'b1;
+                        state      <= SKIP;
+                        skip_steps <= 4'd0;
                     end else if (distance == 8'd0) begin
                         state <= DELIVER;
-                    end else if (distance <= HOLD_LIMIT && free_found) begin
-                        state <= IDLE;
-                    end else if (distance >= LATE_START && op_drop) begin
+                    end else if (copy && op_drop) begin
                         state <= IDLE;
-                    end else if (distance >= LATE_START) begin
+                    end else if (copy) begin
                         state <= FREE;
+                    end else if (distance <= HOLD_LIMIT && free_found) begin
+                        state <= IDLE;
                     end else begin
                         // Out of the window, or no room to hold it
                         state     <= LOST;
@@ -426,14 +446,16 @@ module tfi_reseq (
                     end
                 end
 
-                // Lowest held number: every held cell of a flow lies 1..15 ahead of its
-                // expected number, so at most fifteen steps find it
+                // Lowest held number, at most fifteen steps ahead. Should none be found, the
+                // flow's held numbers are copies behind its expected number: they are freed
+                // and the number is kept, since a skip must never pass numbers not lost.
                 SKIP: begin
                     if (match_found) begin
-                        state <= LOST;
+                        state       <= LOST;
+                        cnt_timeout <= 1'b1;
                     end else if (skip_steps == 4'd15) begin
-                        state     <= LOST;
-                        op_resync <= 1'b1;
+                        state    <= PURGE;
+                        expected <= expected - HOLD_LIMIT;
                     end else begin
                         expected   <= expected + 8'd1;
                         skip_steps <= skip_steps + 4'd1;
diff --git a/rtl/tfi_slot_timer.sv b/rtl/tfi_slot_timer.sv
index 125d8ae..caad9fb 100644
--- a/rtl/tfi_slot_timer.sv
+++ b/rtl/tfi_slot_timer.sv
@@ -27,6 +27,7 @@ module tfi_slot_timer (
     output logic [31:0] fabric_time,
     output logic        time_valid,
     output logic        cycle_jump,
+    output logic        slot_moved,
 
     // Core copy, clk_core
     output logic [31:0] core_time,
@@ -62,8 +63,7 @@ module tfi_slot_timer (
     logic        load_seen;
     logic        load_request;
     logic        load_armed;
-    logic        load_applied;
-    logic        load_applied_core;
+    logic        load_armed_core;
     logic [15:0] load_hold;
     logic        load_clk;
 
@@ -131,9 +131,8 @@ module tfi_slot_timer (
 
     always_ff @(posedge clk_tx or negedge time_rst_n) begin
         if (!time_rst_n) begin
-            load_seen    <= 1'b0;
-            load_armed   <= 1'b0;
-            load_applied <= 1'b0;
+            load_seen  <= 1'b0;
+            load_armed <= 1'b0;
         end else begin
             load_seen <= load_toggle_tx;
             if (load_request) begin
@@ -141,20 +140,23 @@ module tfi_slot_timer (
             end else if (cycle_start_rise) begin
                 load_armed <= 1'b0;
             end
-            if (cycle_start_rise && load_armed) begin
-                load_applied <= load_seen;
-            end
         end
     end
 
-    tfi_sync u_applied_sync (
+    // Load pending, clk_core
+    // The bit is the armed flag itself, so that every write sets it until the load, however
+    // many writes come first. The flag reaches the core within four clk_tx and three clk_core
+    // cycles of the write (about 70 ns), including the pulse low when a load is taken just
+    // before a second request is seen. An SPI read samples the register after the 24th sclk
+    // edge of a later frame, 2.3 us or more after the write, so no read falls in that time.
+    tfi_sync u_armed_sync (
         .clk   (clk_core),
         .rst_n (core_time_rst_n),
-        .d     (load_applied),
-        .q     (load_applied_core)
+        .d     (load_armed),
+        .q     (load_armed_core)
     );
 
-    assign load_pending = load_toggle ^ load_applied_core;
+    assign load_pending = load_armed_core;
 
     // Timer
     assign at_wrap = (slot == 9'd511) & (tick == 7'd127);
@@ -276,6 +278,14 @@ module tfi_slot_timer (
     assign flush_begin = flush_clear & slot_start & (flush_wanted | flush_event) & ~ack_seen;
     assign flush_end   = ~flush_clear & slot_start & ack_seen & (&link_empty) & ~flush_event;
 
+    // Slot starts whose queue heads are numbered for the slots before a timer move: the move's
+    // own, and the next one when the move came while the core's acknowledge of the last flush
+    // was still high and its flush waits in flush_wanted. The links neither send nor count a
+    // late head there. A late head is judged only at a slot start without a move, and the
+    // acknowledge outlasts a flush end by a few cycles only, so nothing but a move sets
+    // flush_wanted.
+    assign slot_moved = cycle_jump | flush_wanted;
+
     always_ff @(posedge clk_tx or negedge rst_n) begin
         if (!rst_n) begin
             flush_clear  <= 1'b0;
@@ -296,6 +306,9 @@ module tfi_slot_timer (
         end
     end
 
+    wanted_after_move: assert property (@(posedge clk_tx) disable iff (!rst_n || test_en)
+        $rose(flush_wanted) |-> $past(cycle_jump));
+
     tfi_sync u_ack_sync (
         .clk   (clk_tx),
         .rst_n (rst_n),
