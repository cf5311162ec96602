// Slot timer cases at the pins: TIME_LOAD's pending bit, and timer moves under traffic
//
// load_pending: TIME_LOAD[16] reads 1 from the first write until the cycle_start edge that
// loads, however many writes come before it, and the last value written is the one loaded
// (interface specification, sections Register map and Fabric time). Write pairs are checked
// with 0, 1 and 2 reads between the writes and a wait of 0, 3 and 12 us before the second.
//
// move_late: with best-effort cells on all four links, cycle_start edges that move the timer
// (sections Fabric time and Calendar). The phase of an edge is the number of clk_tx cycles
// from the launch of a slot's framing nibble at the pins to the clk_tx edge that first
// samples cycle_start high. Single moves are made at phases 0 to 7, 40 and 100, then pairs
// whose second move comes at phases 0, 2 and 4 of the first slot after the first move, where
// the transmit flush raised by the first move ends, and last moves at phases 0 and 1 of the
// slot at which a transmit soft reset's restart ends. Cells cleared by the restarts are not
// counted (section Counters), so registers 0x13 to 0x16, cleared by rst_n, must read 0.

localparam logic [15:0] LOAD_PENDING_VALUE = 16'hEE96;
localparam int          MOVE_SINGLE        = 10;
localparam int          MOVE_PAIRS         = 3;
localparam int          MOVE_RESTARTS      = 2;

