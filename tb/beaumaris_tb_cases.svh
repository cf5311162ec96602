// Cases at the pins: design review, cases R13, R16 and R17, and rules of the interface
// specification that earlier RTL broke
//
// R13 runs in reset_cases, R16 in reset_soft and R17 in the test-mode probe that ends the
// contexts run. Each can also run alone, after a power-up of its own: +case=r13, +case=r16
// or +case=r17, with any +test; +case=r16 +r16_step=N runs step N of R16 alone.

// Tagged frames built here, of best-effort flows that no vector file uses (classes 0 to 3).
// Payload bytes other than the tags have no zero nibble, so a nibble cut to zero is seen.
localparam int CASE_FLOW = 224;
localparam int CASE_GROUP = -2;

int case_payload_state = 32'h2545_F491;

function automatic int case_frame(input int flow, input int length);
    frame_record record;
    int          id;
    int          value;
    id = frames.size();
    record = '{default: 0};
    record.group = CASE_GROUP;
    record.flow = flow;
    record.length = length;
    record.gap = 1;
    record.cells = (length + CELL_BYTES - 1) / CELL_BYTES;
    record.queue = flow_queue[flow];
    record.has_tag = 1'b1;
    record.base = payload_pool.size();
    record.first_slot = -1;
    for (int k = 0; k < length; k++) begin
        case_payload_state = case_payload_state ^ (case_payload_state << 13);
        case_payload_state = case_payload_state ^ (case_payload_state >>> 17);
        case_payload_state = case_payload_state ^ (case_payload_state << 5);
        value = case_payload_state & 32'h7fff_ffff;
        case (k % CELL_BYTES)
            0: payload_pool.push_back(8'(id >> 8));
            1: payload_pool.push_back(8'(id));
            2: payload_pool.push_back(8'(k / CELL_BYTES));
            3: payload_pool.push_back(8'(flow));
            default: payload_pool.push_back({4'(1 + value % 15), 4'(1 + (value / 15) % 15)});
        endcase
    end
    frames.push_back(record);
    return id;
endfunction

// A few frames through the whole chip, for a case run alone
task automatic case_traffic(input realtime limit, input string what);
    for (int k = 0; k < 4; k++) begin
        host_send(case_frame(CASE_FLOW + k, CELL_BYTES + 20 * k), $realtime);
    end
    wait_delivered(limit, what);
endtask

// ---------------------------------------------------------------------------------------
// R13: rst_n rises a few core cycles before an SPI request edge
//
// The SPI frame goes on through rst_n, and the SPI core side leaves reset at the third or
// fourth rising clk_core edge after rst_n rises (interface specification, section Resets). A
// read whose request edge (the 24th) comes before the third returns all ones, one whose edge
// comes after the fourth (and R13_RECOVERY more) returns the register, and between them
// either is taken. rst_n rises R13_RISE_AFTER_EDGE after a clk_core edge, inside the release
// window of the pin timing table, so the bench knows those edges. EGRESS is read, since rst_n
// leaves it at 128, which is neither all ones nor the ID that a held address cleared to 0
// would name. A write whose 64th edge comes before the third edge is not made, so the
// calendar shadow entry that it names keeps its value; one whose edge comes later is made
// whole or not at all.

localparam realtime R13_RISE_AFTER_EDGE = 2.0;
localparam int      R13_RELEASE_EDGES   = 3;
localparam realtime R13_RECOVERY        = 2.0;
localparam int      R13_READ_STEPS      = 9;
localparam int      R13_WRITE_STEPS     = 3;
localparam logic [15:0] R13_ENTRY       = REG_SHADOW + 16'd300;

// One frame with rst_n rising 'lead' before its request edge; 'margin' is the request edge's
// time after the third clk_core edge after rst_n rises
task automatic r13_frame(input bit write, input logic [15:0] address, input logic [31:0] data, input realtime lead,
                         output logic [31:0] value, output realtime margin);
    realtime edge_time;
    realtime start;
    realtime rise;
    int      request_edge;
    int      cycles;
    request_edge = write ? 64 : 24;
    while (spi_busy) begin
        #(SPI_HALF);
    end
    @(posedge clk_core);
    edge_time = $realtime;
    cycles = int'($ceil((spi_rise_after_start(request_edge) - lead - R13_RISE_AFTER_EDGE + 1.0) / core_period));
    rise = edge_time + cycles * core_period + R13_RISE_AFTER_EDGE;
    start = rise + lead - spi_rise_after_start(request_edge);
    margin = rise + lead - (edge_time + (cycles + R13_RELEASE_EDGES) * core_period);
    value = '0;
    fork
        begin
            wait_until(start);
            if (write) begin
                spi_write(address, data);
            end else begin
                spi_read(address, value);
            end
        end
        begin
            wait_until(rise - RST_MIN);
            hard_reset_keep_host(RST_MIN);
        end
    join
endtask

task automatic case_r13();
    logic [31:0] value;
    logic [31:0] kept_value;
    logic [31:0] written_value;
    realtime     lead;
    realtime     margin;
    int          early;
    int          late;
    early = 0;
    late = 0;

    // Reads, rst_n rising from about 0 to 8 core cycles before the 24th edge
    for (int k = 0; k < R13_READ_STEPS; k++) begin
        lead = 1.0 + 0.95 * k * core_period;
        r13_frame(1'b0, REG_EGRESS, 32'h0, lead, value, margin);
        $display("r13: read with rst_n rising %0.1f ns (%0.2f core cycles) before the 24th edge, %0.1f ns from the third clk_core edge, returns 0x%08h",
                 lead, lead / core_period, margin, value);
        if (margin < 0.0 && value !== 32'hFFFF_FFFF) begin
            fail($sformatf("r13: read requested %0.1f ns before the SPI core side can leave reset (rst_n rose %0.1f ns before the 24th edge) returns 0x%08h, not all ones",
                           -margin, lead, value));
        end
        if (margin > core_period + R13_RECOVERY && value !== 32'd128) begin
            fail($sformatf("r13: read requested %0.1f ns after the SPI core side left reset returns 0x%08h, not EGRESS (128)",
                           margin - core_period, value));
        end
        early += (margin < 0.0);
        late += (margin > core_period + R13_RECOVERY);
        wait_until(rst_rise_time + RST_MIN);
    end
    if (early < 2 || late < 2) begin
        fail("bench: the R13 reads did not fall on both sides of the SPI core side's release");
    end

    // Writes, rst_n rising about 0, 2 and 6 core cycles before the 64th edge. rst_n resets the
    // calendar copy select, so the shadow copy is the same one before and after.
    for (int k = 0; k < R13_WRITE_STEPS; k++) begin
        lead = (k == 0) ? 1.0 : (k == 1) ? 2.0 * core_period : 6.0 * core_period;
        kept_value = 32'h1300_0000 | k;
        written_value = 32'h3100_0000 | k;
        spi_write(R13_ENTRY, kept_value);
        r13_frame(1'b1, R13_ENTRY, written_value, lead, value, margin);
        wait_until(rst_rise_time + RST_MIN);
        spi_read(R13_ENTRY, value);
        $display("r13: write with rst_n rising %0.1f ns before the 64th edge (%0.1f ns from the third clk_core edge) leaves 0x%08h",
                 lead, margin, value);
        if (margin < 0.0 && value !== kept_value) begin
            fail($sformatf("r13: write whose 64th edge came %0.1f ns after rst_n rose, before the SPI core side can leave reset, changed the calendar entry to 0x%08h",
                           lead, value));
        end
        if (value !== kept_value && value !== written_value) begin
            fail($sformatf("r13: write met by rst_n leaves the calendar entry at 0x%08h, neither 0x%08h nor 0x%08h",
                           value, kept_value, written_value));
        end
    end
    spi_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "r13: read after the last step");
    $display("r13: %0d reads requested before the SPI core side can leave reset, %0d after it has, %0d writes",
             early, late, R13_WRITE_STEPS);
endtask

// ---------------------------------------------------------------------------------------
// R16: core soft reset against the link transmitters
//
// Each step writes CONTROL (0x01, or 0x03 with the transmit reset) so that its 64th sclk edge,
// the step's "write" below, falls at a chosen point of the links' slots or of a transmit
// flush, and checks every nibble of the four links against the interface specification
// (sections Link framing, Resets and Calendar) from the slot before the write to all of the
// cells of the frames sent after the release. Frames sent before the write are lost; frames
// sent at the ready time must go out whole and in order. In RTL simulation the isolation and
// the clears all act on clock edges, so both releases pass; the same steps serve a gate-level
// run with delays, where an asynchronous clear in mid clk_tx cycle would show.
//
// Step kinds:
//   busy   one-cell frames at line rate from 7 us before the write to 250 ns before it, about
//          two cells a slot over the four links; the write at 'offset' from a slot boundary at
//          the pins
//   later  three one-cell frames 'offset' before the write into an idle chip: each is granted
//          LEAD slots ahead, so at the write the head of its link's queue names a later slot
//          while the link sends idle cells
//   quiet  no traffic: after a busy step without frames after it, the links that were cut
//          are still skipping the rest of their cell, with their queues empty
//   flush  busy traffic and a cycle_start edge 'offset' before the write, which moves the
//          timer and raises the transmit flush: the write falls while it is raised, while it
//          is acknowledged and the queues drain, or at its end (one slot after the edge)
//
// Checks (a nibble's time is its launch at the pin, the monitor's sample time less the loop
// delay; the bound is R16_WRITE_CORE core cycles and R16_STOP_TX clk_tx cycles after the
// write):
//   every slot boundary carries 1011 or 0100; the transmit reset may leave boundaries at 0
//   while it holds the link, and the first header after it is 0100, within a slot of the
//   ready time
//   0100 appears at most once per link and step, at the first boundary after a cut cell (and
//   after a cycle_start edge at the slot start it moves and the one after, where the flush
//   may have run a queue dry)
//   a slot followed by 1011 carries a whole cell: idle, or a valid cell that matches its frame
//   a slot followed by 0100 (a cut cell) matches its frame up to its last nonzero nibble
//   after the bound, every nibble is 0 (descrambled, or at the pin while the transmit reset
//   holds the link) until a cell of a frame sent after the release
//   a valid cell that begins after the bound belongs to a frame sent after the release, and
//   every cell of those frames goes out whole, within LEAD + 2 slots of the frame's end, in
//   order of sequence number and slot for each flow

localparam realtime SLOT_NS          = SLOT_TICKS * TX_PERIOD;
// The write takes effect within 4 core cycles of the 64th edge (section SPI port), and from
// the fourth clk_tx edge after the core edge that writes CONTROL at the latest the link sends
// zeros (section Resets)
localparam int      R16_WRITE_CORE   = 4;
localparam int      R16_STOP_TX      = 4;
localparam realtime R16_STREAM_AHEAD = 7000.0;
localparam realtime R16_STREAM_GAP   = 250.0;
localparam realtime R16_AFTER        = 10.0 * SLOT_NS;
localparam int      R16_KIND_BUSY    = 0;
localparam int      R16_KIND_LATER   = 1;
localparam int      R16_KIND_QUIET   = 2;
localparam int      R16_KIND_FLUSH   = 3;

realtime     r16_stop_bound;
logic [3:0]  r16_plain[4][HISTORY];
longint      r16_phase[4];
bit          r16_jump;
longint      r16_switch;
int          r16_post[$];
int          r16_steps;
int          r16_cut_total;
int          r16_post_cells;
int          r16_selected;

// Cells of the frames sent after the release, as seen on the links
int          r16_seen_id[$];
int          r16_seen_index[$];
int          r16_seen_seq[$];
logic [31:0] r16_seen_stamp[$];
longint      r16_seen_pos[$];

function automatic realtime r16_launch(input int i, input longint p);
    return mon_time[i][p % HISTORY] - LOOP_CLOCK_DELAY;
endfunction

function automatic bit r16_boundary(input int i, input longint p);
    longint base;
    base = (r16_jump && p >= r16_switch) ? r16_switch : r16_phase[i];
    return ((p - base) % SLOT_TICKS + SLOT_TICKS) % SLOT_TICKS == 0;
endfunction

// The links' own descrambling, from 'from' on, with the slot boundaries of this step
task automatic r16_descramble(input int i, input longint from, input longint to);
    logic [57:0] state;
    state = '0;
    for (longint p = from; p < to; p++) begin
        if (r16_boundary(i, p)) begin
            r16_plain[i][p % HISTORY] = mon_raw[i][p % HISTORY];
        end else begin
            r16_plain[i][p % HISTORY] = descramble(state, mon_raw[i][p % HISTORY]);
        end
    end
endtask

// Header word of the slot at b, framing nibble as sent
function automatic logic [63:0] r16_header(input int i, input longint b);
    logic [63:0] word;
    word = '0;
    word[63:60] = mon_raw[i][b % HISTORY];
    for (int k = 1; k < 16; k++) begin
        word[63 - 4 * k -: 4] = r16_plain[i][(b + k) % HISTORY];
    end
    return word;
endfunction

// Frame and cell named by the tag in the first payload bytes, or -1
function automatic int r16_tagged(input int i, input longint b, input logic [63:0] header, output int index);
    logic [31:0] tag;
    int          id;
    for (int k = 0; k < 8; k++) begin
        tag[31 - 4 * k -: 4] = r16_plain[i][(b + 16 + k) % HISTORY];
    end
    id = tag[31:16];
    index = tag[15:8];
    if (tag[7:0] != header[51:44] || id >= frames.size()) begin
        return -1;
    end
    if (frames[id].flow != int'(header[51:44]) || !frames[id].has_tag || index >= frames[id].cells) begin
        return -1;
    end
    return id;
endfunction

// Expected nibble q (1 to 127) of cell 'index' of frame id, and whether the bench knows it
// (sequence number, stamp-valid flag and stamp are not known)
function automatic logic [3:0] r16_expected(input int id, input int index, input int q, output logic [3:0] known);
    logic [63:0] header;
    logic [63:0] mask;
    int          length;
    int          k;
    logic [7:0]  b;
    length = frames[id].length - CELL_BYTES * index;
    if (length > CELL_BYTES) begin
        length = CELL_BYTES;
    end
    if (q < 16) begin
        header = '0;
        header[51:44] = 8'(frames[id].flow);
        header[43] = 1'b1;
        header[42] = (index == 0);
        header[41] = (index == frames[id].cells - 1);
        header[39] = (frames[id].flow >= N_FQ);
        header[37:32] = 6'(length);
        mask = 64'h000F_FFBF_0000_0000;
        known = mask[63 - 4 * q -: 4];
        return header[63 - 4 * q -: 4];
    end
    known = 4'hF;
    k = (q - 16) / 2;
    b = (k < length) ? frame_byte(id, CELL_BYTES * index + k) : 8'h00;
    return ((q - 16) % 2 == 0) ? b[7:4] : b[3:0];
endfunction

// Compares the slot at b with its cell up to nibble 'last' (127 for a whole cell)
function automatic int r16_mismatch(input int i, input longint b, input int id, input int index, input int last);
    logic [3:0] known;
    logic [3:0] expected;
    for (int q = 1; q <= last; q++) begin
        expected = r16_expected(id, index, q, known);
        if (((r16_plain[i][(b + q) % HISTORY] ^ expected) & known) != 0) begin
            return q;
        end
    end
    return -1;
endfunction

// One link of one step
task automatic r16_check_link(input int i, input string step, input logic [7:0] bits, input realtime last_edge,
                              input longint first_pos, input longint last_pos, inout int cut_links,
                              inout int busy_links);
    longint      boundaries[$];
    longint      b;
    longint      b_next;
    longint      zero_end;
    longint      p;
    realtime     start;
    realtime     stop;
    logic [3:0]  value;
    logic [3:0]  next_value;
    logic [63:0] header;
    bit          tx;
    bit          post_cell;
    bit          cut;
    int          broken;
    int          id;
    int          index;
    int          last;
    int          limit;
    int          q;
    string       where;

    tx = (bits & SOFT_TX) != 0;
    stop = last_edge + r16_stop_bound;
    for (p = first_pos; p < last_pos; p++) begin
        if (r16_boundary(i, p)) begin
            boundaries.push_back(p);
        end
    end
    r16_descramble(i, first_pos, last_pos);

    // Transmit reset: the link is 0 from the bound to the first header after the reset
    zero_end = -1;
    if (tx) begin
        foreach (boundaries[k]) begin
            if (zero_end < 0 && r16_launch(i, boundaries[k]) > stop && mon_raw[i][boundaries[k] % HISTORY] != 4'h0) begin
                zero_end = boundaries[k];
            end
        end
        if (zero_end < 0) begin
            fail($sformatf("r16 %s: link %0d sends no header after the transmit reset", step, i));
        end
        if (mon_raw[i][zero_end % HISTORY] != 4'h4) begin
            fail($sformatf("r16 %s: link %0d: the first header after the transmit reset is %b, not the broken pattern",
                           step, i, mon_raw[i][zero_end % HISTORY]));
        end
        if (r16_launch(i, zero_end) > last_edge + SOFT_READY + SLOT_NS + 2.0 * TX_PERIOD) begin
            fail($sformatf("r16 %s: link %0d: the first header after the transmit reset comes %0.1f ns after the write",
                           step, i, r16_launch(i, zero_end) - last_edge));
        end
    end

    // Slots, then their boundaries
    for (int k = 0; k + 1 < boundaries.size(); k++) begin
        b = boundaries[k];
        b_next = boundaries[k + 1];
        start = r16_launch(i, b);
        if (start < last_edge - SLOT_NS || (r16_jump && b < r16_switch)) begin
            continue;
        end
        next_value = mon_raw[i][b_next % HISTORY];
        where = $sformatf("r16 %s: link %0d, slot from %0.1f ns after the write", step, i, start - last_edge);
        header = r16_header(i, b);
        post_cell = 1'b0;
        if (start > stop && !(tx && b < zero_end) && header[43]) begin
            // After the bound only cells of frames sent after the release
            id = r16_tagged(i, b, header, index);
            if (id < 0 || !r16_is_post(id)) begin
                fail($sformatf("%s: valid cell (header 0x%016h) of no frame sent after the release",
                               where, header));
            end
            if (next_value != 4'hB) begin
                fail($sformatf("%s: cell %0d of frame %0d cut (next header %b)", where, index, id, next_value));
            end
            q = r16_mismatch(i, b, id, index, SLOT_TICKS - 1);
            if (q >= 0) begin
                fail($sformatf("%s: cell %0d of frame %0d differs at nibble %0d", where, index, id, q));
            end
            r16_seen_id.push_back(id);
            r16_seen_index.push_back(index);
            r16_seen_seq.push_back(header[59:52]);
            r16_seen_stamp.push_back(header[31:0]);
            r16_seen_pos.push_back(b);
            post_cell = 1'b1;
        end
        if (!post_cell) begin
            for (int n = 1; n < b_next - b; n++) begin
                p = b + n;
                if (r16_launch(i, p) <= stop) begin
                    continue;
                end
                if (tx && (zero_end < 0 || p < zero_end)) begin
                    if (mon_raw[i][p % HISTORY] != 4'h0) begin
                        fail($sformatf("%s: nibble %0d is %h at the pin %0.1f ns after the write, while the transmit reset acts",
                                       where, n, mon_raw[i][p % HISTORY], r16_launch(i, p) - last_edge));
                    end
                end else if (r16_plain[i][p % HISTORY] != 4'h0) begin
                    fail($sformatf("%s: nibble %0d is %h (descrambled) %0.1f ns after the write, where the cell must have stopped or the slot be idle",
                                   where, n, r16_plain[i][p % HISTORY], r16_launch(i, p) - last_edge));
                end
            end
        end
        if (start > stop) begin
            continue;
        end

        // A slot that began before the bound: a whole cell, or a cell cut and then the broken
        // pattern (or the transmit reset's zeros, under which the descrambled nibbles are not
        // the cell's, so its data end where the last run of zeros at the pin begins)
        limit = b_next - b;
        if (tx) begin
            cut = (b_next == zero_end) || (next_value == 4'h0 && r16_launch(i, b_next) > last_edge);
            if (cut) begin
                while (limit > 1 && mon_raw[i][(b + limit - 1) % HISTORY] == 4'h0) begin
                    limit--;
                end
            end
        end else begin
            cut = (next_value == 4'h4);
        end
        last = 0;
        for (int n = 1; n < limit; n++) begin
            if (r16_plain[i][(b + n) % HISTORY] != 4'h0) begin
                last = n;
            end
        end
        if (header[43] && start < last_edge && start + SLOT_NS > last_edge) begin
            busy_links++;
        end
        id = header[43] ? r16_tagged(i, b, header, index) : -1;
        if (!cut) begin
            if (header[43]) begin
                if (id >= 0) begin
                    q = r16_mismatch(i, b, id, index, SLOT_TICKS - 1);
                    if (q >= 0) begin
                        fail($sformatf("%s: cell %0d of frame %0d is followed by %b but differs at nibble %0d: cut with no broken pattern",
                                       where, index, id, next_value, q));
                    end
                end
                if (r16_is_post(id)) begin
                    fail($sformatf("%s: cell of frame %0d, sent after the release, before the release", where, id));
                end
            end else if (last != 0) begin
                fail($sformatf("%s: idle cell with nibble %0d not 0", where, last));
            end
        end else if (!tx || header[43] || last != 0) begin
            cut_links++;
            if (header[43] && id >= 0 && last >= 24) begin
                q = r16_mismatch(i, b, id, index, last);
                if (q >= 0) begin
                    fail($sformatf("%s: cut cell %0d of frame %0d differs from it at nibble %0d, before its last nonzero nibble %0d",
                                   where, index, id, q, last));
                end
            end else if (!header[43] && last >= 6) begin
                fail($sformatf("%s: cut cell with no valid flag (header 0x%016h)", where, header));
            end
            $display("r16 %s: link %0d cut in the slot from %0.1f ns, last nonzero nibble %0d sent %0.1f ns after the write",
                     step, i, start - last_edge, last, r16_launch(i, b + last) - last_edge);
        end
    end

    // Slot boundaries
    broken = 0;
    foreach (boundaries[k]) begin
        b = boundaries[k];
        start = r16_launch(i, b);
        value = mon_raw[i][b % HISTORY];
        where = $sformatf("r16 %s: link %0d, slot boundary %0.1f ns from the write", step, i, start - last_edge);
        if (start < last_edge - SLOT_NS || (r16_jump && b <= r16_switch) || b == zero_end) begin
            continue;
        end
        if (tx && start > last_edge && (zero_end < 0 || b < zero_end)) begin
            if (value != 4'h0 && value != 4'hB) begin
                fail($sformatf("%s: %b while the transmit reset acts", where, value));
            end
        end else if (value == 4'h4 && r16_jump && b == r16_switch + SLOT_TICKS) begin
            // The flush after the cycle_start edge drains the queues and may cut a cell before the write
        end else if (value == 4'h4) begin
            broken++;
            if (tx || start <= last_edge || start > stop + SLOT_NS) begin
                fail($sformatf("%s: broken pattern with no cell cut by the reset before it", where));
            end
        end else if (value != 4'hB) begin
            fail($sformatf("%s: %b, no framing pattern", where, value));
        end
    end
    if (broken > 1) begin
        fail($sformatf("r16 %s: link %0d sends the broken pattern %0d times", step, i, broken));
    end
endtask

function automatic bit r16_is_post(input int id);
    foreach (r16_post[k]) begin
        if (r16_post[k] == id) begin
            return 1'b1;
        end
    end
    return 1'b0;
endfunction

// Frames sent after the release: every cell once, whole (checked per slot), in order of
// sequence number and of slot for each flow, each frame's first cell within LEAD + 2 slots
// of its end at the host port
task automatic r16_check_post(input string step);
    int     seen;
    int     previous;
    int     expected_seq;
    longint previous_pos;
    int     flow;
    for (int f = 0; f < 4; f++) begin
        flow = CASE_FLOW + f;
        previous = -1;
        previous_pos = -1;
        expected_seq = -1;
        foreach (r16_post[k]) begin
            if (frames[r16_post[k]].flow != flow) begin
                continue;
            end
            for (int index = 0; index < frames[r16_post[k]].cells; index++) begin
                seen = -1;
                foreach (r16_seen_id[s]) begin
                    if (r16_seen_id[s] == r16_post[k] && r16_seen_index[s] == index) begin
                        if (seen >= 0) begin
                            fail($sformatf("r16 %s: cell %0d of frame %0d sent twice", step, index, r16_post[k]));
                        end
                        seen = s;
                    end
                end
                if (seen < 0) begin
                    fail($sformatf("r16 %s: cell %0d of frame %0d, sent after the release, not seen whole on the links",
                                   step, index, r16_post[k]));
                end
                if (expected_seq >= 0 && r16_seen_seq[seen] != expected_seq) begin
                    fail($sformatf("r16 %s: flow %0d: cell %0d of frame %0d has sequence number %0d, %0d expected", step,
                                   flow, index, r16_post[k], r16_seen_seq[seen], expected_seq));
                end
                if (r16_seen_pos[seen] < previous_pos) begin
                    fail($sformatf("r16 %s: flow %0d: cell %0d of frame %0d went out in an earlier slot than the cell before it",
                                   step, flow, index, r16_post[k]));
                end
                if (index > 0 && r16_seen_stamp[seen] != r16_seen_stamp[previous]) begin
                    fail($sformatf("r16 %s: frame %0d: cells with different stamps", step, r16_post[k]));
                end
                if (index == 0 && r16_launch(0, r16_seen_pos[seen]) > frames[r16_post[k]].t_in_last
                                                                     + (LEAD + 2) * SLOT_NS) begin
                    fail($sformatf("r16 %s: frame %0d's first cell went out %0.0f ns after the frame's end", step,
                                   r16_post[k], r16_launch(0, r16_seen_pos[seen]) - frames[r16_post[k]].t_in_last));
                end
                expected_seq = (r16_seen_seq[seen] + 1) & 8'hFF;
                previous_pos = r16_seen_pos[seen];
                previous = seen;
                r16_post_cells++;
            end
        end
    end
endtask

// Sends one-cell frames of the four flows at line rate from 'from' until 'to'
task automatic r16_stream(input realtime from, input realtime to);
    int n;
    n = 0;
    wait_until(from);
    while ($realtime + (CELL_BYTES + 2) * TX_PERIOD < to) begin
        host_send(case_frame(CASE_FLOW + n % 4, CELL_BYTES), $realtime);
        n++;
    end
endtask

// 'chained' marks a step whose end state the next step starts from, so +r16_step selects both
task automatic r16_step(input string step, input logic [7:0] bits, input int kind, input realtime offset, input bit post,
                       input bit chained);
    realtime boundary;
    realtime from_boundary;
    realtime last_edge;
    realtime jump_time;
    longint  first_pos;
    longint  last_pos;
    longint  jump_pos;
    longint  phase;
    realtime post_end;
    int      cut_links;
    int      busy_links;

    r16_steps++;
    if (r16_selected > 0 && r16_steps != r16_selected && !(chained && r16_steps + 1 == r16_selected)) begin
        return;
    end
    while (spi_busy || host_busy) begin
        #(SPI_HALF);
    end
    wait_monitor_locked();
    for (int i = 0; i < 4; i++) begin
        r16_phase[i] = mon_last_header[i];
    end
    r16_jump = 1'b0;
    r16_post.delete();
    r16_seen_id.delete();
    r16_seen_index.delete();
    r16_seen_seq.delete();
    r16_seen_stamp.delete();
    r16_seen_pos.delete();

    // The write: at 'offset' from a slot boundary at the pins, far enough ahead for its frame
    if (kind == R16_KIND_BUSY || kind == R16_KIND_QUIET) begin
        from_boundary = offset;
    end else begin
        from_boundary = SLOT_NS / 2.0;
    end
    boundary = r16_launch(0, mon_last_header[0]);
    while (boundary + from_boundary < $realtime + spi_rise_after_start(64) + 500.0) begin
        boundary += SLOT_NS;
    end
    last_edge = boundary + from_boundary;
    post_end = last_edge;
    jump_time = 0.0;
    jump_pos = -1;
    first_pos = -1;
    fork
        soft_reset_ending_at(bits, last_edge);
        begin
            wait_until(last_edge - 2.0 * SLOT_NS);
            first_pos = mon_pos[0];
        end
        if (kind == R16_KIND_BUSY || kind == R16_KIND_FLUSH) begin
            r16_stream(last_edge - R16_STREAM_AHEAD, last_edge - R16_STREAM_GAP);
        end
        if (kind == R16_KIND_LATER) begin
            wait_until(last_edge - offset);
            for (int k = 0; k < 3; k++) begin
                host_send(case_frame(CASE_FLOW + k, CELL_BYTES), $realtime);
            end
            if ($realtime > last_edge - offset + 4.0 * (CELL_BYTES + 2) * TX_PERIOD) begin
                fail("bench: r16 later-slot frames took too long");
            end
        end
        if (kind == R16_KIND_FLUSH) begin
            // The timer moves, the flush is raised at the new slot start
            wait_until(last_edge - offset - TX_PERIOD);
            jump_pos = mon_pos[0];
            jump_time = $realtime;
            cycle_start_now();
        end
        if (post) begin
            wait_until(last_edge + SOFT_READY);
            r16_post.push_back(case_frame(CASE_FLOW, 2 * CELL_BYTES));
            r16_post.push_back(case_frame(CASE_FLOW + 1, CELL_BYTES));
            r16_post.push_back(case_frame(CASE_FLOW, CELL_BYTES + 4));
            r16_post.push_back(case_frame(CASE_FLOW, 30));
            foreach (r16_post[k]) begin
                host_send(r16_post[k], $realtime);
            end
            post_end = $realtime;
        end
    join
    wait_until(last_edge + R16_AFTER);
    wait_until(post_end + (LEAD + 3) * SLOT_NS);
    last_pos = mon_pos[0];
    if (first_pos < 20 || last_pos - first_pos > HISTORY - 2 * SLOT_TICKS) begin
        fail("bench: r16 step window does not fit the link monitor's history");
    end
    if (kind == R16_KIND_FLUSH) begin
        // The link monitor has found the slots that the cycle_start edge moved; the first of
        // them after the edge is where they start
        wait_monitor_locked();
        if (mon_pos[0] - first_pos > HISTORY - SLOT_TICKS) begin
            fail("bench: r16 step window does not fit the link monitor's history");
        end
        for (int i = 0; i < 4; i++) begin
            phase = mon_last_header[i];
            while (phase - SLOT_TICKS >= jump_pos) begin
                phase -= SLOT_TICKS;
            end
            if (i == 0) begin
                r16_switch = phase;
            end else if (phase != r16_switch) begin
                fail($sformatf("r16 %s: link %0d does not start its slots with link 0 after the cycle_start edge", step, i));
            end
        end
        r16_jump = 1'b1;
        if (r16_launch(0, r16_switch) > last_edge || r16_switch - jump_pos > SLOT_TICKS / 4) begin
            fail($sformatf("bench: r16 %s: the slots moved by the cycle_start edge start %0d nibbles after it",
                           step, r16_switch - jump_pos));
        end
    end

    cut_links = 0;
    busy_links = 0;
    for (int i = 0; i < 4; i++) begin
        r16_check_link(i, step, bits, last_edge, first_pos, last_pos, cut_links, busy_links);
    end
    r16_check_post(step);
    r16_cut_total += cut_links;
    if (kind == R16_KIND_BUSY && busy_links == 0) begin
        fail($sformatf("bench: r16 %s: no link was sending a cell at the write", step));
    end
    if ((kind == R16_KIND_LATER || kind == R16_KIND_QUIET) && busy_links != 0) begin
        fail($sformatf("bench: r16 %s: a link was sending a cell at the write", step));
    end
    if (kind == R16_KIND_FLUSH) begin
        $display("r16 %s: write %0.1f ns after the cycle_start edge, slot start moved %0.1f ns after it", step,
                 last_edge - jump_time, r16_launch(0, r16_switch) - jump_time);
    end
    $display("r16 %s: CONTROL 0x%02h, write %0.1f ns from a slot boundary; %0d links sending, %0d cut, %0d cells after the release",
             step, bits, from_boundary, busy_links, cut_links, r16_seen_id.size());
endtask

// The sequence. Offsets of busy steps are from the slot boundary after the write; the stop
// comes 40 to 60 ns after the write.
// The steps in order; +r16_step=N runs step N alone (from 1), step 7 with step 8:
//    1 last nibbles, busy, 130 ns before a boundary
//    2 before the framing nibble, busy, 60 ns before a boundary
//    3 at the framing nibble, busy, 45 ns before a boundary
//    4 after the framing nibble, busy, 30 ns before a boundary
//    5 on-time cell, busy, 500 ns into a slot
//    6 head names a later slot, later, frames 3 us before the write
//    7 cut, no frames after, busy, 700 ns into a slot
//    8 cut cell skipped, queues empty, quiet, 300 ns into a slot
//    9 to 13 flush raised, acknowledged and draining, drained, at its end, after its end:
//      the write 40, 150, 600, 1250 and 1290 ns after the cycle_start edge
//   14 and 15 with the transmit reset (CONTROL 0x03): on-time cell, and 60 ns before a
//      boundary
localparam int R16_STEPS = 15;

task automatic case_r16();
    string      step_names[R16_STEPS];
    logic [7:0] step_bits[R16_STEPS];
    int         step_kinds[R16_STEPS];
    realtime    step_offsets[R16_STEPS];
    bit         step_posts[R16_STEPS];
    bit         step_chains[R16_STEPS];
    step_names = '{"last nibbles", "before the framing nibble", "at the framing nibble", "after the framing nibble",
                   "on-time cell", "head names a later slot", "cut, no frames after", "cut cell skipped, queues empty",
                   "flush raised", "flush acknowledged, draining", "flush drained", "flush end", "after the flush end",
                   "with the transmit reset, on-time cell", "with the transmit reset, before the framing nibble"};
    step_bits = '{SOFT_CORE, SOFT_CORE, SOFT_CORE, SOFT_CORE, SOFT_CORE, SOFT_CORE, SOFT_CORE, SOFT_CORE, SOFT_CORE,
                  SOFT_CORE, SOFT_CORE, SOFT_CORE, SOFT_CORE, SOFT_CORE | SOFT_TX, SOFT_CORE | SOFT_TX};
    step_kinds = '{R16_KIND_BUSY, R16_KIND_BUSY, R16_KIND_BUSY, R16_KIND_BUSY, R16_KIND_BUSY, R16_KIND_LATER,
                   R16_KIND_BUSY, R16_KIND_QUIET, R16_KIND_FLUSH, R16_KIND_FLUSH, R16_KIND_FLUSH, R16_KIND_FLUSH,
                   R16_KIND_FLUSH, R16_KIND_BUSY, R16_KIND_BUSY};
    step_offsets = '{-130.0, -60.0, -45.0, -30.0, 500.0 - SLOT_NS, 3000.0, 700.0 - SLOT_NS, 300.0 - SLOT_NS, 40.0, 150.0,
                     600.0, 1250.0, 1290.0, 500.0 - SLOT_NS, -60.0};
    step_posts = '{1, 1, 1, 1, 1, 1, 0, 1, 1, 1, 1, 1, 1, 1, 1};
    step_chains = '{0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0};
    r16_stop_bound = R16_WRITE_CORE * core_period + R16_STOP_TX * TX_PERIOD;
    if (!$value$plusargs("r16_step=%d", r16_selected)) begin
        r16_selected = 0;
    end
    r16_steps = 0;
    r16_cut_total = 0;
    r16_post_cells = 0;
    for (int k = 0; k < R16_STEPS; k++) begin
        r16_step(step_names[k], step_bits[k], step_kinds[k], step_offsets[k], step_posts[k], step_chains[k]);
    end
    if (r16_selected > r16_steps) begin
        fail($sformatf("r16: no step %0d (%0d steps)", r16_selected, r16_steps));
    end
    $display("r16: %0d steps, %0d cells cut, %0d cells of frames sent after the release checked", r16_steps,
             r16_cut_total, r16_post_cells);
endtask

// ---------------------------------------------------------------------------------------
// R17: a write of CONTROL in test mode changes nothing
//
// In test mode spi_sclk is clk_core and the clock gates are open, so the held address and
// data follow the last 16 and 32 bits shifted in at every edge, and the frame logic restarts
// only on rst_n (test_mode_read). A read returns the register named by the bits shifted in at
// the edge that test_mode_time_probe finds, whatever its request edge. A write is made once,
// at the edge at which the core takes its request, with the last 16 bits as the address and
// the last 32 as the data, whose low 16 bits are then the address itself: here a write of
// EGRESS writes 0x06, and one of CONTROL writes 0x01. That edge is found by trying each
// placement of an EGRESS write and reading EGRESS back. A frame is restarted without rst_n by
// a 0.5 ns return of test_mode to 0 with spi_cs_n high, at a falling clk_core edge, where
// spi_sclk stays low through both multiplexer changes. A read restarted so right after the
// write of CONTROL takes the register 28 core cycles after the write, inside the 32 cycles for
// which a soft-reset bit reads 1 (section Register map), and must read 0.

localparam int R17_TAKE_FIRST = 64;
localparam int R17_TAKE_LAST  = 74;

int test_mode_address_end = 0;

task automatic test_mode_restart(input bit pulse_reset, input logic first_bit);
    if (pulse_reset) begin
        rst_n = 1'b0;
        spi_cs_n = 1'b0;
        spi_mosi = first_bit;
        repeat (2) @(negedge clk_core);
        rst_n = 1'b1;
    end else begin
        test_mode = 1'b0;
        spi_cs_n = 1'b1;
        #0.5;
        spi_cs_n = 1'b0;
        test_mode = 1'b1;
        spi_mosi = first_bit;
    end
endtask

// Shifts the first 'edges' bits of a stream, most significant first; returns miso after each edge
task automatic test_mode_shift(input logic [127:0] bits, input int edges, output logic [127:0] miso);
    miso = '0;
    for (int b = 0; b < edges; b++) begin
        @(posedge clk_core);
        #1.0;
        miso[127 - b] = spi_miso;
        @(negedge clk_core);
        if (b + 1 < edges) begin
            spi_mosi = bits[126 - b];
        end
    end
endtask

// A write frame whose address and data end at edge 'take'
task automatic test_mode_write(input bit pulse_reset, input logic [15:0] address, input int take);
    logic [127:0] bits;
    logic [127:0] miso;
    bits = 128'(address) << (128 - take);
    test_mode_restart(pulse_reset, bits[127]);
    test_mode_shift(bits, take, miso);
endtask

// Restarts a frame at once and reads one register
task automatic test_mode_read_next(input logic [15:0] address, output logic [31:0] value);
    logic [127:0] bits;
    logic [127:0] miso;
    bits = {8'h80, 120'd0} | (128'(address) << (128 - test_mode_address_end));
    test_mode_restart(1'b0, bits[127]);
    test_mode_shift(bits, 64, miso);
    value = miso[95:64];
endtask

task automatic case_r17();
    logic [31:0] value;
    int          take;
    if (test_mode_address_end < 24) begin
        fail("bench: r17 needs the read address edge from the test-mode probe");
    end
    take = 0;
    for (int candidate = R17_TAKE_FIRST; candidate <= R17_TAKE_LAST && take == 0; candidate++) begin
        test_mode_write(1'b1, REG_EGRESS, candidate);
        test_mode_read_next(REG_EGRESS, value);
        if (value == 32'h6) begin
            take = candidate;
        end
    end
    if (take == 0) begin
        fail("r17: no placement of a test-mode write of EGRESS is read back as 0x06");
    end
    $display("r17: a test-mode write takes the bits shifted in at edge %0d; EGRESS written 0x06 there reads 0x06", take);
    test_mode_write(1'b1, REG_CONTROL, take);
    test_mode_read_next(REG_CONTROL, value);
    $display("r17: CONTROL written 0x01 in test mode reads 0x%08h %0d core cycles later", value,
             test_mode_address_end - 1);
    if (value != 32'h0) begin
        fail($sformatf("r17: CONTROL written 0x01 in test mode reads 0x%08h %0d core cycles later: the write started a soft reset, where in test mode it must change nothing",
                       value, test_mode_address_end - 1));
    end
endtask

// ---------------------------------------------------------------------------------------
// Each case runs in the one process below, so that its code is built once however many
// sequences call it (tasks are inlined where they are called)

localparam int CASE_R13 = 13;
localparam int CASE_R16 = 16;
localparam int CASE_R17 = 17;
localparam int CASE_RESEQ_COPY = 101;
localparam int CASE_CONTEXT_TIMEOUT = 102;
localparam int CASE_LOAD_PENDING = 103;
localparam int CASE_MOVE_LATE = 104;
localparam int CASE_QUEUE_LIMIT = 105;
localparam int CASE_SHORT_RUN_BUSY = 106;
localparam int CASE_SLOT_ORDER = 107;
localparam int CASE_RESEQ_FULL_AGE = 108;

int case_request = 0;

task automatic run_case(input int which);
    case_request = which;
    wait (case_request == 0);
endtask

initial begin
    forever begin
        wait (case_request != 0);
        case (case_request)
            CASE_R13: case_r13();
            CASE_R16: case_r16();
            CASE_R17: case_r17();
            CASE_RESEQ_COPY: egress_reseq_copy();
            CASE_CONTEXT_TIMEOUT: egress_context_timeout();
            CASE_LOAD_PENDING: slot_timer_load_pending();
            CASE_MOVE_LATE: slot_timer_move_late();
            CASE_QUEUE_LIMIT: ingress_queue_limit();
            CASE_SHORT_RUN_BUSY: ingress_short_run_busy();
            CASE_SLOT_ORDER: case_slot_order();
            CASE_RESEQ_FULL_AGE: egress_reseq_full_age();
            default: fail($sformatf("bench: no case %0d", case_request));
        endcase
        if (!finishing) begin
            case_request = 0;
        end
    end
end

// The cases that find the chip as after power-up. The sign-off bench has at most twelve
// runs, so these run in two series, each case after an rst_n pulse: CASE_SERIES_HARD at the
// end of the run reset_hard and CASE_SERIES_SWEEP at the end of the run reset_sweep. Each
// also runs alone as +case=NAME or +test=case_NAME. A run's watchdog allows each case of its
// series the time that case_watchdog gives.
localparam int CASE_SERIES_HARD_COUNT = 5;
localparam string CASE_SERIES_HARD[CASE_SERIES_HARD_COUNT] = '{"reseq_copy", "context_timeout", "load_pending", "move_late",
                                                               "reseq_full_age"};
localparam int CASE_SERIES_SWEEP_COUNT = 3;
localparam string CASE_SERIES_SWEEP[CASE_SERIES_SWEEP_COUNT] = '{"queue_limit", "short_run_busy", "slot_order"};
// Frames sent up to 30 us after an rst_n rise may be lost (hard_reset's loss window); a case
// in series starts after that window, so that none of its own frames is excused
localparam realtime CASE_AFTER_RESET = 31000.0;

// Simulated time a case may take: the slot order case writes two windows of calendar
// entries, about 420 us of SPI writes
function automatic realtime case_watchdog(input string name);
    if (name == "r16") begin
        return 800_000.0;
    end
    if (name == "slot_order") begin
        return 1_500_000.0;
    end
    if (name == "reseq_full_age") begin
        return 600_000.0;
    end
    return 400_000.0;
endfunction

function automatic realtime case_series_watchdog(input bit sweep);
    realtime total;
    total = 0.0;
    if (sweep) begin
        foreach (CASE_SERIES_SWEEP[k]) begin
            total += case_watchdog(CASE_SERIES_SWEEP[k]);
        end
    end else begin
        foreach (CASE_SERIES_HARD[k]) begin
            total += case_watchdog(CASE_SERIES_HARD[k]);
        end
    end
    return total;
endfunction

function automatic bit case_known(input string name);
    if (name == "r13" || name == "r16" || name == "r17") begin
        return 1'b1;
    end
    foreach (CASE_SERIES_HARD[k]) begin
        if (name == CASE_SERIES_HARD[k]) begin
            return 1'b1;
        end
    end
    foreach (CASE_SERIES_SWEEP[k]) begin
        if (name == CASE_SERIES_SWEEP[k]) begin
            return 1'b1;
        end
    end
    return 1'b0;
endfunction

// Every flow best-effort at offset 0 on class 0, as the cases expect
task automatic case_flows();
    for (int f = 0; f < 256; f++) begin
        flow_offset[f] = 0;
        flow_queue[f] = 0;
    end
endtask

// The case's traffic and its steps, on a chip that has left reset with its flows configured
task automatic case_body(input string name);
    if (name != "r16") begin
        case_traffic(60000.0, {name, ": frames through the chip"});
    end
    if (name == "r13") begin
        run_case(CASE_R13);
        spi_write(REG_CALENDAR, 32'h1);
        wait_links_locked("r13: after the case");
    end
    if (name == "r16") begin
        run_case(CASE_R16);
    end
    if (name == "r17") begin
        probe_test_mode = 1'b1;
    end
    if (name == "reseq_copy") run_case(CASE_RESEQ_COPY);
    if (name == "context_timeout") run_case(CASE_CONTEXT_TIMEOUT);
    if (name == "reseq_full_age") run_case(CASE_RESEQ_FULL_AGE);
    if (name == "load_pending") run_case(CASE_LOAD_PENDING);
    if (name == "move_late") run_case(CASE_MOVE_LATE);
    if (name == "queue_limit") run_case(CASE_QUEUE_LIMIT);
    if (name == "short_run_busy") run_case(CASE_SHORT_RUN_BUSY);
    if (name == "slot_order") run_case(CASE_SLOT_ORDER);
endtask

// One case in series, after the run's own frames have left: rst_n, then what boot does
// after the reset's rise, then the case
task automatic run_case_in_series(input string name);
    wait_delivered(60000.0, {"before the case ", name});
    $display("case %s: in series after rst_n", name);
    case_flows();
    hard_reset(RST_MIN);
    wait_until(rst_rise_time + RST_MIN);
    spi_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, {name, ": first access after rst_n"});
    configure_flows();
    spi_write(REG_CALENDAR, 32'h1);
    wait_links_locked({name, ": after rst_n"});
    wait_monitor_locked();
    wait_until(rst_rise_time + CASE_AFTER_RESET);
    case_body(name);
endtask

// sweep = 0: CASE_SERIES_HARD, 1: CASE_SERIES_SWEEP (one call of the step, which is inlined
// where it is called)
task automatic run_case_series(input bit sweep);
    string names[$];
    if (sweep) begin
        foreach (CASE_SERIES_SWEEP[k]) begin
            names.push_back(CASE_SERIES_SWEEP[k]);
        end
    end else begin
        foreach (CASE_SERIES_HARD[k]) begin
            names.push_back(CASE_SERIES_HARD[k]);
        end
    end
    foreach (names[k]) begin
        run_case_in_series(names[k]);
    end
endtask

// A case alone, selected by +case=NAME or +test=case_NAME

task automatic run_case_alone(input string name);
    if (!case_known(name)) begin
        fail($sformatf("unknown case %s", name));
    end
    case_flows();
    test_name = {"case ", name};
    watchdog_ns = case_watchdog(name);
    boot(1'b0, 0);
    case_body(name);
    finish_run(60000.0);
endtask
