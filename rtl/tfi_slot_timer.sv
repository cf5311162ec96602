// Fabric time and slot timer on clk_tx, with its crossings to and from clk_core.
// Fabric time counts ticks, 128-tick slots and 512-slot cycles; a rising edge of cycle_start
// restarts slot 0 and increments the cycle count, or loads the value written to TIME_LOAD and
// makes fabric time valid. A held copy of fabric time passes to clk_core every eight ticks with a
// synchronised toggle, and the module holds both ends of the transmit flush handshake.
module tfi_slot_timer (
    input  logic        clk_tx,
    input  logic        rst_n,
    input  logic        time_rst_n,
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        core_time_rst_n,
    input  logic        test_en,

    // Cycle start pin, after its pad
    input  logic        cycle_start,

    // TIME_LOAD from the register file
    input  logic [15:0] load_value,
    input  logic        load_toggle,
    output logic        load_pending,

    // Timer, clk_tx
    output logic        slot_start,
    output logic [8:0]  now_slot,
    output logic        now_parity,
    output logic [31:0] fabric_time,
    output logic        time_valid,
    output logic        cycle_jump,
    output logic        slot_moved,

    // Core copy, clk_core
    output logic [31:0] core_time,
    output logic        core_time_valid,
    output logic [8:0]  core_slot,
    output logic        core_parity,
    output logic        core_update,

    // Transmit flush, and CONTROL[1] from the register file
    input  logic        tx_reset,
    input  logic [3:0]  late_head,
    input  logic [3:0]  link_empty,
    output logic        tx_flush,
    output logic        core_flush,
    input  logic        cal_idle,
    input  logic        fetch_idle
);

    // Fabric time
    logic [15:0] cycle_count;
    logic [8:0]  slot;
    logic [6:0]  tick;
    logic        valid;
    logic        at_wrap;

    // Cycle start
    logic        cycle_start_pin;
    logic        cycle_start_last;
    logic        cycle_start_rise;

    // Time load
    logic        load_toggle_tx;
    logic        load_seen;
    logic        load_request;
    logic        load_armed;
    logic        load_armed_core;
    logic [15:0] load_hold;
    logic        load_clk;

    // Held copy
    logic        held_capture;
    logic [32:0] held;
    logic        held_clk;
    logic        held_toggle;
    logic        held_toggle_core;
    logic        held_toggle_seen;
    logic        core_capture;
    logic        core_clk;

    // Flush
    logic        flush_clear;
    logic        flush_clear_gated;
    logic        flush_clear_core;
    logic        flush_event;
    logic        flush_wanted;
    logic        flush_begin;
    logic        flush_end;
    logic        core_ack;
    logic        ack_tx;
    logic        ack_seen;

    // Cycle start capture
    // The pin register sits at the balanced clk_tx latency, and a second flop gives the edge.
    always_ff @(posedge clk_tx or negedge time_rst_n) begin
        if (!time_rst_n) begin
            cycle_start_pin  <= 1'b0;
            cycle_start_last <= 1'b0;
        end else begin
            cycle_start_pin  <= cycle_start;
            cycle_start_last <= cycle_start_pin;
        end
    end

    assign cycle_start_rise = cycle_start_pin & ~cycle_start_last;

    // Time load request
    tfi_sync u_load_sync (
        .clk   (clk_tx),
        .rst_n (time_rst_n),
        .d     (load_toggle),
        .q     (load_toggle_tx)
    );

    assign load_request = load_toggle_tx ^ load_seen;

    // load_value has been stable since the toggle changed, two clk_tx edges ago at least.
    tfi_cg u_load_gate (
        .clk     (clk_tx),
        .en      (load_request),
        .test_en (test_en),
        .gclk    (load_clk)
    );

    always_ff @(posedge load_clk or negedge time_rst_n) begin
        if (!time_rst_n) begin
            load_hold <= 16'd0;
        end else begin
            load_hold <= load_value;
        end
    end

    always_ff @(posedge clk_tx or negedge time_rst_n) begin
        if (!time_rst_n) begin
            load_seen  <= 1'b0;
            load_armed <= 1'b0;
        end else begin
            load_seen <= load_toggle_tx;
            if (load_request) begin
                load_armed <= 1'b1;
            end else if (cycle_start_rise) begin
                load_armed <= 1'b0;
            end
        end
    end

    // Load pending, clk_core
    // The bit is the armed flag itself, so that every write sets it until the load, however
    // many writes come first. The flag reaches the core within four clk_tx and three clk_core
    // cycles of the write (about 70 ns), including the pulse low when a load is taken just
    // before a second request is seen. An SPI read samples the register after the 24th sclk
    // edge of a later frame, 2.3 us or more after the write, so no read falls in that time.
    tfi_sync u_armed_sync (
        .clk   (clk_core),
        .rst_n (core_time_rst_n),
        .d     (load_armed),
        .q     (load_armed_core)
    );

    assign load_pending = load_armed_core;

    // Timer
    assign at_wrap = (slot == 9'd511) & (tick == 7'd127);

    always_ff @(posedge clk_tx or negedge time_rst_n) begin
        if (!time_rst_n) begin
            cycle_count <= 16'd0;
            slot        <= 9'd0;
            tick        <= 7'd0;
            valid       <= 1'b0;
            slot_start  <= 1'b0;
            cycle_jump  <= 1'b0;
        end else begin
            if (cycle_start_rise) begin
                tick <= 7'd0;
                slot <= 9'd0;
                if (load_armed) begin
                    cycle_count <= load_hold;
                    valid       <= 1'b1;
                end else begin
                    cycle_count <= cycle_count + 16'd1;
                end
            end else begin
                tick <= tick + 7'd1;
                if (tick == 7'd127) begin
                    slot <= slot + 9'd1;
                end
                if (at_wrap) begin
                    cycle_count <= cycle_count + 16'd1;
                end
            end
            slot_start <= cycle_start_rise | (tick == 7'd127);
            cycle_jump <= cycle_start_rise & ~at_wrap;
        end
    end

    assign now_slot    = slot;
    assign now_parity  = cycle_count[0];
    assign fabric_time = {cycle_count, slot, tick};
    assign time_valid  = valid;

    // Held copy for clk_core
    // The copy changes every eight ticks (80 ns); the core takes it three or four core cycles
    // after the toggle changes, so it is stable when sampled.
    assign held_capture = (tick[2:0] == 3'd7);

    tfi_cg u_held_gate (
        .clk     (clk_tx),
        .en      (held_capture),
        .test_en (test_en),
        .gclk    (held_clk)
    );

    always_ff @(posedge held_clk or negedge time_rst_n) begin
        if (!time_rst_n) begin
            held <= 33'd0;
        end else begin
            held <= {valid, fabric_time};
        end
    end

    always_ff @(posedge clk_tx or negedge time_rst_n) begin
        if (!time_rst_n) begin
            held_toggle <= 1'b0;
        end else if (held_capture) begin
            held_toggle <= ~held_toggle;
        end
    end

    tfi_sync u_held_sync (
        .clk   (clk_core),
        .rst_n (core_time_rst_n),
        .d     (held_toggle),
        .q     (held_toggle_core)
    );

    assign core_capture = held_toggle_core ^ held_toggle_seen;

    // The gate also opens in reset, so that the copy reads 0 and not valid
    // even when a simulation starts with the reset already low and gives no edge.
    tfi_cg u_core_gate (
        .clk     (clk_core),
        .en      (core_capture | ~core_time_rst_n),
        .test_en (test_en),
        .gclk    (core_clk)
    );

    always_ff @(posedge core_clk or negedge core_time_rst_n) begin
        if (!core_time_rst_n) begin
            core_time_valid <= 1'b0;
            core_time       <= 32'd0;
        end else begin
            core_time_valid <= held[32];
            core_time       <= held[31:0];
        end
    end

    always_ff @(posedge clk_core or negedge core_time_rst_n) begin
        if (!core_time_rst_n) begin
            held_toggle_seen <= 1'b0;
            core_update      <= 1'b0;
        end else begin
            held_toggle_seen <= held_toggle_core;
            core_update      <= core_capture;
        end
    end

    assign core_slot   = core_time[15:7];
    assign core_parity = core_time[16];

    // Flush request, clk_tx
    // A timer jump, a late head or a clk_tx reset raises the request; it falls once the core has
    // acknowledged it and the transmit FIFOs have drained. The request is held as its inverse, flush_clear, so that a clk_tx reset leaves it raised and
    // the synchroniser is fed straight from a flop. A request starts and ends only at a slot
    // start; one that would end in the slot of a new event is kept for another slot so that the
    // core restarts from the new slot number.
    assign tx_flush    = ~flush_clear;
    assign flush_event = cycle_jump | (|late_head);
    assign flush_begin = flush_clear & slot_start & (flush_wanted | flush_event) & ~ack_seen;
    assign flush_end   = ~flush_clear & slot_start & ack_seen & (&link_empty) & ~flush_event;

    // Slot starts whose queue heads are numbered for the slots before a timer move: the move's
    // own, and the next one when the move came while the core's acknowledge of the last flush
    // was still high and its flush waits in flush_wanted. The links neither send nor count a
    // late head there. A late head is judged only at a slot start without a move, and the
    // acknowledge outlasts a flush end by a few cycles only, so nothing but a move sets
    // flush_wanted.
    assign slot_moved = cycle_jump | flush_wanted;

    always_ff @(posedge clk_tx or negedge rst_n) begin
        if (!rst_n) begin
            flush_clear  <= 1'b0;
            flush_wanted <= 1'b0;
            ack_seen     <= 1'b0;
        end else begin
            if (flush_begin) begin
                flush_clear <= 1'b0;
            end else if (flush_end) begin
                flush_clear <= 1'b1;
            end
            if (flush_begin || !flush_clear) begin
                flush_wanted <= 1'b0;
            end else if (flush_event) begin
                flush_wanted <= 1'b1;
            end
            ack_seen <= ack_tx;
        end
    end

    wanted_after_move: assert property (@(posedge clk_tx) disable iff (!rst_n || test_en)
        $rose(flush_wanted) |-> $past(cycle_jump));

    tfi_sync u_ack_sync (
        .clk   (clk_tx),
        .rst_n (rst_n),
        .d     (core_ack),
        .q     (ack_tx)
    );

    // Flush request, clk_core
    // rst_n alone resets the synchroniser, so core_flush changes only at clk_core edges: a
    // clear here would reach the engine, the transmit fetch and the cell buffer port in mid
    // cycle. A transmit reset raises the flush from the edge that sets CONTROL[1], ahead of
    // flush_clear, whose asynchronous clear then does not reach the synchroniser.
    assign flush_clear_gated = flush_clear & ~tx_reset;

    tfi_sync u_flush_sync (
        .clk   (clk_core),
        .rst_n (core_time_rst_n),
        .d     (flush_clear_gated),
        .q     (flush_clear_core)
    );

    assign core_flush = ~flush_clear_core;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_ack <= 1'b0;
        end else begin
            core_ack <= core_flush & (core_ack | (cal_idle & fetch_idle));
        end
    end

endmodule
