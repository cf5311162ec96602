// beaumaris core: clocks and resets, register port, ingress, transmit, link receive and egress
module tfi_core #(
    parameter int N_FQ = 32
) (
    input  logic        clk_core,
    input  logic        clk_tx,
    input  logic        rst_n,
    input  logic        cycle_start,
    input  logic        test_mode,
    // Scan enable reaches the scan flops when the chains are stitched
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_en,
    /* verilator lint_on UNUSEDSIGNAL */

    // Links, bits 4i+3:4i for link i
    input  logic [3:0]  link_rx_clk,
    input  logic [15:0] link_rx_data,
    output logic [3:0]  link_tx_clk,
    output logic [15:0] link_tx_data,

    // Host
    input  logic        host_rx_clk,
    input  logic        host_rx_frame,
    input  logic [7:0]  host_rx_data,
    output logic        host_tx_clk,
    output logic        host_tx_frame,
    output logic [7:0]  host_tx_data,

    // SPI
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,

    // Scan chain ends, stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    localparam int QW = $clog2(N_FQ + 4);

    // Clocks after the test muxes
    logic        clk_tx_muxed;
    logic [3:0]  link_rx_clk_muxed;
    logic        host_rx_clk_muxed;
    logic        spi_sclk_muxed;

    // Resets
    logic        rst_regs_n;
    logic        rst_core_n;
    logic        rst_core_tx_n;
    logic [3:0]  rst_core_rx_n;
    logic        rst_core_host_rx_n;
    logic        isolate_core_host_rx;
    logic        rst_tx_n;
    logic        rst_tx_core_n;
    logic        rst_tx_link_n;
    logic        rst_time_n;
    logic        isolate_tx;
    logic [3:0]  rst_rx_n;
    logic        rst_host_rx_n;
    logic [4:0]  rst_monitor_n;
    logic        rst_spi_n;
    logic        rst_spi_frame_n;
    logic        calendar_in_reset;

    // Unit resets after their release flops
    logic        reset_release_seg;
    logic        reset_release_iqm;
    logic        reset_release_cal;
    logic        reset_release_txfetch;
    logic        reset_release_reseq;
    logic        reset_release_eqm;
    logic        reset_release_host_tx;
    logic        reset_release_slot_timer;
    logic        reset_release_host_tx_fifo;
    logic        reset_release_spi;
    logic        reset_release_regs;
    logic        reset_release_slot_timer_time;
    logic        reset_release_cal_copy;
    logic        reset_release_host_rx;
    logic        rst_seg_n;
    logic        rst_iqm_n;
    logic        rst_cal_n;
    logic        rst_txfetch_n;
    logic        rst_reseq_n;
    logic        rst_eqm_n;
    logic        rst_host_tx_n;
    logic        rst_slot_timer_n;
    logic        rst_host_tx_fifo_n;
    logic        rst_spi_core_n;
    logic        rst_register_file_n;
    logic        rst_slot_timer_time_n;
    logic        rst_cal_copy_n;
    logic        rst_host_rx_core_n;

    // Register file
    logic [7:0]  soft_reset;
    logic [4:0]  clock_lost;
    logic [4:0]  clock_present;
    logic [13:0] count_event;
    logic        spi_req;
    logic        spi_we;
    logic [15:0] spi_addr;
    logic [31:0] spi_wdata;
    logic        spi_done;
    logic [31:0] spi_rdata;

    // Fabric time, core copy
    logic [31:0] core_time;
    logic        core_time_valid;

    // Flow table clients
    logic        ftab_ready;
    logic        ftab_seg_req;
    logic        ftab_seg_we;
    logic [7:0]  ftab_seg_addr;
    logic [47:0] ftab_seg_wdata;
    logic [47:0] ftab_seg_wmask;
    logic        ftab_seg_gnt;
    logic        ftab_seg_rvalid;
    logic [47:0] ftab_seg_rdata;
    logic        ftab_reseq_req;
    logic        ftab_reseq_we;
    logic [7:0]  ftab_reseq_addr;
    logic [47:0] ftab_reseq_wdata;
    logic [47:0] ftab_reseq_wmask;
    logic        ftab_reseq_gnt;
    logic        ftab_reseq_rvalid;
    logic [47:0] ftab_reseq_rdata;

    // Host receive
    logic        host_rx_valid;
    logic [1:0]  host_rx_kind;
    logic [7:0]  host_rx_byte;
    logic        host_rx_flush;
    logic        host_rx_ready;

    // Segmenter and queue manager
    logic          alloc_req;
    logic [QW-1:0] alloc_queue;
    logic          alloc_gnt;
    logic [6:0]    alloc_cell;
    logic          cbuf_wr_req;
    logic [9:0]    cbuf_wr_addr;
    logic [63:0]   cbuf_wr_data;
    logic          cbuf_wr_gnt;
    logic          enq_req;
    logic [QW-1:0] enq_queue;
    logic [6:0]    enq_cell;
    logic          release_req;
    logic [6:0]    release_cell;
    logic          enq_valid;
    logic          deq_req;
    logic [QW-1:0] deq_queue;
    logic [6:0]    deq_cell;
    logic [N_FQ + 3:0] deq_hot;
    logic          cbuf_rd_req;
    logic [9:0]    cbuf_rd_addr;
    logic          cbuf_rd_gnt;
    logic          cbuf_rd_valid;
    logic [63:0]   cbuf_rd_data;
    logic          free_req;
    logic [6:0]    free_cell;
    logic          cnt_frame_rx;
    logic          cnt_frame_abort;
    logic          cnt_cell_drop;

    // Calendar control and shadow port
    logic        cal_enable;
    logic        cal_swap_armed;
    logic        cal_swap_done;
    logic        cal_operating;
    logic        shadow_req;
    logic        shadow_we;
    logic [8:0]  shadow_addr;
    logic [31:0] shadow_wdata;
    logic        shadow_rvalid;
    logic [31:0] shadow_rdata;

    // Time load
    logic [15:0] load_value;
    logic        load_toggle;
    logic        load_pending;

    // Link receive and deframers
    logic [3:0]       rx_valid;
    logic [15:0]      rx_nibble;
    logic [3:0]       rx_ready;
    logic [3:0]       slot_req;
    logic [3:0]       slot_gnt;
    logic [3:0][5:0]  slot_cell;
    logic [3:0]       bank_wr_en;
    logic [3:0][8:0]  bank_wr_addr;
    logic [3:0][63:0] bank_wr_data;
    logic [3:0]       cell_valid;
    logic [3:0]       cell_discard;
    logic [3:0]       cell_drop;
    logic [3:0][5:0]  cell_slot;
    logic [3:0][63:0] cell_header;
    logic [3:0]       link_locked;
    logic [3:0]       cnt_discard;

    // Resequencer to egress queues
    logic        ordered_valid;
    logic        ordered_ready;
    logic [1:0]  ordered_kind;
    logic [7:0]  ordered_flow;
    logic [1:0]  ordered_link;
    logic [5:0]  ordered_slot;
    logic        ordered_first;
    logic        ordered_last;
    logic        ordered_abort;
    logic [23:0] ordered_offset;
    logic [2:0]  ordered_queue;
    logic        cnt_timeout;

    // Slot timer, clk_tx side and core copy
    logic        slot_start;
    logic        slot_moved;
    // The link transmitters compare the low four bits of the slot
    /* verilator lint_off UNUSEDSIGNAL */
    logic [8:0]  now_slot;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [8:0]  core_slot;
    logic        core_parity;
    logic        core_update;

    // Transmit flush
    logic        flush_core;
    logic        flush_tx;
    logic        cal_flush_idle;
    logic        txfetch_flush_idle;
    logic [3:0]  late_head;
    logic [3:0]  tx_fifo_empty;

    // Grants and transmit FIFOs
    logic [3:0]      grant_valid;
    logic [3:0]      grant_held;
    logic [4*QW-1:0] grant_queue;
    logic [39:0]     grant_tag;
    logic [3:0]      grant_pop;
    logic [3:0]      tx_fifo_wr_en;
    logic [19:0]     tx_fifo_wr_data;
    logic [3:0]      tx_fifo_wr_full;

    // Egress queues to host transmit
    logic        frame_valid;
    logic [7:0]  frame_cell;
    logic        frame_ready;
    logic        frame_done;
    logic [7:0]  frame_next;
    logic        bank_rd_req;
    logic [10:0] bank_rd_addr;
    logic        bank_rd_gnt;
    logic        bank_rd_valid;
    logic [63:0] bank_rd_data;
    logic        bank_free_valid;
    logic [7:0]  bank_free_cell;

    // Transmit and egress counter events
    logic [3:0]  cnt_late_drop;
    logic        cnt_egress_discard;
    logic        cnt_frame_tx;

    // Chain outputs until stitching
    assign scan_out = 8'd0;

    // Clocks and resets
    // The calendar engine's reset is also read as a level on clk_core: it is
    // released by a clk_core flop and asserted from one (or by rst_n, which
    // resets the readers too), so it is an ordinary timed path here. Only a
    // core reset clears the engine and the transmit fetch. A transmit reset
    // restarts them through the flush that the slot timer raises in its own
    // reset, so cells waiting in the ingress queues keep their place.
    assign calendar_in_reset = ~rst_cal_n;

    tfi_clkrst u_clkrst (
        .clk_core           (clk_core),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .clk_tx_pad         (clk_tx),
        .link_rx_clk_pad    (link_rx_clk),
        .host_rx_clk_pad    (host_rx_clk),
        .spi_sclk_pad       (spi_sclk),
        .spi_cs_n           (spi_cs_n),
        .soft_core          (soft_reset[0]),
        .soft_tx            (soft_reset[1]),
        .soft_rx            (soft_reset[6:3]),
        .soft_host_rx       (soft_reset[7]),
        .clock_lost         (clock_lost),
        .clk_tx             (clk_tx_muxed),
        .link_rx_clk        (link_rx_clk_muxed),
        .host_rx_clk        (host_rx_clk_muxed),
        .spi_sclk           (spi_sclk_muxed),
        .rst_regs_n         (rst_regs_n),
        .rst_core_n         (rst_core_n),
        .rst_core_tx_n      (rst_core_tx_n),
        .rst_core_rx_n      (rst_core_rx_n),
        .rst_core_host_rx_n (rst_core_host_rx_n),
        .isolate_core_host_rx (isolate_core_host_rx),
        .rst_tx_n           (rst_tx_n),
        .rst_tx_core_n      (rst_tx_core_n),
        .rst_tx_link_n      (rst_tx_link_n),
        .rst_time_n         (rst_time_n),
        .isolate_tx         (isolate_tx),
        .rst_rx_n           (rst_rx_n),
        .rst_host_rx_n      (rst_host_rx_n),
        .rst_monitor_n      (rst_monitor_n),
        .rst_spi_n          (rst_spi_n),
        .rst_spi_frame_n    (rst_spi_frame_n)
    );

    // Unit reset release
    // Every clk_core unit takes each of its resets from a release flop of its own,
    // which is reset by the synchroniser and sits among the unit's flops. The long
    // wire from the synchroniser then drives one pin per unit, and recovery into the
    // unit's flops is timed over the unit alone. Every release flop of a group leaves
    // reset on the same edge, one core cycle after its synchroniser. In test mode the
    // flops are bypassed as the synchronisers are. The per-link units have theirs in
    // the link and monitor blocks below.
    // keep: the release flops of a group are equal, and synthesis would merge them
    (* keep *)
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            reset_release_seg     <= 1'b0;
            reset_release_iqm     <= 1'b0;
            reset_release_cal     <= 1'b0;
            reset_release_txfetch <= 1'b0;
            reset_release_reseq   <= 1'b0;
            reset_release_eqm     <= 1'b0;
            reset_release_host_tx <= 1'b0;
        end else begin
            reset_release_seg     <= 1'b1;
            reset_release_iqm     <= 1'b1;
            reset_release_cal     <= 1'b1;
            reset_release_txfetch <= 1'b1;
            reset_release_reseq   <= 1'b1;
            reset_release_eqm     <= 1'b1;
            reset_release_host_tx <= 1'b1;
        end
    end

    // keep: equal flops of a group would be merged
    (* keep *)
    always_ff @(posedge clk_core or negedge rst_core_tx_n) begin
        if (!rst_core_tx_n) begin
            reset_release_slot_timer   <= 1'b0;
            reset_release_host_tx_fifo <= 1'b0;
        end else begin
            reset_release_slot_timer   <= 1'b1;
            reset_release_host_tx_fifo <= 1'b1;
        end
    end

    // keep: equal flops of a group would be merged
    (* keep *)
    always_ff @(posedge clk_core or negedge rst_regs_n) begin
        if (!rst_regs_n) begin
            reset_release_spi             <= 1'b0;
            reset_release_regs            <= 1'b0;
            reset_release_slot_timer_time <= 1'b0;
            reset_release_cal_copy        <= 1'b0;
        end else begin
            reset_release_spi             <= 1'b1;
            reset_release_regs            <= 1'b1;
            reset_release_slot_timer_time <= 1'b1;
            reset_release_cal_copy        <= 1'b1;
        end
    end

    // keep: like the others, so that no release flop is merged or removed
    (* keep *)
    always_ff @(posedge clk_core or negedge rst_core_host_rx_n) begin
        if (!rst_core_host_rx_n) begin
            reset_release_host_rx <= 1'b0;
        end else begin
            reset_release_host_rx <= 1'b1;
        end
    end

    assign rst_seg_n             = test_mode ? rst_core_n : reset_release_seg;
    assign rst_iqm_n             = test_mode ? rst_core_n : reset_release_iqm;
    assign rst_cal_n             = test_mode ? rst_core_n : reset_release_cal;
    assign rst_txfetch_n         = test_mode ? rst_core_n : reset_release_txfetch;
    assign rst_reseq_n           = test_mode ? rst_core_n : reset_release_reseq;
    assign rst_eqm_n             = test_mode ? rst_core_n : reset_release_eqm;
    assign rst_host_tx_n         = test_mode ? rst_core_n : reset_release_host_tx;
    assign rst_slot_timer_n      = test_mode ? rst_core_tx_n : reset_release_slot_timer;
    assign rst_host_tx_fifo_n    = test_mode ? rst_core_tx_n : reset_release_host_tx_fifo;
    assign rst_spi_core_n        = test_mode ? rst_regs_n : reset_release_spi;
    assign rst_register_file_n   = test_mode ? rst_regs_n : reset_release_regs;
    assign rst_slot_timer_time_n = test_mode ? rst_regs_n : reset_release_slot_timer_time;
    assign rst_cal_copy_n        = test_mode ? rst_regs_n : reset_release_cal_copy;
    assign rst_host_rx_core_n    = test_mode ? rst_core_host_rx_n : reset_release_host_rx;

    // SPI port
    tfi_spi u_spi (
        .spi_sclk        (spi_sclk_muxed),
        .rst_spi_n       (rst_spi_n),
        .rst_spi_frame_n (rst_spi_frame_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .clk             (clk_core),
        .rst_n           (rst_spi_core_n),
        .test_en         (test_mode),
        .drop            (soft_reset[2]),
        .req             (spi_req),
        .req_we          (spi_we),
        .req_addr        (spi_addr),
        .req_wdata       (spi_wdata),
        .req_done        (spi_done),
        .req_rdata       (spi_rdata)
    );

    // Register file
    // Counter events in address order from 0x10
    assign count_event = {
        cnt_frame_tx,
        cnt_egress_discard,
        cnt_timeout,
        cnt_discard,
        cnt_late_drop,
        cnt_frame_abort,
        cnt_cell_drop,
        cnt_frame_rx
    };

    logic [7:0]          context_timeout;
    logic [7:0]          context_timeout_next;

    tfi_regs u_regs (
        .clk               (clk_core),
        .rst_n             (rst_register_file_n),
        .test_en           (test_mode),
        .spi_req           (spi_req),
        .spi_we            (spi_we),
        .spi_addr          (spi_addr),
        .spi_wdata         (spi_wdata),
        .spi_done          (spi_done),
        .spi_rdata         (spi_rdata),
        .soft_reset        (soft_reset),
        .cal_enable        (cal_enable),
        .cal_swap_armed    (cal_swap_armed),
        .cal_swap_done     (cal_swap_done),
        .cal_operating     (cal_operating),
        .context_timeout   (context_timeout),
        .context_timeout_next (context_timeout_next),
        .shadow_ready      (~calendar_in_reset),
        .shadow_req        (shadow_req),
        .shadow_we         (shadow_we),
        .shadow_addr       (shadow_addr),
        .shadow_wdata      (shadow_wdata),
        .shadow_rvalid     (shadow_rvalid),
        .shadow_rdata      (shadow_rdata),
        .load_value        (load_value),
        .load_toggle       (load_toggle),
        .load_pending      (load_pending),
        .core_time_valid   (core_time_valid),
        .core_time         (core_time),
        .link_locked       (link_locked),
        .clock_present     (clock_present),
        .count_event       (count_event),
        .ftab_seg_req      (ftab_seg_req),
        .ftab_seg_we       (ftab_seg_we),
        .ftab_seg_addr     (ftab_seg_addr),
        .ftab_seg_wdata    (ftab_seg_wdata),
        .ftab_seg_wmask    (ftab_seg_wmask),
        .ftab_seg_gnt      (ftab_seg_gnt),
        .ftab_seg_rvalid   (ftab_seg_rvalid),
        .ftab_seg_rdata    (ftab_seg_rdata),
        .ftab_reseq_req    (ftab_reseq_req),
        .ftab_reseq_we     (ftab_reseq_we),
        .ftab_reseq_addr   (ftab_reseq_addr),
        .ftab_reseq_wdata  (ftab_reseq_wdata),
        .ftab_reseq_wmask  (ftab_reseq_wmask),
        .ftab_reseq_gnt    (ftab_reseq_gnt),
        .ftab_reseq_rvalid (ftab_reseq_rvalid),
        .ftab_reseq_rdata  (ftab_reseq_rdata),
        .ftab_ready        (ftab_ready)
    );

    // Host receive
    tfi_host_rx u_host_rx (
        .host_rx_clk   (host_rx_clk_muxed),
        .wr_rst_n      (rst_host_rx_n),
        .host_rx_data  (host_rx_data),
        .host_rx_frame (host_rx_frame),
        .clk           (clk_core),
        .rd_rst_n      (rst_host_rx_core_n),
        .isolate       (isolate_core_host_rx),
        .rx_ready      (host_rx_ready),
        .rx_valid      (host_rx_valid),
        .rx_kind       (host_rx_kind),
        .rx_byte       (host_rx_byte),
        .rx_flush      (host_rx_flush)
    );

    // Segmenter
    tfi_seg #(
        .N_FQ (N_FQ)
    ) u_seg (
        .clk             (clk_core),
        .rst_n           (rst_seg_n),
        .test_en         (test_mode),
        .rx_valid        (host_rx_valid),
        .rx_kind         (host_rx_kind),
        .rx_byte         (host_rx_byte),
        .rx_flush        (host_rx_flush),
        .rx_ready        (host_rx_ready),
        .core_time       (core_time),
        .core_time_valid (core_time_valid),
        .ftab_ready      (ftab_ready),
        .ftab_req        (ftab_seg_req),
        .ftab_we         (ftab_seg_we),
        .ftab_addr       (ftab_seg_addr),
        .ftab_wdata      (ftab_seg_wdata),
        .ftab_wmask      (ftab_seg_wmask),
        .ftab_gnt        (ftab_seg_gnt),
        .ftab_rvalid     (ftab_seg_rvalid),
        .ftab_rdata      (ftab_seg_rdata),
        .alloc_req       (alloc_req),
        .alloc_queue     (alloc_queue),
        .alloc_gnt       (alloc_gnt),
        .alloc_cell      (alloc_cell),
        .cbuf_wr_req     (cbuf_wr_req),
        .cbuf_wr_addr    (cbuf_wr_addr),
        .cbuf_wr_data    (cbuf_wr_data),
        .cbuf_wr_gnt     (cbuf_wr_gnt),
        .enq_req         (enq_req),
        .enq_queue       (enq_queue),
        .enq_cell        (enq_cell),
        .release_req     (release_req),
        .release_cell    (release_cell),
        .cnt_frame_rx    (cnt_frame_rx),
        .cnt_frame_abort (cnt_frame_abort)
    );

    // Ingress queue manager
    tfi_iqm #(
        .N_FQ (N_FQ)
    ) u_iqm (
        .clk           (clk_core),
        .rst_n         (rst_iqm_n),
        .alloc_req     (alloc_req),
        .alloc_queue   (alloc_queue),
        .alloc_gnt     (alloc_gnt),
        .alloc_cell    (alloc_cell),
        .cbuf_wr_req   (cbuf_wr_req),
        .cbuf_wr_addr  (cbuf_wr_addr),
        .cbuf_wr_data  (cbuf_wr_data),
        .cbuf_wr_gnt   (cbuf_wr_gnt),
        .enq_req       (enq_req),
        .enq_queue     (enq_queue),
        .enq_cell      (enq_cell),
        .release_req   (release_req),
        .release_cell  (release_cell),
        .enq_valid     (enq_valid),
        .deq_req       (deq_req),
        .deq_queue     (deq_queue),
        .deq_hot       (deq_hot),
        .deq_cell      (deq_cell),
        .cbuf_rd_req   (cbuf_rd_req),
        .cbuf_rd_addr  (cbuf_rd_addr),
        .cbuf_rd_gnt   (cbuf_rd_gnt),
        .cbuf_rd_valid (cbuf_rd_valid),
        .cbuf_rd_data  (cbuf_rd_data),
        .free_req      (free_req),
        .free_cell     (free_cell),
        .cnt_cell_drop (cnt_cell_drop)
    );

    // Slot timer and fabric time
    // Fabric time, its core copy and the flush request's synchroniser are cleared by
    // rst_n only. The flush request follows the tx reset, and the core's acknowledge
    // follows a reset of either domain.
    tfi_slot_timer u_slot_timer (
        .clk_tx          (clk_tx_muxed),
        .rst_n           (rst_tx_n),
        .time_rst_n      (rst_time_n),
        .clk_core        (clk_core),
        .core_rst_n      (rst_slot_timer_n),
        .core_time_rst_n (rst_slot_timer_time_n),
        .test_en         (test_mode),
        .cycle_start     (cycle_start),
        .load_value      (load_value),
        .load_toggle     (load_toggle),
        .load_pending    (load_pending),
        .slot_start      (slot_start),
        .now_slot        (now_slot),
        .now_parity      (),
        .fabric_time     (),
        .time_valid      (),
        .cycle_jump      (),
        .slot_moved      (slot_moved),
        .core_time       (core_time),
        .core_time_valid (core_time_valid),
        .core_slot       (core_slot),
        .core_parity     (core_parity),
        .core_update     (core_update),
        .tx_reset        (soft_reset[1]),
        .late_head       (late_head),
        .link_empty      (tx_fifo_empty),
        .tx_flush        (flush_tx),
        .core_flush      (flush_core),
        .cal_idle        (cal_flush_idle),
        .fetch_idle      (txfetch_flush_idle)
    );

    // Calendar engine and best-effort sprayer
    tfi_cal #(
        .N_FQ (N_FQ)
    ) u_cal (
        .clk            (clk_core),
        .rst_n          (rst_cal_n),
        .copy_rst_n     (rst_cal_copy_n),
        .test_en        (test_mode),
        .core_soft_reset (soft_reset[0]),
        .enable         (cal_enable),
        .swap_armed     (cal_swap_armed),
        .swap_done      (cal_swap_done),
        .operating_copy (cal_operating),
        .shadow_req     (shadow_req),
        .shadow_we      (shadow_we),
        .shadow_addr    (shadow_addr),
        .shadow_wdata   (shadow_wdata),
        .shadow_rvalid  (shadow_rvalid),
        .shadow_rdata   (shadow_rdata),
        .core_slot      (core_slot),
        .core_parity    (core_parity),
        .core_update    (core_update),
        .flush          (flush_core),
        .flush_idle     (cal_flush_idle),
        .enq_valid      (enq_valid),
        .enq_queue      (enq_queue),
        .grant_valid    (grant_valid),
        .grant_held     (grant_held),
        .grant_queue    (grant_queue),
        .grant_tag      (grant_tag),
        .grant_pop      (grant_pop)
    );

    // Transmit fetch
    tfi_txfetch #(
        .N_FQ (N_FQ)
    ) u_txfetch (
        .clk           (clk_core),
        .rst_n         (rst_txfetch_n),
        .test_en       (test_mode),
        .flush         (flush_core),
        .flush_idle    (txfetch_flush_idle),
        .tx_reset      (soft_reset[1]),
        .core_reset    (soft_reset[0]),
        .grant_valid   (grant_valid),
        .grant_held    (grant_held),
        .grant_queue   (grant_queue),
        .grant_tag     (grant_tag),
        .grant_pop     (grant_pop),
        .deq_req       (deq_req),
        .deq_queue     (deq_queue),
        .deq_hot       (deq_hot),
        .deq_cell      (deq_cell),
        .cbuf_rd_req   (cbuf_rd_req),
        .cbuf_rd_addr  (cbuf_rd_addr),
        .cbuf_rd_gnt   (cbuf_rd_gnt),
        .cbuf_rd_valid (cbuf_rd_valid),
        .cbuf_rd_data  (cbuf_rd_data),
        .free_req      (free_req),
        .free_cell     (free_cell),
        .fifo_wr_en    (tx_fifo_wr_en),
        .fifo_wr_data  (tx_fifo_wr_data),
        .fifo_wr_full  (tx_fifo_wr_full)
    );

    // Link transmitters
    // The link logic follows the tx domain's own reset; its FIFO is cleared by a
    // reset of either side, and a cell cut by that is ended with the broken pattern.
    // The FIFO's read side is cleared from clk_tx, after the link has taken the
    // FIFO as empty (design review, case R16).
    for (genvar link = 0; link < 4; link++) begin : g_link_tx
        logic reset_release_core;
        logic reset_release_fifo;
        logic core_rst_n;
        logic fifo_wr_rst_n;

        // keep: equal to the other links' release flops
        (* keep *)
        always_ff @(posedge clk_core or negedge rst_core_n) begin
            if (!rst_core_n) begin
                reset_release_core <= 1'b0;
            end else begin
                reset_release_core <= 1'b1;
            end
        end

        // keep: equal to the other links' release flops
        (* keep *)
        always_ff @(posedge clk_core or negedge rst_core_tx_n) begin
            if (!rst_core_tx_n) begin
                reset_release_fifo <= 1'b0;
            end else begin
                reset_release_fifo <= 1'b1;
            end
        end

        assign core_rst_n    = test_mode ? rst_core_n : reset_release_core;
        assign fifo_wr_rst_n = test_mode ? rst_core_tx_n : reset_release_fifo;

        tfi_link_tx u_link_tx (
            .clk_tx        (clk_tx_muxed),
            .rst_n         (rst_tx_n),
            .test_en       (test_mode),
            .tx_reset      (soft_reset[1]),
            .clk_core      (clk_core),
            .core_rst_n    (core_rst_n),
            .fifo_wr_rst_n (fifo_wr_rst_n),
            .fifo_wr_en    (tx_fifo_wr_en[link]),
            .fifo_wr_data  (tx_fifo_wr_data[5*link +: 5]),
            .fifo_wr_full  (tx_fifo_wr_full[link]),
            .fifo_rd_rst_n (rst_tx_link_n),
            .isolate       (isolate_tx),
            .slot_start    (slot_start),
            .now_slot      (now_slot[3:0]),
            .flush         (flush_tx),
            .slot_moved    (slot_moved),
            .late_head     (late_head[link]),
            .fifo_empty    (tx_fifo_empty[link]),
            .cnt_late_drop (cnt_late_drop[link]),
            .tx_data       (link_tx_data[4*link +: 4]),
            .tx_clk        (link_tx_clk[link])
        );
    end

    // Receive clock monitors, links 0..3 and host
    for (genvar port = 0; port < 5; port++) begin : g_clkmon
        logic monitor_clk;
        logic reset_release_monitor;
        logic monitor_core_rst_n;

        // keep: equal to the other monitors' release flops
        (* keep *)
        always_ff @(posedge clk_core or negedge rst_regs_n) begin
            if (!rst_regs_n) begin
                reset_release_monitor <= 1'b0;
            end else begin
                reset_release_monitor <= 1'b1;
            end
        end

        assign monitor_core_rst_n = test_mode ? rst_regs_n : reset_release_monitor;

        if (port < 4) begin : g_link
            assign monitor_clk = link_rx_clk_muxed[port];
        end else begin : g_host
            assign monitor_clk = host_rx_clk_muxed;
        end

        tfi_clkmon u_clkmon (
            .clk           (clk_core),
            .rst_n         (monitor_core_rst_n),
            .monitor_clk   (monitor_clk),
            .monitor_rst_n (rst_monitor_n[port]),
            .clock_lost    (clock_lost[port]),
            .clock_present (clock_present[port])
        );
    end

    // Link receive and deframers
    for (genvar link = 0; link < 4; link++) begin : g_link_rx
        logic reset_release_link_rx;
        logic reset_release_deframe;
        logic link_rx_core_rst_n;
        logic deframe_rst_n;

        // keep: equal to the other links' release flops
        (* keep *)
        always_ff @(posedge clk_core or negedge rst_core_rx_n[link]) begin
            if (!rst_core_rx_n[link]) begin
                reset_release_link_rx <= 1'b0;
            end else begin
                reset_release_link_rx <= 1'b1;
            end
        end

        // keep: equal to the other links' release flops
        (* keep *)
        always_ff @(posedge clk_core or negedge rst_core_n) begin
            if (!rst_core_n) begin
                reset_release_deframe <= 1'b0;
            end else begin
                reset_release_deframe <= 1'b1;
            end
        end

        assign link_rx_core_rst_n = test_mode ? rst_core_rx_n[link] : reset_release_link_rx;
        assign deframe_rst_n      = test_mode ? rst_core_n : reset_release_deframe;

        tfi_link_rx u_link_rx (
            .rx_clk    (link_rx_clk_muxed[link]),
            .rx_rst_n  (rst_rx_n[link]),
            .rx_data   (link_rx_data[4*link +: 4]),
            .clk       (clk_core),
            .rst_n     (link_rx_core_rst_n),
            .rx_valid  (rx_valid[link]),
            .rx_nibble (rx_nibble[4*link +: 4]),
            .rx_ready  (rx_ready[link])
        );

        // A core reset clears the deframer; a receive soft reset or a lost clock
        // flushes it, so a cell it holds is given back to the bank.
        tfi_deframe u_deframe (
            .clk          (clk_core),
            .rst_n        (deframe_rst_n),
            .test_en      (test_mode),
            .clock_lost   (clock_lost[link]),
            .soft_reset   (soft_reset[3 + link]),
            .rx_valid     (rx_valid[link]),
            .rx_nibble    (rx_nibble[4*link +: 4]),
            .rx_ready     (rx_ready[link]),
            .slot_req     (slot_req[link]),
            .slot_gnt     (slot_gnt[link]),
            .slot_cell    (slot_cell[link]),
            .bank_wr_en   (bank_wr_en[link]),
            .bank_wr_addr (bank_wr_addr[link]),
            .bank_wr_data (bank_wr_data[link]),
            .cell_valid   (cell_valid[link]),
            .cell_discard (cell_discard[link]),
            .cell_drop    (cell_drop[link]),
            .cell_slot    (cell_slot[link]),
            .cell_header  (cell_header[link]),
            .locked       (link_locked[link]),
            .cnt_discard  (cnt_discard[link])
        );
    end

    // Resequencer
    tfi_reseq u_reseq (
        .clk            (clk_core),
        .rst_n          (rst_reseq_n),
        .test_en        (test_mode),
        .cell_valid     (cell_valid),
        .cell_drop      (cell_drop),
        .cell_slot      (cell_slot),
        .cell_header    (cell_header),
        .ftab_req       (ftab_reseq_req),
        .ftab_we        (ftab_reseq_we),
        .ftab_addr      (ftab_reseq_addr),
        .ftab_wdata     (ftab_reseq_wdata),
        .ftab_wmask     (ftab_reseq_wmask),
        .ftab_gnt       (ftab_reseq_gnt),
        .ftab_rvalid    (ftab_reseq_rvalid),
        .ftab_rdata     (ftab_reseq_rdata),
        .ordered_valid  (ordered_valid),
        .ordered_ready  (ordered_ready),
        .ordered_kind   (ordered_kind),
        .ordered_flow   (ordered_flow),
        .ordered_link   (ordered_link),
        .ordered_slot   (ordered_slot),
        .ordered_first  (ordered_first),
        .ordered_last   (ordered_last),
        .ordered_abort  (ordered_abort),
        .ordered_offset (ordered_offset),
        .ordered_queue  (ordered_queue),
        .cnt_timeout    (cnt_timeout)
    );

    // Egress queue manager and reassembly banks
    tfi_eqm u_eqm (
        .clk               (clk_core),
        .rst_n             (rst_eqm_n),
        .test_en           (test_mode),
        .context_timeout   (context_timeout),
        .context_timeout_next (context_timeout_next),
        .core_time         (core_time),
        .core_time_valid   (core_time_valid),
        .slot_req          (slot_req),
        .slot_gnt          (slot_gnt),
        .slot_cell         (slot_cell),
        .bank_wr_en        (bank_wr_en),
        .bank_wr_addr      (bank_wr_addr),
        .bank_wr_data      (bank_wr_data),
        .cell_discard      (cell_discard),
        .cell_slot         (cell_slot),
        .ordered_valid     (ordered_valid),
        .ordered_ready     (ordered_ready),
        .ordered_kind      (ordered_kind),
        .ordered_flow      (ordered_flow),
        .ordered_link      (ordered_link),
        .ordered_slot      (ordered_slot),
        .ordered_first     (ordered_first),
        .ordered_last      (ordered_last),
        .ordered_abort     (ordered_abort),
        .ordered_offset    (ordered_offset),
        .ordered_queue     (ordered_queue),
        .frame_valid       (frame_valid),
        .frame_cell        (frame_cell),
        .frame_ready       (frame_ready),
        .frame_done        (frame_done),
        .frame_next        (frame_next),
        .rd_req            (bank_rd_req),
        .rd_addr           (bank_rd_addr),
        .rd_gnt            (bank_rd_gnt),
        .rd_valid          (bank_rd_valid),
        .rd_data           (bank_rd_data),
        .free_valid        (bank_free_valid),
        .free_cell         (bank_free_cell),
        .cnt_frame_discard (cnt_egress_discard)
    );

    // Host transmit
    // The byte FIFO is cleared by a reset of either side; the core side's frame
    // logic follows the core reset.
    tfi_host_tx u_host_tx (
        .clk            (clk_core),
        .rst_n          (rst_host_tx_n),
        .test_en        (test_mode),
        .fifo_rst_n     (rst_host_tx_fifo_n),
        .tx_reset       (soft_reset[1]),
        .clk_tx         (clk_tx_muxed),
        .tx_rst_n       (rst_tx_core_n),
        .frame_valid    (frame_valid),
        .frame_cell     (frame_cell),
        .frame_ready    (frame_ready),
        .frame_done     (frame_done),
        .frame_next     (frame_next),
        .rd_req         (bank_rd_req),
        .rd_addr        (bank_rd_addr),
        .rd_gnt         (bank_rd_gnt),
        .rd_valid       (bank_rd_valid),
        .rd_data        (bank_rd_data),
        .free_valid     (bank_free_valid),
        .free_cell      (bank_free_cell),
        .cnt_frame_sent (cnt_frame_tx),
        .host_tx_clk    (host_tx_clk),
        .host_tx_frame  (host_tx_frame),
        .host_tx_data   (host_tx_data)
    );

endmodule
