// Link monitor: finds the framing, descrambles and checks every cell sent on the four links

localparam int HISTORY = 4096;
localparam int LOCK_HEADERS = 8;
localparam int CYCLE_NIBBLES = SLOTS * SLOT_TICKS;
localparam int EPOCH = 100000;

logic [3:0]  mon_raw[4][HISTORY];
logic [3:0]  mon_plain[4][HISTORY];
bit          mon_synced[4][HISTORY];
realtime     mon_time[4][HISTORY];
longint      mon_pos[4];
int          mon_count[4][SLOT_TICKS];
bit          mon_locked[4];
longint      mon_next_header[4];
longint      mon_last_header[4];
longint      mon_feed_pos[4];
logic [57:0] mon_state[4];
int          mon_bits[4];

// Timeline: header at tl_pos is slot 0 of cycle tl_cycle, calendar epoch tl_epoch
bit          tl_valid[4];
longint      tl_pos[4];
int          tl_cycle[4];
int          tl_epoch[4];

bit          ref_pending[4];
longint      ref_pos[4];
int          ref_cycle[4];
int          ref_epoch[4];
bit          ref_reset[4];
int          ref_kind[4];
realtime     tolerate_until[4];
realtime     scrambler_restart_until[4];

int          latency_known[2];
longint      latency_value[2];
int          epoch_now;
int          cells_checked;
int          cells_valid;
int          cells_cut;
int          cells_unverified;
int          cells_idle;
int          cells_scheduled_known;
int          cells_on_link[4];

// Calendar model: both RAMs, what the bench wrote or learned
int          cal_value[2][SLOTS];
bit          cal_known[2][SLOTS];
int          cal_learned[2][SLOTS][4];
int          copy_from[$];
int          copy_select[$];
int          shadow_copy;
bit          must_use_on;
realtime     must_use_since;
int          flow_cells_sent[256];

// Fabric time estimate from link 0's framing
bit          estimate_ok;
realtime     estimate_time;
logic [31:0] estimate_value;
bit          time_valid_model;
bit          trace_cells = $test$plusargs("trace_cells");

initial begin
    for (int i = 0; i < 4; i++) begin
        mon_pos[i] = 0;
        mon_locked[i] = 1'b0;
        mon_last_header[i] = -1;
        mon_feed_pos[i] = 0;
        mon_state[i] = '0;
        mon_bits[i] = 0;
        tl_valid[i] = 1'b0;
        ref_pending[i] = 1'b0;
        tolerate_until[i] = 1.0e12;
        scrambler_restart_until[i] = 0.0;
        for (int p = 0; p < SLOT_TICKS; p++) begin
            mon_count[i][p] = 0;
        end
    end
    for (int c = 0; c < 2; c++) begin
        for (int s = 0; s < SLOTS; s++) begin
            cal_known[c][s] = 1'b0;
            cal_value[c][s] = 0;
            for (int l = 0; l < 4; l++) begin
                cal_learned[c][s][l] = -2;
            end
        end
    end
    for (int f = 0; f < 256; f++) begin
        flow_cells_sent[f] = 0;
    end
    copy_from.push_back(0);
    copy_select.push_back(0);
    shadow_copy = 1;
    latency_known[0] = 0;
    latency_known[1] = 0;
    epoch_now = 0;
    estimate_ok = 1'b0;
    time_valid_model = 1'b0;
    must_use_on = 1'b0;
    cells_checked = 0;
    cells_valid = 0;
    cells_cut = 0;
    cells_unverified = 0;
    cells_idle = 0;
    cells_scheduled_known = 0;
    cells_on_link = '{0, 0, 0, 0};
end

function automatic logic [3:0] descramble(inout logic [57:0] state, input logic [3:0] value);
    logic [3:0] plain;
    for (int b = 3; b >= 0; b--) begin
        plain[b] = value[b] ^ state[38] ^ state[57];
        state = {state[56:0], value[b]};
    end
    return plain;
endfunction

function automatic bit is_header_pattern(input logic [3:0] value);
    return value == 4'hB || value == 4'h4;
endfunction

