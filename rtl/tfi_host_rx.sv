// Host receive port: bytes and the frame strobe are captured at pad registers
// on host_rx_clk and written into a byte FIFO read on clk_core. Each entry has
// a kind: first byte (flow ID), payload byte, frame end, or cut end of a frame
// that found the FIFO full. A frame is taken only when its first byte follows a
// low strobe sampled out of reset, so a frame running at reset release is dropped.
module tfi_host_rx (
    input  logic       host_rx_clk,
    input  logic       wr_rst_n,
    input  logic [7:0] host_rx_data,
    input  logic       host_rx_frame,

    input  logic       clk,
    input  logic       rd_rst_n,
    input  logic       isolate,
    input  logic       rx_ready,
    output logic       rx_valid,
    output logic [1:0] rx_kind,
    output logic [7:0] rx_byte,
    output logic       rx_flush
);

    localparam logic [1:0] KIND_FIRST   = 2'd0;
    localparam logic [1:0] KIND_PAYLOAD = 2'd1;
    localparam logic [1:0] KIND_END     = 2'd2;
    localparam logic [1:0] KIND_CUT     = 2'd3;

    // 32 entries hold a run of six frames of fewer than 10 bytes while the
    // segmenter's cell writes wait behind the transmit fetch's reads at their full
    // rate; the worst case is derived in the interface specification, section Host port
    localparam int DEPTH_LOG2 = 5;
    localparam int WIDTH      = 10;

    logic [7:0]       data_pad;
    logic             frame_pad;
    logic             frame_last;
    logic             active;
    logic             end_pending;
    logic [1:0]       end_kind;
    logic             frame_start;
    logic             frame_byte;
    logic             frame_fall;
    logic             wr_en;
    logic [WIDTH-1:0] wr_data;
    logic             wr_full;
    logic             rd_empty;
    logic [WIDTH-1:0] rd_data;
    logic             rd_en;
    logic             read_reset;

    // keep: each isolation gate drives a net of its own
    (* keep *) logic       rx_valid_isolated;
    (* keep *) logic [1:0] rx_kind_isolated;
    (* keep *) logic [7:0] rx_byte_isolated;
    (* keep *) logic       rx_flush_isolated;

    // Pad registers
    // The strobe registers reset to 1 so that a frame running when reset ends
    // looks like the tail of an earlier frame and is ignored until its strobe falls.
    always_ff @(posedge host_rx_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            data_pad   <= 8'd0;
            frame_pad  <= 1'b1;
            frame_last <= 1'b1;
        end else begin
            data_pad   <= host_rx_data;
            frame_pad  <= host_rx_frame;
            frame_last <= frame_pad;
        end
    end

    assign frame_start = frame_pad & ~frame_last;
    assign frame_byte  = frame_pad & active;
    assign frame_fall  = ~frame_pad & active;

    // Frame acceptance
    // A frame starts only into an empty end slot and a FIFO with room; a byte
    // that finds the FIFO full ends the frame with a cut entry, written as soon
    // as there is room, and the rest of the frame is ignored.
    always_ff @(posedge host_rx_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            active      <= 1'b0;
            end_pending <= 1'b0;
            end_kind    <= KIND_END;
        end else begin
            if (frame_start) begin
                active <= ~wr_full & ~end_pending;
            end else if (frame_byte) begin
                active <= ~wr_full;
            end else if (frame_fall) begin
                active <= 1'b0;
            end

            if ((frame_byte | frame_fall) & wr_full) begin
                end_pending <= 1'b1;
                end_kind    <= frame_byte ? KIND_CUT : KIND_END;
            end else if (end_pending & ~wr_full) begin
                end_pending <= 1'b0;
            end
        end
    end

    // FIFO write
    always_comb begin
        wr_en   = 1'b0;
        wr_data = {KIND_END, 8'd0};
        if (frame_start & ~end_pending) begin
            wr_en   = 1'b1;
            wr_data = {KIND_FIRST, data_pad};
        end else if (frame_byte) begin
            wr_en   = 1'b1;
            wr_data = {KIND_PAYLOAD, data_pad};
        end else if (frame_fall) begin
            wr_en   = 1'b1;
        end else if (end_pending) begin
            wr_en   = 1'b1;
            wr_data = {end_kind, 8'd0};
        end
    end

    /* verilator lint_off PINCONNECTEMPTY */
    tfi_afifo #(
        .WIDTH      (WIDTH),
        .DEPTH_LOG2 (DEPTH_LOG2)
    ) u_fifo (
        .wr_clk   (host_rx_clk),
        .wr_rst_n (wr_rst_n),
        .wr_en    (wr_en),
        .wr_data  (wr_data),
        .wr_full  (wr_full),
        .wr_level (),
        .rd_clk   (clk),
        .rd_rst_n (rd_rst_n),
        .rd_en    (rd_en),
        .rd_data  (rd_data),
        .rd_empty (rd_empty),
        .rd_level ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Read side reset seen
    // Set while the read side is in reset and cleared by the first clock after
    // it, so the segmenter can end a frame whose tail was cleared from the FIFO.
    always_ff @(posedge clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            read_reset <= 1'b1;
        end else begin
            read_reset <= 1'b0;
        end
    end

    // Isolation from the read side
    // isolate is the condition that raises this read side's reset group, taken an
    // edge before the group flop. The reset clears the read side in mid cycle while
    // the segmenter and the queue manager keep running, so from that edge the
    // segmenter sees a queue in reset (empty, flush) and pops nothing, whatever the
    // clearing flops show. Each gate drives a kept net, so that timing with the
    // condition held at 1 finds no path from the clearing flops past it.
    assign rx_valid_isolated = ~rd_empty & ~isolate;
    assign rx_kind_isolated  = rd_data[9:8] & {2{~isolate}};
    assign rx_byte_isolated  = rd_data[7:0] & {8{~isolate}};
    assign rx_flush_isolated = read_reset | isolate;
    assign rd_en             = rx_ready & ~isolate;

    assign rx_valid = rx_valid_isolated;
    assign rx_kind  = rx_kind_isolated;
    assign rx_byte  = rx_byte_isolated;
    assign rx_flush = rx_flush_isolated;

endmodule
