// Test sequences, one per +test=NAME

realtime rst_rise_time;
int      cycle_model;
bit      load_armed;
int      load_value;
int      first_valid_slot_after_jump;
int      jump_epoch = -1;

// Reset and time base

task automatic hard_reset(input realtime length);
    realtime start;
    start = $realtime;
    host_abort = 1'b1;
    rst_n = 1'b0;
    time_valid_model = 1'b0;
    time_change_at.push_back($realtime);
    load_armed = 1'b0;
    #(length);
    rst_n = 1'b1;
    rst_rise_time = $realtime;
    monitor_reset_event(4000.0);
    cycle_model = 0;
    copy_from.push_back(epoch_now * EPOCH);
    copy_select.push_back(0);
    shadow_copy = 1;
    loss_window(start, $realtime + 30000.0);
    cut_allowed_until = $realtime + 2000.0;
    host_abort = 1'b0;
endtask

// rst_n while the host keeps driving its frame: the chip drops the part it sees
task automatic hard_reset_keep_host(input realtime length);
    realtime start;
    start = $realtime;
    rst_n = 1'b0;
    time_valid_model = 1'b0;
    time_change_at.push_back($realtime);
    load_armed = 1'b0;
    #(length);
    rst_n = 1'b1;
    rst_rise_time = $realtime;
    monitor_reset_event(4000.0);
    cycle_model = 0;
    copy_from.push_back(epoch_now * EPOCH);
    copy_select.push_back(0);
    shadow_copy = 1;
    loss_window(start, $realtime + 30000.0);
endtask

task automatic arm_time_load(input int value);
    spi_write(REG_TIME_LOAD, value);
    load_armed = 1'b1;
    load_value = value;
    #(1000.0);
endtask

// cycle_start, synchronous to clk_tx: the cycle count is loaded if armed, else it counts
task automatic cycle_start_now();
    int next_cycle;
    @(posedge clk_tx);
    #3.0;
    if (estimate_ok) begin
        cycle_model = estimate_value[31:16];
    end
    next_cycle = load_armed ? load_value : (cycle_model + 1) & 16'hFFFF;
    cycle_start = 1'b1;
    monitor_cycle_start_event(next_cycle);
    if (load_armed && !time_valid_model) begin
        time_change_at.push_back($realtime);
    end
    if (load_armed) begin
        time_valid_model = 1'b1;
    end
    load_armed = 1'b0;
    cycle_model = next_cycle;
    jump_epoch = epoch_now;
    first_valid_slot_after_jump = -1;
    @(posedge clk_tx);
    @(posedge clk_tx);
    #3.0;
    cycle_start = 1'b0;
endtask