// Events from the test sequence
task automatic monitor_reset_event(input realtime tolerate_for);
    epoch_now++;
    for (int i = 0; i < 4; i++) begin
        ref_pending[i] = 1'b1;
        ref_pos[i] = mon_pos[i];
        ref_cycle[i] = 0;
        ref_epoch[i] = epoch_now;
        ref_reset[i] = 1'b1;
        ref_kind[i] = 0;
        tolerate_until[i] = $realtime + tolerate_for;
        scrambler_restart_until[i] = $realtime;
    end
    estimate_ok = 1'b0;
    for (int i = 0; i < 4; i++) begin
        monitor_unlock(i);
    end
endtask

task automatic monitor_cycle_start_event(input int new_cycle);
    epoch_now++;
    for (int i = 0; i < 4; i++) begin
        ref_pending[i] = 1'b1;
        ref_pos[i] = mon_pos[i];
        ref_cycle[i] = new_cycle;
        ref_epoch[i] = epoch_now;
        ref_reset[i] = 1'b0;
        ref_kind[i] = 1;
        tolerate_until[i] = $realtime + 3000.0;
        monitor_unlock(i);
    end
    estimate_ok = 1'b0;
endtask

task automatic monitor_transmit_reset(input realtime from_time, input realtime to_time);
    for (int i = 0; i < 4; i++) begin
        if (tolerate_until[i] < to_time + 3000.0) begin
            tolerate_until[i] = to_time + 3000.0;
        end
        scrambler_restart_until[i] = to_time + 200.0;
    end
endtask

task automatic monitor_tolerate(input realtime until_time);
    for (int i = 0; i < 4; i++) begin
        if (tolerate_until[i] < until_time) begin
            tolerate_until[i] = until_time;
        end
    end
endtask

// Calendar helpers
function automatic int copy_for(input int cycle_index);
    int c;
    c = copy_select[0];
    for (int k = 0; k < copy_from.size(); k++) begin
        if (copy_from[k] <= cycle_index) begin
            c = copy_select[k];
        end
    end
    return c;
endfunction

function automatic int owner_of(input int copy, input int slot, input int link, output bit known);
    logic [7:0] b;
    known = cal_known[copy][slot];
    if (!known) begin
        return cal_learned[copy][slot][link];
    end
    b = cal_value[copy][slot] >> (8 * link);
    if (b[7] && b[6:0] < N_FQ) begin
        return b[6:0];
    end
    return -1;
endfunction

// Slot and cycle of a header position in link i's timeline
function automatic int slot_of(input int i, input longint h);
    return int'(((h - tl_pos[i]) / SLOT_TICKS) % SLOTS);
endfunction

function automatic int cycle_index_of(input int i, input longint h);
    return tl_epoch[i] * EPOCH + int'((h - tl_pos[i]) / CYCLE_NIBBLES);
endfunction

