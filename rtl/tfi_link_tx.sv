// Link transmitter: sends one 128-nibble cell per slot on a 4-bit link with a forwarded clock.
// At each slot start the head of the transmit FIFO is a slot tag: the cell behind it is sent when
// the tag names the current slot, an idle cell while it names a later one, and a tag for a past
// slot is counted as a late head and drained by a transmit flush. The framing nibble is made here,
// nibbles 1 to 127 are scrambled, and a cell cut short is followed by a broken framing pattern.
module tfi_link_tx (
    input  logic       clk_tx,
    input  logic       rst_n,
    input  logic       test_en,
    // CONTROL[1] from the register file
    input  logic       tx_reset,

    // Transmit FIFO, write side on clk_core
    input  logic       clk_core,
    input  logic       core_rst_n,
    input  logic       fifo_wr_rst_n,
    input  logic       fifo_wr_en,
    input  logic [4:0] fifo_wr_data,
    output logic       fifo_wr_full,
    input  logic       fifo_rd_rst_n,
    // Core or transmit soft reset, synchronised to clk_tx
    input  logic       isolate,

    // Slot timer
    input  logic       slot_start,
    input  logic [3:0] now_slot,
    input  logic       flush,
    input  logic       slot_moved,
    output logic       late_head,
    output logic       fifo_empty,

    // Late head counter event on clk_core
    output logic       cnt_late_drop,

    // Link pins
    output logic [3:0] tx_data,
    output logic       tx_clk
);

    localparam logic [3:0] FRAMING = 4'b1011;
    localparam logic [3:0] BROKEN  = 4'b0100;

    // Transmit FIFO
    logic        fifo_rd_en;
    logic [4:0]  fifo_rd_data;
    logic        fifo_rd_empty;
    logic        queue_empty;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [5:0]  fifo_wr_level;
    logic [5:0]  fifo_rd_level;
    /* verilator lint_on UNUSEDSIGNAL */

    // Slot state
    logic        aligned;
    logic [6:0]  position;
    logic        complete;
    logic        sending;
    logic        skipping;
    logic        cut;
    logic        late_wait;

    // Decisions
    logic        tag_at_head;
    logic        data_at_head;
    logic [3:0]  tag_distance;
    logic        on_time;
    logic        late;
    logic        last_nibble;
    logic        header_cut;
    logic        underrun;
    logic        advance;
    logic [3:0]  plain;
    logic [3:0]  scrambled;
    logic [57:0] scrambler;
    logic        scrambler_clk;
    logic [3:0]  data_next;

    // Late head event to clk_core
    logic [1:0]  late_stretch;
    logic        late_level;
    logic        late_level_passed;
    logic        late_level_core;
    logic        late_level_seen;

    // The write side's clear would reach the read side's data in mid clk_tx cycle, so
    // the entries take no reset; the pointers tell which entries are valid.
    tfi_afifo #(
        .WIDTH         (5),
        .DEPTH_LOG2    (5),
        .STORAGE_RESET (1'b0)
    ) u_fifo (
        .wr_clk   (clk_core),
        .wr_rst_n (fifo_wr_rst_n),
        .wr_en    (fifo_wr_en),
        .wr_data  (fifo_wr_data),
        .wr_full  (fifo_wr_full),
        .wr_level (fifo_wr_level),
        .rd_clk   (clk_tx),
        .rd_rst_n (fifo_rd_rst_n),
        .rd_en    (fifo_rd_en),
        .rd_data  (fifo_rd_data),
        .rd_empty (fifo_rd_empty),
        .rd_level (fifo_rd_level)
    );

    // Queue isolation
    // A core or transmit soft reset clears the queue while this side runs. From the
    // isolation on, the queue reads as empty: nothing is read, the cell being sent is
    // cut, and the read side is cleared only after that (design review, case R16).
    assign queue_empty = fifo_rd_empty | isolate;
    assign fifo_empty  = queue_empty;

    // Head of the FIFO
    // The tag holds the low four bits of the slot number. Grants are made at most LEAD + 1
    // slots ahead, so a distance of 1 to 7 is a later slot and 8 to 15 a past one.
    assign tag_at_head  = ~queue_empty & fifo_rd_data[4];
    assign data_at_head = ~queue_empty & ~fifo_rd_data[4];
    assign tag_distance = fifo_rd_data[3:0] - now_slot;
    // At a slot start that a timer move makes, the tags still name the old slots and the flush
    // that clears them has not begun, so the head is neither sent nor counted as late.
    assign on_time      = slot_start & ~flush & ~slot_moved & ~late_wait & tag_at_head & (tag_distance == 4'd0);
    assign late         = slot_start & ~flush & ~slot_moved & ~late_wait & tag_at_head & tag_distance[3];
    assign late_head    = late;

    // Slot position
    assign last_nibble = ~slot_start & aligned & ~complete & (position == 7'd127);
    assign header_cut  = cut | (aligned & ~complete);
    assign underrun    = ~slot_start & sending & ~data_at_head;
    assign advance     = ~slot_start & aligned;

    always_comb begin
        if (slot_start) begin
            fifo_rd_en = on_time | (flush & ~queue_empty) | (skipping & data_at_head);
        end else if (sending) begin
            fifo_rd_en = data_at_head;
        end else begin
            fifo_rd_en = (flush | skipping) & ~queue_empty & (flush | data_at_head);
        end
    end

    always_ff @(posedge clk_tx or negedge rst_n) begin
        if (!rst_n) begin
            aligned   <= 1'b0;
            position  <= 7'd0;
            complete  <= 1'b0;
            sending   <= 1'b0;
            skipping  <= 1'b0;
            cut       <= 1'b1;
            late_wait <= 1'b0;
        end else begin
            if (slot_start) begin
                aligned  <= 1'b1;
                position <= 7'd1;
                complete <= 1'b0;
                sending  <= on_time;
                cut      <= 1'b0;
            end else begin
                if (position != 7'd127) begin
                    position <= position + 7'd1;
                end
                if (last_nibble) begin
                    complete <= 1'b1;
                    sending  <= 1'b0;
                end
                if (underrun) begin
                    sending <= 1'b0;
                    cut     <= 1'b1;
                end
            end

            // Entries of a cut cell that arrive later are dropped up to the next tag.
            if (flush || tag_at_head) begin
                skipping <= 1'b0;
            end else if ((underrun && queue_empty) || (slot_start && data_at_head)) begin
                skipping <= 1'b1;
            end

            if (flush) begin
                late_wait <= 1'b0;
            end else if (late) begin
                late_wait <= 1'b1;
            end
        end
    end

    // Scrambler
    // Only nibbles 1 to 127 pass the scrambler and advance it; the framing nibble does not.
    assign plain = (sending & data_at_head & ~slot_start) ? fifo_rd_data[3:0] : 4'd0;

    always_comb begin
        scrambled[3] = plain[3] ^ scrambler[38] ^ scrambler[57];
        scrambled[2] = plain[2] ^ scrambler[37] ^ scrambler[56];
        scrambled[1] = plain[1] ^ scrambler[36] ^ scrambler[55];
        scrambled[0] = plain[0] ^ scrambler[35] ^ scrambler[54];
    end

    // The gate also opens in reset, so that the scrambler clears even when a
    // simulation starts with the reset already low and gives no reset edge.
    tfi_cg u_scrambler_gate (
        .clk     (clk_tx),
        .en      (advance | ~rst_n),
        .test_en (test_en),
        .gclk    (scrambler_clk)
    );

    always_ff @(posedge scrambler_clk or negedge rst_n) begin
        if (!rst_n) begin
            scrambler <= 58'd0;
        end else begin
            scrambler <= {scrambler[53:0], scrambled};
        end
    end

    // Output register
    always_comb begin
        if (slot_start) begin
            data_next = header_cut ? BROKEN : FRAMING;
        end else if (aligned) begin
            data_next = scrambled;
        end else begin
            data_next = 4'd0;
        end
    end

    always_ff @(posedge clk_tx or negedge rst_n) begin
        if (!rst_n) begin
            tx_data <= 4'd0;
        end else begin
            tx_data <= data_next;
        end
    end

    // Forwarded clock
    // clk_tx itself is forwarded: a toggling flop would give only 50 MHz. Data launched on the
    // rising edge reaches the pin a clock-to-output delay after the forwarded edge, well inside
    // the 5.5 ns that the 4.5 ns output delay leaves. The always-enabled gate gives the tree a
    // fixed leaf cell beside the data flops, on which the generated clock is defined.
    tfi_cg u_forward_gate (
        .clk     (clk_tx),
        .en      (1'b1),
        .test_en (test_en),
        .gclk    (tx_clk)
    );

    // Late head event
    // The event is held for three clk_tx cycles, longer than a clk_core period, and counted on
    // the rising edge of its synchronised level. A transmit reset clears the stretch in mid core
    // cycle while the core side's synchroniser runs, so the level is not passed on from the edge
    // that sets CONTROL[1]; the stretch is out of reset only after that bit has fallen.
    always_ff @(posedge clk_tx or negedge rst_n) begin
        if (!rst_n) begin
            late_stretch <= 2'd0;
            late_level   <= 1'b0;
        end else if (late) begin
            late_stretch <= 2'd2;
            late_level   <= 1'b1;
        end else if (late_stretch != 2'd0) begin
            late_stretch <= late_stretch - 2'd1;
        end else begin
            late_level   <= 1'b0;
        end
    end

    assign late_level_passed = late_level & ~tx_reset;

    tfi_sync u_late_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (late_level_passed),
        .q     (late_level_core)
    );

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            late_level_seen <= 1'b0;
            cnt_late_drop   <= 1'b0;
        end else begin
            late_level_seen <= late_level_core;
            cnt_late_drop   <= late_level_core & ~late_level_seen;
        end
    end

endmodule
