// Egress cases at the pins, with cells crafted on the receive links
//
// The links are looped back, so a cell that the chip did not send reaches its receive side
// only in place of the nibbles of one slot on one receive link (link_override_mask and
// link_override_value, set 1 ns after each falling edge of the receive clock, once the bench's
// own clear of the overrides at that edge has been made). The receive descrambler is
// self-synchronous: the crafted nibbles 1 to 127 are scrambled against the last 58 bits that
// the chip has received on that link, and the header word of the next slot is replaced by a
// scrambled idle header, because the descrambler needs 58 bits to follow the chip's own stream
// again. Crafted frames are tagged as case_frame builds them, so the host port model finds
// them, and carry a clear stamp-valid flag, so they are released at once (interface
// specification, sections Link framing, Cell format and Reassembly and release).
//
// +case=reseq_copy       a copy of a held cell is freed, not held twice (section Resequencer)
// +case=context_timeout  a context expires N to N + 1 units after its last cell
// +case=reseq_full_age   with the reorder table full, only a flow whose held cell has waited
//                        256 core cycles skips

localparam realtime CRAFT_DRIVE_DELAY   = 1.0;
localparam int      COUNTER_SKIPS       = 11;
localparam int      COUNTER_DISCARDS    = 12;
localparam int      CONTEXT_UNIT_CYCLES = 1024;

logic [3:0] craft_value[4][HISTORY];
longint     craft_position[4][HISTORY];

initial begin
    for (int i = 0; i < 4; i++) begin
        for (int p = 0; p < HISTORY; p++) begin
            craft_position[i][p] = -1;
            craft_value[i][p] = 4'h0;
        end
    end
end

// Nibble that the chip received at position p of link i's stream
function automatic logic [3:0] craft_received(input int i, input longint p);
    if (craft_position[i][p % HISTORY] == p) begin
        return craft_value[i][p % HISTORY];
    end
    return mon_raw[i][p % HISTORY];
endfunction

function automatic logic [3:0] craft_scramble(inout logic [57:0] state, input logic [3:0] plain);
    logic [3:0] value;
    for (int b = 3; b >= 0; b--) begin
        value[b] = plain[b] ^ state[38] ^ state[57];
        state = {state[56:0], value[b]};
    end
    return value;
endfunction

// Cell 'index' of frame 'id' with sequence number 'seq', as 128 nibbles, nibble 0 in the top bits
function automatic logic [511:0] craft_cell(input int id, input int index, input int seq);
    logic [511:0] nibbles;
    int           flow;
    int           length;
    flow = frames[id].flow;
    length = frames[id].length - CELL_BYTES * index;
    if (length > CELL_BYTES) begin
        length = CELL_BYTES;
    end
    nibbles = '0;
    nibbles[511:508] = 4'hB;
    nibbles[507:500] = seq[7:0];
    nibbles[499:492] = flow[7:0];
    nibbles[491] = 1'b1;
    nibbles[490] = (index == 0);
    nibbles[489] = (index == frames[id].cells - 1);
    nibbles[487] = (flow >= N_FQ);
    nibbles[485:480] = length[5:0];
    for (int k = 0; k < length; k++) begin
        nibbles[447 - 8 * k -: 8] = frame_byte(id, CELL_BYTES * index + k);
    end
    return nibbles;
endfunction

// A tagged frame that only crafted cells carry, recorded as sent for the host port model
function automatic int craft_frame(input int flow, input int length);
    int id;
    id = case_frame(flow, length);
    frames[id].sent = 1'b1;
    frames[id].send_index = send_count;
    sent_order.push_back(id);
    send_count++;
    frames[id].offset = flow_offset[flow];
    frames[id].time_valid_in = time_valid_model;
    frames[id].t_in_first = $realtime;
    frames[id].t_in_last = $realtime;
    return id;
endfunction

// A falling edge of the receive clock just before a slot's framing nibble is sampled
task automatic craft_reference(output realtime reference);
    do begin
        @(negedge clk_tx_delayed);
    end while (!(mon_locked[0] && tl_valid[0] && mon_pos[0] == mon_next_header[0]));
    reference = $realtime;
endtask

