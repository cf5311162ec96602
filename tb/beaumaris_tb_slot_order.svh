// Slot order of one flow's cells at the link pins (interface specification, sections Calendar
// and Resequencer): a later slot never carries an older cell of a flow than an earlier slot.
// Runs alone as +test=case_slot_order.
//
// Three loads, each of frames sent back to back, so that cells reach the queues while the
// links are fetching at different points of their slots:
//   sprayed    engine on, no scheduled traffic, one best-effort flow sends four frames of 300
//              payload bytes (six cells each)
//   scheduled  one scheduled flow owns every byte of a window of calendar entries, wide enough
//              for every cell of the load, and sends the same four frames from the window's
//              first entry on
//   mixed      in a second window one scheduled flow owns links 0 and 3 and another link 2,
//              and three best-effort flows take link 1 and the owned slots left idle, frames
//              of all five interleaved on the host port
// The windows are written to the shadow copy and swapped in at once with the engine off. The
// other entries are left as they are and no other flow has cells, so their slots go to the
// sprayer or stay idle. Every load is checked, and the case fails at its end if any load broke
// the order.

localparam int SO_SPRAYED_FLOW       = 201;
localparam int SO_SCHEDULED_FLOW     = 21;
localparam int SO_SECOND_FLOW        = 22;
localparam int SO_MIXED_SPRAYED_FLOW = 206;
// A window holds a load's cells, which arrive about two a slot, with slots to spare
localparam int SO_WINDOW_SLOTS       = 32;
// SPI writes take 6.55 us, 5.1 slots, each; the first window starts after the last of them
localparam int SO_WRITE_SLOTS        = 6;
// Slots from the first window's end to the second's start, for the first load to drain
localparam int SO_WINDOW_GAP         = 40;
// The engine reads entry s in timer slot s - LEAD, so frames sent from then on have their
// first cell granted in the window's first entries, as when the flow owns every entry
localparam int SO_START_AHEAD        = LEAD;

// Valid cells of the watched flows, in the order the monitor decodes them
bit     so_watch[256];
int     so_flow[$];
int     so_seq[$];
int     so_link[$];
longint so_slot[$];
longint so_seen_header[4] = '{-1, -1, -1, -1};
string  so_broken[$];

// The link monitor confirms each header on the rising clk_tx_delayed edge and has descrambled
// the cell before it by then; its header is read here half a cycle later.
always @(negedge clk_tx_delayed) begin
    for (int i = 0; i < 4; i++) begin
        if (mon_locked[i] && mon_last_header[i] != so_seen_header[i]) begin
            if (so_seen_header[i] >= 0 && mon_last_header[i] > so_seen_header[i]
                && mon_last_header[i] - so_seen_header[i] < HISTORY - SLOT_TICKS) begin
                for (longint h = so_seen_header[i]; h + SLOT_TICKS <= mon_last_header[i]; h += SLOT_TICKS) begin
                    so_decode(i, h);
                end
            end
            so_seen_header[i] = mon_last_header[i];
        end
    end
end

