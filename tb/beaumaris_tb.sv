// Self-checking top-level testbench of beaumaris, links looped back
`timescale 1ns/1ps

module beaumaris_tb;

    // Figures from the interface specification
    localparam int      N_FQ            = 32;
    localparam int      LEAD            = 4;
    localparam int      CELL_BYTES      = 56;
    localparam int      SLOT_TICKS      = 128;
    localparam int      SLOTS           = 512;
    localparam int      CALENDAR_CYCLES = 5;
    localparam realtime TX_PERIOD       = 10.0;
    localparam realtime SPI_HALF        = 50.0;
    localparam realtime RST_MIN         = 100.0;
    // rst_n held long enough for a whole 60-byte host frame inside it
    localparam realtime HOST_RESET_LONG = 2000.0;
    localparam realtime SOFT_READY      = 348.0;
    localparam int      HOST_READY_CORE = 300;

    // Loopback: the receive clock is the transmit clock delayed so that it samples the
    // middle of the 4.5 ns to 10 ns window in which the chip's transmit data is stable; the
    // data then changes 2.25 ns after the receive clock, inside the 1 ns to 4 ns input budget.
    // Host data is driven 2.25 ns after host_rx_clk for the same reason.
    localparam realtime LOOP_CLOCK_DELAY = 7.75;
    localparam realtime HOST_DRIVE_DELAY = TX_PERIOD - LOOP_CLOCK_DELAY;

    // Fabric time estimate from the link monitor: ticks from slot start to the sampled framing nibble
    localparam int      HEADER_LATENCY   = 2;
    localparam int      TIME_TOLERANCE   = 8;

    // Host port figures from the interface specification: the receive queue wait that can
    // delay a stamp inside a line-rate run of frames of fewer than SHORT_RUN_BYTES bytes, and
    // the start-to-start limit behind a one-cell frame of fewer than SHORT_FRAME_BYTES bytes
    localparam int      STAMP_QUEUE_TICKS = 45;
    localparam int      SHORT_RUN_BYTES   = 10;
    // At line rate a frame's first byte is sampled two host cycles after the last byte of
    // the frame before it, with the one idle cycle between
    localparam int      LINE_RATE_GAP     = 2;
    localparam int      SHORT_FRAME_BYTES = 30;
    localparam int      CELL_CYCLES       = 32;

    // Registers
    localparam logic [15:0] REG_ID          = 16'h0000;
    localparam logic [15:0] REG_CONTROL     = 16'h0001;
    localparam logic [15:0] REG_CALENDAR    = 16'h0002;
    localparam logic [15:0] REG_TIME_LOAD   = 16'h0003;
    localparam logic [15:0] REG_STATUS      = 16'h0004;
    localparam logic [15:0] REG_FABRIC_TIME = 16'h0005;
    localparam logic [15:0] REG_EGRESS      = 16'h0006;
    localparam logic [15:0] REG_COUNTERS    = 16'h0010;
    localparam logic [15:0] REG_SHADOW      = 16'h1000;
    localparam logic [15:0] REG_FLOW_CONFIG = 16'h2000;
    localparam logic [15:0] REG_FLOW_SEQ    = 16'h2100;
    localparam logic [31:0] ID_VALUE        = 32'hBEA0_0001;

    localparam logic [7:0] SOFT_CORE = 8'h01;
    localparam logic [7:0] SOFT_TX   = 8'h02;
    localparam logic [7:0] SOFT_SPI  = 8'h04;
    localparam logic [7:0] SOFT_HRX  = 8'h80;

    // Ports
    logic        clk_core;
    logic        clk_tx;
    logic        rst_n;
    logic        cycle_start;
    logic        test_mode;
    logic        scan_en;
    logic        host_rx_clk;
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
    logic [3:0]  link_rx_clk;
    logic [15:0] link_rx_data;

    beaumaris dut (
        .link0_rx_clk  (link_rx_clk[0]),
        .link0_rx_data (link_rx_data[3:0]),
        .link0_tx_clk  (link_tx_clk[0]),
        .link0_tx_data (link_tx_data[3:0]),
        .link1_rx_clk  (link_rx_clk[1]),
        .link1_rx_data (link_rx_data[7:4]),
        .link1_tx_clk  (link_tx_clk[1]),
        .link1_tx_data (link_tx_data[7:4]),
        .link2_rx_clk  (link_rx_clk[2]),
        .link2_rx_data (link_rx_data[11:8]),
        .link2_tx_clk  (link_tx_clk[2]),
        .link2_tx_data (link_tx_data[11:8]),
        .link3_rx_clk  (link_rx_clk[3]),
        .link3_rx_data (link_rx_data[15:12]),
        .link3_tx_clk  (link_tx_clk[3]),
        .link3_tx_data (link_tx_data[15:12]),
        .host_rx_clk   (host_rx_clk),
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
        .test_mode     (test_mode),
        .scan_en       (scan_en)
    );

    // Set by the isolation checker that make isolation-check binds into the register file
    bit isolation_bound;
    int isolation_segmenter_cycles;
    int isolation_resequencer_cycles;

    // Run control
    string   test_name;
    int      seed;
    realtime core_period;
    realtime watchdog_ns;
    bit      finishing;
    int      random_state;

    task automatic fail(input string reason);
        if (!finishing) begin
            finishing = 1'b1;
            if ($test$plusargs("trace_frames")) begin
                dump_frames();
            end
            $display("BENCH FAIL %s (at %0.0f ns)", reason, $realtime);
            $finish(0);
        end
    endtask

    function automatic int random_next();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >>> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state & 32'h7fff_ffff;
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + (random_next() % (high - low + 1));
    endfunction

    `include "beaumaris_tb_vectors.svh"
    `include "beaumaris_tb_clocks.svh"
    `include "beaumaris_tb_spi.svh"
    `include "beaumaris_tb_host.svh"
    `include "beaumaris_tb_link.svh"
    `include "beaumaris_tb_tests.svh"
    `include "beaumaris_tb_resets.svh"
    `include "beaumaris_tb_calendar_pause.svh"
    `include "beaumaris_tb_cases.svh"
    `include "beaumaris_tb_egress.svh"
    `include "beaumaris_tb_slot_timer.svh"
    `include "beaumaris_tb_ingress.svh"
    `include "beaumaris_tb_slot_order.svh"

    // Watchdog
    initial begin
        #1;
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    end

    initial begin
        // Resets that are asserted from time 0 make no edge in simulation, so rst_n and spi_cs_n
        // each fall (rise) once at 1 ns.
        test_mode = 1'b0;
        scan_en = 1'b0;
        rst_n = 1'b1;
        cycle_start = 1'b0;
        finishing = 1'b0;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        core_period = 8.695;
        if ($value$plusargs("period_ns=%f", core_period)) begin
            if (core_period < 8.0 || core_period > 9.0) begin
                core_period = 8.695;
            end
        end
        random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
        if (random_state == 0) begin
            random_state = 1;
        end
        watchdog_ns = 1_500_000.0;
        fork
            begin
                #1;
                rst_n = 1'b0;
            end
        join_none
        run_test();
    end

endmodule
