// Receive clock monitor.
// A flop toggles on every rising edge of the monitored clock and is synchronised into
// clk_core, where each observed change counts as one cycle of that clock. The clock is
// taken as lost after 16 core cycles with no change, and as present again only after 64
// further changes. The receive FIFO that clock_lost holds in reset is thus released on a
// clock that has run cleanly, and not on a runt edge.
module tfi_clkmon (
    input  logic clk,
    input  logic rst_n,

    input  logic monitor_clk,
    input  logic monitor_rst_n,

    output logic clock_lost,
    output logic clock_present
);

    // Specification limits
    localparam int QUIET_LIMIT = 16;
    localparam int RUN_LIMIT   = 64;
    localparam int QUIET_WIDTH = $clog2(QUIET_LIMIT);
    localparam int RUN_WIDTH   = $clog2(RUN_LIMIT);

    logic                   toggle;
    logic                   toggle_sync;
    logic                   toggle_previous;
    logic                   change;
    logic                   timeout;
    logic [QUIET_WIDTH-1:0] quiet_count;
    logic [RUN_WIDTH-1:0]   run_count;

    // Toggle in the monitored domain
    // monitor_rst_n must not include clock_lost, or the toggle could never restart.
    always_ff @(posedge monitor_clk or negedge monitor_rst_n) begin
        if (!monitor_rst_n) begin
            toggle <= 1'b0;
        end else begin
            toggle <= ~toggle;
        end
    end

    // Crossing into the core
    tfi_sync #(
        .WIDTH (1)
    ) u_toggle_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (toggle),
        .q     (toggle_sync)
    );

    assign change  = toggle_sync ^ toggle_previous;
    assign timeout = ~change & (quiet_count == QUIET_WIDTH'(QUIET_LIMIT - 1));

    // Lost after 16 quiet cycles, back after 64 changes
    // The monitor starts out lost, so a receive path comes out of reset only once
    // its clock is seen to run.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_previous <= 1'b0;
            quiet_count     <= '0;
            run_count       <= '0;
            clock_lost      <= 1'b1;
        end else begin
            toggle_previous <= toggle_sync;

            if (change) begin
                quiet_count <= '0;
            end else if (!timeout) begin
                quiet_count <= quiet_count + 1'b1;
            end

            if (timeout) begin
                run_count  <= '0;
                clock_lost <= 1'b1;
            end else if (clock_lost && change) begin
                run_count <= run_count + 1'b1;
                if (run_count == RUN_WIDTH'(RUN_LIMIT - 1)) begin
                    clock_lost <= 1'b0;
                end
            end
        end
    end

    assign clock_present = ~clock_lost;

endmodule
