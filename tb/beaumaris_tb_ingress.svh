// Ingress admission at the host port
//
// queue_limit: each ingress queue holds at most 32 cells (interface specification, section
// Flows and queues). With the engine off, 40 one-cell frames to one best-effort class leave 32
// queued and 8 refused (register 0x11), and once the engine is on exactly those 32 go out. The
// four classes filled one after another hold 32 each, the 128 cells of the two buffers.
//
// short_run_busy: a run of 6 frames of fewer than 10 payload bytes, after an idle port, is
// taken whole (section Host port), also while the transmit fetch reads at its full rate. The
// first run follows four best-effort frames of 1000 bytes, one per class, sent with the engine
// on. For the full rate the same four frames are then queued with the engine off and the
// engine is turned on during the fourth, so that all four links send a cell in every slot of
// the runs that follow. Each run starts 1 to 3 us after the port went idle, at a slot phase of
// its own, and each frame of a run is followed by one idle cycle. No frame may end in an abort
// cell, counter 0x12 must not move, and every frame must reach the host whole.

localparam int      LIMIT_CELLS       = 32;
localparam int      LIMIT_FRAMES      = 40;
// One cell each
localparam int      LIMIT_BYTES       = 12;
localparam realtime LIMIT_DRAIN       = 80000.0;

localparam int      RUN_FRAMES        = 6;
localparam int      RUN_LONG_BYTES    = 1000;
localparam realtime RUN_GAP_MIN       = 1000.0;
// The engine starts within LEAD + 1 slots of CALENDAR[0] being set; a slot more of margin puts
// the links' first cells before the end of the fourth long frame
localparam realtime RUN_ENABLE_AHEAD  = (LEAD + 2) * SLOT_TICKS * TX_PERIOD;
localparam realtime RUN_DELIVERY      = 60000.0;
localparam int      RUN_BUSY_STEPS    = 8;

int run_first[$];
int run_count[$];
string run_name[$];

// Counter 0x10 + index
task automatic ingress_counter(input int index, output int value);
    logic [31:0] word;
    read_counter(index, word);
    value = int'(word);
endtask

// ---------------------------------------------------------------------------------------
// queue_limit