// Replaces slot 'slot_offset' after the reference on link i by the cell, and the header word
// of the slot after it by an idle header
task automatic craft_inject(input int i, input realtime reference, input int slot_offset, input logic [511:0] nibbles);
    logic [57:0] state;
    logic [3:0]  value;
    longint      header;
    realtime     start;
    start = reference + slot_offset * SLOT_TICKS * TX_PERIOD;
    if (start > $realtime) begin
        wait_until(start - TX_PERIOD / 4.0);
        @(negedge clk_tx_delayed);
    end
    if (!(mon_locked[i] && tl_valid[i] && mon_pos[i] == mon_next_header[i])) begin
        fail($sformatf("bench: link %0d is not at a slot boundary for a crafted cell", i));
    end
    header = mon_pos[i];
    state = '0;
    for (longint p = header - 15; p < header; p++) begin
        value = craft_received(i, p);
        for (int b = 3; b >= 0; b--) begin
            state = {state[56:0], value[b]};
        end
    end
    for (int n = 0; n < SLOT_TICKS + 16; n++) begin
        if (n > 0) begin
            @(negedge clk_tx_delayed);
        end
        if (mon_pos[i] != header + n) begin
            fail($sformatf("bench: link %0d stream moved during a crafted cell", i));
        end
        #(CRAFT_DRIVE_DELAY);
        if (n % SLOT_TICKS == 0) begin
            value = 4'hB;
        end else if (n < SLOT_TICKS) begin
            value = craft_scramble(state, nibbles[511 - 4 * n -: 4]);
        end else begin
            value = craft_scramble(state, 4'h0);
        end
        link_override_mask[4 * i +: 4] = 4'hF;
        link_override_value[4 * i +: 4] = value;
        craft_value[i][(header + n) % HISTORY] = value;
        craft_position[i][(header + n) % HISTORY] = header + n;
    end
endtask

// ---------------------------------------------------------------------------------------
// reseq_copy: one best-effort flow, E = 0. Cell 1 (a one-cell frame) arrives on link 0 and is
// held; the same cell 1 arrives on link 1 a slot later and is a copy; cell 0 on link 2 is
// delivered and brings cell 1 out of the table, so E = 2. After 25 us, more than the hold
// time-out, one-cell frames 2 to 5 follow, one per slot. Frames 0 to 5 must each reach the
// host port once, no skip may be counted (0x1B), and the flow's expected number must read 6.

localparam int RESEQ_COPY_FLOW = 200;

task automatic egress_reseq_copy();
    int          ids[6];
    logic [31:0] skips_before;
    logic [31:0] skips_after;
    logic [31:0] sequence_word;
    realtime     reference;
    string       delivered;

    for (int s = 0; s < 6; s++) begin
        ids[s] = craft_frame(RESEQ_COPY_FLOW, 20 + s);
    end
    read_counter(COUNTER_SKIPS, skips_before);

    craft_reference(reference);
    fork
        craft_inject(0, reference, 0, craft_cell(ids[1], 0, 1));
        craft_inject(1, reference, 1, craft_cell(ids[1], 0, 1));
        craft_inject(2, reference, 2, craft_cell(ids[0], 0, 0));
    join
    #(25000.0);

    craft_reference(reference);
    fork
        craft_inject(0, reference, 0, craft_cell(ids[2], 0, 2));
        craft_inject(1, reference, 1, craft_cell(ids[3], 0, 3));
        craft_inject(2, reference, 2, craft_cell(ids[4], 0, 4));
        craft_inject(3, reference, 3, craft_cell(ids[5], 0, 5));
    join
    #(10000.0);

    read_counter(COUNTER_SKIPS, skips_after);
    spi_read(REG_FLOW_SEQ + 16'(RESEQ_COPY_FLOW), sequence_word);
    delivered = "";
    for (int s = 0; s < 6; s++) begin
        delivered = {delivered, frames[ids[s]].delivered ? "1" : "0"};
    end
    $display("reseq_copy: frames 0 to 5 delivered %s, 0x1B counted %0d, expected number %0d", delivered,
             skips_after - skips_before, sequence_word[15:8]);
    for (int s = 0; s < 6; s++) begin
        if (!frames[ids[s]].delivered) begin
            fail($sformatf("reseq_copy: frame of cell number %0d of flow %0d did not reach the host port", s,
                           RESEQ_COPY_FLOW));
        end
    end
    if (skips_after != skips_before) begin
        fail($sformatf("reseq_copy: register 0x1B counted %0d resequencer skips, expected none",
                       skips_after - skips_before));
    end
    if (sequence_word[15:8] != 8'd6) begin
        fail($sformatf("reseq_copy: flow %0d's expected receive number reads %0d, expected 6", RESEQ_COPY_FLOW,
                       sequence_word[15:8]));
    end
endtask

// ---------------------------------------------------------------------------------------
// reseq_full_age: with the reorder table full, a flow skips as soon as one of its held cells
// has waited 256 core cycles, and no flow skips whose held cells have all waited less. One
// slot is 147.2 core cycles. Best-effort flows a, h, f and g; each cell a one-cell frame. A
// crafted cell also replaces the header word of the slot after it, so each link carries a
// crafted cell at most every second slot. A trial, slot by slot from its first slot s:
//   s:     links 0 to 2 carry a's cells 1 to 3 (held in reorder entries 0 to 2)
//   s + 1: link 3 carries h's cell 1 (held in entry 3); h's cell 0 is lost
//   s + 2: links 0 to 2 carry h's cells 2 to 4 (held in entries 4 to 6)
//   s + 3: link 3 carries a's cell 0, delivered with cells 1 to 3, so entries 0 to 2 are free
//   s + 4: link 0 carries f's cell 1 (held in entry 0)
//   s + 5: links 1 to 3 carry g's cells 1 to 3, and the table fills about one slot after
//          f's cell was held and three after h's first
//   s + 6: link 0 carries f's cell 0, which is delivered and then cell 1
//   s + 7: link 1 carries g's cell 0, which is delivered and then cells 1 to 3
// h skips as the table fills and its cells 1 to 4 are delivered; f keeps its cell, and every
// frame of a, f and g reaches the host port: one skip (0x1B) a trial. A skip of f at the fill
// would discard f's cell 0 as a late copy. The trials start 9 slots apart, 1324.9 core
// cycles, which is 44.9 modulo 128, so that twenty trials fall at phases no more than 6.7
// cycles apart of anything in the chip that counts in steps of 128 cycles.

localparam int RESEQ_AGE_FLOW   = 240;
localparam int RESEQ_AGE_TRIALS = 20;
localparam int RESEQ_AGE_SLOTS  = 9;

task automatic egress_reseq_full_age();
    int          flow[4];
    int          next[4];
    int          ids[4][5];
    int          all_ids[4][$];
    int          per_trial[4];
    int          first_frame[4];
    string       name[4];
    int          base;
    logic [31:0] skips_before;
    logic [31:0] skips_after;
    logic [31:0] sequence_word;
    realtime     reference;

    name = '{"a", "h", "f", "g"};
    per_trial = '{4, 4, 2, 4};
    first_frame = '{0, 1, 0, 0};
    // Flows a, h, f, g and their expected receive numbers
    for (int k = 0; k < 4; k++) begin
        flow[k] = RESEQ_AGE_FLOW + k;
        spi_read(REG_FLOW_SEQ + 16'(flow[k]), sequence_word);
        next[k] = sequence_word[15:8];
    end
    read_counter(COUNTER_SKIPS, skips_before);

    craft_reference(reference);
    for (int t = 0; t < RESEQ_AGE_TRIALS; t++) begin
        base = t * RESEQ_AGE_SLOTS;
        for (int k = 0; k < 4; k++) begin
            for (int n = first_frame[k]; n < first_frame[k] + per_trial[k]; n++) begin
                ids[k][n] = craft_frame(flow[k], 20 + 4 * k + n);
                all_ids[k].push_back(ids[k][n]);
            end
        end
        fork
            begin
                craft_inject(0, reference, base, craft_cell(ids[0][1], 0, (next[0] + 1) & 8'hFF));
                craft_inject(0, reference, base + 2, craft_cell(ids[1][2], 0, (next[1] + 2) & 8'hFF));
                craft_inject(0, reference, base + 4, craft_cell(ids[2][1], 0, (next[2] + 1) & 8'hFF));
                craft_inject(0, reference, base + 6, craft_cell(ids[2][0], 0, next[2]));
            end
            begin
                craft_inject(1, reference, base, craft_cell(ids[0][2], 0, (next[0] + 2) & 8'hFF));
                craft_inject(1, reference, base + 2, craft_cell(ids[1][3], 0, (next[1] + 3) & 8'hFF));
                craft_inject(1, reference, base + 5, craft_cell(ids[3][1], 0, (next[3] + 1) & 8'hFF));
                craft_inject(1, reference, base + 7, craft_cell(ids[3][0], 0, next[3]));
            end
            begin
                craft_inject(2, reference, base, craft_cell(ids[0][3], 0, (next[0] + 3) & 8'hFF));
                craft_inject(2, reference, base + 2, craft_cell(ids[1][4], 0, (next[1] + 4) & 8'hFF));
                craft_inject(2, reference, base + 5, craft_cell(ids[3][2], 0, (next[3] + 2) & 8'hFF));
            end
            begin
                craft_inject(3, reference, base + 1, craft_cell(ids[1][1], 0, (next[1] + 1) & 8'hFF));
                craft_inject(3, reference, base + 3, craft_cell(ids[0][0], 0, next[0]));
                craft_inject(3, reference, base + 5, craft_cell(ids[3][3], 0, (next[3] + 3) & 8'hFF));
            end
        join
        next[0] = (next[0] + 4) & 8'hFF;
        next[1] = (next[1] + 5) & 8'hFF;
        next[2] = (next[2] + 2) & 8'hFF;
        next[3] = (next[3] + 4) & 8'hFF;
    end
    #(10000.0);

    read_counter(COUNTER_SKIPS, skips_after);
    $display("reseq_full_age: %0d trials, 0x1B counted %0d skips", RESEQ_AGE_TRIALS, skips_after - skips_before);
    for (int k = 0; k < 4; k++) begin
        int missing;
        string trials;
        missing = 0;
        trials = "";
        foreach (all_ids[k][j]) begin
            if (!frames[all_ids[k][j]].delivered) begin
                missing++;
                trials = {trials, $sformatf(" %0d", j / per_trial[k])};
            end
        end
        if (missing > 0) begin
            fail($sformatf("reseq_full_age: %0d of flow %0d's (%s) %0d frames did not reach the host port, in trials%s",
                           missing, flow[k], name[k], all_ids[k].size(), trials));
        end
    end
    if (skips_after - skips_before != RESEQ_AGE_TRIALS) begin
        fail($sformatf("reseq_full_age: 0x1B counted %0d skips in %0d trials, expected one a trial (flow %0d's, h)",
                       skips_after - skips_before, RESEQ_AGE_TRIALS, flow[1]));
    end
endtask

// ---------------------------------------------------------------------------------------
// context_timeout: frames of two cells, each frame on one link, the second cell 'gap' slots
// after the first. A context must expire between N and N + 1 units of 1024 core cycles after
// its last cell (EGRESS = N). The units run from a free-running prescaler whose phase the pins
// do not show, so each step sends four frames with their first cells two slots (0.29 units)
// apart: for a gap of 3 slots (0.43 units) at N = 1, and of 18 slots (2.59 units) at N = 3,
// a time-out one unit early would fall inside the gap of at least one of them. A gap of 15
// slots (2.16 units) at N = 1 must still be discarded, and counted once in 0x1C.

localparam int TIMEOUT_FLOW = 204;

int timeout_next_flow = TIMEOUT_FLOW;

task automatic timeout_frame(input int i, input realtime reference, input int first_slot, input int gap_slots,
                             input int id);
    craft_inject(i, reference, first_slot, craft_cell(id, 0, 0));
    craft_inject(i, reference, first_slot + gap_slots, craft_cell(id, 1, 1));
endtask

task automatic timeout_step(input int egress, input int gap_slots, input int count, input bit kept);
    int          ids[4];
    logic [31:0] discards_before;
    logic [31:0] discards_after;
    realtime     reference;
    real         gap_units;
    string       what;
    string       outcome;

    gap_units = gap_slots * SLOT_TICKS * TX_PERIOD / (CONTEXT_UNIT_CYCLES * core_period);
    what = $sformatf("context_timeout: EGRESS = %0d, cells %0.2f units apart", egress, gap_units);
    spi_write(REG_EGRESS, 32'(egress));
    for (int j = 0; j < count; j++) begin
        ids[j] = craft_frame(timeout_next_flow, CELL_BYTES + 20);
        frames[ids[j]].must_not_deliver = !kept;
        timeout_next_flow++;
    end
    read_counter(COUNTER_DISCARDS, discards_before);

    craft_reference(reference);
    fork
        timeout_frame(0, reference, 0, gap_slots, ids[0]);
        if (count > 1) timeout_frame(1, reference, 2, gap_slots, ids[1]);
        if (count > 2) timeout_frame(2, reference, 4, gap_slots, ids[2]);
        if (count > 3) timeout_frame(3, reference, 6, gap_slots, ids[3]);
    join
    #(5000.0);

    read_counter(COUNTER_DISCARDS, discards_after);
    outcome = "";
    for (int j = 0; j < count; j++) begin
        outcome = {outcome, frames[ids[j]].delivered ? "1" : "0"};
    end
    $display("%s: %0d frames, delivered %s, 0x1C counted %0d", what, count, outcome,
             discards_after - discards_before);
    for (int j = 0; j < count; j++) begin
        if (kept && !frames[ids[j]].delivered) begin
            fail($sformatf("%s: the frame of flow %0d was discarded (0x1C counted %0d), not kept", what,
                           frames[ids[j]].flow, discards_after - discards_before));
        end
        if (!kept && frames[ids[j]].delivered) begin
            fail($sformatf("%s: the frame of flow %0d reached the host port", what, frames[ids[j]].flow));
        end
    end
    if (discards_after - discards_before != (kept ? 0 : count)) begin
        fail($sformatf("%s: 0x1C counted %0d discards, expected %0d", what, discards_after - discards_before,
                       kept ? 0 : count));
    end
endtask

task automatic egress_context_timeout();
    timeout_step(1, 3, 4, 1'b1);
    timeout_step(3, 18, 4, 1'b1);
    timeout_step(1, 15, 1, 1'b0);
    spi_write(REG_EGRESS, 32'd128);
endtask
