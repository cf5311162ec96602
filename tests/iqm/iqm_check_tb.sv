// Ingress queue manager against per-queue reference lists, with random
// allocation, enqueue, dequeue and free; +rule=0 drops the dequeue rule
`timescale 1ns / 1ps
module iqm_check_tb;
    localparam int N_FQ = 32;
    localparam int QW = $clog2(N_FQ + 4);
    logic clk = 0;
    logic rst_n = 0;
    always #5 clk = ~clk;

    logic alloc_req, alloc_gnt, enq_req, deq_req, free_req, release_req, enq_valid;
    logic [QW-1:0] alloc_queue, enq_queue, deq_queue;
    logic [6:0] alloc_cell, enq_cell, deq_cell, free_cell, release_cell;
    logic cbuf_wr_gnt, cbuf_rd_gnt, cbuf_rd_valid, cnt_cell_drop;
    logic [63:0] cbuf_rd_data;

    tfi_iqm #(.N_FQ(N_FQ)) dut (
        .clk(clk), .rst_n(rst_n),
        .alloc_req(alloc_req), .alloc_queue(alloc_queue), .alloc_gnt(alloc_gnt), .alloc_cell(alloc_cell),
        .cbuf_wr_req(1'b0), .cbuf_wr_addr(10'd0), .cbuf_wr_data(64'd0), .cbuf_wr_gnt(cbuf_wr_gnt),
        .enq_req(enq_req), .enq_queue(enq_queue), .enq_cell(enq_cell),
        .release_req(release_req), .release_cell(release_cell),
        .enq_valid(enq_valid),
        .deq_req(deq_req), .deq_queue(deq_queue), .deq_hot((N_FQ + 4)'(1) << deq_queue), .deq_cell(deq_cell),
        .cbuf_rd_req(1'b0), .cbuf_rd_addr(10'd0), .cbuf_rd_gnt(cbuf_rd_gnt), .cbuf_rd_valid(cbuf_rd_valid),
        .cbuf_rd_data(cbuf_rd_data),
        .free_req(free_req), .free_cell(free_cell),
        .cnt_cell_drop(cnt_cell_drop)
    );

    int model_cells [36][256];
    int model_first [36];
    int model_count [36];
    int allocated [$];
    int allocated_queue [$];
    int to_free [$];
    int last_deq;
    int errors = 0;
    int dequeues = 0;
    int adjacent_refill = 0;
    int one_cell_both = 0;
    int rule_on;
    int queue_span;
    int last_empty_at [36];
    int cycle;

    initial begin
        if (!$value$plusargs("rule=%d", rule_on)) rule_on = 1;
        if (!$value$plusargs("span=%d", queue_span)) queue_span = 2;
        alloc_req = 0; enq_req = 0; deq_req = 0; free_req = 0; release_req = 0;
        alloc_queue = 0; enq_queue = 0; enq_cell = 0; deq_queue = 0; free_cell = 0; release_cell = 0;
        last_deq = -1;
        foreach (last_empty_at[q]) begin last_empty_at[q] = -10; model_first[q] = 0; model_count[q] = 0; end
        repeat (3) @(posedge clk);
        rst_n = 1;
        repeat (2) @(posedge clk);
        for (cycle = 0; cycle < 200000; cycle++) begin
            int deq_q;
            int enq_q;
            int candidates [$];
            bit granted;
            int popped;
            int granted_cell;
            // Drive on the falling edge, sample at the rising edge
            @(negedge clk);
            // The segmenter holds at most three allocated cells that are not enqueued
            // yet, and the queue manager's list of them has four entries
            alloc_req = (allocated.size() < 4) && ($urandom_range(0, 3) != 0);
            alloc_queue = QW'($urandom_range(0, queue_span - 1));
            enq_req = 0;
            if (allocated.size() > 0 && $urandom_range(0, 3) != 0) begin
                enq_req = 1;
                enq_cell = 7'(allocated[0]);
                enq_queue = QW'(allocated_queue[0]);
            end
            candidates.delete();
            for (int q = 0; q < queue_span; q++) begin
                if (model_count[q] > 0 && (!rule_on || q != last_deq)) candidates.push_back(q);
            end
            deq_req = 0;
            deq_q = -1;
            if (candidates.size() > 0 && $urandom_range(0, 3) != 0) begin
                deq_q = candidates[$urandom_range(0, candidates.size() - 1)];
                deq_req = 1;
                deq_queue = QW'(deq_q);
            end
            free_req = 0;
            if (to_free.size() > 4 || (to_free.size() > 0 && $urandom_range(0, 1))) begin
                free_req = 1;
                free_cell = 7'(to_free[0]);
            end
            #1;
            granted = alloc_req && alloc_gnt;
            granted_cell = int'(alloc_cell);
            if (deq_req) begin
                if (deq_cell != 7'(model_cells[deq_q][model_first[deq_q]])) begin
                    errors++;
                    if (errors < 5) $display("MISMATCH cycle %0d queue %0d got %0d expected %0d", cycle, deq_q, deq_cell, model_cells[deq_q][model_first[deq_q]]);
                end
            end
            @(posedge clk);
            // Reference lists after the edge
            if (deq_req) begin
                if (model_count[deq_q] == 1 && enq_req && int'(enq_queue) == deq_q) one_cell_both++;
                if (last_empty_at[deq_q] == cycle - 2) adjacent_refill++;
                popped = model_cells[deq_q][model_first[deq_q]];
                model_first[deq_q] = (model_first[deq_q] + 1) % 256;
                model_count[deq_q]--;
                to_free.push_back(popped);
                if (model_count[deq_q] == 0) last_empty_at[deq_q] = cycle;
                dequeues++;
            end
            if (enq_req) begin
                model_cells[allocated_queue[0]][(model_first[allocated_queue[0]] + model_count[allocated_queue[0]]) % 256] = allocated[0];
                model_count[allocated_queue[0]]++;
                allocated.delete(0);
                allocated_queue.delete(0);
            end
            if (granted) begin
                allocated.push_back(granted_cell);
                allocated_queue.push_back(int'(alloc_queue));
            end
            if (free_req) to_free.delete(0);
            last_deq = deq_req ? deq_q : -1;
        end
        $display("IQM %s rule %0d queues %0d dequeues %0d one-cell dequeues with an enqueue %0d dequeues two cycles after emptying %0d errors %0d",
                 (errors == 0 && dequeues > 0) ? "PASS" : "FAIL", rule_on, queue_span, dequeues, one_cell_both, adjacent_refill, errors);
        $finish;
    end
endmodule
