// Segmenter: cuts host frames into 64-byte cells of a header word and seven
// payload words, each cell in a buffer slot allocated from the queue manager.
// The newest complete cell of a frame is held back until the next cell is
// admitted, so that when admission fails the held cell can still end the frame
// with the abort flag. Sequence numbers are read from the flow table at frame
// start and written back as each cell is committed for enqueue.
module tfi_seg #(
    parameter int N_FQ = 64
) (
    input  logic                            clk,
    input  logic                            rst_n,
    input  logic                            test_en,

    // Host byte FIFO
    input  logic                            rx_valid,
    input  logic [1:0]                      rx_kind,
    input  logic [7:0]                      rx_byte,
    input  logic                            rx_flush,
    output logic                            rx_ready,

    // Fabric time, core copy
    input  logic [31:0]                     core_time,
    input  logic                            core_time_valid,

    // Flow table client
    input  logic                            ftab_ready,
    output logic                            ftab_req,
    output logic                            ftab_we,
    output logic [7:0]                      ftab_addr,
    output logic [47:0]                     ftab_wdata,
    output logic [47:0]                     ftab_wmask,
    input  logic                            ftab_gnt,
    input  logic                            ftab_rvalid,
    // Only the next transmit sequence field is read
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [47:0]                     ftab_rdata,
    /* verilator lint_on UNUSEDSIGNAL */

    // Queue manager
    output logic                            alloc_req,
    output logic [$clog2(N_FQ + 4) - 1:0]   alloc_queue,
    input  logic                            alloc_gnt,
    input  logic [6:0]                      alloc_cell,
    output logic                            cbuf_wr_req,
    output logic [9:0]                      cbuf_wr_addr,
    output logic [63:0]                     cbuf_wr_data,
    input  logic                            cbuf_wr_gnt,
    output logic                            enq_req,
    output logic [$clog2(N_FQ + 4) - 1:0]   enq_queue,
    output logic [6:0]                      enq_cell,
    output logic                            release_req,
    output logic [6:0]                      release_cell,

    // Counter events
    output logic                            cnt_frame_rx,
    output logic                            cnt_frame_abort
);

    localparam int QW = $clog2(N_FQ + 4);

    localparam logic [1:0] KIND_FIRST   = 2'd0;
    localparam logic [1:0] KIND_PAYLOAD = 2'd1;
    localparam logic [1:0] KIND_END     = 2'd2;
    localparam logic [1:0] KIND_CUT     = 2'd3;

    localparam logic [1:0] FRAME_IDLE   = 2'd0;
    localparam logic [1:0] FRAME_ACTIVE = 2'd1;
    localparam logic [1:0] FRAME_DROP   = 2'd2;

    localparam int          CELL_BYTES    = 56;
    localparam int          MAX_PAYLOAD   = 1536;
    localparam int          COUNT_WIDTH   = $clog2(MAX_PAYLOAD + 1);
    localparam logic [3:0]  FRAMING       = 4'b1011;
    localparam logic [47:0] SEQUENCE_MASK = 48'h00FF_0000_0000;

    // Frame
    logic [1:0]             frame_state;
    logic [7:0]             flow_id;
    logic [QW-1:0]          queue;
    logic                   best_effort;
    logic [31:0]            stamp;
    logic                   stamp_valid;
    logic [COUNT_WIDTH-1:0] payload_count;
    logic                   frame_clk;

    // Sequence number
    logic [7:0]             sequence_base;
    logic                   sequence_known;
    logic                   read_pending;
    logic                   read_wanted;
    logic [7:0]             enq_count;
    logic [7:0]             write_sequence;

    // Open cell
    logic                   open_valid;
    logic [6:0]             open_cell;
    logic [5:0]             open_count;
    logic [63:0]            assembly;
    logic                   assembly_clk;

    // Write register
    logic                   wr_valid;
    logic                   wr_header;
    logic [QW-1:0]          header_queue;
    logic [9:0]             wr_addr;
    logic [63:0]            wr_data;
    logic [63:0]            wr_data_next;
    logic                   word_clk;

    // Close sequencer
    logic                   close_busy;
    logic [6:0]             close_cell;
    logic [3:0]             close_word;
    logic [5:0]             close_length;
    logic                   close_last;
    logic                   close_abort;
    logic                   close_ready;
    logic                   close_clk;
    logic                   close_first;
    logic [7:0]             close_sequence;
    logic [7:0]             close_flow;
    logic [QW-1:0]          close_queue;
    logic                   close_best_effort;
    logic [31:0]            close_stamp;
    logic                   close_stamp_valid;

    // Entry decode
    logic                   entry_first;
    logic                   entry_payload;
    logic                   entry_end;
    logic                   entry_cut;
    logic                   read_clear;
    logic                   word_next;
    logic                   frame_start_ok;
    logic                   start_frame;
    logic                   end_abort;
    logic                   end_normal;
    logic                   overlong;
    logic                   end_any;
    logic                   end_partial;
    logic                   end_ok;
    logic                   end_frame;
    logic                   need_cell;
    logic                   word_done;
    logic                   byte_ok;
    logic                   byte_take;
    logic                   admit;
    logic                   refuse;
    logic                   shift_en;
    logic                   load_word;
    logic                   load_flush;
    logic                   load_input;
    logic                   close_free;
    logic                   load_zero;
    logic                   load_header;
    logic                   load_any;
    logic                   close_start;
    logic [6:0]             close_start_cell;
    logic [5:0]             close_start_length;
    logic                   close_start_last;
    logic                   close_start_abort;
    logic [2:0]             word_index;
    logic [5:0]             flush_shift;
    logic [63:0]            flush_word;
    logic [63:0]            header_word;
    logic [7:0]             cell_sequence;

    // Entry decode
    assign entry_first   = rx_valid & (rx_kind == KIND_FIRST);
    assign entry_payload = rx_valid & (rx_kind == KIND_PAYLOAD);
    assign entry_end     = rx_valid & (rx_kind == KIND_END);
    assign entry_cut     = rx_valid & (rx_kind == KIND_CUT);

    // A new frame waits only for the last frame's flow-table read; its
    // write-back may still be queued, and the close sequencer keeps its own
    // copy of the header fields.
    assign read_clear     = ~read_pending & ~read_wanted & ~(ftab_req & ~ftab_we);
    assign frame_start_ok = read_clear;
    assign start_frame    = (frame_state == FRAME_IDLE) & entry_first & frame_start_ok;

    // Frame end in the active state
    // A first byte inside a frame or a reset of the FIFO read side means the
    // frame's tail is gone, so it ends like a cut frame.
    assign overlong    = entry_payload & (payload_count == COUNT_WIDTH'(MAX_PAYLOAD));
    assign end_abort   = rx_flush | entry_first | entry_cut | overlong;
    assign end_normal  = entry_end;
    assign end_any     = (frame_state == FRAME_ACTIVE) & (end_abort | end_normal);
    assign end_partial = open_valid & (open_count[2:0] != 3'd0);
    assign close_ready = ~close_busy & sequence_known & ~ftab_req;
    assign end_ok      = ~open_valid | (close_ready & ~(end_partial & wr_valid));
    assign end_frame   = end_any & end_ok;

    // Payload byte into the open cell
    assign need_cell = ~open_valid | (open_count == 6'(CELL_BYTES));
    assign word_done = open_count[2:0] == 3'd7;
    assign byte_ok   = need_cell ? (~open_valid | close_ready) : ~(word_done & wr_valid);
    assign byte_take = (frame_state == FRAME_ACTIVE) & entry_payload & ~end_abort & byte_ok;
    assign alloc_req   = byte_take & need_cell;
    assign alloc_queue = queue;
    assign admit     = alloc_req & alloc_gnt;
    assign refuse    = alloc_req & ~alloc_gnt;
    assign shift_en  = byte_take & ~refuse;

    // FIFO pop
    always_comb begin
        rx_ready = 1'b0;
        case (frame_state)
            FRAME_IDLE: begin
                rx_ready = ~entry_first | start_frame;
            end
            FRAME_ACTIVE: begin
                rx_ready = byte_take | (end_frame & ~entry_first & ~rx_flush);
            end
            default: begin
                rx_ready = ~entry_first;
            end
        endcase
    end

    // Frame state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_state <= FRAME_IDLE;
        end else begin
            case (frame_state)
                FRAME_IDLE: begin
                    if (start_frame) begin
                        frame_state <= ftab_ready ? FRAME_ACTIVE : FRAME_DROP;
                    end
                end
                FRAME_ACTIVE: begin
                    if (refuse) begin
                        frame_state <= FRAME_DROP;
                    end else if (end_frame) begin
                        frame_state <= (overlong & ~rx_flush) ? FRAME_DROP : FRAME_IDLE;
                    end
                end
                default: begin
                    if (rx_flush | entry_first | entry_end | entry_cut) begin
                        frame_state <= FRAME_IDLE;
                    end
                end
            endcase
        end
    end

    // Frame registers, loaded at the first byte
    tfi_cg u_frame_cg (
        .clk     (clk),
        .en      (start_frame),
        .test_en (test_en),
        .gclk    (frame_clk)
    );

    always_ff @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            flow_id     <= 8'd0;
            queue       <= '0;
            best_effort <= 1'b0;
            stamp       <= 32'd0;
            stamp_valid <= 1'b0;
        end else begin
            flow_id     <= rx_byte;
            best_effort <= rx_byte >= 8'(N_FQ);
            stamp       <= core_time;
            stamp_valid <= core_time_valid;
            if (rx_byte >= 8'(N_FQ)) begin
                queue <= QW'(N_FQ) + QW'(rx_byte[1:0]);
            end else begin
                queue <= QW'(rx_byte);
            end
        end
    end

    // Payload count and open cell
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            payload_count <= '0;
            open_valid    <= 1'b0;
            open_cell     <= 7'd0;
            open_count    <= 6'd0;
        end else begin
            if (start_frame) begin
                payload_count <= '0;
            end else if (byte_take) begin
                payload_count <= payload_count + COUNT_WIDTH'(1);
            end

            if (admit) begin
                open_valid <= 1'b1;
                open_cell  <= alloc_cell;
                open_count <= 6'd1;
            end else if (refuse | end_frame) begin
                open_valid <= 1'b0;
            end else if (byte_take) begin
                open_count <= open_count + 6'd1;
            end
        end
    end

    // Byte assembly, newest byte in the low bits
    tfi_cg u_assembly_cg (
        .clk     (clk),
        .en      (shift_en),
        .test_en (test_en),
        .gclk    (assembly_clk)
    );

    always_ff @(posedge assembly_clk or negedge rst_n) begin
        if (!rst_n) begin
            assembly <= 64'd0;
        end else begin
            assembly <= {assembly[55:0], rx_byte};
        end
    end

    // Close requests
    // At admission the held cell closes as a middle cell; at a refusal it
    // closes as the aborted last cell; at frame end the open cell closes as the last.
    always_comb begin
        close_start        = 1'b0;
        close_start_cell   = open_cell;
        close_start_length = open_count;
        close_start_last   = 1'b1;
        close_start_abort  = 1'b0;
        if (admit & open_valid) begin
            close_start      = 1'b1;
            close_start_last = 1'b0;
        end else if (refuse & open_valid) begin
            close_start       = 1'b1;
            close_start_abort = 1'b1;
        end else if (end_frame & open_valid) begin
            close_start       = 1'b1;
            close_start_abort = end_abort;
        end
    end

    // Writes from the input side: a completed word, or the partial last word
    assign word_index  = open_count[5:3] + 3'd1;
    assign load_word   = shift_en & ~need_cell & word_done;
    assign load_flush  = end_frame & end_partial;
    assign load_input  = load_word | load_flush;
    assign flush_shift = {3'd0 - open_count[2:0], 3'd0};
    assign flush_word  = assembly << flush_shift;

    // Writes from the close sequencer: zero words after the data, then the header
    // The sequencer leaves the register free for a waiting byte that completes a word
    assign word_next     = (frame_state == FRAME_ACTIVE) & entry_payload & open_valid & word_done;
    assign close_free    = (~wr_valid | cbuf_wr_gnt) & ~load_input & ~word_next;
    assign load_zero     = close_busy & ~close_word[3] & close_free;
    assign load_header   = close_busy & close_word[3] & close_free;
    assign load_any      = load_input | load_zero | load_header;
    assign cell_sequence = sequence_base + enq_count;

    assign header_word = {FRAMING, close_sequence, close_flow, 1'b1, close_first, close_last, close_abort,
                          close_best_effort, close_stamp_valid, close_length, close_stamp};

    always_comb begin
        wr_data_next = header_word;
        if (load_word) begin
            wr_data_next = {assembly[55:0], rx_byte};
        end else if (load_flush) begin
            wr_data_next = flush_word;
        end else if (load_zero) begin
            wr_data_next = 64'd0;
        end
    end

    tfi_cg u_wr_cg (
        .clk     (clk),
        .en      (load_any),
        .test_en (test_en),
        .gclk    (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_data <= 64'd0;
        end else begin
            wr_data <= wr_data_next;
        end
    end

    // Write request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid     <= 1'b0;
            wr_header    <= 1'b0;
            wr_addr      <= 10'd0;
            header_queue <= '0;
        end else begin
            if (load_any) begin
                wr_valid  <= 1'b1;
                wr_header <= load_header;
            end else if (cbuf_wr_gnt) begin
                wr_valid  <= 1'b0;
                wr_header <= 1'b0;
            end

            if (load_input) begin
                wr_addr <= {open_cell, word_index};
            end else if (load_zero) begin
                wr_addr <= {close_cell, close_word[2:0]};
            end else if (load_header) begin
                wr_addr <= {close_cell, 3'd0};
            end

            // The next close may start before this header is granted
            if (load_header) begin
                header_queue <= close_queue;
            end
        end
    end

    assign cbuf_wr_req  = wr_valid;
    assign cbuf_wr_addr = wr_addr;
    assign cbuf_wr_data = wr_data;

    // Close sequencer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_busy   <= 1'b0;
            close_cell   <= 7'd0;
            close_word   <= 4'd0;
            close_length <= 6'd0;
            close_last   <= 1'b0;
            close_abort  <= 1'b0;
        end else begin
            if (close_start) begin
                close_busy   <= 1'b1;
                close_cell   <= close_start_cell;
                close_word   <= 4'(({1'b0, close_start_length} + 7'd7) >> 3) + 4'd1;
                close_length <= close_start_length;
                close_last   <= close_start_last;
                close_abort  <= close_start_abort;
            end else if (load_zero) begin
                close_word <= close_word + 4'd1;
            end else if (load_header) begin
                close_busy <= 1'b0;
            end
        end
    end

    // Header fields of the closing cell
    // The sequence number is taken here, so it is consumed exactly by the
    // cells that are enqueued.
    tfi_cg u_close_cg (
        .clk     (clk),
        .en      (close_start),
        .test_en (test_en),
        .gclk    (close_clk)
    );

    always_ff @(posedge close_clk or negedge rst_n) begin
        if (!rst_n) begin
            close_first       <= 1'b0;
            close_sequence    <= 8'd0;
            close_flow        <= 8'd0;
            close_queue       <= '0;
            close_best_effort <= 1'b0;
            close_stamp       <= 32'd0;
            close_stamp_valid <= 1'b0;
        end else begin
            close_first       <= enq_count == 8'd0;
            close_sequence    <= cell_sequence;
            close_flow        <= flow_id;
            close_queue       <= queue;
            close_best_effort <= best_effort;
            close_stamp       <= stamp;
            close_stamp_valid <= stamp_valid;
        end
    end

    // Enqueue once the header write is granted
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enq_req   <= 1'b0;
            enq_queue <= '0;
            enq_cell  <= 7'd0;
        end else begin
            enq_req   <= wr_header & cbuf_wr_gnt;
            enq_queue <= header_queue;
            enq_cell  <= wr_addr[9:3];
        end
    end

    // Every allocated cell is enqueued, the aborted ones included
    assign release_req  = 1'b0;
    assign release_cell = 7'd0;

    // Flow table: read at frame start, masked write-back as each cell closes
    // Writing back per cell keeps the table right when a core reset cuts a
    // frame, so no number of a cell already sent is used again. A read for a
    // new frame that finds the last write still waiting is issued when that
    // write is granted, so it sees the new number.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ftab_req       <= 1'b0;
            ftab_we        <= 1'b0;
            ftab_addr      <= 8'd0;
            read_wanted    <= 1'b0;
            read_pending   <= 1'b0;
            sequence_known <= 1'b0;
            sequence_base  <= 8'd0;
            enq_count      <= 8'd0;
            write_sequence <= 8'd0;
        end else begin
            if (start_frame & ftab_ready) begin
                if (ftab_req & ~ftab_gnt) begin
                    read_wanted <= 1'b1;
                end else begin
                    ftab_req  <= 1'b1;
                    ftab_we   <= 1'b0;
                    ftab_addr <= rx_byte;
                end
            end else if (close_start) begin
                ftab_req       <= 1'b1;
                ftab_we        <= 1'b1;
                ftab_addr      <= flow_id;
                write_sequence <= cell_sequence + 8'd1;
            end else if (ftab_gnt) begin
                ftab_req    <= read_wanted;
                ftab_we     <= 1'b0;
                ftab_addr   <= flow_id;
                read_wanted <= 1'b0;
            end

            if (ftab_req & ftab_gnt & ~ftab_we) begin
                read_pending <= 1'b1;
            end else if (ftab_rvalid) begin
                read_pending <= 1'b0;
            end

            if (start_frame) begin
                sequence_known <= 1'b0;
            end else if (ftab_rvalid) begin
                sequence_known <= 1'b1;
                sequence_base  <= ftab_rdata[39:32];
            end

            if (start_frame) begin
                enq_count <= 8'd0;
            end else if (close_start) begin
                enq_count <= enq_count + 8'd1;
            end
        end
    end

    assign ftab_wdata = {8'd0, write_sequence, 32'd0};
    assign ftab_wmask = SEQUENCE_MASK;

    // Counter events
    // A frame counts as aborted when any of it is lost: refused at its first
    // cell, cut, ended by a FIFO reset, or discarded with no payload.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cnt_frame_rx    <= 1'b0;
            cnt_frame_abort <= 1'b0;
        end else begin
            cnt_frame_rx    <= start_frame & ftab_ready;
            cnt_frame_abort <= refuse | (end_frame & (end_abort | ~open_valid));
        end
    end

endmodule
