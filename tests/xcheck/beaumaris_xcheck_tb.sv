// Four-state reset check: no output of the chip is unknown after rst_n

`timescale 1ns / 1ps

module beaumaris_xcheck_tb;

    // Clock periods (ns) of the interface specification, section Ports
    localparam realtime CORE_HIGH = 4.347;
    localparam realtime CORE_LOW = 4.348;
    localparam realtime FAST_PERIOD = 10.0;

    // The specification's minimum rst_n length
    localparam realtime RESET_NS = 100.0;

    // The flow-table clear and the receive clock monitors both finish inside the
    // host port's ready time after rst_n (300 core cycles), so every output has
    // left its reset path by then.
    localparam int SETTLE_CORE_CYCLES = 320;
    localparam int WINDOW_TX_CYCLES = 64;

    localparam int PORTS = 12;

    logic       clk_core = 1'b0;
    logic       clk_tx = 1'b0;
    logic [3:0] link_rx_clk = 4'd0;
    logic       host_rx_clk = 1'b0;
    logic       rst_n = 1'b1;

    wire        link0_tx_clk;
    wire  [3:0] link0_tx_data;
    wire        link1_tx_clk;
    wire  [3:0] link1_tx_data;
    wire        link2_tx_clk;
    wire  [3:0] link2_tx_data;
    wire        link3_tx_clk;
    wire  [3:0] link3_tx_data;
    wire        host_tx_clk;
    wire        host_tx_frame;
    wire  [7:0] host_tx_data;
    wire        spi_miso;

    bit         reported [PORTS];
    int         failures = 0;
    realtime    window_start;

    // Inputs idle as the interface specification gives them: no frames, no cycle
    // start, the SPI deselected with sclk low (it runs only during a frame), and
    // silent links whose receive clocks still run
    beaumaris dut (
        .link0_rx_clk  (link_rx_clk[0]),
        .link0_rx_data (4'd0),
        .link0_tx_clk  (link0_tx_clk),
        .link0_tx_data (link0_tx_data),
        .link1_rx_clk  (link_rx_clk[1]),
        .link1_rx_data (4'd0),
        .link1_tx_clk  (link1_tx_clk),
        .link1_tx_data (link1_tx_data),
        .link2_rx_clk  (link_rx_clk[2]),
        .link2_rx_data (4'd0),
        .link2_tx_clk  (link2_tx_clk),
        .link2_tx_data (link2_tx_data),
        .link3_rx_clk  (link_rx_clk[3]),
        .link3_rx_data (4'd0),
        .link3_tx_clk  (link3_tx_clk),
        .link3_tx_data (link3_tx_data),
        .host_rx_clk   (host_rx_clk),
        .host_rx_frame (1'b0),
        .host_rx_data  (8'd0),
        .host_tx_clk   (host_tx_clk),
        .host_tx_frame (host_tx_frame),
        .host_tx_data  (host_tx_data),
        .spi_sclk      (1'b0),
        .spi_cs_n      (1'b1),
        .spi_mosi      (1'b0),
        .spi_miso      (spi_miso),
        .clk_core      (clk_core),
        .clk_tx        (clk_tx),
        .rst_n         (rst_n),
        .cycle_start   (1'b0),
        .test_mode     (1'b0),
        .scan_en       (1'b0)
    );

    // Clocks, started at different phases so that no two share an edge
    initial begin
        #1.0;
        forever begin
            clk_core = 1'b1;
            #(CORE_HIGH);
            clk_core = 1'b0;
            #(CORE_LOW);
        end
    end

    initial begin
        #2.3;
        forever begin
            clk_tx = 1'b1;
            #(FAST_PERIOD / 2.0);
            clk_tx = 1'b0;
            #(FAST_PERIOD / 2.0);
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_link_clock
        initial begin
            #(3.1 + 1.7 * i);
            forever begin
                link_rx_clk[i] = 1'b1;
                #(FAST_PERIOD / 2.0);
                link_rx_clk[i] = 1'b0;
                #(FAST_PERIOD / 2.0);
            end
        end
    end

    initial begin
        #4.4;
        forever begin
            host_rx_clk = 1'b1;
            #(FAST_PERIOD / 2.0);
            host_rx_clk = 1'b0;
            #(FAST_PERIOD / 2.0);
        end
    end

    // One line per output, the first time it is seen unknown.
    // Narrow ports come zero-extended, which leaves the reduction unknown only on their own bits.
    task automatic check(input int index, input string name, input int width, input logic [7:0] value);
        string bits;
        if (^value === 1'bx && !reported[index]) begin
            bits = "";
            for (int b = width - 1; b >= 0; b--) begin
                bits = {bits, $sformatf("%b", value[b])};
            end
            $display("XCHECK UNKNOWN %s = %0d'b%s at %0.3f ns", name, width, bits, $realtime);
            reported[index] = 1'b1;
            failures++;
        end
    endtask

    // Every output of the chip is checked, data as well as strobes, clocks and miso
    task automatic check_outputs();
        check(0, "link0_tx_clk", 1, {7'd0, link0_tx_clk});
        check(1, "link0_tx_data", 4, {4'd0, link0_tx_data});
        check(2, "link1_tx_clk", 1, {7'd0, link1_tx_clk});
        check(3, "link1_tx_data", 4, {4'd0, link1_tx_data});
        check(4, "link2_tx_clk", 1, {7'd0, link2_tx_clk});
        check(5, "link2_tx_data", 4, {4'd0, link2_tx_data});
        check(6, "link3_tx_clk", 1, {7'd0, link3_tx_clk});
        check(7, "link3_tx_data", 4, {4'd0, link3_tx_data});
        check(8, "host_tx_clk", 1, {7'd0, host_tx_clk});
        check(9, "host_tx_frame", 1, {7'd0, host_tx_frame});
        check(10, "host_tx_data", 8, host_tx_data);
        check(11, "spi_miso", 1, {7'd0, spi_miso});
    endtask

    // Asserted at 1 ns, not from time 0, so that it makes an edge.
    // +no_reset leaves it high, for the self-test.
    initial begin
        if (!$test$plusargs("no_reset")) begin
            #1.0;
            rst_n = 1'b0;
            #(RESET_NS);
            rst_n = 1'b1;
        end else begin
            #(1.0 + RESET_NS);
        end

        repeat (SETTLE_CORE_CYCLES) @(posedge clk_core);

        // Sampled a quarter period after each clk_tx edge, where the outputs are settled
        window_start = $realtime;
        repeat (WINDOW_TX_CYCLES) begin
            @(posedge clk_tx);
            #(FAST_PERIOD / 4.0);
            check_outputs();
            #(FAST_PERIOD / 2.0);
            check_outputs();
        end

        if (failures == 0) begin
            $display("XCHECK PASS %0d outputs known from %0.3f to %0.3f ns", PORTS, window_start, $realtime);
            $finish;
        end else begin
            $display("XCHECK FAIL %0d of %0d outputs unknown", failures, PORTS);
            $fatal(1, "unknown outputs after reset");
        end
    end

endmodule
