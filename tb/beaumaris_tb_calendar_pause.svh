// Calendar pause: setting CALENDAR[0] restarts the engine at the current slot plus LEAD, as
// after a restart, so it never reads an entry already due and a pause of any length loses no
// cell (interface specification, sections Calendar and Restarts, register CALENDAR)

localparam int PAUSE_FLOW      = 3;
localparam int PAUSE_PHASES    = 4;
// Two SPI frames back to back: last sclk edges 6550 ns apart, 5.1 slots
localparam int PAUSE_GAP_TICKS = 655;
// A pair ends 5.1 slots after its first write does, and the next pair's first write takes
// 5 slots more
localparam int PAUSE_SPACING   = 13;
// Entries owned around each pair: the engine's read point is taken from the links' headers,
// which may place it a slot either way of the estimate
localparam int PAUSE_OWNED     = 3;
// 22 writes of 6.55 us before the first pair (113 slots), the frames 13 slots more
localparam int PAUSE_AHEAD     = 130;
// 28 of the 32 cells that one queue holds
localparam int PAUSE_CELLS     = 28;
localparam int PAUSE_FRAMES    = 4;
localparam int PAUSE_FRAME_CELLS = PAUSE_CELLS / PAUSE_FRAMES;
// The drain entries end 15 slots after the last pair (19 us); then reassembly and the host port
localparam realtime PAUSE_DELIVERY_LIMIT = 40000.0;

// Ticks from now until the timer reaches the given slot and tick
function automatic int ticks_until(input int slot, input int tick);
    int ticks_now;
    int target;
    ticks_now = int'($floor(($realtime - estimate_time) / TX_PERIOD)) + HEADER_LATENCY + estimate_value[15:0];
    ticks_now = ticks_now % (SLOTS * SLOT_TICKS);
    target = slot * SLOT_TICKS + tick;
    return (target - ticks_now + SLOTS * SLOT_TICKS) % (SLOTS * SLOT_TICKS);
endfunction

// Tagged frames of the pause flow, built here: every cell starts with the frame's number, the
// cell's index and the flow, as the vectors' tagged frames do
task automatic add_pause_frames(output int first);
    frame_record record;
    first = frames.size();
    for (int f = 0; f < PAUSE_FRAMES; f++) begin
        record = '{default: 0};
        record.group = -1;
        record.flow = PAUSE_FLOW;
        record.length = PAUSE_FRAME_CELLS * CELL_BYTES;
        record.gap = 1;
        record.cells = PAUSE_FRAME_CELLS;
        record.queue = 4;
        record.has_tag = 1'b1;
        record.base = payload_pool.size();
        record.first_slot = -1;
        for (int c = 0; c < PAUSE_FRAME_CELLS; c++) begin
            payload_pool.push_back(8'((first + f) >> 8));
            payload_pool.push_back(8'(first + f));
            payload_pool.push_back(8'(c));
            payload_pool.push_back(8'(PAUSE_FLOW));
            for (int k = 4; k < CELL_BYTES; k++) begin
                payload_pool.push_back(8'(random_next()));
            end
        end
        frames.push_back(record);
    end
endtask

// Pair p writes CALENDAR[0] = 0 so that it ends at tick t_p of slot S_p and then 1 at once,
// 5.1 slots later. An engine that resumed at its read point would then read the entry of the
// slot in progress, S_p + LEAD + 1 or one next to it; entries S_p + LEAD + 1 to S_p + LEAD + 3
// give every link to the pause flow. The phases t_p are the middles of the four quarters of a
// slot. The drain entries after the last pair take every cell left, so every frame must leave.
task automatic check_calendar_pause();
    int          base;
    int          off_slot;
    int          off_tick;
    int          drain;
    int          first;
    int          ahead;
    realtime     off_end;
    realtime     on_end;
    logic [31:0] owners;

    wait_monitor_locked();
    owners = {4{8'h80 | 8'(PAUSE_FLOW)}};
    base = (current_slot() + PAUSE_AHEAD) % SLOTS;
    drain = (base + PAUSE_PHASES * PAUSE_SPACING) % SLOTS;
    for (int p = 0; p < PAUSE_PHASES; p++) begin
        off_slot = base + p * PAUSE_SPACING;
        for (int k = 1; k <= PAUSE_OWNED; k++) begin
            write_calendar((off_slot + LEAD + k) % SLOTS, owners);
        end
    end
    for (int k = 0; k < PAUSE_CELLS / 4; k++) begin
        write_calendar((drain + k) % SLOTS, owners);
    end

    // Swap with the engine off, taken at once; the flow write keeps it off for more than
    // LEAD + 1 slots, so this restart reads no entry already due on any design
    spi_write(REG_CALENDAR, 32'h2);
    copy_from.push_back(current_cycle_index());
    copy_select.push_back(shadow_copy);
    shadow_copy = 1 - shadow_copy;
    write_flow(PAUSE_FLOW, 0, 4);
    spi_write(REG_CALENDAR, 32'h1);

    add_pause_frames(first);
    fork
        begin
            for (int f = 0; f < PAUSE_FRAMES; f++) begin
                host_send(first + f, $realtime);
            end
        end
    join_none
    #0;

    for (int p = 0; p < PAUSE_PHASES; p++) begin
        off_slot = (base + p * PAUSE_SPACING) % SLOTS;
        off_tick = (SLOT_TICKS * (2 * p + 1)) / (2 * PAUSE_PHASES);
        ahead = ticks_until(off_slot, off_tick);
        if (ahead > PAUSE_AHEAD * SLOT_TICKS) begin
            fail($sformatf("bench: calendar pause %0d reached slot %0d too late", p, off_slot));
        end
        off_end = $realtime + ahead * TX_PERIOD;
        spi_write_ending_at(REG_CALENDAR, 32'h0, off_end);
        spi_write(REG_CALENDAR, 32'h1);
        on_end = spi_last_rise;
        $display("calendar pause %0d: CALENDAR[0] 0 at slot %0d tick %0d, 1 again %0.0f ns later in slot %0d",
                 p, off_slot, off_tick, on_end - off_end, current_slot());
        if (on_end - off_end > PAUSE_GAP_TICKS * TX_PERIOD + 0.5) begin
            fail($sformatf("bench: calendar pause %0d: the two writes were not back to back", p));
        end
    end

    for (int f = 0; f < PAUSE_FRAMES; f++) begin
        wait_frame_out(first + f, PAUSE_DELIVERY_LIMIT,
                       "calendar pause: CALENDAR[0] 0 then 1 must lose no cell");
    end
    for (int l = 0; l < 4; l++) begin
        expect_counter(3 + l, 0, $sformatf("link %0d late cells after CALENDAR[0] 0 then 1, which restarts at the lead", l));
    end
    $display("calendar pause: %0d phases, %0d frames delivered, no late cell", PAUSE_PHASES, PAUSE_FRAMES);
endtask
