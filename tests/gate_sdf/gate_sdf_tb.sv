// Gate-level bench with SDF delays: core soft resets at swept phases of clk_tx, checked at the link pins

`timescale 1ns / 1ps

module gate_sdf_tb;

    // Figures from the interface specification
    localparam realtime CORE_PERIOD = 8.695;
    localparam realtime TX_PERIOD   = 10.0;
    localparam realtime SPI_HALF    = 50.0;
    localparam int      SLOT_TICKS  = 128;
    localparam int      SOFT_CORE_CYCLES = 32;
    localparam logic [31:0] ID_VALUE = 32'hBEA0_0001;
    localparam logic [15:0] REG_ID       = 16'h0000;
    localparam logic [15:0] REG_CONTROL  = 16'h0001;
    localparam logic [15:0] REG_CALENDAR = 16'h0002;
    localparam logic [15:0] REG_SHADOW   = 16'h1000;

    // The receive and host clocks are clk_tx delayed to the middle of its data window, as in
    // the project's bench, and host data changes 2.25 ns after host_rx_clk.
    localparam realtime LOOP_CLOCK_DELAY = 7.75;
    localparam realtime HOST_DRIVE_DELAY = 2.25;

    // Calendar: link 0 carries flow 0 except in slots whose number is 3 modulo 4, where the
    // tag of the next slot waits at the head of its queue; link 1 carries flow 1 in every
    // slot; links 2 and 3 are unassigned and send idle cells.
    localparam int LINK0_IDLE_PHASE = 3;

    // A trial: the core reset's assertion aimed at one point of a slot, then observed until
    // cells have come back on both links; the next trial's SPI write starts there. The write's
    // latency to the assertion varies by a few clk_tx cycles, so the bench records where the
    // assertion did land.
    localparam int RECOVERY_SLOTS = 10;
    // A bit disturbed in the last 58 scrambled bits of a cell (nibbles 113 to 127) shows
    // after descrambling in the next cell, 39 and 58 bits later.
    localparam int LAST_NIBBLES_FROM = 113;

    logic        clk_core;
    logic        clk_tx;
    logic        clk_tx_delayed;
    logic        rst_n;
    logic        cycle_start;
    logic        host_rx_frame;
    logic [7:0]  host_rx_data;
    logic        host_tx_clk;
    logic        host_tx_frame;
    logic [7:0]  host_tx_data;
    logic        spi_sclk;
    logic        spi_cs_n;
    logic        spi_mosi;
    logic        spi_miso;
    logic [3:0]  link_tx_clk;
    logic [15:0] link_tx_data;

    beaumaris dut (
        .link0_rx_clk  (clk_tx_delayed),
        .link0_rx_data (4'd0),
        .link0_tx_clk  (link_tx_clk[0]),
        .link0_tx_data (link_tx_data[3:0]),
        .link1_rx_clk  (clk_tx_delayed),
        .link1_rx_data (4'd0),
        .link1_tx_clk  (link_tx_clk[1]),
        .link1_tx_data (link_tx_data[7:4]),
        .link2_rx_clk  (clk_tx_delayed),
        .link2_rx_data (4'd0),
        .link2_tx_clk  (link_tx_clk[2]),
        .link2_tx_data (link_tx_data[11:8]),
        .link3_rx_clk  (clk_tx_delayed),
        .link3_rx_data (4'd0),
        .link3_tx_clk  (link_tx_clk[3]),
        .link3_tx_data (link_tx_data[15:12]),
        .host_rx_clk   (clk_tx_delayed),
        .host_rx_frame (host_rx_frame),
        .host_rx_data  (host_rx_data),
        .host_tx_clk   (host_tx_clk),
        .host_tx_frame (host_tx_frame),
        .host_tx_data  (host_tx_data),
        .spi_sclk      (spi_sclk),
        .spi_cs_n      (spi_cs_n),
        .spi_mosi      (spi_mosi),
        .spi_miso      (spi_miso),
        .clk_core      (clk_core),
        .clk_tx        (clk_tx),
        .rst_n         (rst_n),
        .cycle_start   (cycle_start),
        .test_mode     (1'b0),
        .scan_en       (1'b0)
    );

    // Netlist names of the probes, written by probes.py from the netlist under test
    `include "gate_sdf_probes.svh"

    // Run control
    int      trials;
    int      seed;
    int      failures;
    bit      armed;
    bit      tolerate;
    realtime tolerate_from;
    realtime tolerate_until;
    realtime tx_origin;
    longint  tx_edges;
    int      slot_edge;
    bit      slot_edge_known;
    realtime spi_last_rise;
    realtime latency_sum;
    int      latency_count;

    // Per-trial record
    realtime assert_time;
    bit      assert_seen;
    int      assert_position;
    bit      assert_sending;
    bit      assert_aligned;
    bit      assert_flush;
    bit      assert_empty;
    logic [3:0] assert_slot;

    task automatic fail(input string reason);
        failures = failures + 1;
        $display("GATE_SDF FAULT bench at %0.3f ns: %s", $realtime, reason);
    endtask

    // Clocks
    initial begin
        clk_core = 1'b0;
        #1.0;
        forever begin
            clk_core = 1'b1;
            #(4.347);
            clk_core = 1'b0;
            #(CORE_PERIOD - 4.347);
        end
    end

    initial begin
        clk_tx = 1'b0;
        tx_edges = 0;
        #1.0;
        tx_origin = $realtime;
        forever begin
            clk_tx = 1'b1;
            tx_edges = tx_edges + 1;
            #(TX_PERIOD / 2.0);
            clk_tx = 1'b0;
            #(TX_PERIOD / 2.0);
        end
    end

    initial begin
        clk_tx_delayed = 1'b0;
        #1.0;
        #(LOOP_CLOCK_DELAY);
        forever begin
            clk_tx_delayed = 1'b1;
            #(TX_PERIOD / 2.0);
            clk_tx_delayed = 1'b0;
            #(TX_PERIOD / 2.0);
        end
    end

    // Rising edge k of clk_tx (k = 1 at tx_origin)
    function automatic realtime tx_edge_time(input longint k);
        return tx_origin + TX_PERIOD * (k - 1);
    endfunction

    // Slot phase: the clk_tx edge that takes position to 1 is a slot start (the edge that
    // launches the framing nibble). Read 6 ns after each edge, past the clock tree's insertion
    // delay and the flops' clock to Q at the slow corner (about 3.5 ns together).
    always @(posedge clk_tx) begin
        #6.0;
        if (armed && `PROBE_POSITION0 === 7'd1) begin
            slot_edge = int'(tx_edges % SLOT_TICKS);
            slot_edge_known = 1'b1;
        end
    end

    // Annotation check: the clk_tx tree's delay to link 0's output register and that register's
    // clock to output, once, to compare with the timer's report on the same parasitics
    initial begin
        realtime edge_time;
        realtime clock_time;
        #(1000.0);
        @(posedge clk_tx);
        edge_time = $realtime;
        @(posedge `PROBE_TX_FLOP0.CLK);
        clock_time = $realtime;
        $display("GATE_SDF delay check: clk_tx pin to link 0 tx_data[0] register clock %0.3f ns", clock_time - edge_time);
    end

    // SPI master, mode 0 at 10 MHz, one 64-bit frame
    task automatic spi_frame(input logic [63:0] bits, output logic [31:0] read_data);
        logic [31:0] data;
        data = 32'd0;
        spi_mosi = bits[63];
        spi_cs_n = 1'b0;
        #(SPI_HALF - 1.0);
        for (int b = 0; b < 64; b++) begin
            if (b >= 32) begin
                data[63 - b] = spi_miso;
            end
            #1.0;
            spi_sclk = 1'b1;
            spi_last_rise = $realtime;
            #(SPI_HALF);
            spi_sclk = 1'b0;
            if (b < 63) begin
                spi_mosi = bits[62 - b];
            end
            #(SPI_HALF - 1.0);
        end
        #1.0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(2.0 * SPI_HALF);
        read_data = data;
    endtask

    task automatic spi_write(input logic [15:0] address, input logic [31:0] value);
        logic [31:0] unused;
        spi_frame({8'h00, address, 8'h00, value}, unused);
    endtask

    task automatic spi_read(input logic [15:0] address, output logic [31:0] value);
        spi_frame({8'h80, address, 8'h00, 32'h0}, value);
    endtask

    // A write whose 64th rising sclk edge comes at the given time
    task automatic spi_write_ending_at(input logic [15:0] address, input logic [31:0] value, input realtime when);
        realtime start;
        start = when - (SPI_HALF + 63.0 * 2.0 * SPI_HALF);
        if (start < $realtime) begin
            fail("a write cannot end at the time asked");
            return;
        end
        #(start - $realtime);
        spi_write(address, value);
    endtask

    // Host sender: one-cell frames of 56 payload bytes, flows 0 and 1 in turn, one idle cycle
    // between frames. The payload carries a serial number that the link monitors check.
    bit          host_on;
    logic [31:0] host_serial;

    function automatic logic [7:0] payload_byte(input logic [31:0] serial, input int k);
        if (k < 4) begin
            return serial[31 - 8 * k -: 8];
        end
        return 8'((serial * 13) + (k * 29));
    endfunction

    initial begin
        host_rx_frame = 1'b0;
        host_rx_data = 8'd0;
        host_serial = 32'd0;
        forever begin
            @(posedge clk_tx_delayed);
            if (host_on) begin
                #(HOST_DRIVE_DELAY);
                host_rx_frame = 1'b1;
                host_rx_data = {7'd0, host_serial[0]};
                for (int k = 0; k < 56; k++) begin
                    @(posedge clk_tx_delayed);
                    #(HOST_DRIVE_DELAY);
                    host_rx_data = payload_byte(host_serial, k);
                end
                @(posedge clk_tx_delayed);
                #(HOST_DRIVE_DELAY);
                host_rx_frame = 1'b0;
                host_rx_data = 8'd0;
                host_serial = host_serial + 32'd1;
            end
        end
    end

    // Link monitors
    logic [3:0] now_slot [4];
    assign now_slot[0] = `PROBE_NOW_SLOT0;
    assign now_slot[1] = `PROBE_NOW_SLOT1;
    assign now_slot[2] = `PROBE_NOW_SLOT2;
    assign now_slot[3] = `PROBE_NOW_SLOT3;

    gate_sdf_link_monitor #(.LINK(0)) u_monitor0 (
        .tx_clk     (link_tx_clk[0]),
        .tx_data    (link_tx_data[3:0]),
        .armed      (armed),
        .tolerate   (tolerate),
        .owner_flow (0),
        .idle_phase (LINK0_IDLE_PHASE),
        .now_slot   (now_slot[0])
    );

    gate_sdf_link_monitor #(.LINK(1)) u_monitor1 (
        .tx_clk     (link_tx_clk[1]),
        .tx_data    (link_tx_data[7:4]),
        .armed      (armed),
        .tolerate   (tolerate),
        .owner_flow (1),
        .idle_phase (-1),
        .now_slot   (now_slot[1])
    );

    gate_sdf_link_monitor #(.LINK(2)) u_monitor2 (
        .tx_clk     (link_tx_clk[2]),
        .tx_data    (link_tx_data[11:8]),
        .armed      (armed),
        .tolerate   (tolerate),
        .owner_flow (-1),
        .idle_phase (-1),
        .now_slot   (now_slot[2])
    );

    gate_sdf_link_monitor #(.LINK(3)) u_monitor3 (
        .tx_clk     (link_tx_clk[3]),
        .tx_data    (link_tx_data[15:12]),
        .armed      (armed),
        .tolerate   (tolerate),
        .owner_flow (-1),
        .idle_phase (-1),
        .now_slot   (now_slot[3])
    );

    always @(posedge clk_tx) begin
        tolerate = $realtime >= tolerate_from && $realtime < tolerate_until;
    end

    // Transmit flush windows, for the record
    always @(`PROBE_FLUSH_CLEAR) begin
        if (armed) begin
            $display("GATE_SDF flush %0s at %0.3f ns, clk_tx edge %0d of the slot", `PROBE_FLUSH_CLEAR ? "ends" : "begins",
                     $realtime, int'((tx_edges - slot_edge) % SLOT_TICKS));
        end
    end

    // Core reset assertion: the group flop's output, and the transmitter's state at that time
    always @(posedge `PROBE_HOLD_CORE_TX) begin
        if (armed) begin
            assert_time = $realtime;
            assert_seen = 1'b1;
            assert_position = int'(`PROBE_POSITION0);
            assert_sending = `PROBE_SENDING0;
            assert_aligned = `PROBE_ALIGNED0;
            assert_flush = ~`PROBE_FLUSH_CLEAR;
            assert_empty = `PROBE_EMPTY0;
            assert_slot = now_slot[0];
        end
    end

    // Self-test of the monitors: after the first assertion, link 0's output register is made
    // to send the framing pattern in place of the header that follows the cut cell, so that the
    // cut cell is committed. The run must then fail.
    bit selftest;

    initial begin
        selftest = $test$plusargs("selftest");
        if (selftest) begin
            @(posedge `PROBE_HOLD_CORE_TX);
            @(posedge clk_tx);
            while (int'(tx_edges % SLOT_TICKS) != slot_edge) begin
                @(posedge clk_tx);
            end
            #(2.0);
            force `PROBE_TX_DATA0 = 4'b1011;
            #(TX_PERIOD);
            release `PROBE_TX_DATA0;
            $display("GATE_SDF self-test: link 0 sent the framing pattern at %0.3f ns in place of its header",
                     $realtime - TX_PERIOD);
        end
    end

    // Unknown values in the link transmitters' registers and queues, reported once each
    bit tolerate_x;
    int x_count;

    task automatic report_x(input string register);
        x_count = x_count + 1;
        if (x_count <= 20) begin
            fail($sformatf("register %s is unknown", register));
        end
    endtask

    `include "gate_sdf_xwatch.svh"

    // Setup and recovery windows of the same registers. Icarus does not simulate timing
    // checks, so a register whose input changes inside its window takes the old or the new
    // value by the delays alone, where silicon could take either or go metastable. Each
    // such event is reported with its distance from the last core reset assertion. The first
    // stages of the queues' synchronisers are counted apart: their inputs are asynchronous
    // by design.
    int windows_found;
    int windows_synchroniser;
    // With no SDF every input changes at its clock edge, so the windows mean nothing
    bit windows_on;
    bit x_on_window = $test$plusargs("x_on_window");

    // True for a violation outside a synchroniser's first stage. The scan multiplexer passes D
    // while SCE is low and SCD while it is high, so only the input passed is checked (SCD
    // carries the scan chain, from any clock domain). A register held in reset takes no
    // input, so its data inputs are not checked then.
    function automatic bit window_check(input string register, input logic sce, input logic reset_n,
                                        input realtime d_time, input realtime scd_time,
                                        input realtime sce_time, input realtime reset_time, input realtime d_limit,
                                        input realtime scd_limit, input realtime sce_limit, input realtime reset_limit);
        realtime ages [4];
        realtime limits [4];
        string   pins [4];
        bit      found;
        ages[0] = $realtime - d_time;
        ages[1] = $realtime - scd_time;
        ages[2] = $realtime - sce_time;
        ages[3] = $realtime - reset_time;
        limits[0] = d_limit;
        limits[1] = scd_limit;
        limits[2] = sce_limit;
        limits[3] = reset_limit;
        pins[0] = "D";
        pins[1] = "SCD";
        pins[2] = "SCE";
        pins[3] = "RESET_B";
        found = 1'b0;
        if (!armed || tolerate_x || !windows_on) begin
            return 1'b0;
        end
        for (int p = 0; p < 4; p++) begin
            if (ages[p] < limits[p] && !(p == 0 && sce === 1'b1) && !(p == 1 && sce !== 1'b1)
                    && !(p < 3 && reset_n !== 1'b1)) begin
                if (is_synchroniser(register)) begin
                    windows_synchroniser = windows_synchroniser + 1;
                end else begin
                    found = 1'b1;
                    windows_found = windows_found + 1;
                    if (windows_found <= 200) begin
                        $display("GATE_SDF WINDOW %0s.%0s at %0.3f ns: changed %0.3f ns before the clock edge, limit %0.3f ns; %0.3f ns after the last core reset assertion",
                                 register, pins[p], $realtime, ages[p], limits[p], $realtime - assert_time);
                    end
                end
            end
        end
        return found;
    endfunction

    function automatic bit is_synchroniser(input string register);
        for (int k = 0; k + 11 <= register.len(); k++) begin
            if (register.substr(k, k + 10) == "_sync__meta") begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    `include "gate_sdf_windows.svh"

    // Calendar, loaded into both copies through the RAM models' arrays: 512 SPI writes per
    // copy would take 6.7 ms of simulated time. One entry is read back over SPI.
    function automatic logic [31:0] calendar_entry(input int slot);
        logic [7:0] link0;
        link0 = (slot % 4 == LINK0_IDLE_PHASE) ? 8'h00 : 8'h80;
        return {8'h00, 8'h00, 8'h81, link0};
    endfunction

    initial begin
        #2.0;
        for (int s = 0; s < 512; s++) begin
            `PROBE_CAL_RAM0[s] = calendar_entry(s);
            `PROBE_CAL_RAM1[s] = calendar_entry(s);
        end
    end

    // cycle_start pulse that restarts the timer at the tick where it would wrap anyway, so
    // that the framing keeps its place and only the slot number jumps. The timer reads tick 0
    // in the second cycle after the first edge that samples the pulse (interface
    // specification, section Fabric time and cycle start).
    task automatic timer_jump();
        @(posedge clk_tx);
        while (`PROBE_TICK !== 7'd125) begin
            @(posedge clk_tx);
        end
        #3.0;
        cycle_start = 1'b1;
        $display("GATE_SDF cycle_start raised at %0.3f ns, clk_tx edge %0d of the slot", $realtime,
                 int'((tx_edges - slot_edge) % SLOT_TICKS));
        @(posedge clk_tx);
        @(posedge clk_tx);
        #3.0;
        cycle_start = 1'b0;
    endtask

    // One trial: the assertion aimed at a clk_tx edge of a later slot plus a fraction of a cycle
    int phase_bins [10];
    int situation_count [5];

    function automatic int random_below(input int limit);
        int value;
        value = $random(seed);
        if (value < 0) begin
            value = -(value + 1);
        end
        return value % limit;
    endfunction

    // Slot number modulo 4 of the slot that starts at edge, from the slot now running
    function automatic int slot_phase(input longint edge_index, input longint last_start);
        return (int'(now_slot[0]) + int'((edge_index - last_start) / SLOT_TICKS)) % 4;
    endfunction

    task automatic trial(input int number, input int kind);
        realtime latency;
        realtime target;
        realtime fraction;
        longint  base_edge;
        longint  last_start;
        longint  target_edge;
        int      position;
        int      situation;
        realtime phase;
        int      valid0;
        int      valid1;
        realtime release_time;
        bit      jump;

        latency = (latency_count > 0) ? latency_sum / latency_count : 6.0 * CORE_PERIOD;
        jump = 1'b0;
        case (kind)
            0: position = 8 + random_below(100);
            1: position = LAST_NIBBLES_FROM + random_below(SLOT_TICKS + 2 - LAST_NIBBLES_FROM);
            2: position = 4 + random_below(120);
            3: position = 2 + random_below(120);
            default: position = random_below(SLOT_TICKS);
        endcase
        fraction = random_below(1000) / 100.0;

        // A slot start far enough ahead for the SPI frame; for kind 2 one whose slot is idle
        // on link 0, for kinds 0 and 1 one that carries a cell, and for kind 3 the slot
        // after a timer jump, which a flush takes
        last_start = tx_edges - ((tx_edges - slot_edge) % SLOT_TICKS);
        base_edge = last_start + 6 * SLOT_TICKS;
        while ((kind == 2) != (slot_phase(base_edge, last_start) == LINK0_IDLE_PHASE) && kind < 3) begin
            base_edge = base_edge + SLOT_TICKS;
        end
        target_edge = base_edge + position;
        target = tx_edge_time(target_edge) + fraction;

        tolerate_from = target - 2.0 * SLOT_TICKS * TX_PERIOD;
        tolerate_until = target + (RECOVERY_SLOTS + 2) * SLOT_TICKS * TX_PERIOD;
        assert_seen = 1'b0;
        valid0 = u_monitor0.cells_valid;
        valid1 = u_monitor1.cells_valid;

        fork
            begin
                if (kind == 3) begin
                    // The pulse at tick 125 of the slot before base_edge: the flush then
                    // runs from base_edge for one slot (bench run on release 1.7)
                    #(tx_edge_time(base_edge - 20) - $realtime);
                    tolerate_from = $realtime;
                    timer_jump();
                    jump = 1'b1;
                end
            end
            begin
                spi_write_ending_at(REG_CONTROL, 32'h1, target - latency);
            end
        join
        tolerate_until = target + (RECOVERY_SLOTS + 2) * SLOT_TICKS * TX_PERIOD;

        #(2.0 * CORE_PERIOD);
        if (!assert_seen) begin
            fail($sformatf("trial %0d: the core reset did not assert", number));
            return;
        end
        latency_sum = latency_sum + (assert_time - spi_last_rise);
        latency_count = latency_count + 1;
        release_time = assert_time + SOFT_CORE_CYCLES * CORE_PERIOD;

        phase = assert_time - tx_edge_time(tx_edges);
        while (phase < 0.0) begin
            phase = phase + TX_PERIOD;
        end
        while (phase >= TX_PERIOD) begin
            phase = phase - TX_PERIOD;
        end
        if (assert_flush) begin
            situation = 3;
        end else if (assert_sending && assert_position >= LAST_NIBBLES_FROM) begin
            situation = 1;
        end else if (assert_sending) begin
            situation = 0;
        end else if (!assert_empty && int'(assert_slot[1:0]) == LINK0_IDLE_PHASE) begin
            situation = 2;
        end else begin
            situation = 4;
        end
        situation_count[situation] = situation_count[situation] + 1;
        phase_bins[int'(phase)] = phase_bins[int'(phase)] + 1;

        // Cells must come back on both links after the release
        #(release_time + RECOVERY_SLOTS * SLOT_TICKS * TX_PERIOD - $realtime);
        $display("GATE_SDF TRIAL %0d kind %0d situation %0d: assert %0.3f ns, clk_tx phase %0.3f ns, position %0d, sending %b, flush %b, empty %b, slot mod 4 %0d, latency %0.1f ns, jump %b, link0 valid +%0d cut %0d, link1 valid +%0d",
                 number, kind, situation, assert_time, phase, assert_position, assert_sending, assert_flush,
                 assert_empty, assert_slot[1:0], assert_time - spi_last_rise, jump, u_monitor0.cells_valid - valid0,
                 u_monitor0.cells_cut, u_monitor1.cells_valid - valid1);
        $fflush;
        if (u_monitor0.last_valid_time < release_time || u_monitor1.last_valid_time < release_time) begin
            fail($sformatf("trial %0d: no whole cell on link 0 or 1 within %0d slots of the release",
                           number, RECOVERY_SLOTS));
        end
    endtask

    int    total_faults;
    int    only_kind;
    string sdf_file;

    initial begin
        logic [31:0] value;
        if (!$value$plusargs("trials=%d", trials)) begin
            trials = 10;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        failures = 0;
        armed = 1'b0;
        tolerate = 1'b1;
        tolerate_from = 0.0;
        tolerate_until = 1.0e12;
        slot_edge_known = 1'b0;
        latency_sum = 0.0;
        latency_count = 0;
        host_on = 1'b0;
        x_count = 0;
        windows_on = 1'b0;
        windows_found = 0;
        windows_synchroniser = 0;
        assert_time = 0.0;
        tolerate_x = 1'b1;
        cycle_start = 1'b0;
        spi_sclk = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        for (int k = 0; k < 5; k++) begin
            situation_count[k] = 0;
        end
        for (int k = 0; k < 10; k++) begin
            phase_bins[k] = 0;
        end

        // Without an SDF every cell has the zero delays of its specify block
        if ($value$plusargs("sdf_file=%s", sdf_file)) begin
            $display("GATE_SDF annotating %0s", sdf_file);
            $fflush;
            $sdf_annotate(sdf_file, dut);
            windows_on = 1'b1;
            $display("GATE_SDF annotated");
        end else begin
            $display("GATE_SDF no SDF: zero delays");
        end
        $fflush;

        // Power-up: rst_n for 300 ns, then the first access 100 ns after its release
        rst_n = 1'b1;
        #1.0;
        rst_n = 1'b0;
        #(300.0);
        rst_n = 1'b1;
        armed = 1'b1;
        #(100.0);
        tolerate_x = 1'b0;
        spi_read(REG_ID, value);
        if (value !== ID_VALUE) begin
            fail($sformatf("ID reads 0x%08h", value));
        end
        spi_write(REG_CALENDAR, 32'h1);
        host_on = 1'b1;

        // Traffic on both links before the first trial
        tolerate_until = $realtime + 30000.0;
        while (u_monitor0.cells_valid < 4 || u_monitor1.cells_valid < 4 || !slot_edge_known) begin
            #(1000.0);
            if ($realtime > 80000.0) begin
                fail("no traffic on links 0 and 1 within 80 us of power-up");
                $display("GATE_SDF FAIL");
                $finish;
            end
        end
        tolerate_until = 0.0;
        // Without delays the wrapper's output register and the RAM model's output change at
        // the same edge, and the entry reads 0 (bench run on release 1.7), so the read-back
        // is checked only with the SDF.
        spi_read(REG_SHADOW + 16'd7, value);
        $display("GATE_SDF calendar entry 7 reads 0x%08h over SPI, loaded 0x%08h", value, calendar_entry(7));
        if (windows_on && value !== calendar_entry(7)) begin
            fail("calendar entry 7 read back over SPI differs from the loaded value");
        end
        $display("GATE_SDF traffic at %0.1f ns: link0 %0d valid, link1 %0d valid", $realtime,
                 u_monitor0.cells_valid, u_monitor1.cells_valid);

        // +kind=N repeats one kind of trial
        if (!$value$plusargs("kind=%d", only_kind)) begin
            only_kind = -1;
        end
        // An unknown value that reaches a transmitter's scrambler stays there until a transmit
        // reset, so with +x_on_window the run ends at the first unknown link nibble.
        for (int t = 0; t < trials; t++) begin
            trial(t, only_kind >= 0 ? only_kind : t % 5);
            if (x_on_window && (u_monitor0.unknown_seen || u_monitor1.unknown_seen
                                || u_monitor2.unknown_seen || u_monitor3.unknown_seen)) begin
                $display("GATE_SDF unknown link data after trial %0d: the run ends here", t);
                trials = t + 1;
                break;
            end
        end

        total_faults = failures + u_monitor0.faults + u_monitor1.faults + u_monitor2.faults + u_monitor3.faults;
        $display("GATE_SDF situations: on-time cell %0d, last nibbles %0d, later tag at head %0d, flush %0d, other %0d",
                 situation_count[0], situation_count[1], situation_count[2], situation_count[3], situation_count[4]);
        $display("GATE_SDF clk_tx phase bins (1 ns): %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                 phase_bins[0], phase_bins[1], phase_bins[2], phase_bins[3], phase_bins[4],
                 phase_bins[5], phase_bins[6], phase_bins[7], phase_bins[8], phase_bins[9]);
        $display("GATE_SDF cells: link0 %0d valid %0d idle %0d cut, link1 %0d valid %0d idle %0d cut, links 2 and 3 %0d idle; %0d before the descramblers had settled",
                 u_monitor0.cells_valid, u_monitor0.cells_idle, u_monitor0.cells_cut,
                 u_monitor1.cells_valid, u_monitor1.cells_idle, u_monitor1.cells_cut,
                 u_monitor2.cells_idle + u_monitor3.cells_idle,
                 u_monitor0.cells_unverified + u_monitor1.cells_unverified + u_monitor2.cells_unverified
                 + u_monitor3.cells_unverified);
        $display("GATE_SDF timing windows: %0d in transmitter registers, %0d in synchroniser first stages",
                 windows_found, windows_synchroniser);
        if (total_faults == 0 && windows_found == 0) begin
            $display("GATE_SDF PASS %0d trials, no fault at the link pins and no timing window violated", trials);
        end else begin
            $display("GATE_SDF FAIL %0d trials: %0d faults at the link pins or in the bench, %0d timing windows violated in transmitter registers",
                     trials, total_faults, windows_found);
        end
        $finish;
    end

endmodule