function automatic int cycle_count_of(input int i, input longint h);
    return (tl_cycle[i] + int'((h - tl_pos[i]) / CYCLE_NIBBLES)) & 16'hFFFF;
endfunction

function automatic logic [31:0] fabric_estimate(input realtime when);
    int ticks;
    ticks = int'($floor((when - estimate_time) / TX_PERIOD + 0.5)) + HEADER_LATENCY;
    return estimate_value + ticks;
endfunction

// Current position of the slot timer, from link 0
function automatic int current_slot();
    int ticks;
    ticks = int'($floor(($realtime - estimate_time) / TX_PERIOD)) + HEADER_LATENCY;
    return int'(((estimate_value >> 7) + ticks / SLOT_TICKS) % SLOTS);
endfunction

function automatic int current_cycle_index();
    longint h;
    if (!estimate_ok) begin
        return -1;
    end
    h = mon_last_header[0] + SLOT_TICKS * longint'($floor(($realtime - estimate_time) / (SLOT_TICKS * TX_PERIOD)));
    return cycle_index_of(0, h);
endfunction

task automatic wait_estimate();
    realtime deadline;
    deadline = $realtime + 40000.0;
    while (!estimate_ok) begin
        if ($realtime > deadline) begin
            fail("link 0 framing not found within 40 us");
        end
        #(100.0);
    end
endtask

// Waits until the timer is at the given slot (and tick)
task automatic wait_slot(input int slot, input int tick);
    int ticks_now;
    int target;
    wait_estimate();
    ticks_now = int'($floor(($realtime - estimate_time) / TX_PERIOD)) + HEADER_LATENCY + estimate_value[15:0];
    ticks_now = ticks_now % (SLOTS * SLOT_TICKS);
    target = slot * SLOT_TICKS + tick;
    target = (target - ticks_now + SLOTS * SLOT_TICKS) % (SLOTS * SLOT_TICKS);
    #(target * TX_PERIOD);
endtask

// Changes on the receive side of a link: the broken pattern in the header of a chosen slot (the
// far end of a cut cell, with the cell it heads intact), or until a given time the header of
// every eighth slot removed, so that no eight headers in a row arrive
int      break_slot[4] = '{-1, -1, -1, -1};
realtime sparse_headers_until[4] = '{0.0, 0.0, 0.0, 0.0};

// Best-effort cells of each class seen in each slot, and every best-effort cell in the order
// seen, by slot count since the start of the run
int     spray_cells[SLOTS][4];
longint spray_log_slot[$];
int     spray_log_class[$];

// The header after the first cell of the next frame of each flow in break_flows is sent broken,
// on whichever link that cell went. The cell's header word is descrambled as soon as it has
// arrived, so the bench knows the link more than a hundred nibbles before the header to break.
int      break_flows[$];

always @(negedge clk_tx_delayed) begin
    for (int i = 0; i < 4; i++) begin
        link_override_mask[4 * i +: 4] <= 4'h0;
        if (mon_locked[i] && tl_valid[i] && mon_pos[i] == mon_next_header[i]) begin
            if (break_slot[i] >= 0 && slot_of(i, mon_pos[i]) == break_slot[i]) begin
                link_override_mask[4 * i +: 4] <= 4'hF;
                link_override_value[4 * i +: 4] <= 4'h4;
                break_slot[i] = -1;
            end else if ($realtime < sparse_headers_until[i] && slot_of(i, mon_pos[i]) % 8 == 7) begin
                link_override_mask[4 * i +: 4] <= 4'hF;
                link_override_value[4 * i +: 4] <= 4'h0;
            end
        end
    end
end

// Nibble stream
always @(posedge clk_tx_delayed) begin
    for (int i = 0; i < 4; i++) begin
        if (ports_unchecked) begin
            break;
        end
        monitor_nibble(i, link_tx_data[4 * i +: 4]);
    end
end

task automatic monitor_nibble(input int i, input logic [3:0] value);
    longint pos;
    int     phase;
    bit     header_like;
    pos = mon_pos[i];
    mon_pos[i] = pos + 1;
    mon_raw[i][pos % HISTORY] = value;
    mon_time[i][pos % HISTORY] = $realtime;
    header_like = is_header_pattern(value);
    if (!mon_locked[i]) begin
        phase = int'(pos % SLOT_TICKS);
        if (header_like) begin
            mon_count[i][phase]++;
        end else begin
            mon_count[i][phase] = 0;
        end
        if (mon_count[i][phase] >= LOCK_HEADERS) begin
            monitor_lock(i, pos);
        end
    end else if (pos == mon_next_header[i]) begin
        if (header_like) begin
            monitor_confirm(i, pos);
        end else if ($realtime <= tolerate_until[i] || !rst_n) begin
            monitor_unlock(i);
        end else begin
            fail($sformatf("link %0d: no framing pattern at the start of slot %0d (nibble %0h)", i, slot_of(i, pos),
                           value));
        end
    end else if (break_flows.size() > 0 && tl_valid[i] && pos == mon_last_header[i] + 15
                 && mon_synced[i][(mon_last_header[i] - 1) % HISTORY]) begin
        monitor_break_after(i, mon_last_header[i]);
    end
endtask

// Header word of the cell starting at header h, from a copy of the descrambler state
task automatic monitor_break_after(input int i, input longint h);
    logic [57:0] state;
    logic [63:0] header;
    state = mon_state[i];
    header = '0;
    header[63:60] = mon_raw[i][h % HISTORY];
    for (int k = 1; k < 16; k++) begin
        header[63 - 4 * k -: 4] = descramble(state, mon_raw[i][(h + k) % HISTORY]);
    end
    for (int k = 0; k < break_flows.size(); k++) begin
        if (header[43] && header[42] && header[51:44] == break_flows[k]) begin
            break_slot[i] = (slot_of(i, h) + 1) % SLOTS;
            break_flows.delete(k);
            break;
        end
    end
endtask

task automatic monitor_unlock(input int i);
    mon_locked[i] = 1'b0;
    for (int p = 0; p < SLOT_TICKS; p++) begin
        mon_count[i][p] = 0;
    end
    if (i == 0) begin
        estimate_ok = 1'b0;
    end
endtask

// Feeds the descrambler with the data nibbles before position h, h being a header
task automatic monitor_feed(input int i, input longint h);
    longint      p;
    logic [57:0] state;
    logic [3:0]  value;
    logic [3:0]  plain;
    state = mon_state[i];
    for (p = mon_feed_pos[i]; p < h; p++) begin
        if (tl_valid[i] && (p - tl_pos[i]) % SLOT_TICKS == 0) begin
            continue;
        end
        value = mon_raw[i][p % HISTORY];
        for (int b = 3; b >= 0; b--) begin
            plain[b] = value[b] ^ state[38] ^ state[57];
            state = {state[56:0], value[b]};
        end
        mon_plain[i][p % HISTORY] = plain;
        mon_synced[i][p % HISTORY] = mon_bits[i] >= 58;
        mon_bits[i] += 4;
        if (mon_time[i][p % HISTORY] <= scrambler_restart_until[i]) begin
            mon_bits[i] = 0;
        end
    end
    mon_state[i] = state;
    mon_feed_pos[i] = h + 1;
endtask

task automatic monitor_lock(input int i, input longint pos);
    longint h0;
    longint e;
    longint old_last;
    int     phase;
    int     kind;

    phase = int'(pos % SLOT_TICKS);
    old_last = mon_last_header[i];
    if (ref_pending[i]) begin
        e = ref_pos[i];
        h0 = e + ((phase - int'(e % SLOT_TICKS) + SLOT_TICKS) % SLOT_TICKS);
        if (h0 < e) begin
            h0 += SLOT_TICKS;
        end
        if (pos - h0 > HISTORY - 2 * SLOT_TICKS) begin
            fail($sformatf("link %0d: framing found %0d nibbles after the reset or cycle start", i, pos - h0));
        end
        while (!is_header_pattern(mon_raw[i][h0 % HISTORY])) begin
            h0 += SLOT_TICKS;
        end
        kind = ref_kind[i];
        if (latency_known[kind] == 0) begin
            latency_known[kind] = 1;
            latency_value[kind] = h0 - e;
        end else if (kind == 1 && h0 - e != latency_value[kind]) begin
            fail($sformatf("link %0d: slot 0 started %0d clk_tx cycles after cycle_start, %0d the time before", i,
                           h0 - e, latency_value[kind]));
        end else if (kind == 0 && (h0 - e > latency_value[kind] + 3 || h0 - e + 3 < latency_value[kind])) begin
            fail($sformatf("link %0d: slot 0 started %0d clk_tx cycles after reset, %0d the time before", i, h0 - e,
                           latency_value[kind]));
        end
        // A cell cut short by the timer's jump is followed by the broken pattern
        if (!ref_reset[i] && tl_valid[i] && old_last >= 0 && h0 - old_last < SLOT_TICKS && h0 > old_last) begin
            if (mon_raw[i][h0 % HISTORY] != 4'h4 && $realtime > 0) begin
                fail($sformatf("link %0d: the cell cut by cycle_start is not followed by the broken pattern", i));
            end
        end
        if (ref_reset[i] || !tl_valid[i] || mon_feed_pos[i] < pos - HISTORY + 2 * SLOT_TICKS) begin
            mon_feed_pos[i] = h0;
            mon_bits[i] = 0;
        end
        monitor_feed(i, h0);
        tl_valid[i] = 1'b1;
        tl_pos[i] = h0;
        tl_cycle[i] = ref_cycle[i];
        tl_epoch[i] = ref_epoch[i];
        ref_pending[i] = 1'b0;
    end else begin
        if (!tl_valid[i]) begin
            fail($sformatf("link %0d: framing found before any reset", i));
        end
        if ((pos - tl_pos[i]) % SLOT_TICKS != 0) begin
            fail($sformatf("link %0d: slot boundary moved without a reset of rst_n or a cycle start", i));
        end
        h0 = pos - SLOT_TICKS * (LOCK_HEADERS - 1);
        while (h0 - SLOT_TICKS > old_last && is_header_pattern(mon_raw[i][(h0 - SLOT_TICKS) % HISTORY])
               && pos - (h0 - SLOT_TICKS) < HISTORY - SLOT_TICKS) begin
            h0 -= SLOT_TICKS;
        end
        if (mon_feed_pos[i] < pos - HISTORY + 2 * SLOT_TICKS) begin
            mon_feed_pos[i] = h0;
            mon_bits[i] = 0;
        end
    end
    mon_locked[i] = 1'b1;
    monitor_feed(i, h0);
    mon_last_header[i] = h0;
    if (i == 0) begin
        monitor_time_reference(h0);
    end
    for (longint h = h0 + SLOT_TICKS; h <= pos; h += SLOT_TICKS) begin
        if (!is_header_pattern(mon_raw[i][h % HISTORY])) begin
            fail($sformatf("link %0d: framing lost while locking", i));
        end
        monitor_confirm(i, h);
    end
    mon_next_header[i] = mon_last_header[i] + SLOT_TICKS;
endtask

task automatic monitor_time_reference(input longint h);
    estimate_time = mon_time[0][h % HISTORY];
    estimate_value = {cycle_count_of(0, h)[15:0], slot_of(0, h)[8:0], 7'd0};
    estimate_ok = 1'b1;
endtask

task automatic monitor_confirm(input int i, input longint h);
    longint previous;
    previous = mon_last_header[i];
    monitor_feed(i, h);
    if (previous >= 0 && h - previous == SLOT_TICKS) begin
        if (mon_raw[i][h % HISTORY] == 4'hB) begin
            monitor_cell(i, previous);
        end else begin
            cells_cut++;
        end
    end
    mon_last_header[i] = h;
    mon_next_header[i] = h + SLOT_TICKS;
    if (i == 0) begin
        monitor_time_reference(h);
    end
endtask

// A whole cell between two headers, the second one good
task automatic monitor_cell(input int i, input longint h);
    logic [63:0] header;
    logic [63:0] words[8];
    int          slot;
    int          cycle_index;

    if (!mon_synced[i][(h + 1) % HISTORY]) begin
        cells_unverified++;
        return;
    end
    for (int w = 0; w < 8; w++) begin
        words[w] = '0;
        for (int k = 0; k < 16; k++) begin
            longint p;
            p = h + 16 * w + k;
            if (w == 0 && k == 0) begin
                words[w][63:60] = mon_raw[i][p % HISTORY];
            end else begin
                words[w][63 - 4 * k -: 4] = mon_plain[i][p % HISTORY];
            end
        end
    end
    slot = slot_of(i, h);
    cycle_index = cycle_index_of(i, h);
    if (trace_cells) begin
        if (words[0][43]) begin
            $display("%0.0f link %0d slot %0d cycle %0d header %016h", mon_time[i][h % HISTORY], i, slot, cycle_index,
                     words[0]);
        end
    end
    check_cell(i, words, slot, cycle_index, mon_time[i][h % HISTORY]);
endtask

// Cells of flow f still to be sent, for frames that arrived well before 'when'
function automatic int backlog(input int flow, input realtime when);
    int count;
    count = 0;
    for (int id = 0; id < frames.size(); id++) begin
        if (frames[id].flow == flow && frames[id].sent && frames[id].t_in_first >= must_use_since
            && frames[id].t_in_last > 0.0 && frames[id].t_in_last <= when - 10000.0) begin
            count += frames[id].cells - frames[id].cells_seen;
        end
    end
    return count;
endfunction

// Other links of the same slot that the flow also owns: the engine may pick any of them
function automatic int owned_elsewhere(input int flow, input int copy, input int slot, input int link);
    int  count;
    bit  known;
    count = 0;
    for (int l = 0; l < 4; l++) begin
        if (l != link && owner_of(copy, slot, l, known) == flow) begin
            count++;
        end
    end
    return count;
endfunction

// Ticks a stamp may come after the frame's first byte: the receive queue's wait, only for a
// frame that follows a frame of fewer than SHORT_RUN_BYTES bytes at line rate
function automatic int stamp_wait_allowed(input int id);
    int previous;
    previous = frames[id].send_index - 1;
    if (previous < 0 || previous >= sent_order.size()) begin
        return 0;
    end
    if (frames[sent_order[previous]].length < SHORT_RUN_BYTES
        && frames[id].t_in_first - frames[sent_order[previous]].t_in_last <= LINE_RATE_GAP * TX_PERIOD + 0.5) begin
        return STAMP_QUEUE_TICKS;
    end
    return 0;
endfunction

task automatic check_cell(input int i, input logic [63:0] words[8], input int slot, input int cycle_index,
                          input realtime when);
    logic [63:0] h;
    int          flow;
    int          seq;
    int          length;
    bit          valid;
    bit          first;
    bit          last;
    bit          abort;
    bit          best_effort;
    bit          stamp_valid;
    logic [31:0] stamp;
    int          copy;
    int          owner;
    bit          known;
    int          id;
    int          index;
    int          expected_length;
    byte unsigned b;
    string       where;

    h = words[0];
    cells_checked++;
    where = $sformatf("link %0d slot %0d at %0.0f ns", i, slot, when);
    valid = h[43];
    copy = copy_for(cycle_index);
    owner = owner_of(copy, slot, i, known);

    if (!valid) begin
        cells_idle++;
        if (h[59:0] != 0) begin
            fail($sformatf("%s: idle cell header 0x%016h has fields set", where, h));
        end
        for (int w = 1; w < 8; w++) begin
            if (words[w] != 0) begin
                fail($sformatf("%s: idle cell carries data", where));
            end
        end
        if (must_use_on && known && owner >= 0 && backlog(owner, when) - owned_elsewhere(owner, copy, slot, i) > 0) begin
            fail($sformatf("%s: slot of flow %0d sent idle while the flow had %0d cells waiting", where, owner,
                           backlog(owner, when)));
        end
        return;
    end

    cells_valid++;
    cells_on_link[i]++;
    if (h[39]) begin
        spray_cells[slot][h[45:44]]++;
        spray_log_slot.push_back(longint'(cycle_index) * SLOTS + slot);
        spray_log_class.push_back(h[45:44]);
    end
    if (cycle_index / EPOCH == jump_epoch && first_valid_slot_after_jump < 0) begin
        first_valid_slot_after_jump = slot;
    end
    seq = h[59:52];
    flow = h[51:44];
    first = h[42];
    last = h[41];
    abort = h[40];
    best_effort = h[39];
    stamp_valid = h[38];
    length = h[37:32];
    stamp = h[31:0];
    flow_cells_sent[flow]++;

    // Header fields
    if (h[63:60] != 4'hB) begin
        fail($sformatf("%s: committed cell without the framing pattern", where));
    end
    if (best_effort != (flow >= N_FQ)) begin
        fail($sformatf("%s: flow %0d cell has best-effort flag %0d", where, flow, best_effort));
    end
    if (length < 1 || length > CELL_BYTES) begin
        fail($sformatf("%s: flow %0d cell length %0d", where, flow, length));
    end
    if (length != CELL_BYTES && !last && !abort) begin
        fail($sformatf("%s: flow %0d cell of %0d bytes is not the last of its frame", where, flow, length));
    end
    for (int k = length; k < CELL_BYTES; k++) begin
        b = words[1 + k / 8][63 - 8 * (k % 8) -: 8];
        if (b != 0) begin
            fail($sformatf("%s: unused payload byte %0d of flow %0d's last cell is 0x%02h", where, k, flow, b));
        end
    end

    // Slot: a scheduled cell only in a slot its flow owns on this link
    if (!best_effort) begin
        if (known) begin
            cells_scheduled_known++;
            if (owner != flow) begin
                fail($sformatf("%s: cell of scheduled flow %0d in a slot the calendar (copy %0d) gives to %0d",
                               where, flow, copy, owner));
            end
        end else if (owner == -2) begin
            cal_learned[copy][slot][i] = flow;
        end else if (owner != flow) begin
            fail($sformatf("%s: scheduled flows %0d and %0d both used one unwritten calendar slot", where, owner,
                           flow));
        end
    end else if (must_use_on && known && owner >= 0
                 && backlog(owner, when) - owned_elsewhere(owner, copy, slot, i) > 0) begin
        fail($sformatf("%s: best-effort cell in the slot of flow %0d, which had %0d cells waiting", where, owner,
                       backlog(owner, when)));
    end

    // An abort cell's payload is not used: it belongs to the frame of its flow with its stamp
    if (abort) begin
        for (int j = frames.size() - 1; j >= 0; j--) begin
            if (frames[j].flow == flow && frames[j].stamp_known && frames[j].stamp == stamp) begin
                frames[j].abort_seen = 1'b1;
                frames[j].cells_seen++;
                break;
            end
        end
        return;
    end

    // Payload: tagged frames name themselves in the first four bytes of every cell
    id = -1;
    if (length >= 4) begin
        id = {words[1][63:56], words[1][55:48]};
        index = words[1][47:40];
        if (words[1][39:32] != flow || id >= frames.size()) begin
            id = -1;
        end else if (frames[id].flow != flow || !frames[id].has_tag) begin
            id = -1;
        end
    end
    // A cell of fewer than four bytes carries no whole tag. It is a last cell, so one that is
    // not also first is found by its sequence number, or its length if the frame's number is
    // not known yet, and a frame's only cell by its flow, length, bytes and stamp.
    if (id < 0 && length < 4) begin
        id = match_short_cell(flow, seq, first, length, words[1], stamp_valid, stamp, index);
    end
    if (id < 0) begin
        if (!flow_untagged(flow) && length >= 4) begin
            fail($sformatf("%s: cell of flow %0d (seq %0d, %0d bytes, first word %016h) belongs to no frame sent",
                           where, flow, seq, length, words[1]));
        end
        return;
    end
    if (!frames[id].sent) begin
        fail($sformatf("%s: cell of frame %0d before the frame was sent", where, id));
    end
    if (index >= frames[id].cells) begin
        fail($sformatf("%s: frame %0d has %0d cells but cell %0d was sent", where, id, frames[id].cells, index));
    end
    if (frames[id].cell_mask[index]) begin
        fail($sformatf("%s: cell %0d of frame %0d sent twice", where, index, id));
    end
    frames[id].cell_mask[index] = 1'b1;
    frames[id].cells_seen++;
    expected_length = frames[id].length - CELL_BYTES * index;
    if (expected_length > CELL_BYTES) begin
        expected_length = CELL_BYTES;
    end
    if (first != (index == 0)) begin
        fail($sformatf("%s: frame %0d cell %0d has first flag %0d", where, id, index, first));
    end
    if (last != (index == frames[id].cells - 1) && frames[id].fate != 2) begin
        fail($sformatf("%s: frame %0d cell %0d has last flag %0d", where, id, index, last));
    end
    if (length != expected_length) begin
        fail($sformatf("%s: frame %0d cell %0d carries %0d bytes, expected %0d", where, id, index, length,
                       expected_length));
    end
    for (int k = 0; k < length && k < expected_length; k++) begin
        b = words[1 + k / 8][63 - 8 * (k % 8) -: 8];
        if (b != frame_byte(id, CELL_BYTES * index + k)) begin
            fail($sformatf("%s: frame %0d cell %0d byte %0d is 0x%02h, sent 0x%02h", where, id, index, k, b,
                           frame_byte(id, CELL_BYTES * index + k)));
        end
    end
    if (frames[id].fate == 2 && index == frames[id].cells - 1) begin
        fail($sformatf("%s: frame %0d is longer than 1536 bytes but its last cell has no abort flag", where, id));
    end

    // Sequence number: consecutive within a frame
    if (!frames[id].seq_known) begin
        frames[id].seq_known = 1'b1;
        frames[id].seq_first = (seq - index) & 8'hFF;
    end else if (((seq - index) & 8'hFF) != frames[id].seq_first) begin
        fail($sformatf("%s: frame %0d cell %0d has sequence number %0d, cell 0 had %0d", where, id, index, seq,
                       frames[id].seq_first));
    end

    // Time stamp: one per frame, taken when the frame's first byte arrived
    if (!frames[id].stamp_known) begin
        frames[id].stamp_known = 1'b1;
        frames[id].stamp = stamp;
        frames[id].stamp_valid = stamp_valid;
        frames[id].first_slot = slot;
        frames[id].first_link = i;
        if (stamp_valid != frames[id].time_valid_in && !time_change_near(frames[id].t_in_first)) begin
            fail($sformatf("%s: frame %0d stamp-valid flag %0d, fabric time valid was %0d", where, id, stamp_valid,
                           frames[id].time_valid_in));
        end
        if (stamp_valid && frames[id].estimate_ok_in) begin
            int lag;
            lag = int'(frames[id].estimate_in - stamp);
            if ($test$plusargs("trace_stamps")) begin
                $display("stamp frame %0d flow %0d seq %0d length %0d link %0d slot %0d lag %0d ticks", id, flow, seq,
                         frames[id].length, i, slot, lag);
            end
            if (!stamp_in_window(id, stamp)) begin
                fail($sformatf("%s: frame %0d stamp 0x%08h, fabric time was about 0x%08h at its first byte", where,
                               id, stamp, frames[id].estimate_in));
            end
        end
    end else if (stamp != frames[id].stamp || stamp_valid != frames[id].stamp_valid) begin
        fail($sformatf("%s: frame %0d cell %0d stamp 0x%08h differs from cell 0's 0x%08h", where, id, index, stamp,
                       frames[id].stamp));
    end
    if (frames[id].first_slot == slot && frames[id].first_link != i) begin
        frames[id].slot_mask_links |= 1 << i;
        frames[id].slot_mask_links |= 1 << frames[id].first_link;
    end
endtask

function automatic int match_short_cell(input int flow, input int seq, input bit first, input int length,
                                        input logic [63:0] word, input bit stamp_valid, input logic [31:0] stamp,
                                        output int index);
    bit same;
    int earliest;
    int fitting;
    index = 0;
    for (int j = 0; j < frames.size(); j++) begin
        if (frames[j].flow == flow && frames[j].sent && !first && frames[j].cells > 1
            && !frames[j].cell_mask[frames[j].cells - 1]
            && frames[j].length - CELL_BYTES * (frames[j].cells - 1) == length
            && (!frames[j].seq_known || ((frames[j].seq_first + frames[j].cells - 1) & 8'hFF) == seq)) begin
            index = frames[j].cells - 1;
            return j;
        end
    end
    // Identical one-cell frames of a flow can leave in one slot on two links, in either order,
    // so of those the first sent whose stamp window holds the cell's stamp is taken
    earliest = -1;
    fitting = -1;
    for (int j = 0; j < frames.size(); j++) begin
        if (frames[j].flow == flow && frames[j].sent && first && frames[j].cells == 1 && frames[j].cells_seen == 0
            && frames[j].length == length) begin
            same = 1'b1;
            for (int k = 0; k < length; k++) begin
                if (word[63 - 8 * k -: 8] != frame_byte(j, k)) begin
                    same = 1'b0;
                end
            end
            if (same && (earliest < 0 || frames[j].send_index < frames[earliest].send_index)) begin
                earliest = j;
            end
            if (same && stamp_valid && frames[j].estimate_ok_in && stamp_in_window(j, stamp)
                && (fitting < 0 || frames[j].send_index < frames[fitting].send_index)) begin
                fitting = j;
            end
        end
    end
    return fitting >= 0 ? fitting : earliest;
endfunction

// A stamp no earlier than the core's copy of fabric time allows, and no later than the
// receive queue's wait allows, against the bench's estimate at the frame's first byte
function automatic bit stamp_in_window(input int id, input logic [31:0] stamp);
    int lag;
    lag = int'(frames[id].estimate_in - stamp);
    return lag >= -stamp_wait_allowed(id) - TIME_TOLERANCE && lag <= 20 + 24 + TIME_TOLERANCE;
endfunction

// Flows whose frames carry repeated bytes rather than tags
function automatic bit flow_untagged(input int flow);
    for (int id = 0; id < frames.size(); id++) begin
        if (frames[id].flow == flow && !frames[id].has_tag) begin
            return 1'b1;
        end
    end
    return 1'b0;
endfunction

realtime time_change_at[$];

function automatic bit time_change_near(input realtime when);
    foreach (time_change_at[k]) begin
        if (when > time_change_at[k] - 3000.0 && when < time_change_at[k] + 3000.0) begin
            return 1'b1;
        end
    end
    return 1'b0;
endfunction

// The bench's descrambler against the model's scrambler
task automatic scrambler_self_check();
    logic [57:0] state;
    logic [3:0]  plain[$];
    logic [63:0] word;
    state = '0;
    for (int k = 0; k < model_nibbles.size(); k++) begin
        if (k % SLOT_TICKS == 0) begin
            plain.push_back(model_nibbles[k]);
        end else begin
            plain.push_back(descramble(state, model_nibbles[k]));
        end
    end
    for (int c = 1; c < model_cells.size() / 8; c++) begin
        for (int w = 0; w < 8; w++) begin
            word = '0;
            for (int k = 0; k < 16; k++) begin
                word[63 - 4 * k -: 4] = plain[c * SLOT_TICKS + 16 * w + k];
            end
            if (word != model_cells[8 * c + w]) begin
                fail($sformatf("descrambler self-check: cell %0d word %0d is %016h, model %016h", c, w, word,
                               model_cells[8 * c + w]));
            end
        end
    end
endtask