task automatic load_pending_expect(input logic [15:0] value, input bit pending, input string what);
    logic [31:0] read_value;
    spi_read(REG_TIME_LOAD, read_value);
    if (read_value !== {15'd0, pending, value}) begin
        fail($sformatf("load_pending: TIME_LOAD reads 0x%08h %s, expected 0x%08h", read_value, what,
                       {15'd0, pending, value}));
    end
endtask

task automatic load_pending_write(input logic [15:0] value);
    spi_write(REG_TIME_LOAD, {16'd0, value});
    load_armed = 1'b1;
    load_value = value;
endtask

// The edge loads, the bit clears, and fabric time carries the value last written
task automatic load_pending_load(input logic [15:0] value, input string what);
    logic [31:0] read_value;
    cycle_start_now();
    load_pending_expect(value, 1'b0, {"after the cycle_start edge that loads it, ", what});
    spi_read(REG_FABRIC_TIME, read_value);
    if (read_value[31:16] !== value) begin
        fail($sformatf("load_pending: FABRIC_TIME reads 0x%08h after the load, %s; cycle 0x%04h expected",
                       read_value, what, value));
    end
    spi_expect(REG_STATUS, 32'h1, 32'h1, "load_pending: fabric time valid after the load");
    wait_monitor_locked();
endtask

task automatic slot_timer_load_pending();
    int          reads_between[3] = '{0, 1, 2};
    realtime     wait_between[3] = '{0.0, 3000.0, 12000.0};
    logic [15:0] first;
    logic [15:0] second;

    // Two writes of one value before an edge, then a third after the load
    load_pending_write(LOAD_PENDING_VALUE);
    load_pending_expect(LOAD_PENDING_VALUE, 1'b1, "after the first write");
    load_pending_write(LOAD_PENDING_VALUE);
    load_pending_expect(LOAD_PENDING_VALUE, 1'b1, "after a second write before the cycle_start edge");
    load_pending_load(LOAD_PENDING_VALUE, "two writes of 0xEE96");
    load_pending_write(LOAD_PENDING_VALUE);
    load_pending_expect(LOAD_PENDING_VALUE, 1'b1, "after a third write");
    load_pending_load(LOAD_PENDING_VALUE, "a third write of 0xEE96");

    // Write pairs of two values at several spacings; the second replaces the first
    for (int k = 0; k < 3; k++) begin
        first = 16'h1000 + 16'(k);
        second = 16'h2000 + 16'(k);
        load_pending_write(first);
        for (int r = 0; r < reads_between[k]; r++) begin
            load_pending_expect(first, 1'b1, $sformatf("after the first write of pair %0d, read %0d", k, r + 1));
        end
        #(wait_between[k]);
        load_pending_write(second);
        load_pending_expect(second, 1'b1, $sformatf("after the second write of pair %0d", k));
        #(wait_between[k]);
        load_pending_expect(second, 1'b1, $sformatf("%0.0f ns later, pair %0d", wait_between[k], k));
        load_pending_load(second, $sformatf("pair %0d", k));
    end
    $display("load_pending: pending bit and loaded value right after 1, 2 and 3 writes and 3 write pairs");
endtask

// ---------------------------------------------------------------------------------------

bit move_late_streaming;

task automatic move_late_stream();
    int n;
    n = 0;
    while (move_late_streaming) begin
        host_send(case_frame(CASE_FLOW + n % 4, CELL_BYTES), $realtime);
        n++;
    end
endtask

// Launch time of the framing nibble of the first slot of link 0 that starts after 'after'
function automatic realtime move_late_boundary(input realtime after);
    realtime boundary;
    boundary = mon_time[0][mon_last_header[0] % HISTORY] - LOOP_CLOCK_DELAY;
    while (boundary < after) begin
        boundary += SLOT_TICKS * TX_PERIOD;
    end
    return boundary;
endfunction

// A cycle_start edge first sampled by the clk_tx edge at 'sample', which must be a clk_tx
// edge (cycle_start_now drives the pin 3 ns after the next one)
task automatic move_late_edge(input realtime sample);
    wait_until(sample - 2.0 * TX_PERIOD - 2.0);
    cycle_start_now();
endtask

task automatic slot_timer_move_late();
    int          single_phases[MOVE_SINGLE] = '{0, 1, 2, 3, 4, 5, 6, 7, 40, 100};
    realtime     boundary;
    realtime     sweep_start;
    realtime     new_slot_launch;
    int          slot_latency;
    int          slots_ahead;
    logic [31:0] count[4];

    // Each move shifts the slot boundaries under this chip's own deframers, which stay locked
    // for four headers and may take a cell whose header position and the next hold 1011 by
    // chance. With a move every few slots such a cell is bound to come, so the receive clocks
    // are stopped while the timer moves: that holds the receive side in reset, and the link
    // monitor checks the transmit side alone.
    link_clock_stop = 4'hF;
    sweep_start = $realtime;
    move_late_streaming = 1'b1;
    fork
        move_late_stream();
    join_none
    #(5000.0);

    // Single moves; the link monitor finds each new timeline before the next move
    slot_latency = -1;
    for (int k = 0; k < MOVE_SINGLE; k++) begin
        wait_monitor_locked();
        if (current_slot() > SLOTS - 20) begin
            fail("bench: move_late came near the timer's wrap");
        end
        boundary = move_late_boundary($realtime + 100.0);
        move_late_edge(boundary + single_phases[k] * TX_PERIOD);
        wait_monitor_locked();
        new_slot_launch = mon_time[0][tl_pos[0] % HISTORY] - LOOP_CLOCK_DELAY;
        if (slot_latency < 0) begin
            slot_latency = int'((new_slot_launch - boundary - single_phases[k] * TX_PERIOD) / TX_PERIOD + 0.5);
        end
    end

    // Pairs: the second move meets the end of the flush that the first one raised
    for (int k = 0; k < MOVE_PAIRS; k++) begin
        wait_monitor_locked();
        boundary = move_late_boundary($realtime + 100.0) + 64.0 * TX_PERIOD;
        move_late_edge(boundary);
        new_slot_launch = boundary + slot_latency * TX_PERIOD;
        move_late_edge(new_slot_launch + SLOT_TICKS * TX_PERIOD + 2 * k * TX_PERIOD);

        // The monitor learns a timeline from eight headers, so it takes the first move's slot 1
        // header, a few nibbles before the second move's slot 0, as scrambled data. Its
        // descrambler is then wrong for 58 bits, and the cell of that slot 0 is not checked.
        for (int i = 0; i < 4; i++) begin
            scrambler_restart_until[i] = $realtime + 200.0;
        end
    end

    // Moves at the end of a transmit restart. The write of CONTROL[1] ends 700 ns before a slot
    // boundary, so the reset is over and the restart ends at that boundary. The engine then
    // grants for that slot plus LEAD until the core sees the move, and the slot is chosen so
    // that those old numbers would be late in slot 1 after the move, where its flush begins.
    for (int k = 0; k < MOVE_RESTARTS; k++) begin
        wait_monitor_locked();
        slots_ahead = 8;
        while ((slot_of(0, mon_last_header[0]) + slots_ahead) % 16 != 8) begin
            slots_ahead++;
        end
        boundary = mon_time[0][mon_last_header[0] % HISTORY] - LOOP_CLOCK_DELAY + slots_ahead * SLOT_TICKS * TX_PERIOD;
        soft_reset_ending_at(SOFT_TX, boundary - 700.0);
        move_late_edge(boundary + k * TX_PERIOD);
    end
    wait_monitor_locked();
    move_late_streaming = 1'b0;

    for (int i = 0; i < 4; i++) begin
        read_counter(3 + i, count[i]);
    end
    $display("move_late: %0d single moves at phases 0 to 7, 40 and 100, %0d pairs one slot apart, %0d at a restart's end; slot 0 starts at the pins %0d clk_tx cycles after the sampling edge; registers 0x13 to 0x16 read %0d %0d %0d %0d",
             MOVE_SINGLE, MOVE_PAIRS, MOVE_RESTARTS, slot_latency, count[0], count[1], count[2], count[3]);
    if (count[0] != 0 || count[1] != 0 || count[2] != 0 || count[3] != 0) begin
        fail($sformatf("move_late: registers 0x13 to 0x16 read %0d %0d %0d %0d after the timer moves, expected no count",
                       count[0], count[1], count[2], count[3]));
    end

    // The receive side comes back and frames pass end to end again. The flows' numbers went
    // on while it was down, so the far end resynchronises each flow on its next cell, and a
    // frame of several cells whose later cell arrived first would be lost there; one
    // single-cell frame per flow goes first.
    link_clock_stop = 4'h0;
    wait_links_locked("move_late: after the moves");
    for (int k = 0; k < 4; k++) begin
        host_send(case_frame(CASE_FLOW + k, CELL_BYTES), $realtime);
    end
    loss_window(sweep_start, $realtime);
    #(10000.0);
    case_traffic(60000.0, "move_late: frames after the moves");
endtask
