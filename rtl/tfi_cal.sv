// Calendar engine: reads one calendar entry per cycle from the operating copy and turns it into
// slot grants for the four links, each tagged with the slot and cycle parity it belongs to.
// The engine starts at the core's copy of the slot plus LEAD and never reads past that point,
// so grants are made at most LEAD slots before their slot. Per-queue available counts (cells
// enqueued and not yet granted) are kept here and updated in the conflict-check cycle, so that
// the next entry sees them; links left idle are offered to the best-effort sprayer.
module tfi_cal #(
    parameter int N_FQ = 64
) (
    input  logic                          clk,
    // Also read as data: the swap below waits while the engine is in reset
    /* verilator lint_off SYNCASYNCNET */
    input  logic                          rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic                          copy_rst_n,
    input  logic                          test_en,
    // CONTROL[0], set one edge before rst_n asserts in a core soft reset
    input  logic                          core_soft_reset,

    // CALENDAR register
    input  logic                          enable,
    input  logic                          swap_armed,
    output logic                          swap_done,
    output logic                          operating_copy,

    // Shadow copy port
    input  logic                          shadow_req,
    input  logic                          shadow_we,
    input  logic [8:0]                    shadow_addr,
    input  logic [31:0]                   shadow_wdata,
    output logic                          shadow_rvalid,
    output logic [31:0]                   shadow_rdata,

    // Core copy of the slot timer
    input  logic [8:0]                    core_slot,
    input  logic                          core_parity,
    input  logic                          core_update,

    // Transmit flush
    input  logic                          flush,
    output logic                          flush_idle,

    // Ingress queue manager
    input  logic                          enq_valid,
    input  logic [$clog2(N_FQ + 4) - 1:0] enq_queue,

    // Grant FIFO heads, link i in slice i; grant_held is the FIFO's count
    // alone, without the flush that grant_valid takes
    output logic [3:0]                    grant_valid,
    output logic [3:0]                    grant_held,
    output logic [4*$clog2(N_FQ + 4)-1:0] grant_queue,
    output logic [39:0]                   grant_tag,
    input  logic [3:0]                    grant_pop
);

    localparam int QW         = $clog2(N_FQ + 4);
    localparam int FW         = $clog2(N_FQ);
    localparam int FLOW_SPAN  = 1 << FW;
    // Counts reach 32, the most cells that tfi_iqm lets one queue hold
    localparam int CW         = 6;
    localparam int LEAD       = 4;
    localparam int DEPTH      = 4;
    localparam int ENTRY_BITS = QW + 10;

    // Engine state
    logic                  started;
    logic [8:0]            next_slot;
    logic [8:0]            slot_distance;
    logic                  in_lead;
    logic                  at_limit;
    logic                  credit_ok;
    logic                  read_now;
    logic                  jump_now;
    logic                  start_now;
    logic                  swap_now;
    logic                  engine_held;
    logic                  operating_now;
    logic [8:0]            jump_target;
    logic [9:0]            read_tag;
    logic [2:0]            in_flight;

    // Pipeline C0 to C2
    logic                  p1_valid;
    logic                  p2_valid;
    logic                  p3_valid;
    logic                  p1_copy;
    logic                  p2_copy;
    logic                  p3_copy;
    logic                  p4_valid;
    logic [9:0]            p4_tag;
    logic [9:0]            p1_tag;
    logic [9:0]            p2_tag;
    logic [9:0]            p3_tag;
    logic                  s1_valid;
    logic                  s2_valid;
    logic                  s3_valid;
    logic                  s1_copy;
    logic                  s2_copy;
    logic                  s3_copy;

    // SRAM ports
    logic                  ram0_en;
    logic                  ram0_we;
    logic [8:0]            ram0_addr;
    logic [31:0]           ram0_rdata;
    logic                  ram1_en;
    logic                  ram1_we;
    logic [8:0]            ram1_addr;
    logic [31:0]           ram1_rdata;

    // Conflict check C2
    logic [31:0]           entry;
    logic [3:0]            link_valid;
    logic [3:0][6:0]       link_flow;
    logic [3:0][FW-1:0]    link_index;
    logic [3:0][2:0]       link_rank;
    logic [3:0]            link_grant;
    logic [3:0][3:0]       link_avail;
    logic [FLOW_SPAN-1:0]  avail_ge1;
    logic [FLOW_SPAN-1:0]  avail_ge2;
    logic [FLOW_SPAN-1:0]  avail_ge3;
    logic [FLOW_SPAN-1:0]  avail_ge4;
    logic [N_FQ-1:0][CW-1:0] avail_count;

    // C2 result registers
    logic                  c2_valid;
    logic [3:0]            c2_grant;
    logic [4*QW-1:0]       c2_queue;
    logic [9:0]            c2_tag;

    // C3 result registers, inside tfi_spray
    logic                  c3_valid;
    logic [3:0]            c3_link;
    logic [4*QW-1:0]       c3_queue;
    logic [9:0]            c3_tag;

    // Grant FIFOs
    logic [3:0][2:0]       fifo_count;
    logic [3:0][1:0]       fifo_write_pointer;
    logic [3:0][1:0]       fifo_read_pointer;
    logic [3:0]            fifo_push;
    logic [3:0]            fifo_pop;
    logic [3:0][DEPTH-1:0][ENTRY_BITS-1:0] fifo_entry;
    logic [3:0][DEPTH-1:0] fifo_entry_clk;
    logic [3:0][ENTRY_BITS-1:0] fifo_head;
    logic [3:0][1:0]       fifo_next_read;

    // Reservation release during a flush
    logic [3:0]            release_select;
    logic                  release_valid;
    logic [QW-1:0]         release_queue;
    logic                  release_scheduled;
    logic                  release_best_effort;

    // Engine
    // The core copy of the slot lags fabric time by less than one slot, so an engine more than
    // LEAD + 1 slots from it has been stopped for a while and restarts at the lead.
    assign slot_distance = next_slot - core_slot;
    assign in_lead       = (slot_distance <= 9'(LEAD));
    assign at_limit      = (slot_distance == 9'(LEAD + 1));
    assign in_flight     = {2'd0, p1_valid} + {2'd0, p2_valid} + {2'd0, p3_valid} + {2'd0, p4_valid}
                         + {2'd0, c2_valid} + {2'd0, c3_valid};

    always_comb begin
        credit_ok = 1'b1;
        for (int link = 0; link < 4; link++) begin
            if (({1'b0, fifo_count[link]} + {1'b0, in_flight}) >= 4'(DEPTH)) begin
                credit_ok = 1'b0;
            end
        end
    end

    assign read_now  = started & enable & ~flush & in_lead & credit_ok;
    assign jump_now  = started & enable & ~flush & ~in_lead & ~at_limit;
    assign start_now = ~started & enable & ~flush & core_update;
    assign read_tag  = {core_parity ^ (next_slot < core_slot), next_slot};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started   <= 1'b0;
            next_slot <= 9'd0;
        end else begin
            // A disabled engine starts again at the lead, as after a flush: kept at its
            // old read point, it would read entries already due after a short pause.
            if (flush || !enable) begin
                started <= 1'b0;
            end else if (start_now) begin
                started <= 1'b1;
            end

            if (start_now || jump_now) begin
                next_slot <= jump_target;
            end else if (read_now) begin
                next_slot <= next_slot + 9'd1;
            end
        end
    end

    // Copy select
    // The swap is taken with the read of entry 511, so that the read of entry 0 already goes to
    // the new copy, or with a restart or jump that lands on or passes entry 0. The RAM select is
    // then a register, which keeps the slow lead and credit compares off the address path.
    // While the engine is disabled an armed swap is taken at once: after rst_n the operating copy
    // holds whatever the SRAM powered up with, and the first calendar must not wait a whole cycle.
    // A shadow access in the cycle of the swap still goes to the old shadow copy, which becomes
    // the operating copy before any of its entries is read.
    assign jump_target    = core_slot + 9'(LEAD);
    // The engine terms are ignored from the edge that sets CONTROL[0], since the
    // engine clears in mid cycle an edge later and the copy select is kept, and
    // until the engine leaves reset, since a start seen while it is held does not
    // start it. An armed swap then waits for the restart.
    assign engine_held    = core_soft_reset | ~rst_n;
    assign swap_now       = swap_armed & (~enable
                                          | (~engine_held
                                             & ((read_now & (next_slot == 9'd511))
                                                | (start_now & (jump_target == 9'd0))
                                                | (jump_now & (jump_target < next_slot)))));
    assign operating_now  = operating_copy;
    assign swap_done      = swap_now;

    // The copy select goes with the RAM contents, so only rst_n clears it, not a core soft reset.
    always_ff @(posedge clk or negedge copy_rst_n) begin
        if (!copy_rst_n) begin
            operating_copy <= 1'b0;
        end else begin
            operating_copy <= operating_copy ^ swap_now;
        end
    end

    // SRAM requests
    always_comb begin
        if (operating_now) begin
            ram1_en   = read_now;
            ram1_we   = 1'b0;
            ram1_addr = next_slot;
            ram0_en   = shadow_req;
            ram0_we   = shadow_we;
            ram0_addr = shadow_addr;
        end else begin
            ram0_en   = read_now;
            ram0_we   = 1'b0;
            ram0_addr = next_slot;
            ram1_en   = shadow_req;
            ram1_we   = shadow_we;
            ram1_addr = shadow_addr;
        end
    end

    tfi_sram_512x32 cal_ram0 (
        .clk   (clk),
        .rst_n (rst_n),
        .en    (ram0_en),
        .we    (ram0_we),
        .addr  (ram0_addr),
        .wdata (shadow_wdata),
        .wmask (32'hFFFF_FFFF),
        .rdata (ram0_rdata)
    );

    tfi_sram_512x32 cal_ram1 (
        .clk   (clk),
        .rst_n (rst_n),
        .en    (ram1_en),
        .we    (ram1_we),
        .addr  (ram1_addr),
        .wdata (shadow_wdata),
        .wmask (32'hFFFF_FFFF),
        .rdata (ram1_rdata)
    );

    // Read pipelines
    // Counted from the cycle t in which a read is presented to the wrapper:
    //   t    C0  address to the operating copy, taken by the wrapper's pin registers
    //   t+1      the SRAM samples the address at the end of the cycle
    //   t+2  C1  read data registered at the SRAM pins (wrapper output registers)
    //   t+3      the operating copy's data is selected into the entry register
    //   t+4  C2  conflict check, available counts updated
    //   t+5  C3  best-effort sprayer (tfi_spray) on the idle links
    //   t+6  C4  grant written into the link's grant FIFO, seen by tfi_txfetch from t+7
    // The SRAM samples the address at the end of t+1 and the grant is written at the end of
    // t+6, five core cycles later. The entry register keeps the copy select out of C2.
    // Shadow reads return exactly three cycles after the request.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p1_valid <= 1'b0;
            p2_valid <= 1'b0;
            p3_valid <= 1'b0;
            p1_copy  <= 1'b0;
            p2_copy  <= 1'b0;
            p3_copy  <= 1'b0;
            p1_tag   <= 10'd0;
            p2_tag   <= 10'd0;
            p3_tag   <= 10'd0;
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s1_copy  <= 1'b0;
            s2_copy  <= 1'b0;
            s3_copy  <= 1'b0;
        end else begin
            p1_valid <= read_now;
            p2_valid <= p1_valid;
            p3_valid <= p2_valid;
            p1_copy  <= operating_now;
            p2_copy  <= p1_copy;
            p3_copy  <= p2_copy;
            p1_tag   <= read_tag;
            p2_tag   <= p1_tag;
            p3_tag   <= p2_tag;
            s1_valid <= shadow_req & ~shadow_we;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s1_copy  <= ~operating_now;
            s2_copy  <= s1_copy;
            s3_copy  <= s2_copy;
        end
    end

    assign shadow_rvalid = s3_valid;
    assign shadow_rdata  = s3_copy ? ram1_rdata : ram0_rdata;

    // C2 conflict check
    // Each link's grant needs the flow's available count to reach the link's rank among the
    // links of this entry that name the same flow, lower links first. The ranks come from the
    // entry alone, so only the "count >= k" bits pass through the wide select.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p4_valid <= 1'b0;
            p4_tag   <= 10'd0;
            entry    <= 32'd0;
        end else begin
            p4_valid <= p3_valid;
            p4_tag   <= p3_tag;
            entry    <= p3_copy ? ram1_rdata : ram0_rdata;
        end
    end

    always_comb begin
        for (int link = 0; link < 4; link++) begin
            link_flow[link]  = entry[8*link +: 7];
            link_index[link] = entry[8*link +: FW];
            link_valid[link] = p4_valid & entry[8*link + 7] & ({1'b0, entry[8*link +: 7]} < 8'(N_FQ));
        end
    end

    always_comb begin
        for (int link = 0; link < 4; link++) begin
            link_rank[link] = 3'd0;
            for (int lower = 0; lower < link; lower++) begin
                if (link_valid[lower] && link_flow[lower] == link_flow[link]) begin
                    link_rank[link] = link_rank[link] + 3'd1;
                end
            end
        end
    end

    // Saturated availability bits
    always_comb begin
        avail_ge1 = '0;
        avail_ge2 = '0;
        avail_ge3 = '0;
        avail_ge4 = '0;
        for (int queue = 0; queue < N_FQ; queue++) begin
            avail_ge1[queue] = (avail_count[queue] >= 6'd1);
            avail_ge2[queue] = (avail_count[queue] >= 6'd2);
            avail_ge3[queue] = (avail_count[queue] >= 6'd3);
            avail_ge4[queue] = (avail_count[queue] >= 6'd4);
        end
    end

    // Link 0 has rank 0 and needs only the first bit; link 3 can need all four.
    always_comb begin
        link_avail = '0;
        link_avail[0][0] = avail_ge1[link_index[0]];
        link_avail[1][0] = avail_ge1[link_index[1]];
        link_avail[1][1] = avail_ge2[link_index[1]];
        link_avail[2][0] = avail_ge1[link_index[2]];
        link_avail[2][1] = avail_ge2[link_index[2]];
        link_avail[2][2] = avail_ge3[link_index[2]];
        link_avail[3][0] = avail_ge1[link_index[3]];
        link_avail[3][1] = avail_ge2[link_index[3]];
        link_avail[3][2] = avail_ge3[link_index[3]];
        link_avail[3][3] = avail_ge4[link_index[3]];
    end

    always_comb begin
        for (int link = 0; link < 4; link++) begin
            link_grant[link] = link_valid[link] & link_avail[link][link_rank[link][1:0]];
        end
    end

    // Available counts
    // The entry takes min(count, links naming the queue) cells from a queue, which equals the
    // number of grants above but needs only the entry and the count's saturated bits. The new
    // count is then a choice between five values computed beside the check.
    for (genvar queue = 0; queue < N_FQ; queue++) begin : g_queue
        logic [3:0]    hit;
        logic [3:0]    demand_ge;
        logic [3:0]    take_ge;
        logic [1:0]    added;
        logic [CW-1:0] base;
        logic [CW-1:0] count_next;

        always_comb begin
            for (int link = 0; link < 4; link++) begin
                hit[link] = link_valid[link] & (link_flow[link] == 7'(queue));
            end
        end

        assign demand_ge[0] = |hit;
        assign demand_ge[1] = (hit[0] & hit[1]) | (hit[0] & hit[2]) | (hit[0] & hit[3])
                            | (hit[1] & hit[2]) | (hit[1] & hit[3]) | (hit[2] & hit[3]);
        assign demand_ge[2] = (hit[0] & hit[1] & hit[2]) | (hit[0] & hit[1] & hit[3])
                            | (hit[0] & hit[2] & hit[3]) | (hit[1] & hit[2] & hit[3]);
        assign demand_ge[3] = &hit;
        assign take_ge      = demand_ge & {avail_ge4[queue], avail_ge3[queue], avail_ge2[queue], avail_ge1[queue]};

        assign added = {1'b0, enq_valid && enq_queue == QW'(queue)} + {1'b0, release_scheduled && release_queue == QW'(queue)};
        assign base  = avail_count[queue] + {4'd0, added};

        always_comb begin
            if (take_ge[3]) begin
                count_next = base - CW'(4);
            end else if (take_ge[2]) begin
                count_next = base - CW'(3);
            end else if (take_ge[1]) begin
                count_next = base - CW'(2);
            end else if (take_ge[0]) begin
                count_next = base - CW'(1);
            end else begin
                count_next = base;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                avail_count[queue] <= '0;
            end else begin
                avail_count[queue] <= count_next;
            end
        end
    end

    // C2 result
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c2_valid <= 1'b0;
            c2_grant <= 4'd0;
            c2_queue <= '0;
            c2_tag   <= 10'd0;
        end else begin
            c2_valid <= p4_valid;
            c2_grant <= link_grant;
            for (int link = 0; link < 4; link++) begin
                c2_queue[QW*link +: QW] <= QW'(link_flow[link]);
            end
            c2_tag   <= p4_tag;
        end
    end

    // C3 best-effort sprayer
    tfi_spray #(
        .N_FQ (N_FQ)
    ) u_spray (
        .clk           (clk),
        .rst_n         (rst_n),
        .entry_valid   (c2_valid),
        .entry_tag     (c2_tag),
        .sched_grant   (c2_grant),
        .sched_queue   (c2_queue),
        .enq_valid     (enq_valid),
        .enq_queue     (enq_queue),
        .release_valid (release_best_effort),
        .release_queue (release_queue),
        .grant_valid   (c3_valid),
        .grant_link    (c3_link),
        .grant_queue   (c3_queue),
        .grant_tag     (c3_tag)
    );

    // C4 grant FIFOs
    // The engine reads an entry only while every FIFO has room for it and for all entries still
    // in the pipeline, so a push never meets a full FIFO.
    assign fifo_push = {4{c3_valid}} & c3_link;

    always_comb begin
        release_select = 4'd0;
        for (int link = 3; link >= 0; link--) begin
            if (fifo_count[link] != 3'd0) begin
                release_select = 4'd0;
                release_select[link] = flush;
            end
        end
    end

    assign fifo_pop = flush ? release_select : (grant_pop & grant_valid);

    for (genvar link = 0; link < 4; link++) begin : g_fifo
        for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
            tfi_cg u_entry_gate (
                .clk     (clk),
                .en      (fifo_push[link] && fifo_write_pointer[link] == 2'(slot)),
                .test_en (test_en),
                .gclk    (fifo_entry_clk[link][slot])
            );

            logic [ENTRY_BITS-1:0] value;

            always_ff @(posedge fifo_entry_clk[link][slot] or negedge rst_n) begin
                if (!rst_n) begin
                    value <= '0;
                end else begin
                    value <= {c3_queue[QW*link +: QW], c3_tag};
                end
            end

            assign fifo_entry[link][slot] = value;
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                fifo_count[link]         <= 3'd0;
                fifo_write_pointer[link] <= 2'd0;
                fifo_read_pointer[link]  <= 2'd0;
            end else begin
                fifo_count[link]         <= fifo_count[link] + {2'd0, fifo_push[link]} - {2'd0, fifo_pop[link]};
                fifo_write_pointer[link] <= fifo_write_pointer[link] + {1'b0, fifo_push[link]};
                fifo_read_pointer[link]  <= fifo_read_pointer[link] + {1'b0, fifo_pop[link]};
            end
        end

        // Head register
        // The head is registered, so that a grant's queue and tag leave a flop and not the
        // read pointer's multiplexer: the transmit fetch decodes the queue and reads its head
        // cell in the same cycle. At each edge the register takes the entry that the read
        // pointer names after the edge, or the grant pushed into that entry at the edge. It
        // equals the entry at the read pointer whenever the FIFO holds a grant; an empty
        // FIFO's head is not used.
        assign fifo_next_read[link] = fifo_read_pointer[link] + {1'b0, fifo_pop[link]};

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                fifo_head[link] <= '0;
            end else if (fifo_push[link] && fifo_write_pointer[link] == fifo_next_read[link]) begin
                fifo_head[link] <= {c3_queue[QW*link +: QW], c3_tag};
            end else begin
                fifo_head[link] <= fifo_entry[link][fifo_next_read[link]];
            end
        end

        head_is_entry: assert property (@(posedge clk) disable iff (!rst_n)
            fifo_count[link] == 3'd0 || fifo_head[link] == fifo_entry[link][fifo_read_pointer[link]]);

        assign grant_held[link]              = fifo_count[link] != 3'd0;
        assign grant_valid[link]             = grant_held[link] & ~flush;
        assign grant_queue[QW*link +: QW]    = fifo_head[link][ENTRY_BITS-1 -: QW];
        assign grant_tag[10*link +: 10]      = fifo_head[link][9:0];
    end

    // Reservation release
    // A flush returns every grant still in a FIFO to its queue's available count, one per cycle.
    always_comb begin
        release_queue = '0;
        for (int link = 0; link < 4; link++) begin
            if (release_select[link]) begin
                release_queue = fifo_head[link][ENTRY_BITS-1 -: QW];
            end
        end
    end

    assign release_valid       = |release_select;
    assign release_scheduled   = release_valid & (release_queue < QW'(N_FQ));
    assign release_best_effort = release_valid & (release_queue >= QW'(N_FQ));
    assign flush_idle          = flush & (in_flight == 3'd0) & (fifo_count == '0);

endmodule
