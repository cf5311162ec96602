// Link receive: nibble capture at the pads and the crossing into the core
module tfi_link_rx (
    input  logic       rx_clk,
    input  logic       rx_rst_n,
    input  logic [3:0] rx_data,

    input  logic       clk,
    input  logic       rst_n,
    output logic       rx_valid,
    output logic [3:0] rx_nibble,
    input  logic       rx_ready
);

    logic [3:0] capture;
    logic       capture_valid;
    logic       fifo_full;
    logic       fifo_empty;
    logic       fifo_write;

    // Levels not used here
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0] fifo_write_level;
    logic [3:0] fifo_read_level;
    /* verilator lint_on UNUSEDSIGNAL */

    // Pad registers
    // The receive clock reaches these flops with no gate or mux of their own, because
    // its insertion delay has to fit inside the 1.0 ns minimum input delay.
    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            capture       <= 4'd0;
            capture_valid <= 1'b0;
        end else begin
            capture       <= rx_data;
            capture_valid <= 1'b1;
        end
    end

    // A nibble that finds the FIFO full is lost; the deframer then sees the
    // framing pattern move and hunts again.
    assign fifo_write = capture_valid & ~fifo_full;

    // Nibble FIFO
    tfi_afifo #(
        .WIDTH      (4),
        .DEPTH_LOG2 (3)
    ) u_fifo (
        .wr_clk   (rx_clk),
        .wr_rst_n (rx_rst_n),
        .wr_en    (fifo_write),
        .wr_data  (capture),
        .wr_full  (fifo_full),
        .wr_level (fifo_write_level),
        .rd_clk   (clk),
        .rd_rst_n (rst_n),
        .rd_en    (rx_ready),
        .rd_data  (rx_nibble),
        .rd_empty (fifo_empty),
        .rd_level (fifo_read_level)
    );

    assign rx_valid = ~fifo_empty;

endmodule
