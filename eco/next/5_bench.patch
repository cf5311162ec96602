diff --git a/tb/beaumaris_tb.sv b/tb/beaumaris_tb.sv
index f8a22a2..30c7c3d 100644
--- a/tb/beaumaris_tb.sv
+++ b/tb/beaumaris_tb.sv
@@ -160,6 +160,8 @@ module beaumaris_tb;
     `include "beaumaris_tb_resets.svh"
     `include "beaumaris_tb_calendar_pause.svh"
     `include "beaumaris_tb_eco1.svh"
+    `include "beaumaris_tb_egress.svh"
+    `include "beaumaris_tb_slot_timer.svh"
 
     // Watchdog
     initial begin
diff --git a/tb/beaumaris_tb_eco1.svh b/tb/beaumaris_tb_eco1.svh
index 9382fbf..7b86911 100644
--- a/tb/beaumaris_tb_eco1.svh
+++ b/tb/beaumaris_tb_eco1.svh
@@ -931,7 +931,11 @@ end
 // A case alone, selected by +case=NAME
 
 task automatic run_eco_case(input string name);
-    if (name != "r13" && name != "r16" && name != "r17") begin
+    if (name != "r13" && name != "r16" && name != "r17"
+        && name != "reseq_copy"
+        && name != "context_timeout"
+        && name != "load_pending"
+        && name != "move_late") begin
         fail($sformatf("unknown case %s", name));
     end
     for (int f = 0; f < 256; f++) begin
@@ -955,5 +959,9 @@ task automatic run_eco_case(input string name);
     if (name == "r17") begin
         probe_test_mode = 1'b1;
     end
+    if (name == "reseq_copy") egress_reseq_copy();
+    if (name == "context_timeout") egress_context_timeout();
+    if (name == "load_pending") slot_timer_load_pending();
+    if (name == "move_late") slot_timer_move_late();
     finish_run(60000.0);
 endtask
diff --git a/tb/beaumaris_tb_egress.svh b/tb/beaumaris_tb_egress.svh
new file mode 100644
index 0000000..296870c
--- /dev/null
+++ b/tb/beaumaris_tb_egress.svh
@@ -0,0 +1,281 @@
+// Egress cases at the pins, with cells crafted on the receive links
+//
+// The links are looped back, so a cell that the chip did not send reaches its receive side
+// only in place of the nibbles of one slot on one receive link (link_override_mask and
+// link_override_value, set 1 ns after each falling edge of the receive clock, once the bench's
+// own clear of the overrides at that edge has been made). The receive descrambler is
+// self-synchronous: the crafted nibbles 1 to 127 are scrambled against the last 58 bits that
+// the chip has received on that link, and the header word of the next slot is replaced by a
+// scrambled idle header, because the descrambler needs 58 bits to follow the chip's own stream
+// again. Crafted frames are tagged as eco_frame builds them, so the host port model finds
+// them, and carry a clear stamp-valid flag, so they are released at once (interface
+// specification, sections Link framing, Cell format and Reassembly and release).
+//
+// +case=reseq_copy       a copy of a held cell is freed, not held twice (section Resequencer)
+// +case=context_timeout  a context expires N to N + 1 units after its last cell
+
+localparam realtime CRAFT_DRIVE_DELAY   = 1.0;
+localparam int      COUNTER_SKIPS       = 11;
+localparam int      COUNTER_DISCARDS    = 12;
+localparam int      CONTEXT_UNIT_CYCLES = 1024;
+
+logic [3:0] craft_value[4][HISTORY];
+longint     craft_position[4][HISTORY];
+
+initial begin
+    for (int i = 0; i < 4; i++) begin
+        for (int p = 0; p < HISTORY; p++) begin
+            craft_position[i][p] = -1;
+            craft_value[i][p] = 4'h0;
+        end
+    end
+end
+
+// Nibble that the chip received at position p of link i's stream
+function automatic logic [3:0] craft_received(input int i, input longint p);
+    if (craft_position[i][p % HISTORY] == p) begin
+        return craft_value[i][p % HISTORY];
+    end
+    return mon_raw[i][p % HISTORY];
+endfunction
+
+function automatic logic [3:0] craft_scramble(inout logic [57:0] state, input logic [3:0] plain);
+    logic [3:0] value;
+    for (int b = 3; b >= 0; b--) begin
+        value[b] = plain[b] ^ state[38] ^ state[57];
+        state = {state[56:0], value[b]};
+    end
+    return value;
+endfunction
+
+// Cell 'index' of frame 'id' with sequence number 'seq', as 128 nibbles, nibble 0 in the top bits
+function automatic logic [511:0] craft_cell(input int id, input int index, input int seq);
+    logic [511:0] nibbles;
+    int           flow;
+    int           length;
+    flow = frames[id].flow;
+    length = frames[id].length - CELL_BYTES * index;
+    if (length > CELL_BYTES) begin
+        length = CELL_BYTES;
+    end
+    nibbles = '0;
+    nibbles[511:508] = 4'hB;
+    nibbles[507:500] = seq[7:0];
+    nibbles[499:492] = flow[7:0];
+    nibbles[491] = 1'b1;
+    nibbles[490] = (index == 0);
+    nibbles[489] = (index == frames[id].cells - 1);
+    nibbles[487] = (flow >= N_FQ);
+    nibbles[485:480] = length[5:0];
+    for (int k = 0; k < length; k++) begin
+        nibbles[447 - 8 * k -: 8] = frame_byte(id, CELL_BYTES * index + k);
+    end
+    return nibbles;
+endfunction
+
+// A tagged frame that only crafted cells carry, recorded as sent for the host port model
+function automatic int craft_frame(input int flow, input int length);
+    int id;
+    id = eco_frame(flow, length);
+    frames[id].sent = 1'b1;
+    frames[id].send_index = send_count;
+    sent_order.push_back(id);
+    send_count++;
+    frames[id].offset = flow_offset[flow];
+    frames[id].time_valid_in = time_valid_model;
+    frames[id].t_in_first = $realtime;
+    frames[id].t_in_last = $realtime;
+    return id;
+endfunction
+
+// A falling edge of the receive clock just before a slot's framing nibble is sampled
+task automatic craft_reference(output realtime reference);
+    do begin
+        @(negedge clk_tx_delayed);
+    end while (!(mon_locked[0] && tl_valid[0] && mon_pos[0] == mon_next_header[0]));
+    reference = $realtime;
+endtask
+
+// Replaces slot 'slot_offset' after the reference on link i by the cell, and the header word
+// of the slot after it by an idle header
+task automatic craft_inject(input int i, input realtime reference, input int slot_offset, input logic [511:0] nibbles);
+    logic [57:0] state;
+    logic [3:0]  value;
+    longint      header;
+    realtime     start;
+    start = reference + slot_offset * SLOT_TICKS * TX_PERIOD;
+    if (start > $realtime) begin
+        wait_until(start - TX_PERIOD / 4.0);
+        @(negedge clk_tx_delayed);
+    end
+    if (!(mon_locked[i] && tl_valid[i] && mon_pos[i] == mon_next_header[i])) begin
+        fail($sformatf("bench: link %0d is not at a slot boundary for a crafted cell", i));
+    end
+    header = mon_pos[i];
+    state = '0;
+    for (longint p = header - 15; p < header; p++) begin
+        value = craft_received(i, p);
+        for (int b = 3; b >= 0; b--) begin
+            state = {state[56:0], value[b]};
+        end
+    end
+    for (int n = 0; n < SLOT_TICKS + 16; n++) begin
+        if (n > 0) begin
+            @(negedge clk_tx_delayed);
+        end
+        if (mon_pos[i] != header + n) begin
+            fail($sformatf("bench: link %0d stream moved during a crafted cell", i));
+        end
+        #(CRAFT_DRIVE_DELAY);
+        if (n % SLOT_TICKS == 0) begin
+            value = 4'hB;
+        end else if (n < SLOT_TICKS) begin
+            value = craft_scramble(state, nibbles[511 - 4 * n -: 4]);
+        end else begin
+            value = craft_scramble(state, 4'h0);
+        end
+        link_override_mask[4 * i +: 4] = 4'hF;
+        link_override_value[4 * i +: 4] = value;
+        craft_value[i][(header + n) % HISTORY] = value;
+        craft_position[i][(header + n) % HISTORY] = header + n;
+    end
+endtask
+
+// ---------------------------------------------------------------------------------------
+// reseq_copy: one best-effort flow, E = 0. Cell 1 (a one-cell frame) arrives on link 0 and is
+// held; the same cell 1 arrives on link 1 a slot later and is a copy; cell 0 on link 2 is
+// delivered and brings cell 1 out of the table, so E = 2. After 25 us, more than the hold
+// time-out, one-cell frames 2 to 5 follow, one per slot. Frames 0 to 5 must each reach the
+// host port once, no skip may be counted (0x1B), and the flow's expected number must read 6.
+
+localparam int RESEQ_COPY_FLOW = 200;
+
+task automatic egress_reseq_copy();
+    int          ids[6];
+    logic [31:0] skips_before;
+    logic [31:0] skips_after;
+    logic [31:0] sequence_word;
+    realtime     reference;
+    string       delivered;
+
+    for (int s = 0; s < 6; s++) begin
+        ids[s] = craft_frame(RESEQ_COPY_FLOW, 20 + s);
+    end
+    read_counter(COUNTER_SKIPS, skips_before);
+
+    craft_reference(reference);
+    fork
+        craft_inject(0, reference, 0, craft_cell(ids[1], 0, 1));
+        craft_inject(1, reference, 1, craft_cell(ids[1], 0, 1));
+        craft_inject(2, reference, 2, craft_cell(ids[0], 0, 0));
+    join
+    #(25000.0);
+
+    craft_reference(reference);
+    fork
+        craft_inject(0, reference, 0, craft_cell(ids[2], 0, 2));
+        craft_inject(1, reference, 1, craft_cell(ids[3], 0, 3));
+        craft_inject(2, reference, 2, craft_cell(ids[4], 0, 4));
+        craft_inject(3, reference, 3, craft_cell(ids[5], 0, 5));
+    join
+    #(10000.0);
+
+    read_counter(COUNTER_SKIPS, skips_after);
+    spi_read(REG_FLOW_SEQ + 16'(RESEQ_COPY_FLOW), sequence_word);
+    delivered = "";
+    for (int s = 0; s < 6; s++) begin
+        delivered = {delivered, frames[ids[s]].delivered ? "1" : "0"};
+    end
+    $display("reseq_copy: frames 0 to 5 delivered %s, 0x1B counted %0d, expected number %0d", delivered,
+             skips_after - skips_before, sequence_word[15:8]);
+    for (int s = 0; s < 6; s++) begin
+        if (!frames[ids[s]].delivered) begin
+            fail($sformatf("reseq_copy: frame of cell number %0d of flow %0d did not reach the host port", s,
+                           RESEQ_COPY_FLOW));
+        end
+    end
+    if (skips_after != skips_before) begin
+        fail($sformatf("reseq_copy: register 0x1B counted %0d resequencer skips, expected none",
+                       skips_after - skips_before));
+    end
+    if (sequence_word[15:8] != 8'd6) begin
+        fail($sformatf("reseq_copy: flow %0d's expected receive number reads %0d, expected 6", RESEQ_COPY_FLOW,
+                       sequence_word[15:8]));
+    end
+endtask
+
+// ---------------------------------------------------------------------------------------
+// context_timeout: frames of two cells, each frame on one link, the second cell 'gap' slots
+// after the first. A context must expire between N and N + 1 units of 1024 core cycles after
+// its last cell (EGRESS = N). The units run from a free-running prescaler whose phase the pins
+// do not show, so each step sends four frames with their first cells two slots (0.29 units)
+// apart: for a gap of 3 slots (0.43 units) at N = 1, and of 18 slots (2.59 units) at N = 3,
+// a time-out one unit early would fall inside the gap of at least one of them. A gap of 15
+// slots (2.16 units) at N = 1 must still be discarded, and counted once in 0x1C.
+
+localparam int TIMEOUT_FLOW = 204;
+
+int timeout_next_flow = TIMEOUT_FLOW;
+
+task automatic timeout_frame(input int i, input realtime reference, input int first_slot, input int gap_slots,
+                             input int id);
+    craft_inject(i, reference, first_slot, craft_cell(id, 0, 0));
+    craft_inject(i, reference, first_slot + gap_slots, craft_cell(id, 1, 1));
+endtask
+
+task automatic timeout_step(input int egress, input int gap_slots, input int count, input bit kept);
+    int          ids[4];
+    logic [31:0] discards_before;
+    logic [31:0] discards_after;
+    realtime     reference;
+    real         gap_units;
+    string       what;
+    string       outcome;
+
+    gap_units = gap_slots * SLOT_TICKS * TX_PERIOD / (CONTEXT_UNIT_CYCLES * core_period);
+    what = $sformatf("context_timeout: EGRESS = %0d, cells %0.2f units apart", egress, gap_units);
+    spi_write(REG_EGRESS, 32'(egress));
+    for (int j = 0; j < count; j++) begin
+        ids[j] = craft_frame(timeout_next_flow, CELL_BYTES + 20);
+        frames[ids[j]].must_not_deliver = !kept;
+        timeout_next_flow++;
+    end
+    read_counter(COUNTER_DISCARDS, discards_before);
+
+    craft_reference(reference);
+    fork
+        timeout_frame(0, reference, 0, gap_slots, ids[0]);
+        if (count > 1) timeout_frame(1, reference, 2, gap_slots, ids[1]);
+        if (count > 2) timeout_frame(2, reference, 4, gap_slots, ids[2]);
+        if (count > 3) timeout_frame(3, reference, 6, gap_slots, ids[3]);
+    join
+    #(5000.0);
+
+    read_counter(COUNTER_DISCARDS, discards_after);
+    outcome = "";
+    for (int j = 0; j < count; j++) begin
+        outcome = {outcome, frames[ids[j]].delivered ? "1" : "0"};
+    end
+    $display("%s: %0d frames, delivered %s, 0x1C counted %0d", what, count, outcome,
+             discards_after - discards_before);
+    for (int j = 0; j < count; j++) begin
+        if (kept && !frames[ids[j]].delivered) begin
+            fail($sformatf("%s: the frame of flow %0d was discarded (0x1C counted %0d), not kept", what,
+                           frames[ids[j]].flow, discards_after - discards_before));
+        end
+        if (!kept && frames[ids[j]].delivered) begin
+            fail($sformatf("%s: the frame of flow %0d reached the host port", what, frames[ids[j]].flow));
+        end
+    end
+    if (discards_after - discards_before != (kept ? 0 : count)) begin
+        fail($sformatf("%s: 0x1C counted %0d discards, expected %0d", what, discards_after - discards_before,
+                       kept ? 0 : count));
+    end
+endtask
+
+task automatic egress_context_timeout();
+    timeout_step(1, 3, 4, 1'b1);
+    timeout_step(3, 18, 4, 1'b1);
+    timeout_step(1, 15, 1, 1'b0);
+    spi_write(REG_EGRESS, 32'd128);
+endtask
diff --git a/tb/beaumaris_tb_slot_timer.svh b/tb/beaumaris_tb_slot_timer.svh
new file mode 100644
index 0000000..9714713
--- /dev/null
+++ b/tb/beaumaris_tb_slot_timer.svh
@@ -0,0 +1,208 @@
+// Slot timer cases at the pins: TIME_LOAD's pending bit, and timer moves under traffic
+//
+// load_pending: TIME_LOAD[16] reads 1 from the first write until the cycle_start edge that
+// loads, however many writes come before it, and the last value written is the one loaded
+// (interface specification, sections Register map and Fabric time). Write pairs are checked
+// with 0, 1 and 2 reads between the writes and a wait of 0, 3 and 12 us before the second.
+//
+// move_late: with best-effort cells on all four links, cycle_start edges that move the timer
+// (sections Fabric time and Calendar). The phase of an edge is the number of clk_tx cycles
+// from the launch of a slot's framing nibble at the pins to the clk_tx edge that first
+// samples cycle_start high. Single moves are made at phases 0 to 7, 40 and 100, then pairs
+// whose second move comes at phases 0, 2 and 4 of the first slot after the first move, where
+// the transmit flush raised by the first move ends, and last moves at phases 0 and 1 of the
+// slot at which a transmit soft reset's restart ends. Cells cleared by the restarts are not
+// counted (section Counters), so registers 0x13 to 0x16, cleared by rst_n, must read 0.
+
+localparam logic [15:0] LOAD_PENDING_VALUE = 16'hEE96;
+localparam int          MOVE_SINGLE        = 10;
+localparam int          MOVE_PAIRS         = 3;
+localparam int          MOVE_RESTARTS      = 2;
+
+task automatic load_pending_expect(input logic [15:0] value, input bit pending, input string what);
+    logic [31:0] read_value;
+    spi_read(REG_TIME_LOAD, read_value);
+    if (read_value !== {15'd0, pending, value}) begin
+        fail($sformatf("load_pending: TIME_LOAD reads 0x%08h %s, expected 0x%08h", read_value, what,
+                       {15'd0, pending, value}));
+    end
+endtask
+
+task automatic load_pending_write(input logic [15:0] value);
+    spi_write(REG_TIME_LOAD, {16'd0, value});
+    load_armed = 1'b1;
+    load_value = value;
+endtask
+
+// The edge loads, the bit clears, and fabric time carries the value last written
+task automatic load_pending_load(input logic [15:0] value, input string what);
+    logic [31:0] read_value;
+    cycle_start_now();
+    load_pending_expect(value, 1'b0, {"after the cycle_start edge that loads it, ", what});
+    spi_read(REG_FABRIC_TIME, read_value);
+    if (read_value[31:16] !== value) begin
+        fail($sformatf("load_pending: FABRIC_TIME reads 0x%08h after the load, %s; cycle 0x%04h expected",
+                       read_value, what, value));
+    end
+    spi_expect(REG_STATUS, 32'h1, 32'h1, "load_pending: fabric time valid after the load");
+    wait_monitor_locked();
+endtask
+
+task automatic slot_timer_load_pending();
+    int          reads_between[3] = '{0, 1, 2};
+    realtime     wait_between[3] = '{0.0, 3000.0, 12000.0};
+    logic [15:0] first;
+    logic [15:0] second;
+
+    // Two writes of one value before an edge, then a third after the load
+    load_pending_write(LOAD_PENDING_VALUE);
+    load_pending_expect(LOAD_PENDING_VALUE, 1'b1, "after the first write");
+    load_pending_write(LOAD_PENDING_VALUE);
+    load_pending_expect(LOAD_PENDING_VALUE, 1'b1, "after a second write before the cycle_start edge");
+    load_pending_load(LOAD_PENDING_VALUE, "two writes of 0xEE96");
+    load_pending_write(LOAD_PENDING_VALUE);
+    load_pending_expect(LOAD_PENDING_VALUE, 1'b1, "after a third write");
+    load_pending_load(LOAD_PENDING_VALUE, "a third write of 0xEE96");
+
+    // Write pairs of two values at several spacings; the second replaces the first
+    for (int k = 0; k < 3; k++) begin
+        first = 16'h1000 + 16'(k);
+        second = 16'h2000 + 16'(k);
+        load_pending_write(first);
+        for (int r = 0; r < reads_between[k]; r++) begin
+            load_pending_expect(first, 1'b1, $sformatf("after the first write of pair %0d, read %0d", k, r + 1));
+        end
+        #(wait_between[k]);
+        load_pending_write(second);
+        load_pending_expect(second, 1'b1, $sformatf("after the second write of pair %0d", k));
+        #(wait_between[k]);
+        load_pending_expect(second, 1'b1, $sformatf("%0.0f ns later, pair %0d", wait_between[k], k));
+        load_pending_load(second, $sformatf("pair %0d", k));
+    end
+    $display("load_pending: pending bit and loaded value right after 1, 2 and 3 writes and 3 write pairs");
+endtask
+
+// ---------------------------------------------------------------------------------------
+
+bit move_late_streaming;
+
+task automatic move_late_stream();
+    int n;
+    n = 0;
+    while (move_late_streaming) begin
+        host_send(eco_frame(ECO_FLOW + n % 4, CELL_BYTES), $realtime);
+        n++;
+    end
+endtask
+
+// Launch time of the framing nibble of the first slot of link 0 that starts after 'after'
+function automatic realtime move_late_boundary(input realtime after);
+    realtime boundary;
+    boundary = mon_time[0][mon_last_header[0] % HISTORY] - LOOP_CLOCK_DELAY;
+    while (boundary < after) begin
+        boundary += SLOT_TICKS * TX_PERIOD;
+    end
+    return boundary;
+endfunction
+
+// A cycle_start edge first sampled by the clk_tx edge at 'sample', which must be a clk_tx
+// edge (cycle_start_now drives the pin 3 ns after the next one)
+task automatic move_late_edge(input realtime sample);
+    wait_until(sample - 2.0 * TX_PERIOD - 2.0);
+    cycle_start_now();
+endtask
+
+task automatic slot_timer_move_late();
+    int          single_phases[MOVE_SINGLE] = '{0, 1, 2, 3, 4, 5, 6, 7, 40, 100};
+    realtime     boundary;
+    realtime     sweep_start;
+    realtime     new_slot_launch;
+    int          slot_latency;
+    int          slots_ahead;
+    logic [31:0] count[4];
+
+    // Each move shifts the slot boundaries under this chip's own deframers, which stay locked
+    // for four headers and may take a cell whose header position and the next hold 1011 by
+    // chance. With a move every few slots such a cell is bound to come, so the receive clocks
+    // are stopped while the timer moves: that holds the receive side in reset, and the link
+    // monitor checks the transmit side alone.
+    link_clock_stop = 4'hF;
+    sweep_start = $realtime;
+    move_late_streaming = 1'b1;
+    fork
+        move_late_stream();
+    join_none
+    #(5000.0);
+
+    // Single moves; the link monitor finds each new timeline before the next move
+    slot_latency = -1;
+    for (int k = 0; k < MOVE_SINGLE; k++) begin
+        wait_monitor_locked();
+        if (current_slot() > SLOTS - 20) begin
+            fail("bench: move_late came near the timer's wrap");
+        end
+        boundary = move_late_boundary($realtime + 100.0);
+        move_late_edge(boundary + single_phases[k] * TX_PERIOD);
+        wait_monitor_locked();
+        new_slot_launch = mon_time[0][tl_pos[0] % HISTORY] - LOOP_CLOCK_DELAY;
+        if (slot_latency < 0) begin
+            slot_latency = int'((new_slot_launch - boundary - single_phases[k] * TX_PERIOD) / TX_PERIOD + 0.5);
+        end
+    end
+
+    // Pairs: the second move meets the end of the flush that the first one raised
+    for (int k = 0; k < MOVE_PAIRS; k++) begin
+        wait_monitor_locked();
+        boundary = move_late_boundary($realtime + 100.0) + 64.0 * TX_PERIOD;
+        move_late_edge(boundary);
+        new_slot_launch = boundary + slot_latency * TX_PERIOD;
+        move_late_edge(new_slot_launch + SLOT_TICKS * TX_PERIOD + 2 * k * TX_PERIOD);
+
+        // The monitor learns a timeline from eight headers, so it takes the first move's slot 1
+        // header, a few nibbles before the second move's slot 0, as scrambled data. Its
+        // descrambler is then wrong for 58 bits, and the cell of that slot 0 is not checked.
+        for (int i = 0; i < 4; i++) begin
+            scrambler_restart_until[i] = $realtime + 200.0;
+        end
+    end
+
+    // Moves at the end of a transmit restart. The write of CONTROL[1] ends 700 ns before a slot
+    // boundary, so the reset is over and the restart ends at that boundary. The engine then
+    // grants for that slot plus LEAD until the core sees the move, and the slot is chosen so
+    // that those old numbers would be late in slot 1 after the move, where its flush begins.
+    for (int k = 0; k < MOVE_RESTARTS; k++) begin
+        wait_monitor_locked();
+        slots_ahead = 8;
+        while ((slot_of(0, mon_last_header[0]) + slots_ahead) % 16 != 8) begin
+            slots_ahead++;
+        end
+        boundary = mon_time[0][mon_last_header[0] % HISTORY] - LOOP_CLOCK_DELAY + slots_ahead * SLOT_TICKS * TX_PERIOD;
+        soft_reset_ending_at(SOFT_TX, boundary - 700.0);
+        move_late_edge(boundary + k * TX_PERIOD);
+    end
+    wait_monitor_locked();
+    move_late_streaming = 1'b0;
+
+    for (int i = 0; i < 4; i++) begin
+        read_counter(3 + i, count[i]);
+    end
+    $display("move_late: %0d single moves at phases 0 to 7, 40 and 100, %0d pairs one slot apart, %0d at a restart's end; slot 0 starts at the pins %0d clk_tx cycles after the sampling edge; registers 0x13 to 0x16 read %0d %0d %0d %0d",
+             MOVE_SINGLE, MOVE_PAIRS, MOVE_RESTARTS, slot_latency, count[0], count[1], count[2], count[3]);
+    if (count[0] != 0 || count[1] != 0 || count[2] != 0 || count[3] != 0) begin
+        fail($sformatf("move_late: registers 0x13 to 0x16 read %0d %0d %0d %0d after the timer moves, expected no count",
+                       count[0], count[1], count[2], count[3]));
+    end
+
+    // The receive side comes back and frames pass end to end again. The flows' numbers went
+    // on while it was down, so the far end resynchronises each flow on its next cell, and a
+    // frame of several cells whose later cell arrived first would be lost there; one
+    // single-cell frame per flow goes first.
+    link_clock_stop = 4'h0;
+    wait_links_locked("move_late: after the moves");
+    for (int k = 0; k < 4; k++) begin
+        host_send(eco_frame(ECO_FLOW + k, CELL_BYTES), $realtime);
+    end
+    loss_window(sweep_start, $realtime);
+    #(10000.0);
+    eco_traffic(60000.0, "move_late: frames after the moves");
+endtask
