diff -ruN a/rtl/tfi_afifo.sv b/rtl/tfi_afifo.sv
--- a/rtl/tfi_afifo.sv	2026-12-28 03:47:09.849350254 +0000
+++ b/rtl/tfi_afifo.sv	2026-12-28 03:47:09.856152112 +0000
@@ -5,8 +5,10 @@
 // read through a mux on the read clock once the synchronised pointer says the
 // entry is there.
 module tfi_afifo #(
-    parameter int WIDTH      = 4,
-    parameter int DEPTH_LOG2 = 3
+    parameter int WIDTH         = 4,
+    parameter int DEPTH_LOG2    = 3,
+    // 0: the storage entries take no reset, and only the pointers say which are valid
+    parameter bit STORAGE_RESET = 1'b1
 ) (
     input  logic                  wr_clk,
     input  logic                  wr_rst_n,
@@ -38,6 +40,7 @@
     logic [DEPTH_LOG2:0] wr_bin_at_rd;
     logic                write;
     logic                read;
+    logic                storage_rst_n;
 
     // Write side
     assign write       = wr_en & ~wr_full;
@@ -53,9 +56,15 @@
         end
     end
 
+    // Storage reset, tied off where the entries take none
+    // Tied off rather than left out: synthesis takes an array written without an
+    // asynchronous reset as a memory and names its flops differently, and the layout
+    // of release 1.7 is matched to the design by register name.
+    assign storage_rst_n = STORAGE_RESET ? wr_rst_n : 1'b1;
+
     for (genvar entry = 0; entry < DEPTH; entry++) begin : g_storage
-        always_ff @(posedge wr_clk or negedge wr_rst_n) begin
-            if (!wr_rst_n) begin
+        always_ff @(posedge wr_clk or negedge storage_rst_n) begin
+            if (!storage_rst_n) begin
                 storage[entry] <= '0;
             end else if (write && wr_bin[DEPTH_LOG2-1:0] == entry[DEPTH_LOG2-1:0]) begin
                 storage[entry] <= wr_data;
diff -ruN a/rtl/tfi_clkrst.sv b/rtl/tfi_clkrst.sv
--- a/rtl/tfi_clkrst.sv	2026-12-28 03:47:09.849525112 +0000
+++ b/rtl/tfi_clkrst.sv	2026-12-28 03:47:09.856543595 +0000
@@ -44,7 +44,10 @@
     // clk_tx resets
     output logic       rst_tx_n,
     output logic       rst_tx_core_n,
+    output logic       rst_tx_link_n,
     output logic       rst_time_n,
+    // The core and transmit group's condition on clk_tx, ahead of rst_tx_link_n
+    output logic       isolate_tx,
 
     // Receive clock resets
     output logic [3:0] rst_rx_n,
@@ -70,6 +73,9 @@
 
     logic       raise_core_host_rx;
 
+    logic       isolate_tx_late;
+    logic       source_tx_link_n;
+
     logic [4:0] monitor_clk;
 
     // Test clock muxes
@@ -194,6 +200,44 @@
         .rst_n_out (rst_time_n)
     );
 
