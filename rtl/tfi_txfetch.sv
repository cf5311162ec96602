// Transmit fetch: moves granted cells from the cell buffer into the links' transmit FIFOs.
// Each link takes the grant at the head of its grant FIFO, dequeues the cell from its queue
// once no other link holds a grant for an earlier slot, reads the cell's eight words and frees
// the cell once the last word has come back. The words pass through a two-word buffer per
// link, from which one FIFO entry is written per cycle: the slot tag in place of the framing
// nibble, then nibbles 1 to 127 of the cell. The dequeue, read and free ports are shared by
// the four links. A queue dequeued in one cycle is not dequeued in the next, because its head
// moves only at the end of that next cycle.
module tfi_txfetch #(
    parameter int N_FQ = 64
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          test_en,

    // Transmit flush, and CONTROL[1] from the register file
    input  logic                          flush,
    output logic                          flush_idle,
    input  logic                          tx_reset,
    // CONTROL[0], set one edge before the core group clears this unit and the
    // FIFOs' write sides
    input  logic                          core_reset,

    // Grant FIFO heads, link i in slice i
    input  logic [3:0]                    grant_valid,
    input  logic [3:0]                    grant_held,
    input  logic [4*$clog2(N_FQ + 4)-1:0] grant_queue,
    // Only the low four slot bits of each tag go on to the link.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [39:0]                   grant_tag,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]                    grant_pop,

    // Ingress queue manager
    output logic                          deq_req,
    output logic [$clog2(N_FQ + 4) - 1:0] deq_queue,
    output logic [N_FQ + 3:0]             deq_hot,
    input  logic [6:0]                    deq_cell,
    output logic                          cbuf_rd_req,
    output logic [9:0]                    cbuf_rd_addr,
    input  logic                          cbuf_rd_gnt,
    input  logic                          cbuf_rd_valid,
    input  logic [63:0]                   cbuf_rd_data,
    output logic                          free_req,
    output logic [6:0]                    free_cell,

    // Transmit FIFO write sides, link i in slice i
    output logic [3:0]                    fifo_wr_en,
    output logic [19:0]                   fifo_wr_data,
    input  logic [3:0]                    fifo_wr_full
);

    localparam int QW = $clog2(N_FQ + 4);

    // Cell being fetched
    logic [3:0]            cell_active;
    logic [3:0][6:0]       cell_id;
    logic [3:0][3:0]       cell_tag;
    logic [3:0][3:0]       words_requested;
    logic [3:0][3:0]       words_received;
    logic [3:0][1:0]       outstanding;

    // Word buffers
    logic [3:0][1:0][68:0] buffer_entry;
    logic [3:0][1:0]       buffer_clk;
    logic [3:0][1:0]       buffer_valid;
    logic [3:0]            buffer_write_pointer;
    logic [3:0]            buffer_read_pointer;
    logic [3:0][3:0]       nibble_index;
    logic [3:0][68:0]      buffer_head;
    logic [3:0][1:0]       buffer_held;

    // Arbitration
    logic [3:0]            same_queue;
    logic [3:0]            deq_wait_next;
    logic [3:0]            deq_wait;
    logic [3:0]            earlier_head;
    logic [3:0]            blocked;
    logic [3:0]            deq_want;
    logic [3:0]            deq_turn;
    logic [3:0]            deq_select;
    logic [1:0]            deq_pointer;
    logic [3:0]            read_want;
    logic [3:0]            read_select;
    logic [1:0]            read_pointer;
    logic [1:0]            read_link;
    logic [3:0]            free_want;
    logic [3:0]            free_select;

    // Read return, three cycles after the grant
    logic                  return1_valid;
    logic                  return2_valid;
    logic                  return3_valid;
    logic [1:0]            return1_link;
    logic [1:0]            return2_link;
    logic [1:0]            return3_link;
    logic [3:0]            arrival;

    // Writer
    logic [3:0]            write_now;
    logic [3:0]            word_done;

    // Dequeue
    // When the link whose turn it is names the queue dequeued in the previous cycle,
    // no dequeue is made and the turn stays with it, so the links are served in the
    // same order as without the wait and one queue's cells keep their order. The
    // queue manager then hands out a head register and never the successor being read.
    // The wait is decided a cycle ahead, from the grants that head their FIFOs now,
    // so that no compare stands before the dequeue select. A grant that reaches the
    // head of an empty FIFO in a dequeue cycle is not known yet, so it waits too.
    //
    // The turn and the queue it names are found from registers alone, without the
    // flush: grant_held is grant_valid without it. The flush stops the dequeue only at
    // the select, so it stands beside the turn, the queue decode and the head lookup,
    // not before them. Without the flush every term is as in grant_valid; with it no
    // dequeue is made and the turn, queue and cell found are not used.
    always_comb begin
        for (int link = 0; link < 4; link++) begin
            deq_want[link] = ~cell_active[link] & grant_held[link] & ~blocked[link];
        end
    end

    always_comb begin
        deq_turn = 4'd0;
        for (int step = 3; step >= 0; step--) begin
            if (deq_want[2'(step) + deq_pointer]) begin
                deq_turn = 4'd0;
                deq_turn[2'(step) + deq_pointer] = 1'b1;
            end
        end
    end

    assign deq_select = deq_turn & ~deq_wait & {4{~flush}};

    // The queue of the turn, as a number and decoded: each link's head queue is decoded
    // from the grant FIFO's head, before the turn is known, and the queue manager reads
    // the head cell through the decoded queue.
    always_comb begin
        deq_queue = '0;
        deq_hot   = '0;
        for (int link = 0; link < 4; link++) begin
            if (deq_turn[link]) begin
                deq_queue = grant_queue[QW*link +: QW];
            end
            deq_hot = deq_hot | (((N_FQ + 4)'(1) << grant_queue[QW*link +: QW]) & {(N_FQ + 4){deq_turn[link]}});
        end
    end

    assign deq_req   = |deq_select;
    assign grant_pop = deq_select;

    always_comb begin
        for (int link = 0; link < 4; link++) begin
            same_queue[link] = 1'b0;
            for (int other = 0; other < 4; other++) begin
                if (other != link && deq_select[other] && grant_queue[QW*link +: QW] == grant_queue[QW*other +: QW]) begin
                    same_queue[link] = 1'b1;
                end
            end
            deq_wait_next[link] = deq_req & (~grant_valid[link] | same_queue[link]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            deq_wait <= 4'd0;
        end else begin
            deq_wait <= deq_wait_next;
        end
    end

    // Slot order
    // A cell is bound to its grant when the grant is dequeued, so the dequeues must follow the
    // slots: a link dequeues only when no other link's head grant is for an earlier slot, and
    // grants of one slot go in any order. The engine pushes all grants of an entry in one cycle,
    // entry after entry, so the earliest grant queued is always at a FIFO head. Valid heads lie
    // within LEAD + 1 slots, so the low four slot bits order them, as in tfi_link_tx; after a
    // timer move or a late head they may not, until the flush that follows.
    //
    // The wait is decided a cycle ahead, from the heads of the cycle before, to keep the
    // compares off the dequeue select. That is safe because no earlier head can appear in one
    // cycle: a popped head is followed by a grant for the same slot or later, and a grant
    // pushed into an empty FIFO is for the newest entry. A stale wait only delays by a cycle,
    // as for a grant that has just reached the head of an empty FIFO.
    //
    // The wait makes no link late. The link holding the earliest head is never held. A link
    // fetching the cell for slot s - 1 has received its last word, and so dequeues its grant
    // for slot s, by the middle of slot s - 1 (the word buffer and the transmit FIFO hold 64
    // of the cell's nibbles). A link held by it holds a grant for slot s + 1 or later and so
    // still dequeues more than a slot before that slot begins.
    always_comb begin
        for (int link = 0; link < 4; link++) begin
            earlier_head[link] = 1'b0;
            for (int other = 0; other < 4; other++) begin
                if (other != link && grant_valid[other]) begin
                    if (4'(grant_tag[10*other +: 4] - grant_tag[10*link +: 4]) >= 4'd8) begin
                        earlier_head[link] = 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            blocked <= 4'hF;
        end else begin
            blocked <= ~grant_valid | earlier_head;
        end
    end

    dequeue_in_slot_order: assert property (@(posedge clk) disable iff (!rst_n || test_en)
        (deq_select & earlier_head) == 4'd0);

    // Cell buffer reads
    always_comb begin
        for (int link = 0; link < 4; link++) begin
            buffer_held[link] = {1'b0, buffer_valid[link][0]} + {1'b0, buffer_valid[link][1]};
            read_want[link]   = ~flush & cell_active[link] & ~words_requested[link][3]
                              & ({1'b0, buffer_held[link]} + {1'b0, outstanding[link]} < 3'd2);
        end
    end

    always_comb begin
        read_select = 4'd0;
        read_link   = 2'd0;
        for (int step = 3; step >= 0; step--) begin
            if (read_want[2'(step) + read_pointer]) begin
                read_select = 4'd0;
                read_select[2'(step) + read_pointer] = 1'b1;
                read_link = 2'(step) + read_pointer;
            end
        end
    end

    assign cbuf_rd_req  = |read_select;
    assign cbuf_rd_addr = {cell_id[read_link], words_requested[read_link][2:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            deq_pointer   <= 2'd0;
            read_pointer  <= 2'd0;
            return1_valid <= 1'b0;
            return2_valid <= 1'b0;
            return3_valid <= 1'b0;
            return1_link  <= 2'd0;
            return2_link  <= 2'd0;
            return3_link  <= 2'd0;
        end else begin
            for (int link = 0; link < 4; link++) begin
                if (deq_select[link]) begin
                    deq_pointer <= 2'(link) + 2'd1;
                end
            end
            if (cbuf_rd_req && cbuf_rd_gnt) begin
                read_pointer <= read_link + 2'd1;
            end
            return1_valid <= cbuf_rd_req & cbuf_rd_gnt;
            return2_valid <= return1_valid;
            return3_valid <= return2_valid;
            return1_link  <= read_link;
            return2_link  <= return1_link;
            return3_link  <= return2_link;
        end
    end

    always_comb begin
        for (int link = 0; link < 4; link++) begin
            arrival[link] = return3_valid & cbuf_rd_valid & (return3_link == 2'(link));
        end
    end

    // Free, lower link first
    always_comb begin
        free_select = 4'd0;
        free_cell   = 7'd0;
        for (int link = 3; link >= 0; link--) begin
            free_want[link] = cell_active[link] & (outstanding[link] == 2'd0) & (words_received[link][3] | flush);
            if (free_want[link]) begin
                free_select       = 4'd0;
                free_select[link] = 1'b1;
                free_cell         = cell_id[link];
            end
        end
    end

    assign free_req = |free_select;

    // Per-link fetch state
    for (genvar link = 0; link < 4; link++) begin : g_link
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                cell_active[link]     <= 1'b0;
                cell_id[link]         <= 7'd0;
                cell_tag[link]        <= 4'd0;
                words_requested[link] <= 4'd0;
                words_received[link]  <= 4'd0;
                outstanding[link]     <= 2'd0;
            end else begin
                if (deq_select[link]) begin
                    cell_active[link]     <= 1'b1;
                    cell_id[link]         <= deq_cell;
                    cell_tag[link]        <= grant_tag[10*link +: 4];
                    words_requested[link] <= 4'd0;
                    words_received[link]  <= 4'd0;
                end else begin
                    if (free_select[link]) begin
                        cell_active[link] <= 1'b0;
                    end
                    if (read_select[link] && cbuf_rd_gnt) begin
                        words_requested[link] <= words_requested[link] + 4'd1;
                    end
                    if (arrival[link]) begin
                        words_received[link] <= words_received[link] + 4'd1;
                    end
                end
                outstanding[link] <= outstanding[link] + {1'b0, read_select[link] & cbuf_rd_gnt} - {1'b0, arrival[link]};
            end
        end

        // Word buffer
        for (genvar entry = 0; entry < 2; entry++) begin : g_entry
            tfi_cg u_entry_gate (
                .clk     (clk),
                .en      (arrival[link] && !flush && buffer_write_pointer[link] == 1'(entry)),
                .test_en (test_en),
                .gclk    (buffer_clk[link][entry])
            );

            logic [68:0] value;

            always_ff @(posedge buffer_clk[link][entry] or negedge rst_n) begin
                if (!rst_n) begin
                    value <= '0;
                end else begin
                    value <= {words_received[link] == 4'd0, cell_tag[link], cbuf_rd_data};
                end
            end

            assign buffer_entry[link][entry] = value;
        end

        // A transmit reset clears the FIFO's write side in mid cycle, so its full flag is not
        // used from the edge that sets CONTROL[1]. The flush covers the cycles until the FIFO
        // is out of reset. A core soft reset clears the write sides an edge after CONTROL[0]
        // sets, while the FIFOs' entries take no reset and a link may still read them, so
        // no entry is written from that edge on either (design review, case R21).
        assign buffer_head[link] = buffer_entry[link][buffer_read_pointer[link]];
        assign write_now[link]   = ~flush & ~tx_reset & ~core_reset & buffer_valid[link][buffer_read_pointer[link]]
                                   & ~fifo_wr_full[link];
        assign word_done[link]   = write_now[link] & (nibble_index[link] == 4'd15);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                buffer_valid[link]         <= 2'd0;
                buffer_write_pointer[link] <= 1'b0;
                buffer_read_pointer[link]  <= 1'b0;
                nibble_index[link]         <= 4'd0;
            end else if (flush) begin
                buffer_valid[link]         <= 2'd0;
                buffer_write_pointer[link] <= 1'b0;
                buffer_read_pointer[link]  <= 1'b0;
                nibble_index[link]         <= 4'd0;
            end else begin
                for (int entry = 0; entry < 2; entry++) begin
                    if (arrival[link] && buffer_write_pointer[link] == 1'(entry)) begin
                        buffer_valid[link][entry] <= 1'b1;
                    end else if (word_done[link] && buffer_read_pointer[link] == 1'(entry)) begin
                        buffer_valid[link][entry] <= 1'b0;
                    end
                end
                if (arrival[link]) begin
                    buffer_write_pointer[link] <= ~buffer_write_pointer[link];
                end
                if (word_done[link]) begin
                    buffer_read_pointer[link] <= ~buffer_read_pointer[link];
                end
                if (write_now[link]) begin
                    nibble_index[link] <= nibble_index[link] + 4'd1;
                end
            end
        end

        // Entry 0 of word 0 carries the slot tag; the framing nibble is made by tfi_link_tx.
        always_comb begin
            fifo_wr_en[link] = write_now[link];
            if (buffer_head[link][68] && nibble_index[link] == 4'd0) begin
                fifo_wr_data[5*link +: 5] = {1'b1, buffer_head[link][67:64]};
            end else begin
                fifo_wr_data[5*link +: 5] = {1'b0, buffer_head[link][63 - 4*nibble_index[link] -: 4]};
            end
        end
    end

    assign flush_idle = flush & (cell_active == 4'd0) & (outstanding == '0);

endmodule
