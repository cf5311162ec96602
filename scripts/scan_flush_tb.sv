// Scan flush: in shift mode at 25 MHz, a pseudo-random pattern goes into every chain
// at host_rx_data[k] and must come out of host_tx_data[k] intact, delayed by exactly
// the chain's length. The chain list (scan_chains.svh) and the probes on each chain's
// first and last flop (scan_probes.svh) are written from the flow's chain description.

`timescale 1ns / 1ps

module scan_flush_tb;

    `include "scan_chains.svh"

    // Shift clock: the specification's scan shift at 25 MHz
    localparam int PERIOD_NS = 40;
    localparam int CYCLES = 2 * LONGEST + 64;

    logic       clk_core = 1'b0;
    logic       rst_n = 1'b0;
    logic [7:0] scan_in = 8'd0;
    wire  [7:0] scan_out;
    wire  [3:0] link_tx_data [4];
    wire  [3:0] link_tx_clk;
    wire        host_tx_clk;
    wire        host_tx_frame;
    wire        spi_miso;

    beaumaris dut (
        .link0_rx_clk  (1'b0),
        .link0_rx_data (4'd0),
        .link0_tx_clk  (link_tx_clk[0]),
        .link0_tx_data (link_tx_data[0]),
        .link1_rx_clk  (1'b0),
        .link1_rx_data (4'd0),
        .link1_tx_clk  (link_tx_clk[1]),
        .link1_tx_data (link_tx_data[1]),
        .link2_rx_clk  (1'b0),
        .link2_rx_data (4'd0),
        .link2_tx_clk  (link_tx_clk[2]),
        .link2_tx_data (link_tx_data[2]),
        .link3_rx_clk  (1'b0),
        .link3_rx_data (4'd0),
        .link3_tx_clk  (link_tx_clk[3]),
        .link3_tx_data (link_tx_data[3]),
        .host_rx_clk   (1'b0),
        .host_rx_frame (1'b0),
        .host_rx_data  (scan_in),
        .host_tx_clk   (host_tx_clk),
        .host_tx_frame (host_tx_frame),
        .host_tx_data  (scan_out),
        .spi_sclk      (1'b0),
        .spi_cs_n      (1'b1),
        .spi_mosi      (1'b0),
        .spi_miso      (spi_miso),
        .clk_core      (clk_core),
        .clk_tx        (1'b0),
        .rst_n         (rst_n),
        .cycle_start   (1'b0),
        .test_mode     (1'b1),
        .scan_en       (1'b1)
    );

    // Q of each chain's first and last flop
    logic [CHAINS-1:0] first_q;
    logic [CHAINS-1:0] last_q;
    logic [CHAINS-1:0] first_falling;
    `include "scan_probes.svh"

    bit sent [CHAINS][CYCLES];
    bit seen [CHAINS][CYCLES];
    int first_errors [CHAINS];
    int last_errors [CHAINS];

    always #(PERIOD_NS / 2) clk_core = ~clk_core;

    // One 16-bit Fibonacci LFSR per chain (x^16 + x^14 + x^13 + x^11 + 1), seeded apart
    logic [15:0] lfsr [CHAINS];

    // Reset low for two cycles, then shift; inputs change a quarter period after the
    // rising edge, as the shift constraints' tester does, and outputs are read just
    // before the rising edge
    initial begin
        for (int k = 0; k < CHAINS; k++) begin
            lfsr[k] = 16'hACE1 ^ (16'(k) * 16'h1F35);
            first_errors[k] = 0;
            last_errors[k] = 0;
        end
        repeat (2) @(posedge clk_core);
        for (int t = 0; t < CYCLES; t++) begin
            @(posedge clk_core);
            #(PERIOD_NS / 4);
            rst_n = 1'b1;
            for (int k = 0; k < CHAINS; k++) begin
                lfsr[k] = {lfsr[k][14:0], lfsr[k][15] ^ lfsr[k][13] ^ lfsr[k][12] ^ lfsr[k][10]};
                scan_in[k] = lfsr[k][0];
                sent[k][t] = lfsr[k][0];
            end
            #(PERIOD_NS * 3 / 4 - 1);
            for (int k = 0; k < CHAINS; k++) begin
                seen[k][t] = scan_out[k];
                // A rising-edge head holds the last cycle's bit, a falling-edge head this cycle's
                if (t >= 1 && first_q[k] != (first_falling[k] ? sent[k][t] : sent[k][t - 1])) begin
                    first_errors[k]++;
                end
                if (last_q[k] != scan_out[k]) begin
                    last_errors[k]++;
                end
            end
        end
        judge();
    end

    // Chain length: the delay at which the output repeats the input exactly
    function automatic int measured_length(int k);
        for (int delay = 1; delay <= CYCLES - 64; delay++) begin
            bit same = 1'b1;
            for (int t = delay; t < CYCLES; t++) begin
                if (seen[k][t] != sent[k][t - delay]) begin
                    same = 1'b0;
                    break;
                end
            end
            if (same) begin
                return delay;
            end
        end
        return 0;
    endfunction

    task automatic judge();
        int failures = 0;
        for (int k = 0; k < CHAINS; k++) begin
            int length = measured_length(k);
            int mismatches = 0;
            for (int t = CHAIN_LENGTH[k]; t < CYCLES; t++) begin
                if (seen[k][t] != sent[k][t - CHAIN_LENGTH[k]]) begin
                    mismatches++;
                end
            end
            if (length != CHAIN_LENGTH[k]) begin
                failures++;
            end
            $display("MEASURE scan_chain_length %0d %0d expected %0d %s", k, length, CHAIN_LENGTH[k],
                     length == CHAIN_LENGTH[k] ? "PASS" : "FAIL");
            if (mismatches != 0) begin
                failures++;
            end
            $display("MEASURE scan_chain_pattern %0d mismatches %0d of %0d bits %s", k, mismatches,
                     CYCLES - CHAIN_LENGTH[k], mismatches == 0 ? "PASS" : "FAIL");
            if (first_errors[k] != 0 || last_errors[k] != 0) begin
                failures++;
            end
            $display("MEASURE scan_chain_ends %0d first_flop_errors %0d last_flop_errors %0d %s", k, first_errors[k],
                     last_errors[k], first_errors[k] == 0 && last_errors[k] == 0 ? "PASS" : "FAIL");
        end
        $display("MEASURE scan_flush chains %0d cycles %0d period_ns %0d %s", CHAINS, CYCLES, PERIOD_NS,
                 failures == 0 ? "PASS" : "FAIL");
        if (failures != 0) begin
            $fatal(1, "scan flush failed");
        end
        $finish;
    endtask

endmodule