+    // Transmit queue isolation
+    // The link transmitters keep running through a core soft reset, and the slot
+    // timer's flush request too, while the core group would clear their queues'
+    // read sides in mid clk_tx cycle. The core soft reset is brought into clk_tx
+    // first: the links take their queues as empty from isolate_tx on, and the read
+    // sides are cleared from a clk_tx flop one edge later, so only while nothing
+    // reads them (design review, case R16). The synchroniser takes CONTROL[0] straight
+    // from its register: logic ahead of it that joined CONTROL[1] could glitch. A
+    // transmit reset needs no isolation, since it resets the transmitters and the
+    // flush request themselves; it clears the read sides with them, from its group
+    // flop, as before. In test mode CONTROL's bits do not set, and the read sides
+    // take rst_n alone. rst_n still asserts the reset at once.
+    tfi_sync #(
+        .WIDTH (1)
+    ) u_isolate_tx_sync (
+        .clk   (clk_tx),
+        .rst_n (rst_time_n),
+        .d     (soft_core),
+        .q     (isolate_tx)
+    );
+
+    always_ff @(posedge clk_tx or negedge rst_time_n) begin
+        if (!rst_time_n) begin
+            isolate_tx_late <= 1'b0;
+        end else begin
+            isolate_tx_late <= isolate_tx;
+        end
+    end
+
+    assign source_tx_link_n = rst_n & (test_mode | ~(isolate_tx_late | hold_tx));
+
+    tfi_rst_sync u_tx_link_sync (
+        .clk       (clk_tx),
+        .rst_n_in  (source_tx_link_n),
+        .test_mode (test_mode),
+        .rst_n_out (rst_tx_link_n)
+    );
+
     // Receive path releases, core side and receive clock side
     for (genvar link = 0; link < 4; link++) begin : g_link_rx_reset
         tfi_rst_sync u_core_sync (
@@ -239,7 +283,9 @@
     // rst_n leaves the frame logic alone, as the specification's Resets section
     // says: a read that rst_n meets then completes, and reads all ones because the
     // core side did not answer. With rst_n in the frame reset such a read returned 0
-    // (bench run reset_cases). The flops that outlive a frame take rst_n directly.
+    // (bench run reset_cases). The held fields that outlive a frame take rst_n
+    // directly; the request toggle takes the SPI core side's reset (design review,
+    // case R13).
     assign rst_spi_n       = rst_n;
     assign rst_spi_frame_n = test_mode ? rst_n : ~spi_cs_n;
 
diff -ruN a/rtl/tfi_core.sv b/rtl/tfi_core.sv
--- a/rtl/tfi_core.sv	2026-12-28 03:47:09.849564436 +0000
+++ b/rtl/tfi_core.sv	2026-12-28 03:47:22.498058932 +0000
@@ -56,7 +56,9 @@
     logic        isolate_core_host_rx;
     logic        rst_tx_n;
     logic        rst_tx_core_n;
+    logic        rst_tx_link_n;
     logic        rst_time_n;
+    logic        isolate_tx;
     logic [3:0]  rst_rx_n;
     logic        rst_host_rx_n;
     logic [4:0]  rst_monitor_n;
@@ -298,7 +300,9 @@
         .isolate_core_host_rx (isolate_core_host_rx),
         .rst_tx_n           (rst_tx_n),
         .rst_tx_core_n      (rst_tx_core_n),
+        .rst_tx_link_n      (rst_tx_link_n),
         .rst_time_n         (rst_time_n),
+        .isolate_tx         (isolate_tx),
         .rst_rx_n           (rst_rx_n),
         .rst_host_rx_n      (rst_host_rx_n),
         .rst_monitor_n      (rst_monitor_n),
@@ -642,6 +646,7 @@
         .flush         (flush_core),
         .flush_idle    (txfetch_flush_idle),
         .tx_reset      (soft_reset[1]),
+        .core_reset    (soft_reset[0]),
         .grant_valid   (grant_valid),
         .grant_queue   (grant_queue),
         .grant_tag     (grant_tag),
@@ -664,6 +669,8 @@
     // Link transmitters
     // The link logic follows the tx domain's own reset; its FIFO is cleared by a
     // reset of either side, and a cell cut by that is ended with the broken pattern.
+    // The FIFO's read side is cleared from clk_tx, after the link has taken the
+    // FIFO as empty (design review, case R16).
     for (genvar link = 0; link < 4; link++) begin : g_link_tx
         logic reset_release_core;
         logic reset_release_fifo;
@@ -704,7 +711,8 @@
             .fifo_wr_en    (tx_fifo_wr_en[link]),
             .fifo_wr_data  (tx_fifo_wr_data[5*link +: 5]),
             .fifo_wr_full  (tx_fifo_wr_full[link]),
-            .fifo_rd_rst_n (rst_tx_core_n),
+            .fifo_rd_rst_n (rst_tx_link_n),
+            .isolate       (isolate_tx),
             .slot_start    (slot_start),
             .now_slot      (now_slot[3:0]),
             .flush         (flush_tx),
diff -ruN a/rtl/tfi_link_tx.sv b/rtl/tfi_link_tx.sv
--- a/rtl/tfi_link_tx.sv	2026-12-28 03:47:09.849891067 +0000
+++ b/rtl/tfi_link_tx.sv	2026-12-28 03:47:09.857159869 +0000
@@ -18,6 +18,8 @@
     input  logic [4:0] fifo_wr_data,
     output logic       fifo_wr_full,
     input  logic       fifo_rd_rst_n,
+    // Core or transmit soft reset, synchronised to clk_tx
+    input  logic       isolate,
 
     // Slot timer
     input  logic       slot_start,
@@ -41,6 +43,7 @@
     logic        fifo_rd_en;
     logic [4:0]  fifo_rd_data;
     logic        fifo_rd_empty;
+    logic        queue_empty;
     /* verilator lint_off UNUSEDSIGNAL */
     logic [5:0]  fifo_wr_level;
     logic [5:0]  fifo_rd_level;
@@ -78,9 +81,12 @@
     logic        late_level_core;
     logic        late_level_seen;
 
+    // The write side's clear would reach the read side's data in mid clk_tx cycle, so
+    // the entries take no reset; the pointers tell which entries are valid.
     tfi_afifo #(
-        .WIDTH      (5),
-        .DEPTH_LOG2 (5)
+        .WIDTH         (5),
+        .DEPTH_LOG2    (5),
+        .STORAGE_RESET (1'b0)
     ) u_fifo (
         .wr_clk   (clk_core),
         .wr_rst_n (fifo_wr_rst_n),
@@ -96,13 +102,18 @@
         .rd_level (fifo_rd_level)
     );
 
-    assign fifo_empty = fifo_rd_empty;
+    // Queue isolation
+    // A core or transmit soft reset clears the queue while this side runs. From the
+    // isolation on, the queue reads as empty: nothing is read, the cell being sent is
+    // cut, and the read side is cleared only after that (design review, case R16).
+    assign queue_empty = fifo_rd_empty | isolate;
+    assign fifo_empty  = queue_empty;
 
     // Head of the FIFO
     // The tag holds the low four bits of the slot number. Grants are made at most LEAD + 1
     // slots ahead, so a distance of 1 to 7 is a later slot and 8 to 15 a past one.
-    assign tag_at_head  = ~fifo_rd_empty & fifo_rd_data[4];
-    assign data_at_head = ~fifo_rd_empty & ~fifo_rd_data[4];
+    assign tag_at_head  = ~queue_empty & fifo_rd_data[4];
+    assign data_at_head = ~queue_empty & ~fifo_rd_data[4];
     assign tag_distance = fifo_rd_data[3:0] - now_slot;
     assign on_time      = slot_start & ~flush & ~late_wait & tag_at_head & (tag_distance == 4'd0);
     assign late         = slot_start & ~flush & ~late_wait & tag_at_head & tag_distance[3];
@@ -116,11 +127,11 @@
 
     always_comb begin
         if (slot_start) begin
-            fifo_rd_en = on_time | (flush & ~fifo_rd_empty) | (skipping & data_at_head);
+            fifo_rd_en = on_time | (flush & ~queue_empty) | (skipping & data_at_head);
         end else if (sending) begin
             fifo_rd_en = data_at_head;
         end else begin
-            fifo_rd_en = (flush | skipping) & ~fifo_rd_empty & (flush | data_at_head);
+            fifo_rd_en = (flush | skipping) & ~queue_empty & (flush | data_at_head);
         end
     end
 
@@ -157,7 +168,7 @@
             // Entries of a cut cell that arrive later are dropped up to the next tag.
             if (flush || tag_at_head) begin
                 skipping <= 1'b0;
-            end else if ((underrun && fifo_rd_empty) || (slot_start && data_at_head)) begin
+            end else if ((underrun && queue_empty) || (slot_start && data_at_head)) begin
                 skipping <= 1'b1;
             end
 
diff -ruN a/rtl/tfi_regs.sv b/rtl/tfi_regs.sv
--- a/rtl/tfi_regs.sv	2026-12-28 03:47:09.850063821 +0000
+++ b/rtl/tfi_regs.sv	2026-12-28 03:47:09.857378689 +0000
@@ -236,7 +236,9 @@
 
     // Soft resets
     // Each lasts exactly 32 cycles from the write; a second write of 1 while it
-    // runs does not extend it.
+    // runs does not extend it. In test mode no bit sets: the soft resets reset
+    // nothing there, and the isolations that follow these bits would otherwise
+    // gate units without a reset (design review, case R17).
     for (genvar domain = 0; domain < 8; domain++) begin : g_soft_reset
         always_ff @(posedge clk or negedge rst_n) begin
             if (!rst_n) begin
@@ -247,7 +249,7 @@
                 if (soft_count[domain] == 5'd31) begin
                     soft_reset[domain] <= 1'b0;
                 end
-            end else if (register_write && spi_addr == ADDR_CONTROL && spi_wdata[domain]) begin
+            end else if (register_write && spi_addr == ADDR_CONTROL && spi_wdata[domain] && !test_en) begin
                 soft_reset[domain] <= 1'b1;
                 soft_count[domain] <= 5'd0;
             end
diff -ruN a/rtl/tfi_spi.sv b/rtl/tfi_spi.sv
--- a/rtl/tfi_spi.sv	2026-12-28 03:47:09.850266941 +0000
+++ b/rtl/tfi_spi.sv	2026-12-28 03:47:09.857609702 +0000
@@ -128,13 +128,24 @@
     assign issue_read  = end_address & frame_read;
     assign issue_write = end_data & frame_write;
 
-    always_ff @(posedge spi_sclk or negedge rst_spi_n) begin
-        if (!rst_spi_n) begin
+    // The toggle takes the core side's reset, so it stays at 0 until the core side
+    // has left reset and a request edge before that raises no request. On rst_spi_n
+    // it could flip while the core side was still in reset, which then answered the
+    // request after its release (design review, case R13). The held direction,
+    // address and data keep rst_spi_n.
+    always_ff @(posedge spi_sclk or negedge rst_n) begin
+        if (!rst_n) begin
             request_toggle <= 1'b0;
-            held_we        <= 1'b0;
         end else if (issue_read || issue_write) begin
             request_toggle <= ~request_toggle;
-            held_we        <= issue_write;
+        end
+    end
+
+    always_ff @(posedge spi_sclk or negedge rst_spi_n) begin
+        if (!rst_spi_n) begin
+            held_we <= 1'b0;
+        end else if (issue_read || issue_write) begin
+            held_we <= issue_write;
         end
     end
 
diff -ruN a/rtl/tfi_sram_512x32.sv b/rtl/tfi_sram_512x32.sv
--- a/rtl/tfi_sram_512x32.sv	2026-12-28 03:47:09.850375264 +0000
+++ b/rtl/tfi_sram_512x32.sv	2026-12-28 03:47:09.857846024 +0000
@@ -54,25 +54,22 @@
         end
     end
 
+    // Address and write data take no reset
+    // A reset reaches the enable and the address pins at different times, so a clear
+    // of the address or data registers could move a write in flight to another entry
+    // or land it part cleared. Without it a write held here when the reset falls is
+    // made whole at its own entry, or cancelled by the enables (design review, case R8).
     for (genvar index = 0; index < 9; index++) begin : g_addr
         (* keep *)
-        always_ff @(posedge clk or negedge rst_n) begin
-            if (!rst_n) begin
-                addr_q[index] <= 1'b0;
-            end else begin
-                addr_q[index] <= addr[index];
-            end
+        always_ff @(posedge clk) begin
+            addr_q[index] <= addr[index];
         end
     end
 
     for (genvar index = 0; index < 32; index++) begin : g_wdata
         (* keep *)
-        always_ff @(posedge clk or negedge rst_n) begin
-            if (!rst_n) begin
-                wdata_q[index] <= 1'b0;
-            end else begin
-                wdata_q[index] <= wdata[index];
-            end
+        always_ff @(posedge clk) begin
+            wdata_q[index] <= wdata[index];
         end
     end
 
diff -ruN a/rtl/tfi_txfetch.sv b/rtl/tfi_txfetch.sv
--- a/rtl/tfi_txfetch.sv	2026-12-28 03:47:09.850469461 +0000
+++ b/rtl/tfi_txfetch.sv	2026-12-28 03:47:22.497492111 +0000
@@ -16,6 +16,9 @@
     input  logic                          flush,
     output logic                          flush_idle,
     input  logic                          tx_reset,
+    // CONTROL[0], set one edge before the core group clears this unit and the
+    // FIFOs' write sides
+    input  logic                          core_reset,
 
     // Grant FIFO heads, link i in slice i
     input  logic [3:0]                    grant_valid,
@@ -280,9 +283,12 @@
 
         // A transmit reset clears the FIFO's write side in mid cycle, so its full flag is not
         // used from the edge that sets CONTROL[1]. The flush covers the cycles until the FIFO
-        // is out of reset.
+        // is out of reset. A core soft reset clears the write sides an edge after CONTROL[0]
+        // sets, while the FIFOs' entries take no reset and a link may still read them, so
+        // no entry is written from that edge on either (design review, case R21).
         assign buffer_head[link] = buffer_entry[link][buffer_read_pointer[link]];
-        assign write_now[link]   = ~flush & ~tx_reset & buffer_valid[link][buffer_read_pointer[link]] & ~fifo_wr_full[link];
+        assign write_now[link]   = ~flush & ~tx_reset & ~core_reset & buffer_valid[link][buffer_read_pointer[link]]
+                                   & ~fifo_wr_full[link];
         assign word_done[link]   = write_now[link] & (nibble_index[link] == 4'd15);
 
         always_ff @(posedge clk or negedge rst_n) begin
