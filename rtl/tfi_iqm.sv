// Ingress queue manager: the 128 cell slots of cbuf_ram0 and cbuf_ram1 are
// handed out from a free bitmap and linked into N_FQ + 4 queues, with head,
// tail and count per queue and one next pointer per cell, all in flops.
// Allocation takes a spare cell found a cycle earlier by a priority encoder,
// and a dequeue reads the next pointer a cycle later and moves the head in the
// cycle after that, so neither the encoder nor the next-pointer read sits
// behind the queue select, nor the head registers behind the next-pointer read.
// The transmit fetch never dequeues one queue in two adjacent cycles, so a
// dequeue finds the head in its register or in the moving head. A queue's
// count takes a cell when it is allocated, so the limit of 32 also covers the
// cells that the segmenter is still writing.
module tfi_iqm #(
    parameter int N_FQ = 64
) (
    input  logic                            clk,
    input  logic                            rst_n,

    // Segmenter
    input  logic                            alloc_req,
    input  logic [$clog2(N_FQ + 4) - 1:0]   alloc_queue,
    output logic                            alloc_gnt,
    output logic [6:0]                      alloc_cell,
    input  logic                            cbuf_wr_req,
    input  logic [9:0]                      cbuf_wr_addr,
    input  logic [63:0]                     cbuf_wr_data,
    output logic                            cbuf_wr_gnt,
    input  logic                            enq_req,
    input  logic [$clog2(N_FQ + 4) - 1:0]   enq_queue,
    input  logic [6:0]                      enq_cell,
    input  logic                            release_req,
    input  logic [6:0]                      release_cell,

    // Calendar engine
    output logic                            enq_valid,

    // Transmit fetch
    input  logic                            deq_req,
    input  logic [$clog2(N_FQ + 4) - 1:0]   deq_queue,
    // deq_queue decoded
    input  logic [N_FQ + 3:0]               deq_hot,
    output logic [6:0]                      deq_cell,
    input  logic                            cbuf_rd_req,
    input  logic [9:0]                      cbuf_rd_addr,
    output logic                            cbuf_rd_gnt,
    output logic                            cbuf_rd_valid,
    output logic [63:0]                     cbuf_rd_data,
    input  logic                            free_req,
    input  logic [6:0]                      free_cell,

    // Counter event
    output logic                            cnt_cell_drop
);

    localparam int QUEUES      = N_FQ + 4;
    localparam int QW          = $clog2(QUEUES);
    localparam int CELLS       = 128;
    localparam int CELL_WIDTH  = $clog2(CELLS);
    localparam int COUNT_WIDTH = 6;

    // The count holds the cells allocated to a queue and not yet dequeued,
    // linked or still being written, and the limit of 32 is reached when its
    // bit 5 is set
    localparam int LIMIT_BIT = 5;

    // Cells allocated and not yet enqueued. The segmenter holds at most three
    // (the open cell, one in its close sequencer or write register, and one in
    // its enqueue register), and enqueues every cell it was given, in order.
    localparam int PENDING      = 4;
    localparam int PENDING_LOG2 = 2;

    // Free list
    logic [CELLS-1:0]                      free_map;
    logic [CELLS-1:0]                      freed;
    logic [CELLS-1:0]                      taken;
    logic [CELLS-1:0]                      search_valid;
    logic [CELLS-1:0][CELL_WIDTH-1:0]      search_index;
    logic                                  found_valid;
    logic [CELL_WIDTH-1:0]                 found_cell;
    logic                                  spare_valid;
    logic [CELL_WIDTH-1:0]                 spare_cell;
    logic                                  spare_load;

    // Queues
    logic [QUEUES-1:0][CELL_WIDTH-1:0]     head;
    logic [QUEUES-1:0][CELL_WIDTH-1:0]     tail;
    logic [QUEUES-1:0][COUNT_WIDTH-1:0]    count;
    logic [QUEUES-1:0]                     queue_full;
    logic [QUEUES-1:0]                     take_hit;
    logic [QUEUES-1:0]                     enq_hit;
    logic [QUEUES-1:0]                     deq_hit;
    logic [QUEUES-1:0]                     pop_hit;
    logic [CELLS-1:0][CELL_WIDTH-1:0]      next_cell;
    logic [CELL_WIDTH-1:0]                 enq_tail;
    logic                                  link_write;
    logic                                  link_pending;
    logic [CELL_WIDTH-1:0]                 link_pending_from;
    logic [CELL_WIDTH-1:0]                 link_pending_to;
    logic [CELLS-1:0]                      link_hit;
    logic                                  pop_valid;
    logic [QW-1:0]                         pop_queue;
    logic [CELL_WIDTH-1:0]                 pop_cell;
    logic [CELL_WIDTH-1:0]                 pop_read;
    logic [CELL_WIDTH-1:0]                 pop_next;
    logic [CELL_WIDTH-1:0]                 deq_head;
    logic [QUEUES-1:0]                     move_hit;
    logic                                  move_valid;
    logic [QW-1:0]                         move_queue;
    logic [CELL_WIDTH-1:0]                 move_cell;
    logic                                  take;

    // Allocated cells not yet enqueued
    logic [PENDING-1:0]                    pending_valid;
    logic [PENDING-1:0][QW-1:0]            pending_queue;
    logic [PENDING_LOG2-1:0]               pending_write;
    logic [PENDING_LOG2-1:0]               pending_read;
    logic [PENDING_LOG2:0]                 pending_same;
    logic                                  enq_used;

    // Buffer RAMs
    logic                                  read0;
    logic                                  read1;
    logic                                  write0;
    logic                                  write1;
    logic [63:0]                           rdata0;
    logic [63:0]                           rdata1;
    logic [2:0]                            read_valid_pipe;
    logic [2:0]                            read_ram_pipe;

    // Allocation
    for (genvar q = 0; q < QUEUES; q++) begin : g_flags
        assign queue_full[q] = count[q][LIMIT_BIT];
    end

    assign alloc_gnt  = alloc_req & spare_valid & ~queue_full[alloc_queue];
    assign alloc_cell = spare_cell;
    assign take       = alloc_req & alloc_gnt;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cnt_cell_drop <= 1'b0;
        end else begin
            cnt_cell_drop <= alloc_req & ~alloc_gnt;
        end
    end

    // Lowest free cell, as a tree of pairwise picks seven levels deep
    always_comb begin
        search_valid = free_map;
        search_index = '0;
        for (int level = 0; level < CELL_WIDTH; level++) begin
            for (int node = 0; node < (CELLS >> (level + 1)); node++) begin
                if (search_valid[2 * node]) begin
                    search_index[node] = search_index[2 * node];
                end else begin
                    search_index[node] = search_index[2 * node + 1] | CELL_WIDTH'(1 << level);
                end
                search_valid[node] = search_valid[2 * node] | search_valid[2 * node + 1];
            end
        end
        found_valid = search_valid[0];
        found_cell  = search_index[0];
    end

    // Spare cell, refilled in the cycle it is taken
    assign spare_load = take | ~spare_valid;
    assign taken      = {CELLS{spare_load & found_valid}} & (CELLS'(1) << found_cell);
    assign freed      = ({CELLS{free_req}} & (CELLS'(1) << free_cell))
                      | ({CELLS{release_req}} & (CELLS'(1) << release_cell));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_map    <= '1;
            spare_valid <= 1'b0;
            spare_cell  <= '0;
        end else begin
            free_map <= (free_map & ~taken) | freed;
            if (spare_load) begin
                spare_valid <= found_valid;
                spare_cell  <= found_cell;
            end
        end
    end

    // Allocated cells in order, until their enqueue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= '0;
            pending_queue <= '0;
            pending_write <= '0;
            pending_read  <= '0;
        end else begin
            for (int e = 0; e < PENDING; e++) begin
                if (take && pending_write == PENDING_LOG2'(e)) begin
                    pending_valid[e] <= 1'b1;
                    pending_queue[e] <= alloc_queue;
                end else if (enq_req && pending_read == PENDING_LOG2'(e)) begin
                    pending_valid[e] <= 1'b0;
                end
            end
            if (take) begin
                pending_write <= pending_write + PENDING_LOG2'(1);
            end
            if (enq_req) begin
                pending_read <= pending_read + PENDING_LOG2'(1);
            end
        end
    end

    pending_room: assert property (@(posedge clk) disable iff (!rst_n)
        !(take && pending_valid[pending_write] && !(enq_req && pending_read == pending_write)));

    enqueue_in_order: assert property (@(posedge clk) disable iff (!rst_n)
        !enq_req || (pending_valid[pending_read] && pending_queue[pending_read] == enq_queue));

    // The enqueued queue holds linked cells when its count exceeds its pending
    // cells, this one included
    always_comb begin
        pending_same = '0;
        for (int e = 0; e < PENDING; e++) begin
            pending_same = pending_same + (PENDING_LOG2 + 1)'(pending_valid[e] && pending_queue[e] == enq_queue);
        end
    end

    assign enq_used = count[enq_queue] != COUNT_WIDTH'(pending_same);

    // Queue select decode
    assign take_hit = {QUEUES{take}} & (QUEUES'(1) << alloc_queue);
    assign enq_hit = {QUEUES{enq_req}} & (QUEUES'(1) << enq_queue);
    assign deq_hit = {QUEUES{deq_req}} & deq_hot;
    assign pop_hit = {QUEUES{pop_valid}} & (QUEUES'(1) << pop_queue);

    // Dequeue
    // The successor is read in the cycle after the dequeue. A link written in
    // the cycle before the pop is still in its register.
    // The next-pointer read as an AND-OR of the decoded cell, which maps smaller than
    // an indexed read of the flat pointer vector
    always_comb begin
        pop_read = '0;
        for (int c = 0; c < CELLS; c++) begin
            pop_read = pop_read | (next_cell[c] & {CELL_WIDTH{pop_cell == CELL_WIDTH'(c)}});
        end
    end

    assign pop_next = (link_pending & (link_pending_from == pop_cell)) ? link_pending_to : pop_read;

    // The head read through the decoded queue, as an AND-OR of the head registers,
    // so that the queue select fans out once per queue rather than into a multiplexer
    // tree; the moving head stands in for its queue's register. The fetch finds the
    // turn without the flush, so the queue it names may be decoded in a cycle
    // without a dequeue; the cell read then is not used.
    always_comb begin
        deq_head = '0;
        for (int q = 0; q < QUEUES; q++) begin
            deq_head = deq_head | (head[q] & {CELL_WIDTH{deq_hot[q]}});
        end
    end

    assign deq_cell = |(move_hit & deq_hot) ? move_cell : deq_head;

    // The decoded queue is the queue dequeued, and the moving head its queue's
    dequeue_decoded: assert property (@(posedge clk) disable iff (!rst_n)
        !deq_req || (deq_hot == (QUEUES'(1) << deq_queue)
                     && (|(move_hit & deq_hot)) == (move_valid && move_queue == deq_queue)));

    // No dequeue of the queue whose head is still moving
    dequeue_after_pop: assert property (@(posedge clk) disable iff (!rst_n)
        !(deq_req && pop_valid && (deq_queue == pop_queue)));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pop_valid <= 1'b0;
            pop_queue <= '0;
            pop_cell  <= '0;
        end else begin
            pop_valid <= deq_req;
            pop_queue <= deq_queue;
            pop_cell  <= deq_cell;
        end
    end

    // Moving head, one cycle after the pop
    // The successor is registered once and written into the head a cycle later,
    // so the next-pointer read does not fan out to every queue's head. Until then
    // a dequeue of that queue takes it. A queue that the dequeue emptied and an
    // enqueue refilled in the pop cycle has its new head already, and no move.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            move_hit   <= '0;
            move_valid <= 1'b0;
            move_queue <= '0;
            move_cell  <= '0;
        end else begin
            move_hit   <= pop_hit & ~(enq_hit & {QUEUES{~enq_used}});
            move_valid <= pop_valid & ~(enq_hit[pop_queue] & ~enq_used);
            move_queue <= pop_queue;
            move_cell  <= pop_next;
        end
    end

    // Per-queue head, tail and count
    // The fields are 6 and 7 bits wide, below the 16-bit banks that get a clock
    // gate, so they take plain enables. A count moves only when exactly one of
    // allocation and dequeue hits.
    for (genvar q = 0; q < QUEUES; q++) begin : g_queue
        logic                   head_load;
        logic [CELL_WIDTH-1:0]  queue_head;
        logic [CELL_WIDTH-1:0]  queue_tail;
        logic [COUNT_WIDTH-1:0] queue_count;

        assign head_load = (enq_hit[q] & ~enq_used) | move_hit[q];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                queue_head <= '0;
            end else if (enq_hit[q] & ~enq_used) begin
                queue_head <= enq_cell;
            end else if (head_load) begin
                queue_head <= move_cell;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                queue_tail <= '0;
            end else if (enq_hit[q]) begin
                queue_tail <= enq_cell;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                queue_count <= '0;
            end else if (take_hit[q] ^ deq_hit[q]) begin
                queue_count <= queue_count + {{(COUNT_WIDTH - 1){deq_hit[q]}}, 1'b1};
            end
        end

        assign head[q]  = queue_head;
        assign tail[q]  = queue_tail;
        assign count[q] = queue_count;
    end

    // Next pointers, 7 bits per cell, with plain enables
    // An empty queue's tail is stale and may name a cell now in another list,
    // so the link is written only into a queue that holds cells.
    // The link is registered first and written a cycle later, so the tail select
    // and the 128-way decode are in different cycles; pop_next forwards it.
    assign enq_tail   = tail[enq_queue];
    assign link_write = enq_req & enq_used;
    assign link_hit   = {CELLS{link_pending}} & (CELLS'(1) << link_pending_from);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_pending      <= 1'b0;
            link_pending_from <= '0;
            link_pending_to   <= '0;
        end else begin
            link_pending      <= link_write;
            link_pending_from <= enq_tail;
            link_pending_to   <= enq_cell;
        end
    end

    for (genvar c = 0; c < CELLS; c++) begin : g_link
        logic [CELL_WIDTH-1:0] link_cell;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                link_cell <= '0;
            end else if (link_hit[c]) begin
                link_cell <= link_pending_to;
            end
        end

        assign next_cell[c] = link_cell;
    end

    // The cell joins its queue at this edge; the calendar engine takes the
    // queue number from the segmenter's enq_queue
    assign enq_valid = enq_req;

    // Buffer RAM access, reads first
    assign cbuf_rd_gnt = cbuf_rd_req;
    assign read0       = cbuf_rd_req & ~cbuf_rd_addr[9];
    assign read1       = cbuf_rd_req & cbuf_rd_addr[9];
    assign cbuf_wr_gnt = cbuf_wr_req & ~(cbuf_wr_addr[9] ? read1 : read0);
    assign write0      = cbuf_wr_gnt & ~cbuf_wr_addr[9];
    assign write1      = cbuf_wr_gnt & cbuf_wr_addr[9];

    tfi_sram_512x64 cbuf_ram0 (
        .clk   (clk),
        .rst_n (rst_n),
        .en    (read0 | write0),
        .we    (~read0),
        .addr  (read0 ? cbuf_rd_addr[8:0] : cbuf_wr_addr[8:0]),
        .wdata (cbuf_wr_data),
        .wmask ('1),
        .rdata (rdata0)
    );

    tfi_sram_512x64 cbuf_ram1 (
        .clk   (clk),
        .rst_n (rst_n),
        .en    (read1 | write1),
        .we    (~read1),
        .addr  (read1 ? cbuf_rd_addr[8:0] : cbuf_wr_addr[8:0]),
        .wdata (cbuf_wr_data),
        .wmask ('1),
        .rdata (rdata1)
    );

    // Read data returns three cycles after the grant
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_pipe <= 3'd0;
            read_ram_pipe   <= 3'd0;
        end else begin
            read_valid_pipe <= {read_valid_pipe[1:0], cbuf_rd_req};
            read_ram_pipe   <= {read_ram_pipe[1:0], cbuf_rd_addr[9]};
        end
    end

    assign cbuf_rd_valid = read_valid_pipe[2];
    assign cbuf_rd_data  = read_ram_pipe[2] ? rdata1 : rdata0;

endmodule
