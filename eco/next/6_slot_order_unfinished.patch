diff --git a/rtl/tfi_txfetch.sv b/rtl/tfi_txfetch.sv
index 9354aaf..b14279c 100644
--- a/rtl/tfi_txfetch.sv
+++ b/rtl/tfi_txfetch.sv
@@ -71,6 +71,8 @@ module tfi_txfetch #(
     logic [3:0]            same_queue;
     logic [3:0]            deq_wait_next;
     logic [3:0]            deq_wait;
+    logic [3:0]            earlier_head;
+    logic [3:0]            blocked;
     logic [3:0]            deq_want;
     logic [3:0]            deq_turn;
     logic [3:0]            deq_select;
@@ -105,7 +107,7 @@ module tfi_txfetch #(
     // head of an empty FIFO in a dequeue cycle is not known yet, so it waits too.
     always_comb begin
         for (int link = 0; link < 4; link++) begin
-            deq_want[link] = ~flush & ~cell_active[link] & grant_valid[link];
+            deq_want[link] = ~flush & ~cell_active[link] & grant_valid[link] & ~blocked[link];
         end
     end
 
@@ -153,6 +155,57 @@ module tfi_txfetch #(
         end
     end
 
+    // Slot order
+    // A cell is bound to its grant at the dequeue, so a link dequeues only when no other link
+    // holds a grant for an earlier slot at its head; grants of one slot go in any order. The
+    // engine pushes all grants of one slot in the same cycle, so every FIFO is in slot order
+    // and a push is never for a slot before a grant already queued. The valid heads lie within
+    // LEAD + 1 slots, so the low four slot bits order them, as in tfi_link_tx. After a timer
+    // move or a late head they may not, until the flush that follows clears every FIFO.
+    //
+    // The wait is decided a cycle ahead in blocked, so that no compare stands before the
+    // dequeue select. It is exact: blocked is clear in a cycle only when the link's head was
+    // valid and no other head was earlier in the cycle before, and since then
+    //   - the link's own head is unchanged, or it was popped and the link is now fetching;
+    //   - another head is unchanged, or it was popped and the next grant of that FIFO is for
+    //     the same slot or later, or it was pushed into an empty FIFO and is for the newest
+    //     slot; so no earlier head has appeared;
+    //   - a flush stops every dequeue itself.
+    // A stale blocked only delays: a link that was waiting for a head popped in the cycle
+    // before, or whose own grant has just reached the head of an empty FIFO, waits one cycle.
+    //
+    // The wait makes no link late. The earliest head is never blocked. A link fetching the
+    // cell for slot s - 1 receives its last word, and so frees it and dequeues its grant for
+    // slot s, by the middle of slot s - 1 (the word buffer and the transmit FIFO hold 64 of
+    // the cell's nibbles), so every grant for slot s is dequeued by then. A link held back by
+    // it holds a grant for slot s + 1 or later and dequeues a few cycles after it (the
+    // register, one dequeue per cycle), more than a slot before its own slot begins, where
+    // a fetching link takes its grant as late as half a slot before it.
+    always_comb begin
+        for (int link = 0; link < 4; link++) begin
+            earlier_head[link] = 1'b0;
+            for (int other = 0; other < 4; other++) begin
+                if (other != link && grant_valid[other]) begin
+                    if (4'(grant_tag[10*other +: 4] - grant_tag[10*link +: 4]) >= 4'd8) begin
+                        earlier_head[link] = 1'b1;
+                    end
+                end
+            end
+        end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            blocked <= 4'hF;
+        end else begin
+            blocked <= ~grant_valid | earlier_head;
+        end
+    end
+
+    // No dequeue passes a grant for an earlier slot at another link's head
+    dequeue_in_slot_order: assert property (@(posedge clk) disable iff (!rst_n || test_en)
+        (deq_select & earlier_head) == 4'd0);
+
     // Cell buffer reads
     always_comb begin
         for (int link = 0; link < 4; link++) begin
diff --git a/tb/beaumaris_tb.sv b/tb/beaumaris_tb.sv
index f8a22a2..a9ea544 100644
--- a/tb/beaumaris_tb.sv
+++ b/tb/beaumaris_tb.sv
@@ -160,6 +160,7 @@ module beaumaris_tb;
     `include "beaumaris_tb_resets.svh"
     `include "beaumaris_tb_calendar_pause.svh"
     `include "beaumaris_tb_eco1.svh"
+    `include "beaumaris_tb_slot_order.svh"
 
     // Watchdog
     initial begin
diff --git a/tb/beaumaris_tb_eco1.svh b/tb/beaumaris_tb_eco1.svh
index 9382fbf..8f39f53 100644
--- a/tb/beaumaris_tb_eco1.svh
+++ b/tb/beaumaris_tb_eco1.svh
@@ -931,7 +931,8 @@ end
 // A case alone, selected by +case=NAME
 
 task automatic run_eco_case(input string name);
-    if (name != "r13" && name != "r16" && name != "r17") begin
+    if (name != "r13" && name != "r16" && name != "r17"
+        && name != "slot_order") begin
         fail($sformatf("unknown case %s", name));
     end
     for (int f = 0; f < 256; f++) begin
@@ -955,5 +956,6 @@ task automatic run_eco_case(input string name);
     if (name == "r17") begin
         probe_test_mode = 1'b1;
     end
+    if (name == "slot_order") case_slot_order();
     finish_run(60000.0);
 endtask
diff --git a/tb/beaumaris_tb_slot_order.svh b/tb/beaumaris_tb_slot_order.svh
new file mode 100644
index 0000000..4884bf6
--- /dev/null
+++ b/tb/beaumaris_tb_slot_order.svh
@@ -0,0 +1,214 @@
+// Slot order of one flow's cells at the link pins: a later slot never carries an earlier cell
+// of a flow than an earlier slot (interface specification, sections Calendar and
+// Resequencer). Run alone with +case=slot_order.
+//
+// Three loads, each of four or more frames sent back to back, so that cells reach the queues
+// while the links are fetching at different points of their slots:
+//   sprayed    engine on, no scheduled traffic, one best-effort flow sends four frames of 300
+//              payload bytes (six cells each)
+//   scheduled  one scheduled flow owns every byte of a window of calendar entries and sends
+//              the same four frames
+//   mixed      two scheduled flows own some links of a second window and three best-effort
+//              flows fill the rest, frames of all five interleaved on the host port
+// The windows are written to the shadow copy and swapped in at once with the engine off;
+// entries outside them name no flow that has cells, so their slots go to the sprayer.
+
+localparam int SO_SPRAYED_FLOW   = 201;
+localparam int SO_SCHEDULED_FLOW = 21;
+localparam int SO_SECOND_FLOW    = 22;
+localparam int SO_MIXED_SPRAYED[3] = '{206, 207, 208};
+// A scheduled window holds the flow's 24 cells arriving about two a slot, with slots to spare
+localparam int SO_SCHEDULED_SLOTS = 14;
+localparam int SO_MIXED_SLOTS     = 14;
+// SPI writes take 6.55 us, 5.1 slots, each; the windows start after the last of them
+localparam int SO_WRITE_SLOTS     = 6;
+localparam int SO_WINDOW_GAP      = 24;
+// The frames start so that the first cell is queued as the engine reads the window's first entry
+localparam int SO_START_AHEAD     = LEAD + 1;
+
+// Valid cells of the watched flows, in the order the monitor decodes them
+bit     so_watch[256];
+int     so_flow[$];
+int     so_seq[$];
+int     so_link[$];
+longint so_slot[$];
+longint so_seen_header[4] = '{-1, -1, -1, -1};
+
+// The link monitor confirms each header on the rising clk_tx edge; the cell before it is then
+// descrambled, and its header is read here half a cycle later.
+always @(negedge clk_tx_delayed) begin
+    for (int i = 0; i < 4; i++) begin
+        if (mon_locked[i] && mon_last_header[i] != so_seen_header[i]) begin
+            if (so_seen_header[i] >= 0 && mon_last_header[i] > so_seen_header[i]
+                && mon_last_header[i] - so_seen_header[i] < HISTORY - SLOT_TICKS) begin
+                for (longint h = so_seen_header[i]; h + SLOT_TICKS <= mon_last_header[i]; h += SLOT_TICKS) begin
+                    so_decode(i, h);
+                end
+            end
+            so_seen_header[i] = mon_last_header[i];
+        end
+    end
+end
+
+task automatic so_decode(input int i, input longint h);
+    logic [63:0] header;
+    if (mon_raw[i][(h + SLOT_TICKS) % HISTORY] != 4'hB || !mon_synced[i][(h + 1) % HISTORY]) begin
+        return;
+    end
+    header = '0;
+    header[63:60] = mon_raw[i][h % HISTORY];
+    for (int k = 1; k < 16; k++) begin
+        header[63 - 4 * k -: 4] = mon_plain[i][(h + k) % HISTORY];
+    end
+    if (header[63:60] != 4'hB || !header[43] || !so_watch[header[51:44]]) begin
+        return;
+    end
+    so_flow.push_back(header[51:44]);
+    so_seq.push_back(header[59:52]);
+    so_link.push_back(i);
+    so_slot.push_back(longint'(cycle_index_of(i, h)) * SLOTS + slot_of(i, h));
+endtask
+
+// Every pair of one flow's cells in different slots: the later slot has the later number.
+// Numbers count from the flow's first cell of the load, which is below 128 cells.
+task automatic so_check(input string load, input int flows[$], input int cells_expected);
+    int first_seq;
+    int number_a;
+    int number_b;
+    foreach (flows[n]) begin
+        first_seq = -1;
+        for (int a = 0; a < so_flow.size(); a++) begin
+            if (so_flow[a] == flows[n] && first_seq < 0) begin
+                first_seq = so_seq[a];
+            end
+        end
+        for (int a = 0; a < so_flow.size(); a++) begin
+            for (int b = 0; b < so_flow.size(); b++) begin
+                if (so_flow[a] != flows[n] || so_flow[b] != flows[n] || so_slot[b] <= so_slot[a]) begin
+                    continue;
+                end
+                number_a = (so_seq[a] - first_seq + 256) % 256;
+                number_b = (so_seq[b] - first_seq + 256) % 256;
+                if (number_b < number_a) begin
+                    fail($sformatf("slot_order: %s load, flow %0d: cell %0d (sequence %0d) in slot %0d on link %0d, then cell %0d (sequence %0d) in slot %0d on link %0d",
+                                   load, flows[n], number_a, so_seq[a], so_slot[a] % SLOTS, so_link[a], number_b,
+                                   so_seq[b], so_slot[b] % SLOTS, so_link[b]));
+                end
+            end
+        end
+    end
+    if (so_flow.size() != cells_expected) begin
+        fail($sformatf("slot_order: %s load: %0d cells on the links, %0d sent", load, so_flow.size(), cells_expected));
+    end
+    $display("slot_order: %s load, %0d cells of %0d flows in slot order", load, so_flow.size(), flows.size());
+    so_flow.delete();
+    so_seq.delete();
+    so_link.delete();
+    so_slot.delete();
+    foreach (flows[n]) begin
+        so_watch[flows[n]] = 1'b0;
+    end
+endtask
+
+// Sends the frames back to back
+task automatic so_send(input int ids[$]);
+    foreach (ids[k]) begin
+        host_send(ids[k], $realtime);
+    end
+endtask
+
+// Waits for the start of a load, which must still be ahead
+task automatic so_wait_window(input int first, input string load);
+    int ahead;
+    ahead = (first - SO_START_AHEAD - current_slot() + SLOTS) % SLOTS;
+    if (ahead < 2 || ahead > SLOTS / 2) begin
+        fail($sformatf("bench: slot_order: the %s window at slot %0d is not ahead of slot %0d", load, first,
+                       current_slot()));
+    end
+    wait_slot((first - SO_START_AHEAD + SLOTS) % SLOTS, 0);
+endtask
+
+task automatic so_cells(input int ids[$], output int cells);
+    cells = 0;
+    foreach (ids[k]) begin
+        cells += frames[ids[k]].cells;
+    end
+endtask
+
+task automatic case_slot_order();
+    int          ids[$];
+    int          flows[$];
+    int          cells;
+    int          scheduled_first;
+    int          mixed_first;
+    logic [31:0] value;
+
+    // Sprayed: the entries name no flow with cells
+    flows = '{SO_SPRAYED_FLOW};
+    so_watch[SO_SPRAYED_FLOW] = 1'b1;
+    ids.delete();
+    for (int f = 0; f < 4; f++) begin
+        ids.push_back(eco_frame(SO_SPRAYED_FLOW, 300));
+    end
+    so_cells(ids, cells);
+    so_send(ids);
+    wait_delivered(60000.0, "slot_order: sprayed load");
+    #(2 * SLOT_TICKS * TX_PERIOD);
+    so_check("sprayed", flows, cells);
+
+    // Both windows in the shadow copy, then one swap with the engine off
+    scheduled_first = (current_slot() + SO_WRITE_SLOTS * (SO_SCHEDULED_SLOTS + SO_MIXED_SLOTS) + 8) % SLOTS;
+    mixed_first = (scheduled_first + SO_SCHEDULED_SLOTS + SO_WINDOW_GAP) % SLOTS;
+    for (int s = 0; s < SO_SCHEDULED_SLOTS; s++) begin
+        write_calendar((scheduled_first + s) % SLOTS, {4{8'h80 | 8'(SO_SCHEDULED_FLOW)}});
+    end
+    for (int s = 0; s < SO_MIXED_SLOTS; s++) begin
+        value = {8'h00, 8'h80 | 8'(SO_SECOND_FLOW), 8'h00, 8'h80 | 8'(SO_SCHEDULED_FLOW)};
+        if (s % 2 == 0) begin
+            value[31:24] = 8'h80 | 8'(SO_SCHEDULED_FLOW);
+        end
+        if (s % 3 == 2) begin
+            value[15:8] = 8'h00;
+        end
+        write_calendar((mixed_first + s) % SLOTS, value);
+    end
+    spi_write(REG_CALENDAR, 32'h2);
+    copy_from.push_back(current_cycle_index());
+    copy_select.push_back(shadow_copy);
+    shadow_copy = 1 - shadow_copy;
+    spi_write(REG_CALENDAR, 32'h1);
+
+    // Scheduled: the flow owns every byte of the window's entries
+    flows = '{SO_SCHEDULED_FLOW};
+    so_watch[SO_SCHEDULED_FLOW] = 1'b1;
+    ids.delete();
+    for (int f = 0; f < 4; f++) begin
+        ids.push_back(eco_frame(SO_SCHEDULED_FLOW, 300));
+    end
+    so_cells(ids, cells);
+    so_wait_window(scheduled_first, "scheduled");
+    so_send(ids);
+    wait_delivered(60000.0, "slot_order: scheduled load");
+    #(2 * SLOT_TICKS * TX_PERIOD);
+    so_check("scheduled", flows, cells);
+
+    // Mixed: scheduled flows on some links of each entry, three best-effort classes on the rest
+    flows = '{SO_SCHEDULED_FLOW, SO_SECOND_FLOW, SO_MIXED_SPRAYED[0], SO_MIXED_SPRAYED[1], SO_MIXED_SPRAYED[2]};
+    foreach (flows[n]) begin
+        so_watch[flows[n]] = 1'b1;
+    end
+    ids.delete();
+    for (int f = 0; f < 2; f++) begin
+        ids.push_back(eco_frame(SO_SCHEDULED_FLOW, 200));
+        ids.push_back(eco_frame(SO_MIXED_SPRAYED[0], 200));
+        ids.push_back(eco_frame(SO_SECOND_FLOW, 150));
+        ids.push_back(eco_frame(SO_MIXED_SPRAYED[1], 120));
+        ids.push_back(eco_frame(SO_MIXED_SPRAYED[2], 180));
+    end
+    so_cells(ids, cells);
+    so_wait_window(mixed_first, "mixed");
+    so_send(ids);
+    wait_delivered(60000.0, "slot_order: mixed load");
+    #(2 * SLOT_TICKS * TX_PERIOD);
+    so_check("mixed", flows, cells);
+endtask
