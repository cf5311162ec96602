// Reset cases: shortest lost clocks, every reset together, resets over the SPI and link crossings

// SPI frame timing of spi_frame: rising edge n (from 1) comes this long after spi_cs_n falls
function automatic realtime spi_rise_after_start(input int n);
    return SPI_HALF + (n - 1) * 2.0 * SPI_HALF;
endfunction

// rst_n at its minimum length with nothing else in flight
task automatic hard_reset_alone();
    hard_reset_keep_host(RST_MIN);
endtask

// SPI crossings: rst_n at its minimum length in each core cycle of an SPI request's crossing. A
// read is requested at the 24th rising edge and its answer taken at the 32nd, a write at the
// 64th. rst_n resets only the SPI core side, so a read returns the register or all ones, a write
// lands whole or not at all, and a write that has taken effect (4 core cycles after the 64th
// edge) is kept, since no reset clears the calendar RAMs. Every read is printed and the read
// misses are counted for the end of the run.
localparam int SPI_SWEEP_STEPS = 12;
localparam int SPI_WRITE_DONE_CORE = 4;

task automatic reset_spi_writes();
    logic [31:0] value;
    logic [31:0] kept_value;
    logic [31:0] written_value;
    logic [15:0] entry;
    realtime     start;
    realtime     offset;
    int          landed;
    landed = 0;

    // A calendar entry between two that are left alone; rst_n falls from two core cycles before
    // the 64th edge to ten after it
    entry = REG_SHADOW + 16'd200;
    spi_write(entry - 16'd1, 32'h5A5A_0199);
    spi_write(entry + 16'd1, 32'h5A5A_0201);
    for (int k = 0; k < SPI_SWEEP_STEPS; k++) begin
        offset = (k - 2) * 1.09 * core_period;
        kept_value = 32'h1100_0000 | k;
        written_value = 32'h2200_0000 | k;
        spi_write(entry, kept_value);
        while (spi_busy) begin
            #(SPI_HALF);
        end
        start = $realtime;
        fork
            spi_write(entry, written_value);
            begin
                wait_until(start + spi_rise_after_start(64) + offset);
                hard_reset_alone();
            end
        join
        wait_until(rst_rise_time + RST_MIN);
        spi_read(entry, value);
        $display("reset_spi: write with rst_n at %0.1f ns from the 64th edge leaves 0x%08h", offset, value);
        if (value != kept_value && value != written_value) begin
            fail($sformatf("reset_spi: write hit by rst_n at %0.1f ns from the 64th edge leaves 0x%08h, neither 0x%08h nor 0x%08h",
                           offset, value, kept_value, written_value));
        end
        if (value != written_value && offset > SPI_WRITE_DONE_CORE * core_period) begin
            fail($sformatf("reset_spi: write taken %0.1f ns before rst_n is lost", offset));
        end
        if (value == written_value) begin
            landed++;
        end
    end
    spi_expect(entry - 16'd1, 32'hFFFF_FFFF, 32'h5A5A_0199, "reset_spi: calendar entry below the one written");
    spi_expect(entry + 16'd1, 32'hFFFF_FFFF, 32'h5A5A_0201, "reset_spi: calendar entry above the one written");
    $display("reset_spi: %0d of %0d writes hit by rst_n landed", landed, SPI_SWEEP_STEPS);
endtask

task automatic reset_spi_reads(output int misses);
    logic [31:0] value;
    realtime     start;
    realtime     offset;
    int          answered;
    misses = 0;
    answered = 0;

    // rst_n falls from two core cycles before the request to ten after it
    for (int k = 0; k < SPI_SWEEP_STEPS; k++) begin
        offset = (k - 2) * 1.09 * core_period;
        while (spi_busy) begin
            #(SPI_HALF);
        end
        start = $realtime;
        fork
            spi_read(REG_ID, value);
            begin
                wait_until(start + spi_rise_after_start(24) + offset);
                hard_reset_alone();
            end
        join
        if (value == ID_VALUE) begin
            answered++;
        end else if (value != 32'hFFFF_FFFF) begin
            misses++;
        end
        $display("reset_spi: read with rst_n at %0.1f ns from the 24th edge returns 0x%08h%s", offset, value,
                 (value == ID_VALUE || value == 32'hFFFF_FFFF) ? "" : ", neither the register nor all ones");
        wait_until(rst_rise_time + RST_MIN);
        spi_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "reset_spi: read at the ready time after rst_n");
    end
    $display("reset_spi: %0d of %0d reads hit by rst_n answered, %0d neither the register nor all ones", answered,
             SPI_SWEEP_STEPS, misses);
endtask

// Stops one receive clock just long enough to count as lost: the 16 quiet core cycles, a core
// cycle for the synchroniser's sampling, rounded up to whole cycles of the clock. Called just
// after a rising edge of the clock, and returns at the first edge after the stop.
function automatic int lost_clock_cycles();
    return int'($ceil(17.0 * core_period / TX_PERIOD));
endfunction

task automatic stop_link_clock(input int link);
    @(posedge clk_tx_delayed);
    #1.0;
    link_clock_stop[link] = 1'b1;
    repeat (lost_clock_cycles()) @(posedge clk_tx_delayed);
    #1.0;
    link_clock_stop[link] = 1'b0;
    @(posedge clk_tx_delayed);
endtask

task automatic stop_host_clock();
    @(posedge host_rx_clk);
    #1.0;
    host_clock_stop = 1'b1;
    repeat (lost_clock_cycles()) @(posedge clk_tx_delayed);
    #1.0;
    host_clock_stop = 1'b0;
    @(posedge host_rx_clk);
endtask

// Clock-lost reset held for 64 cycles of the returned clock, then the 40 core cycles that a
// port takes after a soft reset
function automatic realtime lost_clock_ready(input realtime returned);
    return returned + 64.0 * TX_PERIOD + SOFT_READY;
endfunction

// Lost clocks: the lost-clock reset at its minimum, alone on each receive clock in mid-traffic,
// then rst_n, every soft reset and two lost clocks together at their minimum lengths. Groups
// from base: 0..3 across link k's stop, 4 the host's, 5..8 after link k's, 9 across all
// together, 10 at the ready time, 11 after.
task automatic reset_clock_cases(input int base);
    logic [31:0] status;
    logic [31:0] count_before[4];
    logic [31:0] count_after;
    realtime     start;
    realtime     returned;
    realtime     last_edge;
    int          hit;
    int          probe;
    $display("reset_clock: each stop takes %0d cycles of the receive clock", lost_clock_cycles());

    // Each link alone. The register file reads STATUS a few core cycles after the request at the
    // 24th edge, so the stop is placed to make the clock count as lost then.
    for (int k = 0; k < 4; k++) begin
        for (int l = 0; l < 4; l++) begin
            read_counter(7 + l, count_before[l]);
        end
        send_group_background(base + k);
        #(4000.0 + random_range(0, 2000));
        while (spi_busy) begin
            #(SPI_HALF);
        end
        start = $realtime;
        loss_window(start, start + 40000.0);
        fork
            spi_read(REG_STATUS, status);
            begin
                wait_until(start + spi_rise_after_start(24) - 250.0);
                stop_link_clock(k);
                returned = $realtime;
            end
        join
        if (status[5 + k]) begin
            fail($sformatf("reset_clock: link %0d's clock stopped for %0d cycles is not shown lost (STATUS 0x%08h)", k,
                           lost_clock_cycles(), status));
        end
        wait_group(base + k);
        wait_links_locked($sformatf("reset_clock: link %0d after its shortest lost clock", k));
        spi_expect(REG_STATUS, 32'h3E0, 32'h3E0, "reset_clock: every receive clock present again");
        for (int l = 0; l < 4; l++) begin
            read_counter(7 + l, count_after);
            if (l != k && count_after != count_before[l]) begin
                fail($sformatf("reset_clock: link %0d's lost clock discarded cells on link %0d", k, l));
            end
        end
        wait_until(returned + 40000.0);
        send_group(base + 5 + k);
        wait_delivered(80000.0, "reset_clock: after a link's shortest lost clock");
    end

    // Host: a frame in progress is discarded, one at the ready time is taken
    hit = group_first(base + 4);
    probe = hit + 1;
    frames[hit].must_not_deliver = 1'b1;
    while (spi_busy) begin
        #(SPI_HALF);
    end
    start = $realtime;
    fork
        spi_read(REG_STATUS, status);
        host_send(hit, start + spi_rise_after_start(24) - 250.0 - 20.0 * TX_PERIOD);
        begin
            wait_until(start + spi_rise_after_start(24) - 250.0);
            stop_host_clock();
            returned = $realtime;
        end
    join
    if (status[9]) begin
        fail($sformatf("reset_clock: the host clock stopped for %0d cycles is not shown lost (STATUS 0x%08h)",
                       lost_clock_cycles(), status));
    end
    host_send(probe, lost_clock_ready(returned));
    wait_frame_out(probe, 40000.0, "reset_clock: host frame at the ready time after the shortest lost clock");

    // Together: every soft reset, rst_n and lost link 1 and host clocks, in random order within
    // the soft resets' 32 cycles
    send_group_background(base + 9);
    #(3000.0 + random_range(0, 3000));
    loss_window($realtime, $realtime + 40000.0);
    fork
        soft_reset(8'hFF, last_edge);
        begin
            wait_until($realtime + spi_rise_after_start(64) + random_range(0, 200));
            stop_link_clock(1);
        end
        begin
            wait_until($realtime + spi_rise_after_start(64) + random_range(0, 200));
            stop_host_clock();
        end
        begin
            wait_until($realtime + spi_rise_after_start(64) + random_range(0, 250));
            hard_reset(RST_MIN);
        end
    join
    wait_until(rst_rise_time + RST_MIN);
    spi_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "reset_clock: first access after every reset together");
    spi_expect(REG_CONTROL, 32'hFF, 32'h0, "reset_clock: CONTROL after every reset together");
    probe = group_first(base + 10);
    host_send(probe, rst_rise_time + HOST_READY_CORE * core_period);
    configure_flows();
    spi_write(REG_CALENDAR, 32'h1);
    wait_links_locked("reset_clock: after every reset together");
    spi_expect(REG_STATUS, 32'h3E0, 32'h3E0, "reset_clock: every receive clock present after every reset together");
    wait_frame_out(probe, 60000.0, "reset_clock: host frame at the ready time after every reset together");
    send_group(base + 11);
    wait_delivered(80000.0, "reset_clock: after every reset together");
endtask

// Soft reset written so that the write's last sclk edge falls at the given time, with the
// windows that soft_reset opens
task automatic soft_reset_ending_at(input logic [7:0] bits, input realtime last_edge);
    loss_window($realtime, last_edge + 20000.0);
    if (bits & SOFT_TX) begin
        monitor_transmit_reset(last_edge, last_edge + SOFT_READY);
    end
    monitor_tolerate(last_edge + 3000.0);
    cut_allowed_until = last_edge + 3000.0;
    spi_write_ending_at(REG_CONTROL, {24'h0, bits}, last_edge);
endtask

// Waits for the timer's next slot boundary. Unlike wait_slot, it names no slot, so a slot
// number that lags the timer cannot turn the wait into a whole calendar cycle.
task automatic wait_slot_boundary();
    int ticks_now;
    wait_estimate();
    ticks_now = int'($floor(($realtime - estimate_time) / TX_PERIOD)) + HEADER_LATENCY + estimate_value[15:0];
    #((((SLOT_TICKS - ticks_now % SLOT_TICKS) % SLOT_TICKS + SLOT_TICKS) % SLOT_TICKS) * TX_PERIOD);
endtask

// Link crossings: the core, transmit and link 0 receive soft resets swept over the cycles
// around a slot boundary, where every link's header nibble crosses from the core to clk_tx and
// from the receive clock back to the core. Each step comes right after a host group, with its
// cells in the chip. After a core reset the frame sent at the ready time must be taken (counter
// 0x10), after a link reset the links lock again and the other links discard nothing, and each
// sweep ends with frames delivered. Groups from base: 2s traffic before step s, 2s + 1 the
// frame at the ready time, 48..50 after each sweep.
localparam int CROSS_SWEEP_STEPS = 8;
localparam logic [7:0] SOFT_RX_LINK0 = 8'h08;

task automatic reset_cross_cases(input int base);
    logic [7:0]  bits[3];
    string       names[3];
    logic [31:0] count_before[4];
    logic [31:0] count_after;
    logic [31:0] accepted_before;
    logic [31:0] accepted_after;
    realtime     boundary;
    realtime     last_edge;
    int          group;
    int          probe;
    int          sent;
    bits = '{SOFT_CORE, SOFT_TX, SOFT_RX_LINK0};
    names = '{"core", "transmit", "link 0 receive"};
    for (int r = 0; r < 3; r++) begin
        for (int l = 0; l < 4; l++) begin
            read_counter(7 + l, count_before[l]);
        end
        for (int k = 0; k < CROSS_SWEEP_STEPS; k++) begin
            group = base + 2 * (r * CROSS_SWEEP_STEPS + k);
            probe = group_first(group + 1);
            if (bits[r] == SOFT_CORE) begin
                read_counter(0, accepted_before);
            end
            send_group(group);
            wait_slot_boundary();
            boundary = $realtime + 6.0 * SLOT_TICKS * TX_PERIOD;
            // from four clk_tx cycles before the boundary to four after, 1.087 cycles a step
            last_edge = boundary + (k - 4) * 1.087 * TX_PERIOD;
            soft_reset_ending_at(bits[r], last_edge);
            host_send(probe, last_edge + SOFT_READY);
            if (bits[r] == SOFT_CORE) begin
                read_counter(0, accepted_after);
                sent = 0;
                for (int id = 0; id < frames.size(); id++) begin
                    if (frames[id].group == group || frames[id].group == group + 1) begin
                        sent++;
                    end
                end
                if (accepted_after != accepted_before + 32'(sent)) begin
                    fail($sformatf("reset_cross: %0d host frames taken across the core soft reset of step %0d, %0d sent before it and at the ready time",
                                   accepted_after - accepted_before, k, sent));
                end
            end
            if (bits[r] == SOFT_RX_LINK0) begin
                wait_links_locked($sformatf("reset_cross: after the link 0 receive soft reset, step %0d", k));
            end
        end
        wait_links_locked($sformatf("reset_cross: after the %s soft reset sweep", names[r]));
        if (bits[r] == SOFT_RX_LINK0) begin
            for (int l = 1; l < 4; l++) begin
                read_counter(7 + l, count_after);
                if (count_after != count_before[l]) begin
                    fail($sformatf("reset_cross: the link 0 receive resets discarded cells on link %0d", l));
                end
            end
        end
        wait_until(last_edge + 21000.0);
        send_group(base + 2 * 3 * CROSS_SWEEP_STEPS + r);
        wait_delivered(80000.0, $sformatf("reset_cross: after the %s soft reset sweep", names[r]));
        $display("reset_cross: %s soft reset swept over %0d steps around a slot boundary", names[r],
                 CROSS_SWEEP_STEPS);
    end
endtask

// reset_cases: the parts above in one run, the SPI reads last, since their misses are judged
// only after the traffic that follows them
localparam int CASES_CLOCK_BASE = 0;
localparam int CASES_CROSS_BASE = 12;
localparam int CASES_LAST_GROUP = 63;

task automatic test_reset_cases();
    int misses;
    watchdog_ns = 3_000_000.0;
    boot(1'b0, 0);
    reset_clock_cases(CASES_CLOCK_BASE);
    reset_cross_cases(CASES_CROSS_BASE);
    reset_spi_writes();
    reset_spi_reads(misses);
    run_case(CASE_R13);
    configure_flows();
    spi_write(REG_CALENDAR, 32'h1);
    wait_links_locked("after the SPI sweeps");
    send_group(CASES_LAST_GROUP);
    wait_delivered(60000.0, "after the SPI sweeps");
    if (misses != 0) begin
        fail($sformatf("reset_spi: %0d of %0d SPI reads hit by rst_n returned neither the register nor all ones",
                       misses, SPI_SWEEP_STEPS));
    end
    finish_run(20000.0);
endtask

// Core soft reset while the segmenter and the resequencer reach the flow table. The long frames
// put cells on the links, so that they come back to the resequencer around the reset. The short
// frames after them come at line rate, one every 100 ns, and the segmenter reads a sequence
// number at each frame's start and writes it back at its end. Each step starts at a host clock
// edge, the short frames at a fixed time after it, and the write of CONTROL ends 1.087 core
// cycles later in each step. The segmenter's requests do not keep a fixed phase to the host
// clock, since its cell writes wait behind the transmit fetch, so the steps span about three
// short frames rather than one. Groups from base: 2s long frames, 2s + 1 short frames, and
// after the last step one frame, sent once the links have locked again.
localparam int      CORE_RESET_STEPS = 36;
localparam realtime CORE_RESET_AHEAD = 10000.0;
localparam realtime CORE_TRAIN_AHEAD = 1000.0;

task automatic reset_core_flow_table(input int base);
    realtime step_start;
    realtime last_edge;
    int      probe;
    for (int k = 0; k < CORE_RESET_STEPS; k++) begin
        while (spi_busy || host_busy) begin
            #(SPI_HALF);
        end
        @(posedge host_rx_clk);
        step_start = $realtime;
        last_edge = step_start + CORE_RESET_AHEAD + k * 1.087 * core_period;
        fork
            soft_reset_ending_at(SOFT_CORE, last_edge);
            send_group(base + 2 * k);
            begin
                wait_until(step_start + CORE_RESET_AHEAD - CORE_TRAIN_AHEAD);
                send_group(base + 2 * k + 1);
            end
        join
    end
    wait_links_locked("core_flow_table: after the last step");
    probe = group_first(base + 2 * CORE_RESET_STEPS);
    host_send(probe, $realtime);
    wait_frame_out(probe, 80000.0, "core_flow_table: frame after the last step");
    if (isolation_bound) begin
        $display("core_flow_table: CONTROL[0] set with a flow-table request from the segmenter in %0d cycles, the resequencer in %0d",
                 isolation_segmenter_cycles, isolation_resequencer_cycles);
        if (isolation_segmenter_cycles == 0) begin
            fail("core_flow_table: no core soft reset started while the segmenter requested the flow table");
        end
    end else begin
        $display("core_flow_table: isolation checker not bound, so the isolation rule was not checked in this run (make isolation-check binds it)");
    end
endtask
