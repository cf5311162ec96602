// Clocks, loopback wiring and port timing checks

realtime phase_core;
realtime phase_tx;
bit      host_clock_stop;
logic [3:0] link_clock_delayed;
logic [3:0] link_clock_stop;
logic [15:0] link_override_mask;
logic [15:0] link_override_value;
bit         ports_unchecked;
logic [3:0] link_clock_gate;
logic       host_clock_delayed;

// Core clock: the period is split into two integer-picosecond halves
initial begin
    realtime high;
    clk_core = 1'b0;
    #1;
    #(phase_core);
    forever begin
        high = $floor(core_period * 500.0) / 1000.0;
        clk_core = 1'b1;
        #(high);
        clk_core = 1'b0;
        #(core_period - high);
    end
end

initial begin
    clk_tx = 1'b0;
    #1;
    #(phase_tx);
    forever begin
        clk_tx = 1'b1;
        #(TX_PERIOD / 2.0);
        clk_tx = 1'b0;
        #(TX_PERIOD / 2.0);
    end
end

// Host receive clock, stopped low when asked. It runs in phase with the delayed copy of
// clk_tx below: every distinct clock phase costs simulation time, and any fixed phase is as
// good a test of an asynchronous port as another.
initial begin
    host_rx_clk = 1'b0;
    #1;
    #(phase_tx + LOOP_CLOCK_DELAY);
    forever begin
        if (host_clock_stop) begin
            host_rx_clk = 1'b0;
            #(TX_PERIOD);
        end else begin
            host_rx_clk = 1'b1;
            #(TX_PERIOD / 2.0);
            host_rx_clk = 1'b0;
            #(TX_PERIOD / 2.0);
        end
    end
end

// Loopback. The chip forwards clk_tx on every link, so one copy of clk_tx delayed by
// LOOP_CLOCK_DELAY serves as the four receive clocks; the monitor checks that each forwarded
// clock is in phase with it. Data is looped back without delay.
logic clk_tx_delayed;

initial begin
    clk_tx_delayed = 1'b0;
    #1;
    #(phase_tx + LOOP_CLOCK_DELAY);
    forever begin
        clk_tx_delayed = 1'b1;
        #(TX_PERIOD / 2.0);
        clk_tx_delayed = 1'b0;
        #(TX_PERIOD / 2.0);
    end
end

// Stop only while the clock is low, so that no runt pulse reaches the chip
realtime port_check_from;

always @(negedge clk_tx_delayed) begin
    link_clock_gate <= link_clock_stop;
    if (rst_n && $realtime > port_check_from && (link_tx_clk !== 4'hF || host_tx_clk !== 1'b1)) begin
        fail($sformatf("forwarded clocks %b (links) %b (host) not in phase with clk_tx", link_tx_clk, host_tx_clk));
    end
end

assign link_clock_delayed = {4{clk_tx_delayed}};
assign link_rx_clk = link_clock_delayed & ~link_clock_gate;
assign link_rx_data = (link_tx_data & ~link_override_mask) | (link_override_value & link_override_mask);
assign host_clock_delayed = clk_tx_delayed;

initial begin
    link_clock_stop = 4'b0000;
    link_clock_gate = 4'b0000;
    link_override_mask = 16'h0;
    link_override_value = 16'h0;
    host_clock_stop = 1'b0;
    port_check_from = 200.0;
end

// Start phases differ by seed
task automatic choose_phases();
    phase_core = random_range(0, 8000) / 1000.0;
    phase_tx = random_range(0, 9000) / 1000.0;
endtask

task automatic wait_until(input realtime when);
    if (when > $realtime) begin
        #(when - $realtime);
    end
endtask

// Cycle start: synchronous to clk_tx, driven 3 ns after the edge, two cycles long
task automatic pulse_cycle_start(output realtime edge_time);
    @(posedge clk_tx);
    #3.0;
    cycle_start = 1'b1;
    edge_time = $realtime;
    @(posedge clk_tx);
    @(posedge clk_tx);
    #3.0;
    cycle_start = 1'b0;
endtask
