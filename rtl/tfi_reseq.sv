// Egress resequencer.
// Cells committed or dropped by the four deframers wait in a two-entry buffer per link and are
// taken one at a time: the flow's expected sequence number, release offset and egress queue are
// read from the flow table, and the cell is passed on, held in the eight-entry reorder table,
// freed as a copy (late, or of a number already held), or resynchronises its flow. Held cells
// that come into order follow at once, and only the expected-number field is written back,
// through the mask. A cell held for 2048 cycles, or for 256 while the table is full, makes its
// flow skip to the lowest held number and report its open frame lost.
module tfi_reseq (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_en,

    // Deframers, one lane per link
    input  logic [3:0]        cell_valid,
    input  logic [3:0]        cell_drop,
    input  logic [3:0][5:0]   cell_slot,
    input  logic [3:0][63:0]  cell_header,

    // Flow-table client port
    output logic              ftab_req,
    output logic              ftab_we,
    output logic [7:0]        ftab_addr,
    output logic [47:0]       ftab_wdata,
    output logic [47:0]       ftab_wmask,
    input  logic              ftab_gnt,
    input  logic              ftab_rvalid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [47:0]       ftab_rdata,
    /* verilator lint_on UNUSEDSIGNAL */

    // Cells in order, to the egress queue manager
    output logic              ordered_valid,
    input  logic              ordered_ready,
    output logic [1:0]        ordered_kind,
    output logic [7:0]        ordered_flow,
    output logic [1:0]        ordered_link,
    output logic [5:0]        ordered_slot,
    output logic              ordered_first,
    output logic              ordered_last,
    output logic              ordered_abort,
    output logic [23:0]       ordered_offset,
    output logic [2:0]        ordered_queue,

    output logic              cnt_timeout
);

    // Kinds passed on: a stored cell in order, a lost frame, a cell to free
    localparam logic [1:0] KIND_CELL = 2'd0;
    localparam logic [1:0] KIND_LOST = 2'd1;
    localparam logic [1:0] KIND_FREE = 2'd2;

    // Sequence distance S - E: 1..15 is held, 240..255 is a late copy
    localparam logic [7:0] HOLD_LIMIT = 8'd15;
    localparam logic [7:0] LATE_START = 8'd240;

    // A held cell's age counts core cycles from its hold and stops at the time-out, 2048
    // cycles, where its flow skips.
    localparam logic [11:0] HOLD_CYCLES = 12'd2048;

    // With the table full, a flow skips as soon as one of its held cells has waited 256 cycles
    // (about two slots). Cells of one flow on different links arrive within a slot or two of
    // each other, so a gap that old is a lost cell; waiting for the time-out would let the
    // flow's next frame fill the table and be lost to a resynchronisation.
    localparam logic [11:0] FULL_HOLD_CYCLES = 12'd256;

    // Buffer and table entry: {drop, seq, flow, slot, first, last, abort}
    localparam int ENTRY_WIDTH = 26;
    localparam int DROP_BIT    = 25;
    localparam int SEQ_TOP     = 24;
    localparam int FLOW_TOP    = 16;
    localparam int SLOT_TOP    = 8;

    typedef enum logic [3:0] {
        IDLE    = 4'd0,
        READ    = 4'd1,
        WAIT    = 4'd2,
        DECIDE  = 4'd3,
        SKIP    = 4'd4,
        LOST    = 4'd5,
        PURGE   = 4'd6,
        DELIVER = 4'd7,
        CHAIN   = 4'd8,
        FREE    = 4'd9,
        WRITE   = 4'd10
    } state_t;

    state_t state;

    // Link buffers
    logic [3:0][1:0]                   buffer_count;
    logic [3:0]                        buffer_write_pointer;
    logic [3:0]                        buffer_read_pointer;
    logic [3:0][1:0][ENTRY_WIDTH-1:0]  buffer_entry;
    logic [ENTRY_WIDTH-1:0]            buffer_head [4];
    logic [3:0]                        buffer_push;
    logic [3:0]                        buffer_pop;
    logic [3:0][ENTRY_WIDTH-1:0]       lane_entry;
    logic [1:0]                        round_robin;
    logic                              lane_found;
    logic [1:0]                        lane_pick;

    // Reorder table
    logic [7:0]                        table_valid;
    logic [7:0][11:0]                  table_age;
    logic [ENTRY_WIDTH+1:0]            table_entry [8];
    logic [7:0]                        table_insert;
    logic [7:0]                        table_clear;
    logic [7:0]                        table_match;
    logic [7:0]                        table_flow_match;
    logic [7:0]                        table_copy;
    logic                              copy_held;
    logic [7:0]                        table_timed_out;
    logic                              table_full;
    logic                              match_found;
    logic [2:0]                        match_index;
    logic                              flow_found;
    logic [2:0]                        flow_index;
    logic                              free_found;
    logic [2:0]                        free_index;
    logic                              timeout_found;
    logic [2:0]                        timeout_index;

    // Operation registers
    logic                              op_skip;
    logic                              op_resync;
    logic [1:0]                        op_link;
    logic [ENTRY_WIDTH-1:0]            op_entry;
    logic                              op_drop;
    logic [7:0]                        op_seq;
    logic [7:0]                        op_flow;
    logic [5:0]                        op_slot;
    logic [7:0]                        expected;
    logic [26:0]                       flow_config;
    logic [3:0]                        skip_steps;
    logic [7:0]                        distance;
    logic                              copy;
    logic                              op_load;
    logic                              op_skip_load;
    logic                              config_load;
    logic                              op_clk;
    logic                              config_clk;

    // Output register
    logic                              emit;
    logic                              emit_ready;
    logic [1:0]                        emit_kind;
    logic [1:0]                        emit_link;
    logic [5:0]                        emit_slot;
    logic [2:0]                        emit_flags;
    logic                              out_clk;

    // Lane capture from the header
    for (genvar link = 0; link < 4; link++) begin : g_lane
        assign lane_entry[link] = {cell_drop[link],
                                   cell_header[link][59:52],
                                   cell_header[link][51:44],
                                   cell_slot[link],
                                   cell_header[link][42:40]};
    end

    // Link buffers, two entries each. A link reports at most one cell per 147 core cycles,
    // though a drop report can follow a commit by about 15 cycles. The worst burst, a cell
    // from every link plus eight held cells passed on behind them, takes about 150 cycles
    // here and in tfi_eqm, inside the 294 cycles that two entries cover.
    assign buffer_push = cell_valid | cell_drop;

    for (genvar link = 0; link < 4; link++) begin : g_buffer
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                buffer_count[link]         <= 2'd0;
                buffer_write_pointer[link] <= 1'b0;
                buffer_read_pointer[link]  <= 1'b0;
            end else begin
                if (buffer_push[link]) begin
                    buffer_write_pointer[link] <= ~buffer_write_pointer[link];
                end
                if (buffer_pop[link]) begin
                    buffer_read_pointer[link] <= ~buffer_read_pointer[link];
                end
                buffer_count[link] <= buffer_count[link]
                                      + {1'b0, buffer_push[link]}
                                      - {1'b0, buffer_pop[link]};
            end
        end

        for (genvar entry = 0; entry < 2; entry++) begin : g_entry
            logic entry_load;
            logic entry_clk;

            assign entry_load = buffer_push[link] && buffer_write_pointer[link] == entry[0];

            tfi_cg u_cg (
                .clk     (clk),
                .en      (entry_load),
                .test_en (test_en),
                .gclk    (entry_clk)
            );

            logic [ENTRY_WIDTH-1:0] entry_value;

            always_ff @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry_value <= '0;
                end else begin
                    entry_value <= lane_entry[link];
                end
            end

            assign buffer_entry[link][entry] = entry_value;
        end

        assign buffer_head[link] = buffer_entry[link][buffer_read_pointer[link]];
    end

    // Round-robin lane pick
    always_comb begin
        lane_found = 1'b0;
        lane_pick  = 2'd0;
        for (int step = 0; step < 4; step++) begin
            logic [1:0] candidate;
            candidate = round_robin + step[1:0];
            if (!lane_found && buffer_count[candidate] != 2'd0) begin
                lane_found = 1'b1;
                lane_pick  = candidate;
            end
        end
    end

    // Table searches
    assign table_full = &table_valid;

    always_comb begin
        for (int entry = 0; entry < 8; entry++) begin
            table_flow_match[entry] = table_valid[entry]
                                      && table_entry[entry][FLOW_TOP -: 8] == op_flow;
            table_match[entry]      = table_flow_match[entry]
                                      && table_entry[entry][SEQ_TOP -: 8] == expected;
            table_copy[entry]       = table_flow_match[entry]
                                      && table_entry[entry][SEQ_TOP -: 8] == op_seq;
            table_timed_out[entry]  = table_valid[entry]
                                      && (table_age[entry] == HOLD_CYCLES
                                          || (table_full && table_age[entry] >= FULL_HOLD_CYCLES));
        end
    end

    always_comb begin
        match_found   = 1'b0;
        match_index   = 3'd0;
        flow_found    = 1'b0;
        flow_index    = 3'd0;
        free_found    = 1'b0;
        free_index    = 3'd0;
        timeout_found = 1'b0;
        timeout_index = 3'd0;
        for (int entry = 7; entry >= 0; entry--) begin
            if (table_match[entry]) begin
                match_found = 1'b1;
                match_index = entry[2:0];
            end
            if (table_flow_match[entry]) begin
                flow_found = 1'b1;
                flow_index = entry[2:0];
            end
            if (!table_valid[entry]) begin
                free_found = 1'b1;
                free_index = entry[2:0];
            end
            if (table_timed_out[entry]) begin
                timeout_found = 1'b1;
                timeout_index = entry[2:0];
            end
        end
    end

    assign op_drop  = op_entry[DROP_BIT];
    assign op_seq   = op_entry[SEQ_TOP -: 8];
    assign op_slot  = op_entry[SLOT_TOP -: 6];
    assign distance = op_seq - expected;

    // A number already held is a copy, like a late one. Every held number of a flow is then
    // 1 to 15 ahead of its expected number and held once, so CHAIN leaves none behind it and
    // SKIP always finds the lowest within fifteen steps.
    assign copy = distance >= LATE_START || copy_held;

    // The held-number search is registered to keep it off the insert enables in DECIDE. It is
    // exact there: from the op load in IDLE to DECIDE only READ and WAIT pass, which neither
    // insert nor clear a table entry, op_entry holds, and WAIT lasts at least one cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_held <= 1'b0;
        end else begin
            copy_held <= |table_copy;
        end
    end

    // Output register handshake
    assign emit_ready = !ordered_valid || ordered_ready;

    // Sequencing
    always_comb begin
        buffer_pop   = 4'd0;
        op_load      = 1'b0;
        op_skip_load = 1'b0;
        config_load  = 1'b0;
        table_insert = 8'd0;
        table_clear  = 8'd0;
        emit         = 1'b0;
        emit_kind    = KIND_CELL;
        emit_link    = op_link;
        emit_slot    = op_slot;
        emit_flags   = op_entry[2:0];
        ftab_req     = 1'b0;
        ftab_we      = 1'b0;

        case (state)
            IDLE: begin
                if (timeout_found) begin
                    op_skip_load = 1'b1;
                end else if (lane_found) begin
                    op_load               = 1'b1;
                    buffer_pop[lane_pick] = 1'b1;
                end
            end

            READ: begin
                ftab_req = 1'b1;
            end

            WAIT: begin
                config_load = ftab_rvalid;
            end

            DECIDE: begin
                if (!op_skip && !copy_held && distance >= 8'd1 && distance <= HOLD_LIMIT && free_found) begin
                    table_insert[free_index] = 1'b1;
                end
            end

            // The open frame is reported, not this cell, so the cell's flags stay off
            LOST: begin
                emit       = emit_ready;
                emit_kind  = KIND_LOST;
                emit_flags = 3'b000;
            end

            PURGE: begin
                if (flow_found) begin
                    if (table_entry[flow_index][DROP_BIT]) begin
                        table_clear[flow_index] = 1'b1;
                    end else begin
                        emit                    = emit_ready;
                        emit_kind               = KIND_FREE;
                        emit_link               = table_entry[flow_index][ENTRY_WIDTH+1:ENTRY_WIDTH];
                        emit_slot               = table_entry[flow_index][SLOT_TOP -: 6];
                        table_clear[flow_index] = emit_ready;
                    end
                end
            end

            DELIVER: begin
                emit      = emit_ready;
                emit_kind = op_drop ? KIND_LOST : KIND_CELL;
            end

            CHAIN: begin
                if (match_found) begin
                    emit                     = emit_ready;
                    emit_kind                = table_entry[match_index][DROP_BIT]
                                               ? KIND_LOST : KIND_CELL;
                    emit_link                = table_entry[match_index][ENTRY_WIDTH+1:ENTRY_WIDTH];
                    emit_slot                = table_entry[match_index][SLOT_TOP -: 6];
                    emit_flags               = table_entry[match_index][2:0];
                    table_clear[match_index] = emit_ready;
                end
            end

            FREE: begin
                emit      = emit_ready;
                emit_kind = KIND_FREE;
            end

            WRITE: begin
                ftab_req = 1'b1;
                ftab_we  = 1'b1;
            end

            default: begin
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            round_robin <= 2'd0;
            expected    <= 8'd0;
            skip_steps  <= 4'd0;
            op_resync   <= 1'b0;
            cnt_timeout <= 1'b0;
        end else begin
            cnt_timeout <= 1'b0;

            case (state)
                IDLE: begin
                    op_resync <= 1'b0;
                    if (op_skip_load) begin
                        state <= READ;
                    end else if (op_load) begin
                        state       <= READ;
                        round_robin <= lane_pick + 2'd1;
                    end
                end

                READ: begin
                    if (ftab_gnt) begin
                        state <= WAIT;
                    end
                end

                WAIT: begin
                    if (ftab_rvalid) begin
                        state    <= DECIDE;
                        expected <= ftab_rdata[47:40];
                    end
                end

                DECIDE: begin
                    if (op_skip) begin
                        state      <= SKIP;
                        skip_steps <= 4'd0;
                    end else if (distance == 8'd0) begin
                        state <= DELIVER;
                    end else if (copy && op_drop) begin
                        state <= IDLE;
                    end else if (copy) begin
                        state <= FREE;
                    end else if (distance <= HOLD_LIMIT && free_found) begin
                        state <= IDLE;
                    end else begin
                        // Out of the window, or no room to hold it
                        state     <= LOST;
                        op_resync <= 1'b1;
                    end
                end

                // Lowest held number, at most fifteen steps ahead. Should none be found, the
                // flow's held numbers are copies behind its expected number: they are freed
                // and the number is kept, since a skip must never pass numbers not lost.
                SKIP: begin
                    if (match_found) begin
                        state       <= LOST;
                        cnt_timeout <= 1'b1;
                    end else if (skip_steps == 4'd15) begin
                        state    <= PURGE;
                        expected <= expected - HOLD_LIMIT;
                    end else begin
                        expected   <= expected + 8'd1;
                        skip_steps <= skip_steps + 4'd1;
                    end
                end

                LOST: begin
                    if (emit_ready && op_resync) begin
                        state <= PURGE;
                    end else if (emit_ready) begin
                        state <= CHAIN;
                    end
                end

                PURGE: begin
                    if (!flow_found && op_skip) begin
                        state <= WRITE;
                    end else if (!flow_found) begin
                        state <= DELIVER;
                    end
                end

                DELIVER: begin
                    if (emit_ready) begin
                        state    <= CHAIN;
                        expected <= op_seq + 8'd1;
                    end
                end

                CHAIN: begin
                    if (!match_found) begin
                        state <= WRITE;
                    end else if (emit_ready) begin
                        expected <= expected + 8'd1;
                    end
                end

                FREE: begin
                    if (emit_ready) begin
                        state <= IDLE;
                    end
                end

                WRITE: begin
                    if (ftab_gnt) begin
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Operation registers
    tfi_cg u_op_cg (
        .clk     (clk),
        .en      (op_load | op_skip_load),
        .test_en (test_en),
        .gclk    (op_clk)
    );

    always_ff @(posedge op_clk or negedge rst_n) begin
        if (!rst_n) begin
            op_skip  <= 1'b0;
            op_link  <= 2'd0;
            op_entry <= '0;
            op_flow  <= 8'd0;
        end else if (op_skip_load) begin
            op_skip  <= 1'b1;
            op_link  <= 2'd0;
            op_entry <= '0;
            op_flow  <= table_entry[timeout_index][FLOW_TOP -: 8];
        end else begin
            op_skip  <= 1'b0;
            op_link  <= lane_pick;
            op_entry <= buffer_head[lane_pick];
            op_flow  <= buffer_head[lane_pick][FLOW_TOP -: 8];
        end
    end

    tfi_cg u_config_cg (
        .clk     (clk),
        .en      (config_load),
        .test_en (test_en),
        .gclk    (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            flow_config <= 27'd0;
        end else begin
            flow_config <= ftab_rdata[26:0];
        end
    end

    // Reorder table
    for (genvar entry = 0; entry < 8; entry++) begin : g_table
        logic entry_clk;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                table_valid[entry] <= 1'b0;
                table_age[entry]   <= 12'd0;
            end else if (table_insert[entry]) begin
                table_valid[entry] <= 1'b1;
                table_age[entry]   <= 12'd0;
            end else if (table_clear[entry]) begin
                table_valid[entry] <= 1'b0;
                table_age[entry]   <= 12'd0;
            end else if (table_valid[entry] && table_age[entry] != HOLD_CYCLES) begin
                table_age[entry] <= table_age[entry] + 12'd1;
            end
        end

        tfi_cg u_cg (
            .clk     (clk),
            .en      (table_insert[entry]),
            .test_en (test_en),
            .gclk    (entry_clk)
        );

        logic [ENTRY_WIDTH+1:0] entry_value;

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_value <= '0;
            end else begin
                entry_value <= {op_link, op_entry};
            end
        end

        assign table_entry[entry] = entry_value;
    end

    // Output register
    tfi_cg u_out_cg (
        .clk     (clk),
        .en      (emit),
        .test_en (test_en),
        .gclk    (out_clk)
    );

    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            ordered_kind   <= KIND_CELL;
            ordered_flow   <= 8'd0;
            ordered_link   <= 2'd0;
            ordered_slot   <= 6'd0;
            ordered_first  <= 1'b0;
            ordered_last   <= 1'b0;
            ordered_abort  <= 1'b0;
            ordered_offset <= 24'd0;
            ordered_queue  <= 3'd0;
        end else begin
            ordered_kind   <= emit_kind;
            ordered_flow   <= op_flow;
            ordered_link   <= emit_link;
            ordered_slot   <= emit_slot;
            ordered_first  <= emit_flags[2];
            ordered_last   <= emit_flags[1];
            ordered_abort  <= emit_flags[0];
            ordered_offset <= flow_config[23:0];
            ordered_queue  <= flow_config[26:24];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ordered_valid <= 1'b0;
        end else if (emit) begin
            ordered_valid <= 1'b1;
        end else if (ordered_ready) begin
            ordered_valid <= 1'b0;
        end
    end

    // Flow-table access: the write carries the expected number only
    assign ftab_addr  = op_flow;
    assign ftab_wdata = {expected, 40'd0};
    assign ftab_wmask = {8'hFF, 40'd0};

endmodule