task automatic so_decode(input int i, input longint h);
    logic [63:0] header;
    if (mon_raw[i][(h + SLOT_TICKS) % HISTORY] != 4'hB || !mon_synced[i][(h + 1) % HISTORY]) begin
        return;
    end
    header = '0;
    header[63:60] = mon_raw[i][h % HISTORY];
    for (int k = 1; k < 16; k++) begin
        header[63 - 4 * k -: 4] = mon_plain[i][(h + k) % HISTORY];
    end
    if (header[63:60] != 4'hB || !header[43] || !so_watch[header[51:44]]) begin
        return;
    end
    so_flow.push_back(int'(header[51:44]));
    so_seq.push_back(int'(header[59:52]));
    so_link.push_back(i);
    so_slot.push_back(longint'(cycle_index_of(i, h)) * SLOTS + slot_of(i, h));
endtask

// Every pair of one flow's cells in different slots: the later slot has the later number.
// Numbers are taken relative to the first cell decoded, a load's cells of one flow lying
// within 128 numbers of it.
task automatic so_check(input string load, input int flows[$], input int cells_expected);
    int first_seq;
    int number_a;
    int number_b;
    int broken;
    broken = 0;
    foreach (flows[n]) begin
        first_seq = -1;
        for (int a = 0; a < so_flow.size(); a++) begin
            if (so_flow[a] == flows[n] && first_seq < 0) begin
                first_seq = so_seq[a];
            end
        end
        for (int a = 0; a < so_flow.size(); a++) begin
            for (int b = 0; b < so_flow.size(); b++) begin
                if (so_flow[a] != flows[n] || so_flow[b] != flows[n] || so_slot[b] <= so_slot[a]) begin
                    continue;
                end
                number_a = (so_seq[a] - first_seq + 128 + 256) % 256 - 128;
                number_b = (so_seq[b] - first_seq + 128 + 256) % 256 - 128;
                if (number_b < number_a) begin
                    broken++;
                    $display("slot_order: %s load, flow %0d: sequence %0d in slot %0d on link %0d, then sequence %0d in slot %0d on link %0d",
                             load, flows[n], so_seq[a], so_slot[a] % SLOTS, so_link[a], so_seq[b],
                             so_slot[b] % SLOTS, so_link[b]);
                end
            end
        end
    end
    if (broken > 0) begin
        so_broken.push_back($sformatf("%s load: %0d pairs out of slot order", load, broken));
    end
    if (so_flow.size() != cells_expected) begin
        fail($sformatf("slot_order: %s load: %0d cells on the links, %0d sent", load, so_flow.size(), cells_expected));
    end
    $display("slot_order: %s load, %0d cells of %0d flows, %0d pairs out of slot order", load, so_flow.size(),
             flows.size(), broken);
    so_flow.delete();
    so_seq.delete();
    so_link.delete();
    so_slot.delete();
    foreach (flows[n]) begin
        so_watch[flows[n]] = 1'b0;
    end
endtask

// Sends the frames back to back
task automatic so_send(input int ids[$]);
    foreach (ids[k]) begin
        host_send(ids[k], $realtime);
    end
endtask

// Waits for the start of a load, which must still be ahead
task automatic so_wait_window(input int first, input string load);
    int ahead;
    ahead = (first - SO_START_AHEAD - current_slot() + SLOTS) % SLOTS;
    if (ahead < 2 || ahead > SLOTS / 2) begin
        fail($sformatf("bench: slot_order: the %s window at slot %0d is not ahead of slot %0d", load, first,
                       current_slot()));
    end
    wait_slot((first - SO_START_AHEAD + SLOTS) % SLOTS, 0);
endtask

function automatic int so_cells(input int ids[$]);
    int cells;
    cells = 0;
    foreach (ids[k]) begin
        cells += frames[ids[k]].cells;
    end
    return cells;
endfunction

task automatic case_slot_order();
    int          ids[$];
    int          flows[$];
    int          scheduled_first;
    int          mixed_first;
    logic [31:0] value;
    string       summary;

    // Sprayed: no flow with cells owns a slot
    flows.delete();
    flows.push_back(SO_SPRAYED_FLOW);
    so_watch[SO_SPRAYED_FLOW] = 1'b1;
    ids.delete();
    for (int f = 0; f < 4; f++) begin
        ids.push_back(case_frame(SO_SPRAYED_FLOW, 300));
    end
    so_send(ids);
    wait_delivered(60000.0, "slot_order: sprayed load");
    #(2 * SLOT_TICKS * TX_PERIOD);
    so_check("sprayed", flows, so_cells(ids));

    // Both windows in the shadow copy, then one swap with the engine off
    scheduled_first = (current_slot() + SO_WRITE_SLOTS * 2 * SO_WINDOW_SLOTS + 8) % SLOTS;
    mixed_first = (scheduled_first + SO_WINDOW_SLOTS + SO_WINDOW_GAP) % SLOTS;
    for (int s = 0; s < SO_WINDOW_SLOTS; s++) begin
        write_calendar((scheduled_first + s) % SLOTS, {4{8'h80 | 8'(SO_SCHEDULED_FLOW)}});
    end
    value = {8'h80 | 8'(SO_SCHEDULED_FLOW), 8'h80 | 8'(SO_SECOND_FLOW), 8'h00, 8'h80 | 8'(SO_SCHEDULED_FLOW)};
    for (int s = 0; s < SO_WINDOW_SLOTS; s++) begin
        write_calendar((mixed_first + s) % SLOTS, value);
    end
    spi_write(REG_CALENDAR, 32'h2);
    copy_from.push_back(current_cycle_index());
    copy_select.push_back(shadow_copy);
    shadow_copy = 1 - shadow_copy;
    spi_write(REG_CALENDAR, 32'h1);

    // Scheduled: the flow owns every byte of the window's entries
    flows.delete();
    flows.push_back(SO_SCHEDULED_FLOW);
    so_watch[SO_SCHEDULED_FLOW] = 1'b1;
    ids.delete();
    for (int f = 0; f < 4; f++) begin
        ids.push_back(case_frame(SO_SCHEDULED_FLOW, 300));
    end
    so_wait_window(scheduled_first, "scheduled");
    so_send(ids);
    wait_delivered(60000.0, "slot_order: scheduled load");
    #(2 * SLOT_TICKS * TX_PERIOD);
    so_check("scheduled", flows, so_cells(ids));

    // Mixed: scheduled flows on three links of each entry, three best-effort flows on the rest
    flows.delete();
    flows.push_back(SO_SCHEDULED_FLOW);
    flows.push_back(SO_SECOND_FLOW);
    for (int k = 0; k < 3; k++) begin
        flows.push_back(SO_MIXED_SPRAYED_FLOW + k);
    end
    foreach (flows[n]) begin
        so_watch[flows[n]] = 1'b1;
    end
    ids.delete();
    for (int f = 0; f < 2; f++) begin
        ids.push_back(case_frame(SO_SCHEDULED_FLOW, 200));
        ids.push_back(case_frame(SO_MIXED_SPRAYED_FLOW, 200));
        ids.push_back(case_frame(SO_SECOND_FLOW, 150));
        ids.push_back(case_frame(SO_MIXED_SPRAYED_FLOW + 1, 120));
        ids.push_back(case_frame(SO_MIXED_SPRAYED_FLOW + 2, 180));
    end
    so_wait_window(mixed_first, "mixed");
    so_send(ids);
    wait_delivered(60000.0, "slot_order: mixed load");
    #(2 * SLOT_TICKS * TX_PERIOD);
    so_check("mixed", flows, so_cells(ids));

    if (so_broken.size() > 0) begin
        summary = so_broken[0];
        for (int k = 1; k < so_broken.size(); k++) begin
            summary = {summary, "; ", so_broken[k]};
        end
        fail($sformatf("slot_order: a later slot carried an older cell of a flow (%s)", summary));
    end
    $display("slot_order: every load in slot order");
endtask