task automatic ingress_queue_limit();
    int first[4];
    int id;
    int refused_before;
    int refused_after;
    int delivered;

    spi_write(REG_CALENDAR, 32'h0);
    for (int c = 0; c < 4; c++) begin
        first[c] = frames.size();
        for (int k = 0; k < LIMIT_FRAMES; k++) begin
            id = case_frame(CASE_FLOW + c, LIMIT_BYTES);
            frames[id].must_not_deliver = (k >= LIMIT_CELLS);
        end
    end

    for (int c = 0; c < 4; c++) begin
        ingress_counter(1, refused_before);
        for (int k = 0; k < LIMIT_FRAMES; k++) begin
            host_send(first[c] + k, $realtime);
        end
        ingress_counter(1, refused_after);
        $display("queue_limit: class %0d, %0d one-cell frames with the engine off: %0d cells refused",
                 c, LIMIT_FRAMES, refused_after - refused_before);
        if (refused_after - refused_before != LIMIT_FRAMES - LIMIT_CELLS) begin
            fail($sformatf("queue_limit: class %0d: %0d of %0d one-cell frames refused (counter 0x11), expected %0d: the queue holds %0d cells, not %0d",
                           c, refused_after - refused_before, LIMIT_FRAMES, LIMIT_FRAMES - LIMIT_CELLS,
                           LIMIT_FRAMES - (refused_after - refused_before), LIMIT_CELLS));
        end
    end

    spi_write(REG_CALENDAR, 32'h1);
    wait_delivered(LIMIT_DRAIN, "queue_limit: after the engine is turned on");
    #(4.0 * (LEAD + 2) * SLOT_TICKS * TX_PERIOD);
    for (int c = 0; c < 4; c++) begin
        delivered = 0;
        for (int k = 0; k < LIMIT_FRAMES; k++) begin
            delivered += frames[first[c] + k].delivered;
        end
        $display("queue_limit: class %0d, %0d frames reach the host", c, delivered);
        if (delivered != LIMIT_CELLS) begin
            fail($sformatf("queue_limit: class %0d: %0d frames reach the host, expected %0d", c, delivered,
                           LIMIT_CELLS));
        end
    end
endtask

// ---------------------------------------------------------------------------------------
// short_run_busy

// Slot tick (0 to 127) of the slot timer at 'when', from link 0's framing
function automatic int ingress_tick(input realtime when);
    logic [31:0] estimate;
    estimate = fabric_estimate(when);
    return int'(estimate[6:0]);
endfunction

// Sends one run, its first byte at or after 'start' on slot tick 'tick'; returns its end
task automatic ingress_run(input int lengths[RUN_FRAMES], input realtime earliest, input int tick, input string name,
                           output realtime run_end);
    realtime start;
    int      first;
    string   sizes;
    start = earliest + ((tick - ingress_tick(earliest) + SLOT_TICKS) % SLOT_TICKS) * TX_PERIOD;
    first = frames.size();
    sizes = "";
    for (int k = 0; k < RUN_FRAMES; k++) begin
        void'(case_frame(CASE_FLOW + k % 4, lengths[k]));
        sizes = {sizes, (k == 0) ? "" : ",", $sformatf("%0d", lengths[k])};
    end
    run_first.push_back(first);
    run_count.push_back(RUN_FRAMES);
    run_name.push_back($sformatf("%s (%s bytes, %0.2f us after the port went idle, slot tick %0d)", name, sizes,
                                 (start - earliest + RUN_GAP_MIN) / 1000.0, tick));
    host_send(first, start);
    for (int k = 1; k < RUN_FRAMES; k++) begin
        host_send(first + k, $realtime);
    end
    while (host_busy) begin
        @(posedge host_rx_clk);
    end
    run_end = $realtime;
    $display("short_run_busy: sent run %s", run_name[run_name.size() - 1]);
endtask

// Four frames of RUN_LONG_BYTES, one per best-effort class; returns the end of the last
task automatic ingress_long_frames(output realtime last_end);
    int first;
    first = frames.size();
    for (int c = 0; c < 4; c++) begin
        void'(case_frame(CASE_FLOW + c, RUN_LONG_BYTES));
    end
    for (int c = 0; c < 4; c++) begin
        host_send(first + c, $realtime);
    end
    while (host_busy) begin
        @(posedge host_rx_clk);
    end
    last_end = $realtime;
endtask

// Each link sends a valid cell in every slot that ends between the window's start and one slot
// after the run
task automatic ingress_busy_check(input realtime window_start, input int cells_before[4], input string name);
    #(SLOT_TICKS * TX_PERIOD);
    for (int i = 0; i < 4; i++) begin
        if (cells_on_link[i] - cells_before[i] < int'(($realtime - window_start) / (SLOT_TICKS * TX_PERIOD)) - 1) begin
            fail($sformatf("bench: short_run_busy: link %0d sent %0d valid cells in the %0.1f us around run %s",
                           i, cells_on_link[i] - cells_before[i], ($realtime - window_start) / 1000.0, name));
        end
    end
endtask

// Every frame of every run reaches the host whole, and none ends in an abort cell
task automatic ingress_check_runs();
    int      pending;
    int      id;
    realtime deadline;
    deadline = $realtime + RUN_DELIVERY;
    do begin
        pending = 0;
        for (int r = 0; r < run_first.size(); r++) begin
            for (int k = 0; k < run_count[r]; k++) begin
                id = run_first[r] + k;
                if (frames[id].abort_seen) begin
                    fail($sformatf("short_run_busy: run %s: frame %0d of %0d bytes ended in an abort cell",
                                   run_name[r], k + 1, frames[id].length));
                end
                if (!frames[id].delivered) begin
                    pending++;
                    if ($realtime > deadline) begin
                        fail($sformatf("short_run_busy: run %s: frame %0d of %0d bytes never reached the host",
                                       run_name[r], k + 1, frames[id].length));
                    end
                end
            end
        end
        #(500.0);
    end while (pending > 0);
    wait_delivered(RUN_DELIVERY, "short_run_busy: the long frames");
endtask

task automatic ingress_short_run_busy();
    int      short_run[RUN_FRAMES];
    int      one_byte[RUN_FRAMES];
    int      nine_bytes[RUN_FRAMES];
    int      ticks[RUN_BUSY_STEPS];
    int      aborted_before;
    int      aborted_after;
    int      cells_before[4];
    realtime idle_from;
    realtime window_start;
    realtime long_start;

    short_run = '{2, 1, 1, 6, 8, 8};
    one_byte = '{1, 1, 1, 1, 1, 1};
    nine_bytes = '{9, 9, 9, 9, 9, 9};
    // Phases spread over the slot and over the 16 ticks in which a link sends one word
    ticks = '{0, 23, 45, 68, 91, 113, 37, 82};
    ingress_counter(2, aborted_before);

    // The engine on while the long frames go out
    ingress_long_frames(idle_from);
    ingress_run(short_run, idle_from + RUN_GAP_MIN, ingress_tick(idle_from + RUN_GAP_MIN), "engine on throughout",
                idle_from);

    // Four links busy: the long frames queued, the engine turned on during the fourth
    ingress_check_runs();
    spi_write(REG_CALENDAR, 32'h0);
    #(2.0 * SLOT_TICKS * TX_PERIOD);
    long_start = $realtime;
    fork
        ingress_long_frames(idle_from);
        spi_write_ending_at(REG_CALENDAR, 32'h1, long_start + 4.0 * (RUN_LONG_BYTES + 2) * TX_PERIOD - RUN_ENABLE_AHEAD);
    join
    for (int k = 0; k < RUN_BUSY_STEPS; k++) begin
        window_start = $realtime;
        for (int i = 0; i < 4; i++) begin
            cells_before[i] = cells_on_link[i];
        end
        if (k < RUN_BUSY_STEPS - 2) begin
            ingress_run(short_run, idle_from + RUN_GAP_MIN, ticks[k], "four links busy", idle_from);
        end else if (k == RUN_BUSY_STEPS - 2) begin
            ingress_run(one_byte, idle_from + RUN_GAP_MIN, ticks[k], "four links busy", idle_from);
        end else begin
            ingress_run(nine_bytes, idle_from + RUN_GAP_MIN, ticks[k], "four links busy", idle_from);
        end
        fork
            automatic realtime from = window_start;
            automatic int      counts[4] = cells_before;
            automatic string   name = run_name[run_name.size() - 1];
            ingress_busy_check(from, counts, name);
        join_none
    end
    #(SLOT_TICKS * TX_PERIOD);

    ingress_check_runs();
    ingress_counter(2, aborted_after);
    if (aborted_after != aborted_before) begin
        fail($sformatf("short_run_busy: counter 0x12 moved from %0d to %0d over the runs", aborted_before,
                       aborted_after));
    end
    $display("short_run_busy: %0d runs taken whole, counter 0x12 unchanged", run_first.size());
endtask