// Soft reset through CONTROL; returns the time of the write's last sclk edge. The windows in
// which the bench allows losses are opened before the write, since the reset acts at its end.
task automatic soft_reset(input logic [7:0] bits, output realtime last_edge);
    realtime start;
    while (spi_busy) begin
        #(SPI_HALF);
    end
    start = $realtime;
    last_edge = start + SPI_HALF + 63.0 * 2.0 * SPI_HALF;
    if (bits != SOFT_SPI) begin
        loss_window(start, last_edge + 20000.0);
    end
    if (bits & SOFT_TX) begin
        monitor_transmit_reset(last_edge, last_edge + SOFT_READY);
        cut_allowed_until = last_edge + 3000.0;
    end
    if (bits & SOFT_CORE) begin
        monitor_tolerate(last_edge + 3000.0);
        cut_allowed_until = last_edge + 3000.0;
    end
    spi_write(REG_CONTROL, {24'h0, bits});
    if (spi_last_rise > last_edge + 0.01 || spi_last_rise < last_edge - 0.01) begin
        fail("bench: soft reset write ended at an unexpected time");
    end
endtask

task automatic write_flow(input int flow, input int offset, input int queue);
    spi_write(REG_FLOW_CONFIG + flow, {5'b0, queue[2:0], offset[23:0]});
    flow_offset[flow] = offset;
    flow_queue[flow] = queue;
endtask

task automatic configure_flows();
    for (int f = 0; f < 256; f++) begin
        if (flow_offset[f] != 0 || flow_queue[f] != 0) begin
            write_flow(f, flow_offset[f], flow_queue[f]);
        end
    end
endtask

task automatic wait_links_locked(input string what);
    logic [31:0] status;
    for (int k = 0; k < 12; k++) begin
        spi_read(REG_STATUS, status);
        if (status[4:1] == 4'hF) begin
            return;
        end
    end
    fail($sformatf("%s: links not locked (STATUS 0x%08h)", what, status));
endtask

task automatic wait_monitor_locked();
    realtime deadline;
    deadline = $realtime + 40000.0;
    while (!(mon_locked[0] && mon_locked[1] && mon_locked[2] && mon_locked[3] && estimate_ok)) begin
        if ($realtime > deadline) begin
            fail("link monitor found no framing within 40 us");
        end
        #(200.0);
    end
endtask

// Power-up: reset with a random phase, first SPI access 100 ns after rst_n rises
task automatic boot(input bit load_time, input int cycle_value);
    choose_phases();
    #(300.0 + random_range(0, 5000) / 100.0);
    rst_n = 1'b1;
    rst_rise_time = $realtime;
    monitor_reset_event(4000.0);
    cycle_model = 0;
    wait_until(rst_rise_time + 100.0);
    spi_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "first access after rst_n");
    configure_flows();
    spi_write(REG_CALENDAR, 32'h1);
    if (load_time) begin
        arm_time_load(cycle_value);
        cycle_start_now();
    end
    wait_links_locked("after power-up");
    wait_monitor_locked();
endtask

// Unwritten calendar entries hold what the RAMs powered up with; a constant fill is taken as known
task automatic calendar_power_up();
    logic [31:0] value[4];
    bit          same;
    for (int k = 0; k < 4; k++) begin
        spi_read(REG_SHADOW + 16'(100 * (k + 1)), value[k]);
    end
    same = value[0] == value[1] && value[1] == value[2] && value[2] == value[3]
           && (value[0] == 32'h0 || value[0] == 32'hFFFF_FFFF);
    if (same) begin
        for (int c = 0; c < 2; c++) begin
            for (int s = 0; s < SLOTS; s++) begin
                if (!cal_known[c][s]) begin
                    cal_known[c][s] = 1'b1;
                    cal_value[c][s] = value[0];
                end
            end
        end
        $display("calendar RAMs power up as 0x%08h: unwritten entries are checked", value[0]);
    end else begin
        $display("calendar RAMs power up random: unwritten entries are learned, not checked");
    end
endtask

task automatic write_calendar(input int slot, input int value);
    spi_write(REG_SHADOW + 16'(slot), value);
    cal_value[shadow_copy][slot] = value;
    cal_known[shadow_copy][slot] = 1'b1;
    for (int l = 0; l < 4; l++) begin
        cal_learned[shadow_copy][slot][l] = -2;
    end
endtask

task automatic wait_frame_out(input int id, input realtime limit, input string what);
    realtime deadline;
    deadline = $realtime + limit;
    while (!frames[id].delivered) begin
        if ($realtime > deadline) begin
            if ($test$plusargs("trace_frames")) begin
                debug_registers();
            end
            fail($sformatf("%s: frame %0d did not leave the host port within %0.0f ns", what, id, limit));
        end
        #(200.0);
    end
endtask

task automatic read_counter(input int index, output logic [31:0] value);
    spi_read(REG_COUNTERS + 16'(index), value);
endtask

// Checks at the end of every run

task automatic check_release_times();
    logic [31:0] due;
    int          early;
    int          checked;
    checked = 0;
    for (int id = 0; id < frames.size(); id++) begin
        if (frames[id].delivered && frames[id].stamp_known && frames[id].stamp_valid && frames[id].time_valid_out
            && frames[id].estimate_ok_out && frames[id].time_valid_in) begin
            due = frames[id].stamp + frames[id].offset;
            early = int'(frames[id].estimate_out - due);
            if (early < -TIME_TOLERANCE) begin
                fail($sformatf("frame %0d left at fabric time 0x%08h, before stamp + offset 0x%08h", id,
                               frames[id].estimate_out, due));
            end
            checked++;
        end
    end
    $display("release time checked on %0d frames", checked);
endtask

task automatic finish_run(input realtime drain);
    int delivered;
    int lost;
    wait_delivered(drain, test_name);
    #(2000.0);
    check_release_times();
    for (int id = 0; id < frames.size(); id++) begin
        if (frames[id].abort_seen && frames[id].fate == 0 && !loss_permitted(id)) begin
            fail($sformatf("frame %0d (flow %0d, sent at %0.0f ns) was aborted at ingress with no cause", id,
                           frames[id].flow, frames[id].t_in_first));
        end
    end
    delivered = 0;
    lost = 0;
    for (int id = 0; id < frames.size(); id++) begin
        if (frames[id].delivered) begin
            delivered++;
        end else if (frames[id].sent && frames[id].fate == 0 && !frames[id].must_not_deliver) begin
            lost++;
        end
    end
    $display("frames: %0d sent, %0d delivered, %0d lost in reset or overload windows; cells: %0d checked, %0d valid, %0d cut, %0d unverified",
             count_sent(), delivered, lost, cells_checked, cells_valid, cells_cut, cells_unverified);
    if (cells_valid == 0) begin
        fail("no valid cell was checked on the links");
    end
    if (probe_test_mode) begin
        test_mode_probe();
    end
    $display("BENCH PASS");
    $finish(0);
endtask

function automatic int count_sent();
    int n;
    n = 0;
    for (int id = 0; id < frames.size(); id++) begin
        n += frames[id].sent;
    end
    return n;
endfunction

// Host frame whose first byte arrives while a reset holds the port: discarded whole
task automatic send_during_reset(input int id, input realtime when);
    frames[id].must_not_deliver = 1'b1;
    host_send(id, when);
endtask

// workload: sustained traffic, calendar swap, DR-01 resets, cycle start under traffic (case 5),
// a scheduled cell for a far slot after the engine ran ahead with empty queues (case 1)
task automatic test_workload();
    int          first0;
    int          last0;
    int          arm_index;
    int          old_copy;
    realtime     rate_start;
    realtime     rate_stop;
    realtime     last_edge;
    logic [31:0] value;
    int          id21;

    watchdog_ns = 2_100_000.0;
    boot(1'b1, 16'h0100);
    calendar_power_up();
    first0 = group_first(0);
    last0 = first0;
    for (int id = 0; id < frames.size(); id++) begin
        if (frames[id].group == 0) begin
            last0 = id;
        end
    end
    send_group_background(0);

    // Rate window: from the start of an early frame of the steady stream at the host port to
    // the end of the last; every frame wholly inside counts, one byte per cycle being line rate
    rate_start = 0.0;
    rate_stop = 0.0;

    // Shadow copy of the calendar for the first slots of the cycle
    for (int k = 0; k < calendar_slot.size(); k++) begin
        write_calendar(calendar_slot[k], calendar_value[k]);
    end
    spi_expect(REG_SHADOW + 16'(calendar_slot[5]), 32'hFFFF_FFFF, calendar_value[5], "calendar shadow read-back");
    wait_group(0);
    if (current_slot() > 480) begin
        fail("bench: calendar writes took past slot 480");
    end

    // Scheduled frames before the boundary, then the swap armed inside the lead
    wait_slot(486, 0);
    must_use_since = $realtime;
    send_group(1);

    // The engine reads entry 511 early in timer slot 507, LEAD slots ahead, so a swap armed in
    // slot 509 misses that wrap and is taken at the next one. The write ends at tick 64 and takes
    // effect within 4 core cycles, two slots clear of either wrap. Every cell of the cycle after
    // the arm is checked against the old copy.
    wait_slot(502, 0);
    arm_index = current_cycle_index();
    old_copy = copy_for(arm_index);
    spi_write_ending_at(REG_CALENDAR, 32'h3, $realtime + (7 * SLOT_TICKS + 64) * TX_PERIOD);
    if (current_slot() != 509 || current_cycle_index() != arm_index) begin
        fail("bench: swap not armed in slot 509");
    end
    copy_from.push_back(arm_index + 2);
    copy_select.push_back(1 - old_copy);
    must_use_on = 1'b1;
    wait_slot(3, 0);
    if (current_cycle_index() != arm_index + 1) begin
        fail("bench: swap check not in the cycle after the arm");
    end
    spi_expect(REG_CALENDAR, 32'h7, {29'h0, 1'(old_copy), 2'b11}, "calendar swap armed inside the lead, still pending");
    wait_slot(3, 0);
    if (current_cycle_index() != arm_index + 2) begin
        fail("bench: swap check not in the second cycle after the arm");
    end
    shadow_copy = old_copy;
    spi_expect(REG_CALENDAR, 32'h7, {29'h0, 1'(1 - old_copy), 2'b01}, "calendar swap at the engine's next wrap");
    send_group(2);

    // DR-01: core soft reset in mid-cycle; the engine restarts at the timer's slot plus the lead
    wait_slot(current_slot() + 1, 64);
    must_use_on = 1'b0;
    soft_reset(SOFT_CORE, last_edge);
    wait_links_locked("after the core soft reset");
    must_use_since = $realtime;
    must_use_on = 1'b1;
    send_group(3);

    // DR-01: transmit soft reset in mid-cell
    wait_slot(current_slot() + 1, 20);
    must_use_on = 1'b0;
    soft_reset(SOFT_TX, last_edge);
    #(3000.0);
    must_use_since = $realtime;
    must_use_on = 1'b1;
    send_group(4);
    if (current_slot() > 80) begin
        fail("bench: scheduled traffic ran past the calendar entries written");
    end

    // Case 5: cycle_start moves the timer while the links are busy; sending resumes within a few slots
    must_use_on = 1'b0;
    // The far end relocks after the jump (4 missing headers, then 8 found), so cells sent
    // within about 20 us of it may be lost.
    send_group_background(5);
    #(6000.0);
    loss_window($realtime - 6000.0, $realtime + 30000.0);
    cycle_start_now();
    wait_group(5);
    wait_monitor_locked();
    wait_links_locked("after cycle_start");

    // Case 1: flow 21's queue empty while the engine runs; its cell waits for slot 70
    wait_slot(current_slot() + 1, 0);
    must_use_since = $realtime;
    must_use_on = 1'b1;
    id21 = -1;
    for (int id = 0; id < frames.size(); id++) begin
        if (frames[id].group == 6 && frames[id].flow == 21) begin
            id21 = id;
        end
    end
    send_group(6);
    if (current_slot() > 60) begin
        fail("bench: case 1 started too late in the cycle");
    end
    wait_frame_out(id21, 100000.0, "case 1");
    if (frames[id21].first_slot != 70 || frames[id21].first_link != 2) begin
        fail($sformatf("case 1: flow 21's cell left in slot %0d on link %0d, its only slot is 70 on link 2",
                       frames[id21].first_slot, frames[id21].first_link));
    end
    // restart at the next slot boundary, first cell within LEAD + 1 slots of it
    if (first_valid_slot_after_jump < 0 || first_valid_slot_after_jump > LEAD + 2) begin
        fail($sformatf("case 5: first cell after cycle_start in slot %0d", first_valid_slot_after_jump));
    end

    wait_delivered(100000.0, "workload");
    if (cells_scheduled_known < 50) begin
        fail($sformatf("workload: only %0d scheduled cells were checked against written calendar entries",
                       cells_scheduled_known));
    end
    $display("%0d scheduled cells checked against written calendar entries", cells_scheduled_known);
    rate_start = frames[first0 + 4].t_out;
    rate_stop = frames[last0].t_out_end;
    rate_bytes = 0;
    for (int id = 0; id < frames.size(); id++) begin
        if (frames[id].delivered && frames[id].t_out >= rate_start && frames[id].t_out_end <= rate_stop) begin
            rate_bytes += 1 + frames[id].length;
        end
    end
    if (!frames[first0 + 4].delivered || !frames[last0].delivered || rate_stop <= rate_start) begin
        fail("workload: no rate window");
    end
    $display("FIGURE workload_from_ns %0.0f", rate_start);
    $display("FIGURE workload_to_ns %0.0f", rate_stop);
    $display("FIGURE host_rate_pct %0.2f", 100.0 * rate_bytes * TX_PERIOD / (rate_stop - rate_start));
    // Not observable at the ports: the calendar engine's pipeline of the specification
    // (address, SRAM data, conflict check, sprayer hand-off, grant write) gives five cycles.
    $display("FIGURE calendar_latency_cycles %0d", CALENDAR_CYCLES);
    if (100.0 * rate_bytes * TX_PERIOD / (rate_stop - rate_start) < 99.0) begin
        fail("workload: host rate below 99% of line rate");
    end
    finish_run(100000.0);
endtask

// rst_n in mid-traffic at its minimum length, alone and with the soft resets;
// first SPI access 100 ns and first host frame 300 core cycles after it rises;
// then a long rst_n with host frames that start inside it
task automatic test_reset_hard();
    realtime last_edge;
    int      ready_id;
    int      reset_frame;
    realtime reset_start;
    watchdog_ns = 700_000.0 + case_series_watchdog(1'b0);
    boot(1'b0, 0);
    for (int round = 0; round < 3; round++) begin
        send_group_background(2 * round);
        #(random_range(4000, 9000) * 1.0 + random_range(0, 999) / 100.0);
        if (round == 1) begin
            // together with every soft reset
            soft_reset(8'hFF, last_edge);
            #(random_range(0, 200) * 1.0);
        end
        hard_reset(RST_MIN);
        fork
            begin
                wait_until(rst_rise_time + RST_MIN);
                spi_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "first SPI access after rst_n");
                spi_expect(REG_CALENDAR, 32'h7, 32'h0, "CALENDAR after rst_n");
                spi_expect(REG_FLOW_SEQ + 16'd130, 32'hFFFF, 32'h0, "flow table cleared by rst_n");
                spi_expect(REG_STATUS, 32'h1, 32'h0, "fabric time not valid after rst_n");
            end
            begin
                wait_group(2 * round);
                ready_id = group_first(2 * round + 1);
                host_send(ready_id, rst_rise_time + HOST_READY_CORE * core_period);
            end
        join
        configure_flows();
        spi_write(REG_CALENDAR, 32'h1);
        wait_links_locked("after rst_n");
        wait_frame_out(ready_id, 60000.0, "frame at the host port's ready time after rst_n");
    end
    // Host frames whose first byte arrives while rst_n is low are discarded whole: one that ends
    // inside the reset, and one that starts in its last host cycles and runs on past the
    // flow-table clear. The next frame leaves.
    reset_frame = group_first(7);
    reset_start = $realtime;
    fork
        hard_reset_keep_host(HOST_RESET_LONG);
        begin
            send_during_reset(reset_frame, reset_start + 200.0);
            send_during_reset(reset_frame + 1, reset_start + HOST_RESET_LONG - 2.0 * TX_PERIOD);
        end
    join
    host_send(reset_frame + 2, rst_rise_time + HOST_READY_CORE * core_period);
    configure_flows();
    spi_write(REG_CALENDAR, 32'h1);
    wait_links_locked("after rst_n with host frames inside it");
    wait_frame_out(reset_frame + 2, 60000.0, "frame after rst_n with host frames inside it");
    send_group(6);
    run_case_series(1'b0);
    finish_run(100000.0);
endtask

// Each soft reset alone in mid-traffic, then all together; an access when each is ready
task automatic test_reset_soft();
    logic [7:0]  bits[9];
    string       names[9];
    realtime     last_edge;
    realtime     ready;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] discards[4];
    int          ids[$];
    realtime     start;
    watchdog_ns = 2_000_000.0;
    bits = '{SOFT_HRX, 8'h08, 8'h10, 8'h20, 8'h40, SOFT_TX, SOFT_SPI, SOFT_CORE, 8'hFF};
    names = '{"host rx", "rx link 0", "rx link 1", "rx link 2", "rx link 3", "tx", "spi", "core", "all"};
    boot(1'b1, 16'h0042);
    for (int r = 0; r < 9; r++) begin
        ids.delete();
        for (int id = 0; id < frames.size(); id++) begin
            if (frames[id].group == 2 * r + 1) begin
                ids.push_back(id);
            end
        end
        for (int l = 0; l < 4; l++) begin
            read_counter(7 + l, discards[l]);
        end
        spi_read(REG_FABRIC_TIME, count_before);
        if (bits[r] & SOFT_CORE) begin
            // Cells queued while the engine is off survive nothing but wait for the relock
            send_group_background(2 * r);
            #(4000.0);
            spi_write(REG_CALENDAR, 32'h0);
        end else begin
            send_group_background(2 * r);
            #(6000.0 + random_range(0, 1000));
        end
        wait_group(2 * r);
        start = $realtime;
        fork
            soft_reset(bits[r], last_edge);
            begin
                // A frame that starts while the port's logic is in reset is discarded whole
                if (bits[r] & (SOFT_HRX | SOFT_CORE)) begin
                    send_during_reset(ids[1], start + SPI_HALF + 63.0 * 2.0 * SPI_HALF + 120.0);
                end
            end
        join
        ready = last_edge + SOFT_READY;
        if (bits[r] == SOFT_SPI) begin
            wait_until(ready);
            spi_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "frame whose cs_n falls at the ready time after the SPI soft reset");
        end
        if (bits[r] & (SOFT_HRX | SOFT_CORE | SOFT_TX)) begin
            host_send(ids[0], ready);
        end else begin
            // the deframer hunts again after its receive path is reset
            wait_links_locked({"after the ", names[r], " soft reset"});
            host_send(ids[0], $realtime);
            host_send(ids[1], $realtime);
        end
        spi_expect(REG_CONTROL, 32'hFF, 32'h0, {"CONTROL self-clears after the ", names[r], " soft reset"});
        if (bits[r] & SOFT_CORE) begin
            wait_links_locked("after the core soft reset");
            spi_write(REG_CALENDAR, 32'h1);
        end
        wait_frame_out(ids[0], 80000.0, {"frame at the ready time after the ", names[r], " soft reset"});
        spi_read(REG_FABRIC_TIME, count_after);
        spi_expect(REG_STATUS, 32'h3FF, 32'h3FF, {"STATUS after the ", names[r], " soft reset"});
        if (bits[r] == SOFT_TX && int'(count_after - count_before) <= 0) begin
            fail("fabric time did not keep running through the transmit soft reset");
        end
        if (bits[r] == SOFT_HRX || bits[r] == SOFT_SPI) begin
            for (int l = 0; l < 4; l++) begin
                read_counter(7 + l, count_after);
                if (count_after != discards[l]) begin
                    fail($sformatf("%s soft reset discarded cells on link %0d", names[r], l));
                end
            end
        end
    end
    reset_core_flow_table(18);
    run_case(CASE_R16);
    finish_run(100000.0);
endtask

// Resets swept over the cycles of a crossing: a host rx soft reset over a host frame's first
// bytes into the core, then rst_n over the same crossing
task automatic test_reset_sweep();
    realtime last_edge;
    realtime edge_time;
    int      hit;
    int      count_after;
    watchdog_ns = 1_200_000.0 + case_series_watchdog(1'b1);
    boot(1'b0, 0);
    for (int k = 0; k < 16; k++) begin
        hit = group_first(k);
        count_after = hit + 1;
        // the frame's first byte lands from 6 host cycles before to 11 after the reset's start,
        // stepping 1.087 host cycles so that both clock phases move too
        edge_time = $realtime + SPI_HALF + 63.0 * 2.0 * SPI_HALF;
        frames[hit].loss_allowed = 1'b1;
        fork
            soft_reset(SOFT_HRX, last_edge);
            host_send(hit, edge_time - 60.0 + 10.87 * k);
        join
        host_send(count_after, last_edge + SOFT_READY);
        wait_frame_out(count_after, 40000.0, $sformatf("sweep step %0d", k));
    end
    for (int k = 16; k < 20; k++) begin
        hit = group_first(k);
        count_after = hit + 1;
        edge_time = $realtime + 2000.0;
        frames[hit].loss_allowed = 1'b1;
        fork
            host_send(hit, edge_time);
            begin
                wait_until(edge_time - 40.0 + 8.87 * (k - 16));
                hard_reset_keep_host(RST_MIN);
            end
        join
        host_send(count_after, rst_rise_time + HOST_READY_CORE * core_period);
        spi_write(REG_CALENDAR, 32'h1);
        wait_links_locked("rst_n sweep");
        wait_frame_out(count_after, 60000.0, $sformatf("rst_n sweep step %0d", k - 16));
    end
    run_case_series(1'b1);
    finish_run(60000.0);
endtask

// Queues a group with the engine off, then lets the engine spray it alone. The engine stays off
// for more than LEAD + 1 slots, so that it restarts at the lead and reads no entry already due.
localparam realtime ENGINE_REST = 10000.0;

task automatic send_group_alone(input int group);
    realtime off_end;
    spi_write(REG_CALENDAR, 32'h0);
    off_end = $realtime;
    send_group(group);
    wait_until(off_end + ENGINE_REST);
    spi_write(REG_CALENDAR, 32'h1);
endtask

// Waits until every cell of a group has been seen on the links
task automatic wait_group_sent(input int group, input realtime limit, input string what);
    realtime deadline;
    bit      pending;
    deadline = $realtime + limit;
    forever begin
        pending = 1'b0;
        for (int id = 0; id < frames.size(); id++) begin
            if (frames[id].group == group && frames[id].cells_seen < frames[id].cells) begin
                pending = 1'b1;
            end
        end
        if (!pending) begin
            break;
        end
        if ($realtime > deadline) begin
            fail($sformatf("%s: cells of group %0d not all sent within %0.0f ns", what, group, limit));
        end
        #(200.0);
    end
endtask

// A train of 57-byte frames waits in egress queue 7 behind flow 156 until its release. While it
// leaves, one-cell frames reach egress queues 0 to 6 once a slot, each not yet due when its
// header is read. Linking such a frame and reading its header can take the queue manager's
// cycles just before it reads the next train frame's head, so the next frame's first bytes come
// late. Every frame of the train was ready when the one before it ended, so each must follow it
// with exactly one idle cycle.
localparam realtime LOAD_LEAD = 4000.0;

task automatic test_train_under_load();
    int      hold;
    int      checked;
    realtime release_at;
    hold = group_first(9);
    send_group(9);
    send_group(10);
    wait_group_sent(10, 40000.0, "train under link load");
    // A cell seen on a link is in its bank within two slots
    release_at = frames[hold].t_in_first + frames[hold].offset * TX_PERIOD;
    if ($realtime + 2 * SLOT_TICKS * TX_PERIOD > release_at - LOAD_LEAD) begin
        fail("bench: the train was not all in the banks before flow 156 was due");
    end
    wait_until(release_at - LOAD_LEAD);
    send_group(11);
    wait_delivered(200000.0, "train under link load");
    checked = 0;
    for (int id = hold + 1; id < frames.size(); id++) begin
        if (frames[id].group == 10) begin
            if (frames[id].idle_before_out < TX_PERIOD - 0.5 || frames[id].idle_before_out > TX_PERIOD + 0.5) begin
                fail($sformatf("frame %0d of the train under link load left %0.0f ns after the frame before it, not one cycle",
                               id, frames[id].idle_before_out));
                return;
            end
            checked++;
        end
    end
    $display("train under link load: %0d frames, each one idle cycle after the frame before it", checked);
endtask

// DR-02: interleaved 27-cell frames from two flows into one egress queue. Case 2: frames held
// by their release offset fill the banks, so that three more 27-cell frames cannot be stored
// and are discarded whole; later frames pass once the held ones have left.
task automatic test_dr02();
    logic [31:0] discarded;
    watchdog_ns = 1_800_000.0;
    boot(1'b1, 16'h0200);
    test_train_under_load();
    send_group(0);
    wait_delivered(80000.0, "DR-02 interleaved frames");
    for (int id = 0; id < frames.size(); id++) begin
        if (frames[id].group == 1 || frames[id].group == 2) begin
            frames[id].loss_allowed = 1'b1;
        end
    end
    send_group(1);
    send_group(2);
    // the held frames leave 250 us after they arrived; later frames find room again
    wait_until(frames[group_first(2) - 1].t_in_first + 255000.0);
    send_group(3);
    wait_delivered(400000.0, "DR-02 bank fill");
    read_counter(12, discarded);
    if (discarded == 0) begin
        fail("case 2: more cells held than the banks hold, but no frame was discarded at egress");
    end
    test_bank_fill();
    finish_run(40000.0);
endtask

// Every bank filled to exactly its 64 cells. Flow 148's four cells, sprayed in one entry, take
// one cell of each bank and hold egress queue 2 until their release time. Three rounds of 84
// cells then queue behind them, each sprayed four to an entry, so every bank gets 21 a round and
// none may be lost. Flow 149's eight cells that follow find every bank full and are dropped, its
// first included, so its frame counts once in 0x1C. Once flow 148 is released the queue leaves
// as one train, in which every frame follows the one before with exactly one idle cycle, or
// behind a one-cell frame of fewer than 30 bytes starts within 32 cycles of that frame's start;
// the train's last cells hold every length from 1 to 56 bytes.
task automatic test_bank_fill();
    int          hold;
    int          extra;
    int          on_link[4];
    logic [31:0] discarded_before;
    int          checked;

    read_counter(12, discarded_before);
    on_link = cells_on_link;
    hold = group_first(4);
    extra = group_first(8);
    frames[extra].must_not_deliver = 1'b1;
    for (int group = 4; group <= 7; group++) begin
        send_group_alone(group);
        wait_group_sent(group, 60000.0, "bank fill");
    end
    for (int l = 0; l < 4; l++) begin
        if (cells_on_link[l] - on_link[l] != 64) begin
            fail($sformatf("bench: bank fill sent %0d cells on link %0d, not 64", cells_on_link[l] - on_link[l], l));
        end
    end
    #(3000.0);
    expect_counter(12, discarded_before, "frames discarded at egress while the banks fill to 64 cells");
    send_group_alone(8);
    wait_group_sent(8, 20000.0, "cells into full banks");
    #(3000.0);
    expect_counter(12, discarded_before + 1, "frames discarded at egress: flow 149, every cell dropped at full banks");
    if (frames[hold].delivered) begin
        fail("bench: flow 148 left before the banks were full");
    end
    wait_frame_out(hold, 300000.0, "flow 148 at its release time");
    wait_delivered(200000.0, "bank fill");

    checked = 0;
    for (int id = hold + 1; id < extra; id++) begin
        if (frames[id].last_length < SHORT_FRAME_BYTES) begin
            $display("bank fill: frame %0d starts %0.0f cycles after the %0d-byte frame before it, %0.0f idle",
                     id, frames[id].start_after_last / TX_PERIOD, frames[id].last_length,
                     frames[id].idle_before_out / TX_PERIOD);
            if (frames[id].idle_before_out < TX_PERIOD - 0.5
                || frames[id].start_after_last > CELL_CYCLES * TX_PERIOD + 0.5) begin
                fail($sformatf("frame %0d of the train left %0.0f ns after the %0d-byte frame before it, which started %0.0f ns earlier",
                               id, frames[id].idle_before_out, frames[id].last_length, frames[id].start_after_last));
            end
        end else if (frames[id].idle_before_out < TX_PERIOD - 0.5 || frames[id].idle_before_out > TX_PERIOD + 0.5) begin
            fail($sformatf("frame %0d of the train behind flow 148 left %0.0f ns after the frame before it, not one cycle",
                           id, frames[id].idle_before_out));
        end
        checked++;
    end
    $display("bank fill: 64 cells in each bank, %0d frames of the train each in its gap after the last", checked);
endtask

// DR-03: time not valid, time loaded, release times, a line-rate burst of short frames,
// transmit reset, wrap, case 3
task automatic test_dr03();
    realtime     last_edge;
    logic [31:0] t0;
    logic [31:0] t1;
    int          held;
    int          stale;
    int          id;
    watchdog_ns = 900_000.0;
    boot(1'b0, 0);

    // Not valid: every frame leaves at once whatever its offset
    send_group(0);
    for (id = group_first(0); id < frames.size() && frames[id].group == 0; id++) begin
        wait_frame_out(id, 30000.0, "release while fabric time is not valid");
    end

    // Load the cycle count at the next cycle_start
    spi_write(REG_TIME_LOAD, 32'h1234);
    load_armed = 1'b1;
    load_value = 32'h1234;
    spi_expect(REG_TIME_LOAD, 32'h1FFFF, 32'h11234, "TIME_LOAD pending");
    cycle_start_now();
    #(2000.0);
    spi_expect(REG_STATUS, 32'h1, 32'h1, "fabric time valid after the load");
    spi_expect(REG_TIME_LOAD, 32'h10000, 32'h0, "TIME_LOAD done");
    spi_read(REG_FABRIC_TIME, t0);
    if (t0[31:16] != 16'h1234) begin
        fail($sformatf("FABRIC_TIME 0x%08h after loading cycle 0x1234", t0));
    end
    wait_monitor_locked();
    // The load restarts the slots, so the receivers hunt for the framing again
    wait_links_locked("DR-03: receivers after the time load");

    // Release after stamp + offset, in order of release time
    send_group(1);
    wait_delivered(80000.0, "DR-03 releases");
    check_prompt_release(1);

    // Runs of frames of 1 to 9 bytes at line rate, as long as the receive queue takes whole:
    // every one delivered, each stamp within the queue's wait of its first byte
    send_group(5);
    wait_delivered(80000.0, "DR-03 line-rate run of one-byte frames");
    send_group(6);
    wait_delivered(80000.0, "DR-03 line-rate run of frames of 1 to 9 bytes");

    // Transmit soft reset: fabric time keeps running
    send_group_background(2);
    #(3000.0);
    spi_read(REG_FABRIC_TIME, t0);
    soft_reset(SOFT_TX, last_edge);
    spi_read(REG_FABRIC_TIME, t1);
    if (int'(t1 - t0) < 1200 || int'(t1 - t0) > 1400) begin
        fail($sformatf("fabric time 0x%08h then 0x%08h across the transmit reset", t0, t1));
    end
    spi_expect(REG_STATUS, 32'h1, 32'h1, "fabric time valid after the transmit reset");
    wait_group(2);
    wait_delivered(80000.0, "after the transmit reset");

    // Release time past the 32-bit wrap: held until fabric time wraps too
    spi_write(REG_TIME_LOAD, 32'hFFFF);
    load_armed = 1'b1;
    load_value = 32'hFFFF;
    #(1000.0);
    cycle_start_now();
    wait_monitor_locked();
    send_group(3);
    held = group_first(3);
    #(30000.0);
    if (frames[held].delivered) begin
        fail("frame with a release time past the wrap left before fabric time wrapped");
    end
    spi_write(REG_TIME_LOAD, 32'h0);
    load_armed = 1'b1;
    load_value = 0;
    #(1000.0);
    cycle_start_now();
    wait_monitor_locked();
    wait_frame_out(held, 80000.0, "release after the wrap");

    // Case 3: a frame stamped while the sender's time was not valid leaves at once at a receiver
    // whose time is valid. The engine is off while it is cut, so it crosses after the load.
    hard_reset(RST_MIN);
    wait_until(rst_rise_time + 200.0);
    configure_flows();
    wait_links_locked("case 3");
    wait_monitor_locked();
    stale = group_first(4);
    send_group(4);
    spi_write(REG_TIME_LOAD, 32'h0777);
    load_armed = 1'b1;
    load_value = 32'h0777;
    #(1000.0);
    cycle_start_now();
    wait_monitor_locked();
    spi_write(REG_CALENDAR, 32'h1);
    for (id = stale; id < frames.size() && frames[id].group == 4; id++) begin
        wait_frame_out(id, 80000.0, "case 3: frame stamped without time");
        if (frames[id].stamp_valid) begin
            fail($sformatf("case 3: frame %0d cut while time was not valid has stamp-valid set", id));
        end
    end
    finish_run(60000.0);
endtask

// Frames with an offset of at least 10 us leave within 1 us of their release time when the
// host port was idle
task automatic check_prompt_release(input int group);
    logic [31:0] due;
    int          late;
    for (int id = 0; id < frames.size(); id++) begin
        if (frames[id].group == group && frames[id].delivered && frames[id].stamp_known && frames[id].stamp_valid
            && frames[id].offset >= 1000 && frames[id].estimate_ok_out
            && frames[id].idle_before_out > 3000.0) begin
            due = frames[id].stamp + frames[id].offset;
            late = int'(frames[id].estimate_out - due);
            // within 1 us with the host port free, plus the bench's estimate of fabric time
            if (late > 100 + TIME_TOLERANCE) begin
                fail($sformatf("frame %0d left %0d ticks after its release time with the host port free", id, late));
            end
        end
    end
endtask

// DR-04: four sprayed cells of one flow in one slot, with a flow table write in the window
task automatic test_dr04();
    int          id;
    int          same_slot;
    logic [31:0] value;
    int          cells;
    watchdog_ns = 700_000.0;
    boot(1'b0, 0);
    same_slot = 0;
    cells = 0;
    for (int k = 0; k < 4; k++) begin
        id = group_first(k);
        spi_write(REG_CALENDAR, 32'h0);
        host_send(id, $realtime);
        #(1000.0);
        spi_write(REG_CALENDAR, 32'h1);
        #(1400.0 * k);
        write_flow(200, k + 1, k % 8);
        wait_frame_out(id, 40000.0, "DR-04");
        cells += frames[id].cells;
        if (frames[id].slot_mask_links == 4'hF) begin
            same_slot++;
        end
        spi_expect(REG_FLOW_CONFIG + 16'd200, 32'h07FF_FFFF, {5'b0, 3'(k % 8), 24'(k + 1)},
                   "DR-04 flow table write kept");
        spi_expect(REG_FLOW_SEQ + 16'd200, 32'hFFFF, {8'(cells), 8'(cells)}, "DR-04 sequence numbers");
    end
    if (same_slot == 0) begin
        fail("DR-04: no frame had its four cells in one slot on four links");
    end
    $display("DR-04: %0d of 4 frames had four cells in one slot", same_slot);
    check_spray_groups(4, 8);
    finish_run(40000.0);
endtask

// Sprayer groups, each queued with the engine off and sprayed alone: the best-effort cells of
// each class in each entry against the model's sequence in the vectors, which also carries the
// class pointer from one group to the next
task automatic check_spray_groups(input int first_group, input int last_group);
    int     mark[$];
    int     expect_index;
    int     taken[4];
    longint slot;
    string  seen;
    for (int group = first_group; group <= last_group; group++) begin
        mark.push_back(spray_log_slot.size());
        send_group_alone(group);
        wait_group_sent(group, 30000.0, "sprayer group");
    end
    mark.push_back(spray_log_slot.size());
    expect_index = 0;
    for (int g = 0; g <= last_group - first_group; g++) begin
        int k;
        seen = "";
        k = mark[g];
        while (k < mark[g + 1]) begin
            slot = spray_log_slot[k];
            taken = '{0, 0, 0, 0};
            while (k < mark[g + 1] && spray_log_slot[k] == slot) begin
                taken[spray_log_class[k]]++;
                k++;
            end
            seen = {seen, $sformatf(" %0d%0d%0d%0d", taken[0], taken[1], taken[2], taken[3])};
            // An entry with no best-effort cell inside a group counts as a mismatch too
            if (expect_index >= spray_expect_group.size() || spray_expect_group[expect_index] != first_group + g
                || taken != spray_expect_taken[expect_index]
                || (k < mark[g + 1] && spray_log_slot[k] != slot + 1)) begin
                fail($sformatf("sprayer group %0d: cells per class in an entry%s, not as the model's sequence",
                               first_group + g, seen));
            end
            expect_index++;
        end
        if (expect_index < spray_expect_group.size() && spray_expect_group[expect_index] == first_group + g) begin
            fail($sformatf("sprayer group %0d: cells per class in an entry%s, not as the model's sequence",
                           first_group + g, seen));
        end
        $display("sprayer group %0d: cells of classes 0..3 per entry%s", first_group + g, seen);
    end
endtask

// DR-05: two flows in one best-effort class under ingress overload; numbers per flow
task automatic test_dr05();
    logic [31:0] timeouts;
    logic [31:0] dropped;
    int          expected;
    watchdog_ns = 700_000.0;
    boot(1'b0, 0);
    spi_write(REG_CALENDAR, 32'h0);
    for (int id = 0; id < frames.size(); id++) begin
        if (frames[id].group == 0) begin
            frames[id].loss_allowed = 1'b1;
        end
    end
    send_group(0);
    read_counter(1, dropped);
    if (dropped == 0) begin
        fail("DR-05: no ingress cell was dropped, the overload did not happen");
    end
    spi_write(REG_CALENDAR, 32'h1);
    // the queued cells take a few slots to leave
    #(30000.0);
    wait_delivered(80000.0, "DR-05 overload");
    send_group(1);
    wait_delivered(80000.0, "DR-05 after the overload");
    read_counter(11, timeouts);
    if (timeouts != 0) begin
        fail($sformatf("DR-05: %0d resequencer time-outs", timeouts));
    end
    test_full_table();

    // Sequence numbers run on across frames of each flow, aborted frames included
    foreach (frames[id]) begin
        if (frames[id].seq_known) begin
            expected = -1;
            for (int j = id + 1; j < frames.size(); j++) begin
                if (frames[j].flow == frames[id].flow && frames[j].seq_known) begin
                    if (frames[j].seq_first != ((frames[id].seq_first + frames[id].cells_seen) & 8'hFF)) begin
                        fail($sformatf("DR-05: flow %0d frame %0d starts at sequence %0d after frame %0d (%0d + %0d cells)",
                                       frames[id].flow, j, frames[j].seq_first, id, frames[id].seq_first,
                                       frames[id].cells_seen));
                    end
                    break;
                end
            end
        end
    end
    finish_run(40000.0);
endtask

// Full reorder table. Each trial's cells, all of one class, are sprayed four to an entry:
//   entry 1: flow 144 x3, flow 136's first cell (lost)
//   entry 2: flow 136's other four, held in reorder entries 0 to 3
//   entry 3: flows 148 and 152, flow 140's first cell (lost) and its second, held in entry 4
//   entry 4: three more of flow 140 fill the table; flow 136, held 294 cycles, is skipped
//   entry 5: three more of flow 140 fill the table again, about 294 cycles after entry 4 was held
// The specification skips the gap as soon as a held cell has waited 256 cycles with the table
// full, so flow 140's second frame is delivered whole, one skip per flow. The two frames
// that lost their first cell are each counted once in 0x1C.
task automatic test_full_table();
    logic [31:0] timeouts_before;
    logic [31:0] discarded_before;
    int          trials;
    int          first;
    int          kept;
    trials = 0;
    read_counter(11, timeouts_before);
    read_counter(12, discarded_before);
    for (int group = 2; group_first(group) >= 0; group++) begin
        first = group_first(group);
        kept = first + 5;
        frames[first + 1].must_not_deliver = 1'b1;
        frames[first + 4].must_not_deliver = 1'b1;
        break_flows = '{frames[first + 1].flow, frames[first + 4].flow};
        send_group_alone(group);
        wait_frame_out(kept, 40000.0, "full reorder table: the frame after the lost cell");
        if (break_flows.size() != 0) begin
            fail("bench: the first cell of a frame to cut was not seen");
        end
        trials++;
    end
    #(3000.0);
    expect_counter(11, timeouts_before + 2 * trials, "resequencer time-outs, one skip per full table");
    expect_counter(12, discarded_before + 2 * trials, "frames discarded at egress, two that lost their first cell per trial");
endtask

// DR-06: register port across resets, then CALENDAR[0] written 0 and 1 back to back
task automatic test_dr06();
    logic [31:0] value;
    logic [31:0] unused;
    realtime     last_edge;
    logic [31:0] frames_in;
    logic [31:0] frames_out;
    watchdog_ns = 800_000.0;
    boot(1'b0, 0);

    // Register map
    spi_expect(16'h0123, 32'hFFFF_FFFF, 32'h0, "unmapped address");
    spi_write(16'h0123, 32'h5A5A_5A5A);
    spi_expect(16'h0123, 32'hFFFF_FFFF, 32'h0, "write to an unmapped address");
    spi_expect(REG_CALENDAR, 32'h7, 32'h1, "CALENDAR");
    spi_write(REG_CALENDAR, 32'h5);
    spi_expect(REG_CALENDAR, 32'h5, 32'h1, "CALENDAR bit 2 is read-only");
    spi_write(REG_TIME_LOAD, 32'h5555);
    spi_expect(REG_TIME_LOAD, 32'h1FFFF, 32'h15555, "TIME_LOAD");
    spi_expect(REG_STATUS, 32'h3FF, 32'h3FE, "STATUS: links locked, clocks present, time not valid");
    spi_expect(REG_EGRESS, 32'hFFFF_FFFF, 32'd128, "EGRESS reset value");
    spi_write(REG_EGRESS, 32'h0000_0140);
    spi_expect(REG_EGRESS, 32'hFFFF_FFFF, 32'h40, "EGRESS keeps bits 7:0");
    spi_write(REG_EGRESS, 32'd128);
    spi_expect(REG_COUNTERS + 16'd14, 32'hFFFF_FFFF, 32'h0, "unused counter address 0x1E");
    spi_write(REG_SHADOW + 16'd77, 32'h8182_8384);
    spi_expect(REG_SHADOW + 16'd77, 32'hFFFF_FFFF, 32'h8182_8384, "calendar shadow entry");
    spi_write(REG_FLOW_CONFIG + 16'd131, 32'h0312_3456);
    spi_expect(REG_FLOW_CONFIG + 16'd131, 32'h07FF_FFFF, 32'h0312_3456, "flow table entry");
    write_flow(131, 0, 0);

    // Short frames and unknown commands are ignored
    spi_frame({8'h00, REG_SHADOW + 16'd77, 8'h00, 32'h1111_1111}, 63, unused);
    spi_frame({8'h55, REG_SHADOW + 16'd77, 8'h00, 32'h2222_2222}, 64, unused);
    spi_expect(REG_SHADOW + 16'd77, 32'hFFFF_FFFF, 32'h8182_8384, "short frame and unknown command ignored");

    // Counters follow the frames
    read_counter(0, frames_in);
    read_counter(13, frames_out);
    send_group(0);
    wait_delivered(40000.0, "DR-06 traffic");
    spi_expect(REG_COUNTERS, 32'hFFFF_FFFF, frames_in + 4, "host frames received");
    spi_expect(REG_COUNTERS + 16'd13, 32'hFFFF_FFFF, frames_out + 4, "frames sent to host");

    // SPI soft reset, then the next frame at once
    soft_reset(SOFT_SPI, last_edge);
    wait_until(last_edge + SOFT_READY);
    spi_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "frame whose cs_n falls at the ready time after the SPI soft reset");
    spi_expect(REG_CONTROL, 32'hFF, 32'h0, "CONTROL after the SPI soft reset");

    // Core soft reset keeps the registers and the flow table
    soft_reset(SOFT_CORE, last_edge);
    spi_expect(REG_CALENDAR, 32'h3, 32'h1, "CALENDAR kept by the core soft reset");
    spi_expect(REG_SHADOW + 16'd77, 32'hFFFF_FFFF, 32'h8182_8384, "calendar kept by the core soft reset");

    // rst_n in mid-frame: the cut frame is ignored, the next one at 100 ns works
    fork
        spi_write(REG_SHADOW + 16'd78, 32'h0BAD_0BAD);
        begin
            #(2000.0);
            hard_reset(RST_MIN);
        end
    join
    wait_until(rst_rise_time + 20000.0);
    spi_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "access after rst_n in mid-frame");
    spi_write(REG_SHADOW + 16'd79, 32'h0000_1234);
    fork
        begin
            spi_write(REG_SHADOW + 16'd79, 32'h0BAD_0BAD);
        end
        begin
            #(1000.0);
            spi_cs_n = 1'b1;
            hard_reset(RST_MIN);
        end
    join
    #(500.0);
    spi_expect(REG_SHADOW + 16'd79, 32'hFFFF_FFFF, 32'h0000_1234, "write cut by rst_n ignored");
    spi_write(REG_CALENDAR, 32'h1);
    wait_links_locked("DR-06 after rst_n");
    // rst_n has just cleared the late-cell counters, and no cell has been queued since
    check_calendar_pause();
    finish_run(40000.0);
endtask

// DR-07: receive clocks stopped mid-cell; case 4 repeated bytes after a dropout; case 6 core
// reset while a cell is arriving
task automatic test_dr07();
    logic [31:0] status;
    logic [31:0] count_before[4];
    logic [31:0] count_after;
    realtime     last_edge;
    realtime     stop_time;
    watchdog_ns = 900_000.0;
    boot(1'b0, 0);
    for (int k = 0; k < 4; k++) begin
        for (int l = 0; l < 4; l++) begin
            read_counter(7 + l, count_before[l]);
        end
        send_group_background(k);
        #(5000.0);
        wait_slot(current_slot() + 1, 40);
        stop_time = $realtime;
        link_clock_stop[k] = 1'b1;
        loss_window(stop_time - 2000.0, stop_time + 40000.0);
        spi_read(REG_STATUS, status);
        if (status[5 + k]) begin
            fail($sformatf("DR-07: STATUS shows link %0d's clock present while it is stopped", k));
        end
        link_clock_stop[k] = 1'b0;
        wait_group(k);
        wait_links_locked("DR-07 after a clock stop");
        // Frames of a flow that lost a cell may wait for the resequencer's time-out; one sent
        // after that must arrive
        wait_until(stop_time + 40000.0);
        send_group(8 + k);
        for (int l = 0; l < 4; l++) begin
            read_counter(7 + l, count_after);
            if (l != k && count_after != count_before[l]) begin
                fail($sformatf("DR-07: stopping link %0d's clock discarded cells on link %0d", k, l));
            end
        end
        wait_delivered(80000.0, "DR-07 link clock stop");
    end

    // Host receive clock stopped in mid-frame: that frame is discarded whole
    send_group_background(4);
    #(3000.0);
    host_clock_stop = 1'b1;
    loss_window($realtime - 20000.0, $realtime + 20000.0);
    #(2000.0);
    spi_expect(REG_STATUS, 32'h200, 32'h0, "host clock not present");
    host_clock_stop = 1'b0;
    wait_group(4);
    wait_delivered(80000.0, "DR-07 host clock stop");

    // Case 4: repeated-byte payloads through link 0 right after its clock returns
    wait_slot(current_slot() + 1, 60);
    link_clock_stop[0] = 1'b1;
    #(1500.0);
    link_clock_stop[0] = 1'b0;
    loss_window($realtime - 3000.0, $realtime + 40000.0);
    send_group(5);
    wait_delivered(80000.0, "case 4 repeated bytes");

    // Case 6: core reset while a cell is arriving, then normal and malformed frames
    send_group_background(6);
    #(4000.0);
    wait_slot(current_slot() + 6, 0);
    last_edge = $realtime + 6500.0 + 640.0;
    cut_allowed_until = last_edge + 3000.0;
    monitor_tolerate(last_edge + 3000.0);
    loss_window(last_edge - 20000.0, last_edge + 20000.0);
    spi_write_ending_at(REG_CONTROL, SOFT_CORE, last_edge);
    loss_window(last_edge - 20000.0, last_edge + 20000.0);
    monitor_tolerate(last_edge + 3000.0);
    cut_allowed_until = last_edge + 3000.0;
    wait_group(6);
    wait_links_locked("case 6");
    send_group(7);
    finish_run(80000.0);
endtask

// Calendar window in the shadow copy: four idle entries, the owners, seven idle entries. The
// engine reads at most LEAD + 1 entries past the timer, so the idle entries around the owners
// keep it off unwritten entries while it is enabled for the window.
task automatic write_window(input int first, input int owners[$]);
    for (int s = -4; s < owners.size() + 7; s++) begin
        if (s >= 0 && s < owners.size()) begin
            write_calendar((first + s + SLOTS) % SLOTS, owners[s]);
        end else begin
            write_calendar((first + s + SLOTS) % SLOTS, 0);
        end
    end
endtask

// Enables the engine for a window's entries only: on five slots before its first entry, off
// once the engine has read the last
task automatic run_window(input int first, input int count);
    wait_slot((first - 10 + SLOTS) % SLOTS, 0);
    spi_write(REG_CALENDAR, 32'h1);
    wait_slot((first + count - 4 + SLOTS) % SLOTS, 0);
    spi_write(REG_CALENDAR, 32'h0);
endtask

task automatic expect_counter(input int index, input int expected, input string what);
    logic [31:0] value;
    read_counter(index, value);
    if (value != 32'(expected)) begin
        fail($sformatf("counter 0x%02h (%s) is %0d, expected %0d", 16 + index, what, value, expected));
    end
endtask

// Best-effort cells per class in the entries around a sprayer window against the interface
// specification's sequence: row r holds the classes with more than r cells, in order from the
// class pointer, the idle links take the rows in turn, and the pointer moves to the class after
// the last one served. The pointer at the window's start is not known, so each is tried.
task automatic check_spray(input int window);
    int first;
    int counts[4];
    int pointer;
    int idle_links;
    int taken[4];
    int served;
    int last;
    bit ok;
    bit matched;
    string seen;

    first = 99;
    for (int s = 0; s >= -6; s--) begin
        for (int c = 0; c < 4; c++) begin
            if (spray_cells[(window + s + SLOTS) % SLOTS][c] != 0) begin
                first = s;
            end
        end
    end
    if (first > 0) begin
        fail("sprayer: no best-effort cell before the window's first entry");
    end
    seen = "";
    for (int s = first; s <= 10; s++) begin
        seen = {seen, " "};
        for (int c = 0; c < 4; c++) begin
            seen = {seen, $sformatf("%0d", spray_cells[(window + s + SLOTS) % SLOTS][c])};
        end
    end
    matched = 1'b0;
    for (int start_pointer = 0; start_pointer < 4; start_pointer++) begin
        counts = '{3, 6, 12, 28};
        pointer = start_pointer;
        ok = 1'b1;
        for (int s = first; s <= 10 && ok; s++) begin
            idle_links = (s == 0) ? 2 : (s >= 1 && s <= 6) ? 3 : 4;
            taken = '{0, 0, 0, 0};
            served = 0;
            last = -1;
            for (int row = 0; row < 4; row++) begin
                for (int k = 0; k < 4; k++) begin
                    if (counts[(pointer + k) % 4] > row && served < idle_links) begin
                        taken[(pointer + k) % 4]++;
                        served++;
                        last = (pointer + k) % 4;
                    end
                end
            end
            for (int c = 0; c < 4; c++) begin
                if (taken[c] != spray_cells[(window + s + SLOTS) % SLOTS][c]) begin
                    ok = 1'b0;
                end
                counts[c] -= taken[c];
            end
            if (last >= 0) begin
                pointer = (last + 1) % 4;
            end
        end
        matched |= ok;
    end
    $display("sprayer: cells of classes 0..3 per entry from entry %0d:%s", first, seen);
    if (!matched) begin
        fail("sprayer: cells per class and entry do not follow the round-robin sequence");
    end
endtask

// contexts: sixteen frames in reassembly at once and a seventeenth with no free context, the
// context time-out on and off, and every counter read back exactly
task automatic test_contexts();
    int          order[17];
    int          owners[$];
    int          start;
    int          window_y;
    int          flow;
    int          id_none;
    int          id_timeout;
    logic [31:0] value;
    realtime     returned;
    int          window_spray;

    watchdog_ns = 1_500_000.0;
    boot(1'b1, 16'h0300);
    for (int k = 0; k < 14; k++) begin
        expect_counter(k, 0, "after rst_n");
    end
    spi_expect(REG_EGRESS, 32'hFFFF_FFFF, 32'd128, "EGRESS after rst_n");
    spi_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after rst_n");
    spi_expect(REG_FLOW_SEQ + 16'd200, 32'hFFFF_FFFF, 32'h0, "flow 200 sequence numbers after rst_n");

    // Flow table entries 8 and 72 differ only in address bit 6
    spi_write(REG_FLOW_CONFIG + 16'd8, 32'h0265_4321);
    spi_write(REG_FLOW_CONFIG + 16'd72, 32'h0512_3456);
    spi_expect(REG_FLOW_CONFIG + 16'd8, 32'h07FF_FFFF, 32'h0265_4321, "flow table entry 8 beside entry 72");
    spi_expect(REG_FLOW_CONFIG + 16'd72, 32'h07FF_FFFF, 32'h0512_3456, "flow table entry 72");
    write_flow(8, 0, 0);
    write_flow(72, 0, 0);
    send_group(3);
    wait_delivered(40000.0, "best-effort flow 72");
    spi_expect(REG_FLOW_SEQ + 16'd72, 32'hFFFF_FFFF, 32'h0202, "flow 72 sequence numbers after two cells");
    spi_expect(REG_FLOW_SEQ + 16'd8, 32'hFFFF_FFFF, 32'h0, "flow 8 sequence numbers, flow unused");

    // Engine off while the queues fill; a context times out after two units
    spi_write(REG_CALENDAR, 32'h0);
    spi_write(REG_EGRESS, 32'd2);
    send_group(0);
    send_group(1);
    send_group(2);
    id_none = -1;
    id_timeout = -1;
    for (int id = 0; id < frames.size(); id++) begin
        if (frames[id].flow == 15) begin
            id_none = id;
        end
        if (frames[id].flow == 5) begin
            id_timeout = id;
        end
    end
    frames[id_none].must_not_deliver = 1'b1;
    frames[id_timeout].must_not_deliver = 1'b1;

    // Window 1: flows 16..31 and 15 in turn, one cell per link and slot, then flow 5's first cell
    for (int k = 0; k < 16; k++) begin
        order[k] = 16 + k;
    end
    order[16] = 15;
    owners.delete();
    for (int s = 0; s < 13; s++) begin
        value = 0;
        for (int l = 0; l < 4; l++) begin
            flow = (4 * s + l < 51) ? order[(4 * s + l) % 17] : 5;
            value |= (32'h80 | 32'(flow)) << (8 * l);
        end
        owners.push_back(value);
    end
    // 53 writes of 6.5 us take about 270 slots
    start = (current_slot() + 300) % SLOTS;
    window_y = (start + 60) % SLOTS;
    window_spray = (window_y + 45) % SLOTS;
    write_window(start, owners);
    owners.delete();
    owners.push_back(32'h0000_0086);
    write_window(window_y, owners);
    owners.delete();
    owners.push_back(32'h0000_8686);
    for (int s = 0; s < 6; s++) begin
        owners.push_back(32'h0000_0087);
    end
    write_window(window_spray, owners);

    $display("contexts: windows at slots %0d, %0d, %0d written by slot %0d", start, window_y, window_spray,
             current_slot());

    // With the engine off the swap is taken at once
    spi_write(REG_CALENDAR, 32'h2);
    copy_from.push_back(current_cycle_index());
    copy_select.push_back(shadow_copy);
    shadow_copy = 1 - shadow_copy;
    spi_expect(REG_CALENDAR, 32'h3, 32'h0, "swap taken at once with the engine off");
    if ((start - current_slot() + SLOTS) % SLOTS < 12 || (start - current_slot() + SLOTS) % SLOTS > 300) begin
        fail("bench: calendar windows written too late");
    end

    // The first cell of the window on link 2 comes after an idle cell and under a broken
    // pattern: the deframer keeps it
    break_slot[2] = start;
    run_window(start, 13);
    $display("contexts: window of sixteen flows sent by slot %0d", current_slot());
    // flow 5's context: no cell for two units, so discarded and counted
    wait_slot((start + 38) % SLOTS, 0);
    expect_counter(12, 2, "frames discarded at egress: no free context, then the time-out");
    if (frames[id_none].delivered || frames[id_timeout].delivered) begin
        fail("frame with no free context or timed out left the host port");
    end

    // Time-out off: flow 6's frame waits more than five units for its second cell, which comes
    // in the sprayer's window
    spi_write(REG_EGRESS, 32'd0);
    run_window(window_y, 1);

    // Sprayer: after flow 6's cells, each entry gives link 0 to flow 7; the best-effort classes
    // hold 3, 6, 12 and 28 cells and take the idle links
    send_group(4);
    send_group(5);
    for (int s = -6; s < 12; s++) begin
        for (int c = 0; c < 4; c++) begin
            spray_cells[(window_spray + s + SLOTS) % SLOTS][c] = 0;
        end
    end
    run_window(window_spray, 7);
    wait_slot((window_spray + 13) % SLOTS, 0);
    check_spray(window_spray);
    spi_write(REG_CALENDAR, 32'h1);
    $display("contexts: sprayer window checked by slot %0d", current_slot());
    wait_delivered(60000.0, "contexts");
    #(2000.0);

    // Every counter against the frames the bench sent and received
    expect_counter(0, count_sent(), "host frames received");
    expect_counter(1, 0, "ingress cells dropped");
    expect_counter(2, 0, "frames aborted at ingress");
    for (int l = 0; l < 4; l++) begin
        expect_counter(3 + l, 0, $sformatf("link %0d late heads", l));
        expect_counter(7 + l, 0, $sformatf("link %0d cells discarded", l));
    end
    expect_counter(11, 0, "resequencer time-outs");
    expect_counter(12, 2, "frames discarded at egress");
    expect_counter(13, host_frames_out, "frames sent to host");
    for (int k = 0; k < 17; k++) begin
        spi_expect(REG_FLOW_SEQ + 16'(order[k]), 32'hFFFF_FFFF, 32'h0303,
                   $sformatf("flow %0d sequence numbers", order[k]));
    end
    spi_expect(REG_FLOW_SEQ + 16'd5, 32'hFFFF_FFFF, 32'h0103, "flow 5 sequence numbers, two cells still queued");
    spi_expect(REG_FLOW_SEQ + 16'd6, 32'hFFFF_FFFF, 32'h0303, "flow 6 sequence numbers");
    if (break_slot[2] >= 0) begin
        fail("bench: the broken pattern was not sent on link 2");
    end

    // Lock takes eight headers in a row: after link 3's clock stops and returns, seven headers
    // in a row never lock it
    sparse_headers_until[3] = $realtime + 45000.0;
    link_clock_stop[3] = 1'b1;
    #(1500.0);
    link_clock_stop[3] = 1'b0;
    returned = $realtime;
    wait_until(returned + 30000.0);
    spi_read(REG_STATUS, value);
    if (value[4] || !value[8]) begin
        fail($sformatf("STATUS 0x%08h: link 3 locked with no eight headers in a row", value));
    end
    wait_until(sparse_headers_until[3]);
    wait_links_locked("after seven headers in a row");
    probe_test_mode = 1'b1;
    finish_run(20000.0);
endtask

// Test mode clocks the SPI frame logic from clk_core: a read frame shifted on clk_core edges
// reaches its data phase, where miso is driven (all ones while no answer has come), and is 0
// before it. The ports are not checked in test mode, and the run ends after the probe.
bit probe_test_mode;

task automatic test_mode_probe();
    logic [63:0] bits;
    int          driven;
    ports_unchecked = 1'b1;
    port_check_from = 1.0e12;
    bits = {8'h80, REG_ID, 8'h00, 32'h0};
    // spi_cs_n falls with test_mode, so the frame starts at the next clk_core edge
    @(negedge clk_core);
    test_mode = 1'b1;
    spi_mosi = bits[63];
    spi_cs_n = 1'b0;
    driven = 0;
    for (int b = 0; b < 64; b++) begin
        @(posedge clk_core);
        #1.0;
        if (b < 32 && spi_miso !== 1'b0) begin
            fail($sformatf("test mode: spi_miso is %b in bit %0d, outside the data phase", spi_miso, b));
        end
        if (b >= 33 && spi_miso === 1'b1) begin
            driven++;
        end
        @(negedge clk_core);
        if (b < 63) begin
            spi_mosi = bits[62 - b];
        end
    end
    spi_cs_n = 1'b1;
    if (driven == 0) begin
        fail("test mode: SPI frame clocked by clk_core never reached its data phase");
    end
    $display("test mode: miso high in %0d of 31 data bits", driven);
    test_mode_time_probe();
    run_case(CASE_R17);
endtask

// One read frame in test mode after an rst_n pulse, which restarts the SPI frame logic: it
// then counts every clk_core edge from the release. In test mode the clock gates are open, so
// the held address takes the last 16 bits shifted in at every edge, and the register read is
// the one named by those bits at the edge where the core takes its answer. The address is
// therefore placed to end at address_end, the number of that edge; cycle_start rises for the
// edge numbered restart_edge (none for 0).
task automatic test_mode_read(input logic [15:0] address, input int address_end, input int restart_edge,
                              output logic [31:0] value);
    logic [63:0] bits;
    bits = {8'h80, 56'd0} | (64'(address) << (64 - address_end));
    value = '0;
    @(negedge clk_core);
    rst_n = 1'b0;
    cycle_start = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = bits[63];
    repeat (2) @(negedge clk_core);
    rst_n = 1'b1;
    for (int b = 0; b < 64; b++) begin
        if (b + 1 == restart_edge) begin
            cycle_start = 1'b1;
        end
        @(posedge clk_core);
        #1.0;
        if (b >= 32) begin
            value[63 - b] = spi_miso;
        end
        @(negedge clk_core);
        if (b < 63) begin
            spi_mosi = bits[62 - b];
        end
    end
    cycle_start = 1'b0;
    spi_cs_n = 1'b1;
endtask

// In test mode the timer counts clk_core edges, and a cycle_start edge restarts it at tick 0
// of slot 0 with the cycle count incremented. FABRIC_TIME is the core's copy, updated every 8
// ticks at most, and every frame here starts at an rst_n release, so each read takes the copy
// at the same edge. Across cycle_start edges moved one edge at a time, the tick read plus the
// edge number may then vary by at most 7. The edge that takes the address is found first by
// reading EGRESS, which holds 128 after rst_n.
task automatic test_mode_time_probe();
    logic [31:0] value;
    int          address_end;
    int          sum;
    int          low;
    int          high;
    address_end = 0;
    for (int candidate = 24; candidate <= 32 && address_end == 0; candidate++) begin
        test_mode_read(REG_EGRESS, candidate, 0, value);
        if (value == 32'd128) begin
            address_end = candidate;
        end
    end
    if (address_end == 0) begin
        fail("test mode: no placement of the EGRESS address reads its reset value 128");
        return;
    end
    test_mode_address_end = address_end;
    low = 1 << 30;
    high = -1;
    for (int edge_number = 2; edge_number < 2 + 16; edge_number++) begin
        test_mode_read(REG_FABRIC_TIME, address_end, edge_number, value);
        if (value[31:7] !== {16'd1, 9'd0}) begin
            fail($sformatf("test mode: FABRIC_TIME 0x%08h after a cycle_start edge at edge %0d, not cycle 1 slot 0",
                           value, edge_number));
        end
        sum = int'(value[6:0]) + edge_number;
        low = (sum < low) ? sum : low;
        high = (sum > high) ? sum : high;
    end
    $display("test mode: address taken at edge %0d; FABRIC_TIME tick plus cycle_start edge from %0d to %0d",
             address_end, low, high);
    if (high - low > 7) begin
        fail($sformatf("test mode: FABRIC_TIME ticks move by %0d against cycle_start edges moved one at a time",
                       high - low));
    end
endtask

task automatic run_test();
    string case_name;
    read_vectors("scrambler");
    scrambler_self_check();
    frames.delete();
    payload_pool.delete();
    if ($value$plusargs("case=%s", case_name)) begin
        run_case_alone(case_name);
        return;
    end
    // +test=case_NAME: the same as +case=NAME, as one of the sign-off bench's runs
    if (test_name.len() > 5 && test_name.substr(0, 4) == "case_") begin
        run_case_alone(test_name.substr(5, test_name.len() - 1));
        return;
    end
    read_vectors(test_name);
    case (test_name)
        "workload": test_workload();
        "reset_hard": test_reset_hard();
        "reset_soft": test_reset_soft();
        "reset_sweep": test_reset_sweep();
        "dr02": test_dr02();
        "dr03": test_dr03();
        "dr04": test_dr04();
        "dr05": test_dr05();
        "dr06": test_dr06();
        "dr07": test_dr07();
        "contexts": test_contexts();
        "reset_cases": test_reset_cases();
        default: fail($sformatf("unknown test %s", test_name));
    endcase
endtask

task automatic dump_frames();
    for (int id = 0; id < frames.size(); id++) begin
        if (frames[id].sent) begin
            $display("frame %0d group %0d flow %0d len %0d in %0.0f-%0.0f out %0.0f delivered %0d lost %0d cells %0d/%0d abort %0d stamp %08h/%0d seq %0d",
                     id, frames[id].group, frames[id].flow, frames[id].length, frames[id].t_in_first,
                     frames[id].t_in_last, frames[id].t_out, frames[id].delivered, frames[id].lost,
                     frames[id].cells_seen, frames[id].cells, frames[id].abort_seen, frames[id].stamp,
                     frames[id].stamp_valid, frames[id].seq_first);
        end
    end
endtask

task automatic debug_registers();
    logic [31:0] value;
    spi_read(REG_STATUS, value);
    $display("STATUS %08h", value);
    for (int k = 0; k < 14; k++) begin
        read_counter(k, value);
        $display("counter 0x%02h = %0d", 16 + k, value);
    end
endtask
