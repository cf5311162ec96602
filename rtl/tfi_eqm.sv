// Egress queue manager.
// Owns the four reassembly banks, one per link, with a free-cell bitmap each, and joins the cells
// that tfi_reseq passes on in order into frames in sixteen reassembly contexts. Each header word
// keeps the pointer to the next cell of its queue in bits 59:52, and a first cell's stamp is
// replaced by its release time, so an egress queue is one chain of cells that a frame joins when
// its last cell arrives. A queue's head frame goes to tfi_host_tx once fabric time passes its
// release time, and a discarded frame's chain is walked and freed in the background.
module tfi_eqm (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_en,

    // Context time-out in units of 1024 core cycles, 0 = none, and its value in the
    // next cycle
    input  logic [7:0]        context_timeout,
    input  logic [7:0]        context_timeout_next,

    // Core copy of fabric time
    input  logic [31:0]       core_time,
    input  logic              core_time_valid,

    // Deframers: bank cells, bank writes, discards
    input  logic [3:0]        slot_req,
    output logic [3:0]        slot_gnt,
    output logic [3:0][5:0]   slot_cell,
    input  logic [3:0]        bank_wr_en,
    input  logic [3:0][8:0]   bank_wr_addr,
    input  logic [3:0][63:0]  bank_wr_data,
    input  logic [3:0]        cell_discard,
    input  logic [3:0][5:0]   cell_slot,

    // Cells in order from tfi_reseq
    input  logic              ordered_valid,
    output logic              ordered_ready,
    input  logic [1:0]        ordered_kind,
    input  logic [7:0]        ordered_flow,
    input  logic [1:0]        ordered_link,
    input  logic [5:0]        ordered_slot,
    input  logic              ordered_first,
    input  logic              ordered_last,
    input  logic              ordered_abort,
    input  logic [23:0]       ordered_offset,
    input  logic [2:0]        ordered_queue,

    // Frames to tfi_host_tx
    output logic              frame_valid,
    output logic [7:0]        frame_cell,
    input  logic              frame_ready,
    input  logic              frame_done,
    input  logic [7:0]        frame_next,

    // Bank read port for tfi_host_tx, address {bank, cell, word}
    input  logic              rd_req,
    input  logic [10:0]       rd_addr,
    output logic              rd_gnt,
    output logic              rd_valid,
    output logic [63:0]       rd_data,

    // Cells read out by tfi_host_tx
    input  logic              free_valid,
    input  logic [7:0]        free_cell,

    output logic              cnt_frame_discard
);

    localparam logic [1:0] KIND_CELL = 2'd0;
    localparam logic [1:0] KIND_LOST = 2'd1;

    localparam logic [1:0] CONTEXT_FREE       = 2'd0;
    localparam logic [1:0] CONTEXT_ASSEMBLING = 2'd1;
    localparam logic [1:0] CONTEXT_DISCARDING = 2'd2;

    // Context time-out in ticks of 1024 cycles, N the programmed count. The age counts ticks
    // of a free-running prescaler from 0 at the last cell and saturates at 255, so its first
    // tick comes 1 to 1024 cycles after that cell and it reaches N between N - 1 and N units
    // after it. A context times out at the tick after that, when it is overdue: between N
    // and N + 1 units after its last cell, for N = 255 too.

    // Header word fields written here
    localparam logic [63:0] NEXT_MASK    = {4'h0, 8'hFF, 52'd0};
    localparam logic [63:0] RELEASE_MASK = {32'd0, 32'hFFFF_FFFF};

    typedef enum logic [3:0] {
        IDLE          = 4'd0,
        OPERATE       = 4'd1,
        RELEASE_READ  = 4'd2,
        RELEASE_WAIT  = 4'd3,
        RELEASE_ADD   = 4'd4,
        RELEASE_WRITE = 4'd5,
        POINTER_WRITE = 4'd6,
        LINK          = 4'd7,
        LINK_WRITE    = 4'd8,
        HEAD_READ     = 4'd9,
        HEAD_WAIT     = 4'd10
    } state_t;

    typedef enum logic [1:0] {
        WALK_IDLE = 2'd0,
        WALK_STEP = 2'd1,
        WALK_WAIT = 2'd2,
        WALK_FREE = 2'd3
    } walk_state_t;

    state_t      state;
    walk_state_t walk_state;

    // Bank ports
    logic [3:0]         ram_en;
    logic [3:0]         ram_we;
    logic [3:0][8:0]    ram_addr;
    logic [3:0][63:0]   ram_wdata;
    logic [3:0][63:0]   ram_wmask;
    logic [3:0][63:0]   ram_rdata;

    // Requests on the banks, {bank, cell} addresses
    logic               control_write;
    logic [7:0]         control_write_cell;
    logic [63:0]        control_write_data;
    logic [63:0]        control_write_mask;
    logic               control_write_gnt;
    logic               control_read;
    logic [7:0]         control_read_cell;
    logic               control_read_gnt;
    logic               walk_read;
    logic               walk_read_gnt;
    logic [2:0]         control_pipe;
    logic [2:0]         host_pipe;
    logic [2:0]         walk_pipe;
    logic [2:0][1:0]    control_pipe_bank;
    logic [2:0][1:0]    host_pipe_bank;
    logic [2:0][1:0]    walk_pipe_bank;
    logic               control_rvalid;
    logic               walk_rvalid;
    // Only the release time, stamp-valid flag and next-cell fields are read here
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]        control_rdata;
    logic [63:0]        walk_rdata;
    logic [31:0]        scan_difference;
    /* verilator lint_on UNUSEDSIGNAL */

    // Free cells
    logic [3:0][63:0]   free_map;
    logic               control_free;
    logic [7:0]         control_free_cell;
    logic               control_free_late;
    logic [7:0]         control_free_late_cell;
    logic               walk_free;
    logic               walk_free_slot;
    logic               host_free;
    logic [7:0]         host_free_cell;
    logic               merged_free;
    logic [7:0]         merged_free_cell;

    // Contexts
    logic [15:0][1:0]   context_state;
    logic [15:0][7:0]   context_flow;
    logic [15:0][7:0]   context_first;
    logic [15:0][2:0]   context_queue;
    logic [15:0][7:0]   context_last;
    logic [15:0][7:0]   context_age;
    logic [15:0]        context_allocate;
    logic [15:0]        context_discard;
    logic [15:0]        context_release;
    logic [15:0]        context_append;
    logic [15:0]        context_walked;
    logic [15:0]        context_match;
    logic [15:0]        load_match;
    logic [15:0]        compare_match;
    logic [15:0]        context_timed_out;
    logic [15:0]        context_expired;
    logic [15:0]        context_overdue;
    logic [15:0]        context_expired_next;
    logic [15:0]        context_discarding;
    logic               match_found;
    logic [3:0]         match_index;
    logic [255:0]       flow_dropping;
    logic               flow_discarded;
    logic               drop_set;
    logic [7:0]         drop_set_flow;
    logic               drop_clear;
    logic               vacant_found;
    logic [3:0]         vacant_index;
    logic               timeout_found;
    logic [3:0]         timeout_index;
    logic               discarding_found;
    logic [3:0]         discarding_index;
    logic [9:0]         prescaler;
    logic               age_tick;

    // Egress queues
    logic [7:0][8:0]    queue_count;
    logic [7:0][7:0]    queue_head;
    logic [7:0][7:0]    queue_tail;
    logic [7:0]         queue_head_valid;
    logic [7:0]         queue_known;
    logic [7:0]         queue_released;
    logic [2:0]         scan_checked_late;
    logic               scan_released_late;
    logic [7:0]         queue_immediate;
    logic [31:0]        head_difference;
    logic               head_released;
    logic [7:0][31:0]   queue_release;
    logic [7:0]         queue_eligible;
    logic [7:0]         queue_head_need;
    logic [7:0]         queue_head_load;
    logic [2:0]         scan_queue;
    logic [2:0]         scan_checked;
    logic               scan_fresh;
    logic               scan_immediate;
    logic [31:0]        scan_time;
    logic               scan_released;
    logic [2:0]         round_robin;
    logic               dispatch_found;
    logic [2:0]         dispatch_queue;
    logic               head_found;
    logic [2:0]         head_index;
    logic               dispatch;
    logic               host_busy;
    logic [2:0]         busy_queue;
    logic               head_pending;
    logic               link_direct;
    logic               link_written;
    logic [2:0]         link_queue;

    // Operation registers
    logic               op_load;
    logic               op_clk;
    logic [1:0]         op_kind;
    logic [7:0]         op_flow;
    logic [7:0]         op_cell;
    logic               op_first;
    logic               op_last;
    logic               op_abort;
    logic [23:0]        op_offset;
    logic [2:0]         op_queue;
    logic [3:0]         op_context;
    logic [2:0]         head_queue;
    logic               sum_load;
    logic               sum_clk;
    logic [31:0]        release_sum;
    logic [7:0]         access_cell;
    logic [7:0]         access_pointer;
    logic               count_discard;

    // Walker registers
    logic [3:0]         walk_context;
    logic [7:0]         walk_cell;
    logic [7:0]         walk_next;
    logic               walk_at_last;

    // Banks
    tfi_sram_512x64 rbank_ram0 (
        .clk   (clk),
        .rst_n (rst_n),
        .en    (ram_en[0]),
        .we    (ram_we[0]),
        .addr  (ram_addr[0]),
        .wdata (ram_wdata[0]),
        .wmask (ram_wmask[0]),
        .rdata (ram_rdata[0])
    );

    tfi_sram_512x64 rbank_ram1 (
        .clk   (clk),
        .rst_n (rst_n),
        .en    (ram_en[1]),
        .we    (ram_we[1]),
        .addr  (ram_addr[1]),
        .wdata (ram_wdata[1]),
        .wmask (ram_wmask[1]),
        .rdata (ram_rdata[1])
    );

    tfi_sram_512x64 rbank_ram2 (
        .clk   (clk),
        .rst_n (rst_n),
        .en    (ram_en[2]),
        .we    (ram_we[2]),
        .addr  (ram_addr[2]),
        .wdata (ram_wdata[2]),
        .wmask (ram_wmask[2]),
        .rdata (ram_rdata[2])
    );

    tfi_sram_512x64 rbank_ram3 (
        .clk   (clk),
        .rst_n (rst_n),
        .en    (ram_en[3]),
        .we    (ram_we[3]),
        .addr  (ram_addr[3]),
        .wdata (ram_wdata[3]),
        .wmask (ram_wmask[3]),
        .rdata (ram_rdata[3])
    );

    // Bank arbitration: deframer write, then our own write, then our own read, then
    // tfi_host_tx, then the walker. A pointer write is therefore always in the bank
    // before any later read of that header.
    always_comb begin
        control_write_gnt = 1'b0;
        control_read_gnt  = 1'b0;
        rd_gnt            = 1'b0;
        walk_read_gnt     = 1'b0;
        for (int bank = 0; bank < 4; bank++) begin
            ram_en[bank]    = 1'b0;
            ram_we[bank]    = 1'b0;
            ram_addr[bank]  = 9'd0;
            ram_wdata[bank] = 64'd0;
            ram_wmask[bank] = {64{1'b1}};
            if (bank_wr_en[bank]) begin
                ram_en[bank]    = 1'b1;
                ram_we[bank]    = 1'b1;
                ram_addr[bank]  = bank_wr_addr[bank];
                ram_wdata[bank] = bank_wr_data[bank];
            end else if (control_write && control_write_cell[7:6] == bank[1:0]) begin
                ram_en[bank]      = 1'b1;
                ram_we[bank]      = 1'b1;
                ram_addr[bank]    = {control_write_cell[5:0], 3'd0};
                ram_wdata[bank]   = control_write_data;
                ram_wmask[bank]   = control_write_mask;
                control_write_gnt = 1'b1;
            end else if (control_read && control_read_cell[7:6] == bank[1:0]) begin
                ram_en[bank]     = 1'b1;
                ram_addr[bank]   = {control_read_cell[5:0], 3'd0};
                control_read_gnt = 1'b1;
            end else if (rd_req && rd_addr[10:9] == bank[1:0]) begin
                ram_en[bank]   = 1'b1;
                ram_addr[bank] = rd_addr[8:0];
                rd_gnt         = 1'b1;
            end else if (walk_read && walk_cell[7:6] == bank[1:0]) begin
                ram_en[bank]   = 1'b1;
                ram_addr[bank] = {walk_cell[5:0], 3'd0};
                walk_read_gnt  = 1'b1;
            end
        end
    end

    // Read data returns three cycles after the grant
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_pipe      <= 3'd0;
            host_pipe         <= 3'd0;
            walk_pipe         <= 3'd0;
            control_pipe_bank <= '0;
            host_pipe_bank    <= '0;
            walk_pipe_bank    <= '0;
        end else begin
            control_pipe      <= {control_pipe[1:0], control_read_gnt};
            host_pipe         <= {host_pipe[1:0], rd_gnt};
            walk_pipe         <= {walk_pipe[1:0], walk_read_gnt};
            control_pipe_bank <= {control_pipe_bank[1:0], control_read_cell[7:6]};
            host_pipe_bank    <= {host_pipe_bank[1:0], rd_addr[10:9]};
            walk_pipe_bank    <= {walk_pipe_bank[1:0], walk_cell[7:6]};
        end
    end

    assign control_rvalid = control_pipe[2];
    assign control_rdata  = ram_rdata[control_pipe_bank[2]];
    assign rd_valid       = host_pipe[2];
    assign rd_data        = ram_rdata[host_pipe_bank[2]];
    assign walk_rvalid    = walk_pipe[2];
    assign walk_rdata     = ram_rdata[walk_pipe_bank[2]];

    // Bank cell allocation, lowest free cell, same cycle as the request
    for (genvar bank = 0; bank < 4; bank++) begin : g_allocate
        always_comb begin
            slot_cell[bank] = 6'd0;
            for (int position = 63; position >= 0; position--) begin
                if (free_map[bank][position]) begin
                    slot_cell[bank] = position[5:0];
                end
            end
        end

        assign slot_gnt[bank] = slot_req[bank] && free_map[bank] != 64'd0;
    end

    // The control's free is registered before the free port, for timing: the
    // operation's decode and the 256-position decode are then in different cycles
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_free_late      <= 1'b0;
            control_free_late_cell <= 8'd0;
        end else begin
            control_free_late      <= control_free;
            control_free_late_cell <= control_free_cell;
        end
    end

    // One free port for three sources: the control first, then a cell read out by
    // tfi_host_tx, then the walker. tfi_host_tx frees at most one cell in four cycles and
    // the control at most one in two, so a held host free always gets the next cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_free      <= 1'b0;
            host_free_cell <= 8'd0;
        end else if (free_valid) begin
            host_free      <= 1'b1;
            host_free_cell <= free_cell;
        end else if (!control_free_late) begin
            host_free <= 1'b0;
        end
    end

    // A host free is never overwritten before it has had the port
    host_free_taken: assert property (@(posedge clk) disable iff (!rst_n || test_en)
        !(free_valid && host_free && control_free_late));

    // The control frees at most one cell in two cycles
    control_free_spaced: assert property (@(posedge clk) disable iff (!rst_n || test_en)
        !(control_free && control_free_late));

    assign walk_free_slot   = !control_free_late && !host_free;
    assign merged_free      = control_free_late || host_free || walk_free;
    assign merged_free_cell = control_free_late ? control_free_late_cell
                              : host_free ? host_free_cell
                              : walk_cell;

    for (genvar bank = 0; bank < 4; bank++) begin : g_free_map
        for (genvar position = 0; position < 64; position++) begin : g_position
            logic set_free;
            logic set_used;

            assign set_free = (cell_discard[bank] && cell_slot[bank] == position[5:0])
                              || (merged_free && merged_free_cell == {bank[1:0], position[5:0]});
            assign set_used = slot_gnt[bank] && slot_cell[bank] == position[5:0];

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    free_map[bank][position] <= 1'b1;
                end else if (set_free) begin
                    free_map[bank][position] <= 1'b1;
                end else if (set_used) begin
                    free_map[bank][position] <= 1'b0;
                end
            end
        end
    end

    // Flow match, compared against the incoming flow in every idle cycle, so that the
    // 16 flow compares are not in the operation's cycle. An operation starts only from
    // idle, and contexts are allocated and released in states that never load one; the
    // walker frees only discarding contexts. At most one assembling context holds a
    // flow, so the match is empty when an operation discards it and operates again.
    always_comb begin
        for (int index = 0; index < 16; index++) begin
            load_match[index] = context_state[index] == CONTEXT_ASSEMBLING
                                && context_flow[index] == ordered_flow;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            context_match <= 16'd0;
        end else if (state == IDLE) begin
            context_match <= load_match;
        end else begin
            context_match <= 16'd0;
        end
    end

    // The registered match is the compare against the operation's flow; test mode
    // opens the operation registers' clock gate
    always_comb begin
        for (int index = 0; index < 16; index++) begin
            compare_match[index] = context_state[index] == CONTEXT_ASSEMBLING
                                   && context_flow[index] == op_flow;
        end
    end

    match_current: assert property (@(posedge clk) disable iff (!rst_n || test_en)
        state == OPERATE |-> context_match == compare_match);

    // Context searches
    always_comb begin
        match_found      = 1'b0;
        match_index      = 4'd0;
        vacant_found     = 1'b0;
        vacant_index     = 4'd0;
        timeout_found    = 1'b0;
        timeout_index    = 4'd0;
        discarding_found = 1'b0;
        discarding_index = 4'd0;
        for (int index = 15; index >= 0; index--) begin
            context_timed_out[index]  = context_state[index] == CONTEXT_ASSEMBLING
                                        && context_overdue[index];
            context_discarding[index] = context_state[index] == CONTEXT_DISCARDING;
            if (context_match[index]) begin
                match_found = 1'b1;
                match_index = index[3:0];
            end
            if (context_state[index] == CONTEXT_FREE) begin
                vacant_found = 1'b1;
                vacant_index = index[3:0];
            end
            if (context_timed_out[index]) begin
                timeout_found = 1'b1;
                timeout_index = index[3:0];
            end
            if (context_discarding[index]) begin
                discarding_found = 1'b1;
                discarding_index = index[3:0];
            end
        end
    end

    // Queue searches, round robin for release, lowest index for head reads
    always_comb begin
        for (int queue = 0; queue < 8; queue++) begin
            queue_eligible[queue]  = queue_count[queue] != 9'd0 && queue_head_valid[queue]
                                     && queue_known[queue] && queue_released[queue];
            queue_head_need[queue] = queue_count[queue] != 9'd0 && queue_head_valid[queue]
                                     && !queue_known[queue];
        end

        dispatch_found = 1'b0;
        dispatch_queue = 3'd0;
        for (int step = 0; step < 8; step++) begin
            logic [2:0] candidate;
            candidate = round_robin + step[2:0];
            if (!dispatch_found && queue_eligible[candidate]) begin
                dispatch_found = 1'b1;
                dispatch_queue = candidate;
            end
        end

        head_found = 1'b0;
        head_index = 3'd0;
        for (int queue = 7; queue >= 0; queue--) begin
            if (queue_head_need[queue]) begin
                head_found = 1'b1;
                head_index = queue[2:0];
            end
        end
    end

    // Control sequence

    // The queue of the frame being linked, registered off the context mux
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_queue <= 3'd0;
        end else begin
            link_queue <= context_queue[op_context];
        end
    end

    always_comb begin
        ordered_ready      = 1'b0;
        op_load            = 1'b0;
        dispatch           = 1'b0;
        sum_load           = 1'b0;
        control_write      = 1'b0;
        control_write_cell = access_cell;
        control_write_data = {4'h0, access_pointer, 52'd0};
        control_write_mask = NEXT_MASK;
        control_read       = 1'b0;
        control_read_cell  = access_cell;
        control_free       = 1'b0;
        control_free_cell  = op_cell;
        context_allocate   = 16'd0;
        context_discard    = 16'd0;
        context_release    = 16'd0;
        context_append     = 16'd0;
        queue_head_load    = 8'd0;
        link_direct        = 1'b0;
        link_written       = 1'b0;
        count_discard      = 1'b0;
        drop_set           = 1'b0;
        drop_set_flow      = op_flow;
        drop_clear         = 1'b0;

        case (state)
            IDLE: begin
                if (!host_busy && frame_ready && dispatch_found) begin
                    dispatch = 1'b1;
                end else if (head_found) begin
                end else if (timeout_found) begin
                    context_discard[timeout_index] = 1'b1;
                    count_discard                  = 1'b1;
                    drop_set                       = 1'b1;
                    drop_set_flow                  = context_flow[timeout_index];
                end else if (ordered_valid) begin
                    ordered_ready = 1'b1;
                    op_load       = 1'b1;
                end
            end

            OPERATE: begin
                case (op_kind)
                    // A later cell with no open frame belongs to a frame that lost its
                    // start, and is counted once: its flow then drops cells until that
                    // frame's last cell has passed
                    KIND_CELL: begin
                        if (op_first && match_found) begin
                            // The open frame never got its last cell
                            context_discard[match_index] = 1'b1;
                            count_discard                = 1'b1;
                            drop_set                     = 1'b1;
                        end else if (op_first) begin
                            if (op_abort || !vacant_found) begin
                                control_free  = 1'b1;
                                count_discard = 1'b1;
                                drop_set      = !op_last;
                                drop_clear    = op_last;
                            end else begin
                                context_allocate[vacant_index] = 1'b1;
                                drop_clear                     = 1'b1;
                            end
                        end else if (!match_found) begin
                            control_free  = 1'b1;
                            count_discard = !flow_discarded;
                            drop_set      = !op_last;
                            drop_clear    = op_last;
                        end else if (op_abort) begin
                            control_free                 = 1'b1;
                            context_discard[match_index] = 1'b1;
                            count_discard                = 1'b1;
                            drop_clear                   = 1'b1;
                        end
                    end

                    // A lost first cell is a frame of its own: it had no context, so it is
                    // counted here, after any open frame of the flow. A loss with no open
                    // frame counts as the frame it cut, once.
                    KIND_LOST: begin
                        if (match_found) begin
                            context_discard[match_index] = 1'b1;
                            count_discard                = 1'b1;
                        end else if (op_first) begin
                            count_discard = 1'b1;
                        end else begin
                            count_discard = !flow_discarded;
                        end
                        drop_set   = !op_last;
                        drop_clear = op_last;
                    end

                    // A late copy or a purged cell
                    default: begin
                        control_free = 1'b1;
                    end
                endcase
            end

            RELEASE_READ: begin
                control_read = 1'b1;
            end

            RELEASE_WAIT: begin
                sum_load = control_rvalid;
            end

            RELEASE_ADD: begin
                sum_load = 1'b1;
            end

            RELEASE_WRITE: begin
                control_write      = 1'b1;
                control_write_data = {32'd0, release_sum};
                control_write_mask = RELEASE_MASK;
            end

            POINTER_WRITE: begin
                control_write              = 1'b1;
                context_append[op_context] = control_write_gnt;
            end

            LINK: begin
                if (queue_count[link_queue] == 9'd0) begin
                    link_direct                 = 1'b1;
                    context_release[op_context] = 1'b1;
                end
            end

            LINK_WRITE: begin
                control_write               = 1'b1;
                link_written                = control_write_gnt;
                context_release[op_context] = control_write_gnt;
            end

            HEAD_READ: begin
                control_read = 1'b1;
            end

            HEAD_WAIT: begin
                queue_head_load[head_queue] = control_rvalid;
            end

            default: begin
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state             <= IDLE;
            op_context        <= 4'd0;
            head_queue        <= 3'd0;
            access_cell       <= 8'd0;
            access_pointer    <= 8'd0;
            cnt_frame_discard <= 1'b0;
        end else begin
            cnt_frame_discard <= count_discard;

            case (state)
                IDLE: begin
                    if (dispatch) begin
                        state <= IDLE;
                    end else if (head_found) begin
                        state       <= HEAD_READ;
                        head_queue  <= head_index;
                        access_cell <= queue_head[head_index];
                    end else if (op_load) begin
                        state <= OPERATE;
                    end
                end

                OPERATE: begin
                    if (op_kind == KIND_CELL && op_first && match_found) begin
                        state <= OPERATE;
                    end else if (op_kind == KIND_LOST && op_first && match_found) begin
                        state <= OPERATE;
                    end else if (op_kind == KIND_CELL && op_first) begin
                        if (op_abort || !vacant_found) begin
                            state <= IDLE;
                        end else begin
                            state       <= RELEASE_READ;
                            op_context  <= vacant_index;
                            access_cell <= op_cell;
                        end
                    end else if (op_kind == KIND_CELL && match_found && !op_abort) begin
                        state          <= POINTER_WRITE;
                        op_context     <= match_index;
                        access_cell    <= context_last[match_index];
                        access_pointer <= op_cell;
                    end else begin
                        state <= IDLE;
                    end
                end

                RELEASE_READ: begin
                    if (control_read_gnt) begin
                        state <= RELEASE_WAIT;
                    end
                end

                RELEASE_WAIT: begin
                    if (control_rvalid) begin
                        state <= RELEASE_ADD;
                    end
                end

                RELEASE_ADD: begin
                    state <= RELEASE_WRITE;
                end

                RELEASE_WRITE, POINTER_WRITE: begin
                    if (control_write_gnt && op_last) begin
                        state <= LINK;
                    end else if (control_write_gnt) begin
                        state <= IDLE;
                    end
                end

                LINK: begin
                    if (link_direct) begin
                        state <= IDLE;
                    end else begin
                        state <= LINK_WRITE;
                    end
                    access_cell    <= queue_tail[link_queue];
                    access_pointer <= context_first[op_context];
                end

                LINK_WRITE: begin
                    if (control_write_gnt) begin
                        state <= IDLE;
                    end
                end

                HEAD_READ: begin
                    if (control_read_gnt) begin
                        state <= HEAD_WAIT;
                    end
                end

                HEAD_WAIT: begin
                    if (control_rvalid) begin
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Flows whose frame was discarded, dropping cells until the next first cell
    assign flow_discarded = flow_dropping[op_flow];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flow_dropping <= 256'd0;
        end else if (drop_set) begin
            flow_dropping[drop_set_flow] <= 1'b1;
        end else if (drop_clear) begin
            flow_dropping[op_flow] <= 1'b0;
        end
    end

    // Operation registers
    tfi_cg u_op_cg (
        .clk     (clk),
        .en      (op_load),
        .test_en (test_en),
        .gclk    (op_clk)
    );

    always_ff @(posedge op_clk or negedge rst_n) begin
        if (!rst_n) begin
            op_kind   <= KIND_CELL;
            op_flow   <= 8'd0;
            op_cell   <= 8'd0;
            op_first  <= 1'b0;
            op_last   <= 1'b0;
            op_abort  <= 1'b0;
            op_offset <= 24'd0;
            op_queue  <= 3'd0;
        end else begin
            op_kind   <= ordered_kind;
            op_flow   <= ordered_flow;
            op_cell   <= {ordered_link, ordered_slot};
            op_first  <= ordered_first;
            op_last   <= ordered_last;
            op_abort  <= ordered_abort;
            op_offset <= ordered_offset;
            op_queue  <= ordered_queue;
        end
    end

    tfi_cg u_sum_cg (
        .clk     (clk),
        .en      (sum_load),
        .test_en (test_en),
        .gclk    (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            release_sum <= 32'd0;
        end else begin
            release_sum <= (state == RELEASE_ADD) ? release_sum + {8'd0, op_offset} : control_rdata[31:0];
        end
    end

    // Contexts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prescaler <= 10'd0;
        end else begin
            prescaler <= prescaler + 10'd1;
        end
    end

    assign age_tick = (prescaler == 10'h3FF);

    // The age compare, registered from the next age and the next time-out, so that
    // the time-out register is not in the operation's cycle: context_expired holds
    // (time-out != 0 and age >= time-out) for the present age and time-out. An
    // allocate or append clears the age, and an age of 0 never expires.
    always_comb begin
        for (int index = 0; index < 16; index++) begin
            logic [7:0] age_next;
            if (context_allocate[index] || context_append[index]) begin
                age_next = 8'd0;
            end else if (age_tick && context_state[index] == CONTEXT_ASSEMBLING
                         && context_age[index] != 8'hFF) begin
                age_next = context_age[index] + 8'd1;
            end else begin
                age_next = context_age[index];
            end
            context_expired_next[index] = context_timeout_next != 8'd0
                                          && age_next >= context_timeout_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            context_expired <= 16'd0;
        end else begin
            context_expired <= context_expired_next;
        end
    end

    // Overdue: the age had reached the time-out at a tick of an assembling context, so the
    // age is now one above it (or, at 255, has passed it). Set from the registered compare
    // alone, so no new logic stands behind the compare. An allocate or append clears it with
    // the age, and it falls with context_expired when a larger time-out is written.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            context_overdue <= 16'd0;
        end else begin
            for (int index = 0; index < 16; index++) begin
                if (context_allocate[index] || context_append[index] || !context_expired[index]) begin
                    context_overdue[index] <= 1'b0;
                end else if (age_tick && context_state[index] == CONTEXT_ASSEMBLING) begin
                    context_overdue[index] <= 1'b1;
                end
            end
        end
    end

    for (genvar index = 0; index < 16; index++) begin : g_expired_check
        expired_current: assert property (@(posedge clk) disable iff (!rst_n || test_en)
            context_expired[index] == (context_timeout != 8'd0
                                       && context_age[index] >= context_timeout));
    end

    for (genvar index = 0; index < 16; index++) begin : g_context
        logic context_clk;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                context_state[index] <= CONTEXT_FREE;
                context_last[index]  <= 8'd0;
                context_age[index]   <= 8'd0;
            end else begin
                if (context_allocate[index]) begin
                    context_state[index] <= CONTEXT_ASSEMBLING;
                end else if (context_discard[index]) begin
                    context_state[index] <= CONTEXT_DISCARDING;
                end else if (context_release[index] || context_walked[index]) begin
                    context_state[index] <= CONTEXT_FREE;
                end

                if (context_allocate[index] || context_append[index]) begin
                    context_last[index] <= op_cell;
                end

                if (context_allocate[index] || context_append[index]) begin
                    context_age[index] <= 8'd0;
                end else if (age_tick && context_state[index] == CONTEXT_ASSEMBLING
                             && context_age[index] != 8'hFF) begin
                    context_age[index] <= context_age[index] + 8'd1;
                end
            end
        end

        tfi_cg u_cg (
            .clk     (clk),
            .en      (context_allocate[index]),
            .test_en (test_en),
            .gclk    (context_clk)
        );

        logic [7:0] flow_value;
        logic [7:0] first_value;
        logic [2:0] queue_value;

        always_ff @(posedge context_clk or negedge rst_n) begin
            if (!rst_n) begin
                flow_value  <= 8'd0;
                first_value <= 8'd0;
                queue_value <= 3'd0;
            end else begin
                flow_value  <= op_flow;
                first_value <= op_cell;
                queue_value <= op_queue;
            end
        end

        assign context_flow[index]  = flow_value;
        assign context_first[index] = first_value;
        assign context_queue[index] = queue_value;
    end

    // Release check, one queue per cycle in two stages; the release time is not in the
    // future when fabric time minus it, modulo 2^32, is below 2^31. A head loaded while its
    // queue is in the first stage is checked again on the next round.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_checked   <= 3'd0;
            scan_fresh     <= 1'b0;
            scan_immediate <= 1'b0;
            scan_time      <= 32'd0;
        end else begin
            scan_checked   <= scan_queue;
            scan_fresh     <= queue_known[scan_queue] && !queue_head_load[scan_queue];
            scan_immediate <= queue_immediate[scan_queue];
            scan_time      <= queue_release[scan_queue];
        end
    end

    assign scan_difference = core_time - scan_time;

    // A new head is tested once as its header is read, so that a queue of released frames
    // is not left waiting for the scan; one not yet due is found by the scan later
    assign head_difference = core_time - control_rdata[31:0];
    assign head_released   = !control_rdata[38] || !core_time_valid || !head_difference[31];
    assign scan_released   = scan_fresh && (scan_immediate || !core_time_valid || !scan_difference[31]);

    // Third stage, for timing: the 32-bit compare gets a cycle of its own. A head loaded
    // meanwhile drops the result, as in the first stage.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_checked_late  <= 3'd0;
            scan_released_late <= 1'b0;
        end else begin
            scan_checked_late  <= scan_checked;
            scan_released_late <= scan_released && !queue_head_load[scan_checked];
        end
    end

    // Queues
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count      <= '0;
            queue_head       <= '0;
            queue_tail       <= '0;
            queue_head_valid <= 8'd0;
            queue_known      <= 8'd0;
            queue_released   <= 8'd0;
            scan_queue       <= 3'd0;
            round_robin      <= 3'd0;
            host_busy        <= 1'b0;
            busy_queue       <= 3'd0;
            head_pending     <= 1'b0;
        end else begin
            scan_queue <= scan_queue + 3'd1;
            if (queue_known[scan_checked_late] && scan_released_late) begin
                queue_released[scan_checked_late] <= 1'b1;
            end

            for (int queue = 0; queue < 8; queue++) begin
                if (queue_head_load[queue]) begin
                    queue_known[queue]    <= 1'b1;
                    queue_released[queue] <= head_released;
                end
            end

            // Link a complete frame
            if (link_direct) begin
                queue_head[link_queue]       <= context_first[op_context];
                queue_head_valid[link_queue] <= 1'b1;
                queue_known[link_queue]      <= 1'b0;
                queue_released[link_queue]   <= 1'b0;
            end
            if (link_direct || link_written) begin
                queue_tail[link_queue] <= context_last[op_context];
            end

            // The next head of a queue is read from the last header of the frame sent
            if (frame_done) begin
                host_busy    <= 1'b0;
                head_pending <= 1'b0;
                if (head_pending) begin
                    queue_head[busy_queue]       <= frame_next;
                    queue_head_valid[busy_queue] <= 1'b1;
                end
            end

            if (dispatch) begin
                host_busy                        <= 1'b1;
                busy_queue                       <= dispatch_queue;
                head_pending                     <= queue_count[dispatch_queue] != 9'd1;
                round_robin                      <= dispatch_queue + 3'd1;
                queue_head_valid[dispatch_queue] <= 1'b0;
                queue_known[dispatch_queue]      <= 1'b0;
                queue_released[dispatch_queue]   <= 1'b0;
            end

            for (int queue = 0; queue < 8; queue++) begin
                queue_count[queue] <= queue_count[queue]
                                      + {8'd0, (link_direct || link_written) && link_queue == queue[2:0]}
                                      - {8'd0, dispatch && dispatch_queue == queue[2:0]};
            end
        end
    end

    for (genvar queue = 0; queue < 8; queue++) begin : g_release
        logic release_clk;

        tfi_cg u_cg (
            .clk     (clk),
            .en      (queue_head_load[queue]),
            .test_en (test_en),
            .gclk    (release_clk)
        );

        logic [31:0] release_value;
        logic        immediate_value;

        always_ff @(posedge release_clk or negedge rst_n) begin
            if (!rst_n) begin
                release_value   <= 32'd0;
                immediate_value <= 1'b0;
            end else begin
                release_value   <= control_rdata[31:0];
                immediate_value <= !control_rdata[38];
            end
        end

        assign queue_release[queue]   = release_value;
        assign queue_immediate[queue] = immediate_value;
    end

    assign frame_valid = dispatch;
    assign frame_cell  = queue_head[dispatch_queue];

    // Walker: frees a discarded frame's chain one cell at a time
    assign walk_at_last = (walk_cell == context_last[walk_context]);
    assign walk_read    = (walk_state == WALK_STEP) && !walk_at_last;
    assign walk_free    = walk_free_slot
                          && ((walk_state == WALK_STEP && walk_at_last) || walk_state == WALK_FREE);

    always_comb begin
        context_walked = 16'd0;
        if (walk_state == WALK_STEP && walk_at_last && walk_free_slot) begin
            context_walked[walk_context] = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_state   <= WALK_IDLE;
            walk_context <= 4'd0;
            walk_cell    <= 8'd0;
            walk_next    <= 8'd0;
        end else begin
            case (walk_state)
                WALK_IDLE: begin
                    if (discarding_found) begin
                        walk_state   <= WALK_STEP;
                        walk_context <= discarding_index;
                        walk_cell    <= context_first[discarding_index];
                    end
                end

                WALK_STEP: begin
                    if (walk_at_last) begin
                        if (walk_free) begin
                            walk_state <= WALK_IDLE;
                        end
                    end else if (walk_read_gnt) begin
                        walk_state <= WALK_WAIT;
                    end
                end

                WALK_WAIT: begin
                    if (walk_rvalid) begin
                        walk_state <= WALK_FREE;
                        walk_next  <= walk_rdata[59:52];
                    end
                end

                default: begin
                    if (walk_free) begin
                        walk_state <= WALK_STEP;
                        walk_cell  <= walk_next;
                    end
                end
            endcase
        end
    end

endmodule
