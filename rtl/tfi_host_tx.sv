// Host transmit port.
// The core side walks a released frame's cells in the banks, reading each cell's words ahead of
// use into a four-word buffer, and writes the host bytes (flow ID, then payload cut to each
// cell's length) into a byte FIFO to clk_tx. The clk_tx side starts a frame once two of its
// bytes are buffered and leaves one idle cycle after each frame. The core side writes a byte
// every core cycle except one per cell header, 57 cycles for 56 bytes against the port's 64.4,
// so a started frame never runs dry. A last cell is read only up to its last payload word, and
// the frame is handed back as soon as that read is granted, so that the next frame's reads
// follow at once and its first bytes are in the FIFO before the idle cycle.
module tfi_host_tx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,
    // Reset of the FIFO write side: core or transmit domain in reset. It is also
    // sampled through a synchroniser to tell when the FIFO has been cleared.
    /* verilator lint_off SYNCASYNCNET */
    input  logic        fifo_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    // CONTROL[1] from the register file
    input  logic        tx_reset,

    input  logic        clk_tx,
    // Transmit side reset: core or transmit domain in reset
    input  logic        tx_rst_n,

    // Frames from tfi_eqm
    input  logic        frame_valid,
    input  logic [7:0]  frame_cell,
    output logic        frame_ready,
    output logic        frame_done,
    output logic [7:0]  frame_next,

    // Bank read port, address {bank, cell, word}
    output logic        rd_req,
    output logic [10:0] rd_addr,
    input  logic        rd_gnt,
    input  logic        rd_valid,
    input  logic [63:0] rd_data,

    // Cells read out
    output logic        free_valid,
    output logic [7:0]  free_cell,

    output logic        cnt_frame_sent,

    // Host port
    output logic        host_tx_clk,
    output logic        host_tx_frame,
    output logic [7:0]  host_tx_data
);

    // Bytes of a frame buffered before the port starts it: every frame has at least
    // two, and after the first two the core side stays ahead
    localparam logic [4:0] START_LEVEL = 5'd2;

    localparam int BYTE_FIFO_DEPTH_LOG2 = 4;

    // Word buffer entry: {first cell of frame, word index, data}
    localparam int WORD_WIDTH = 68;

    // Read issue
    logic                        issue_active;
    logic [7:0]                  issue_cell;
    logic [2:0]                  issue_word;
    logic                        issue_first;
    logic                        header_known;
    logic                        header_last;
    logic [7:0]                  header_next;
    logic [2:0]                  header_end_word;
    logic [2:0]                  end_word;
    logic                        cell_end;
    logic                        cell_over;
    logic                        issue;
    logic [2:0]                  flight_valid;
    logic [2:0][3:0]             flight_tag;
    logic [2:0]                  flight_count;

    // Word buffer
    logic [3:0][WORD_WIDTH-1:0]  word_entry;
    logic [1:0]                  word_write_pointer;
    logic [1:0]                  word_read_pointer;
    logic [2:0]                  word_count;
    logic                        word_pop;
    logic [WORD_WIDTH-1:0]       word_head;
    logic                        head_first;
    logic [2:0]                  head_word;
    logic [63:0]                 head_data;

    // Byte serializer
    logic [5:0]                  header_length;
    logic [5:0]                  cell_length;
    logic                        cell_last;
    logic [2:0]                  byte_index;
    logic [5:0]                  byte_position;
    logic                        header_step;
    logic                        byte_step;
    logic                        byte_wanted;
    logic [7:0]                  byte_value;
    logic                        byte_last;
    logic                        frame_start;
    logic                        dropping;
    logic                        drop_now;
    logic                        fifo_released;
    logic                        fifo_released_seen;
    logic                        fifo_up;
    logic                        byte_stall;
    logic                        byte_take;
    logic                        pending_valid;
    logic [8:0]                  pending_byte;

    // Byte FIFO
    logic                        fifo_write;
    logic                        fifo_full;
    logic                        fifo_read;
    logic [8:0]                  fifo_head;
    logic                        fifo_empty;
    logic [BYTE_FIFO_DEPTH_LOG2:0] fifo_level;

    // Transmit side
    logic                        in_frame;

    // Last payload word of a cell from its length; a length outside 1..56 is read as
    // far as word 7 and cut by the serializer
    function automatic logic [2:0] header_end(input logic [5:0] length);
        logic [6:0] rounded;
        rounded = {1'b0, length} + 7'd7;
        if (length == 6'd0 || length > 6'd56) begin
            return 3'd7;
        end
        return rounded[5:3];
    endfunction

    // FIFO write side state, seen on clk
    // A transmit reset takes the FIFO down from the edge that sets CONTROL[1]. The write side's
    // clear follows in mid cycle, and its full flag and reset must not reach the serializer then.
    assign fifo_released = fifo_rst_n & ~tx_reset;

    tfi_sync #(
        .WIDTH (1)
    ) u_fifo_up_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (fifo_released),
        .q     (fifo_released_seen)
    );

    assign fifo_up = fifo_released_seen & ~tx_reset;

    // Reads run ahead of use up to the buffer size. Until the header is back a cell is read
    // up to word 6; a last cell then ends at its last payload word, and one whose reads ran
    // past that word ends without another read.
    assign flight_count = {2'd0, flight_valid[0]} + {2'd0, flight_valid[1]} + {2'd0, flight_valid[2]};
    assign end_word     = header_last ? header_end_word : 3'd7;
    assign cell_end     = header_known && issue_word == end_word;
    assign cell_over    = issue_active && header_known && issue_word > end_word;
    assign issue        = issue_active && !cell_over && (word_count + flight_count < 3'd4)
                          && (issue_word != 3'd7 || header_known);
    assign rd_req       = issue;
    assign rd_addr      = {issue_cell, issue_word};
    assign frame_ready  = !issue_active && fifo_up;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_active    <= 1'b0;
            issue_cell      <= 8'd0;
            issue_word      <= 3'd0;
            issue_first     <= 1'b0;
            header_known    <= 1'b0;
            header_last     <= 1'b0;
            header_next     <= 8'd0;
            header_end_word <= 3'd7;
            frame_done      <= 1'b0;
            frame_next      <= 8'd0;
            free_valid      <= 1'b0;
            free_cell       <= 8'd0;
            flight_valid    <= 3'd0;
            flight_tag      <= '0;
        end else begin
            frame_done <= 1'b0;
            free_valid <= 1'b0;

            flight_valid <= {flight_valid[1:0], issue && rd_gnt};
            flight_tag   <= {flight_tag[1:0], {issue_first, issue_word}};

            if (rd_valid && flight_tag[2][2:0] == 3'd0) begin
                header_known    <= 1'b1;
                header_last     <= rd_data[41];
                header_next     <= rd_data[59:52];
                header_end_word <= header_end(rd_data[37:32]);
            end

            if (frame_valid && !issue_active) begin
                issue_active <= 1'b1;
                issue_cell   <= frame_cell;
                issue_word   <= 3'd0;
                issue_first  <= 1'b1;
                header_known <= 1'b0;
            end else if ((issue && rd_gnt && cell_end) || cell_over) begin
                // The cell's last read is granted, so it can be reused
                free_valid   <= 1'b1;
                free_cell    <= issue_cell;
                issue_word   <= 3'd0;
                issue_first  <= 1'b0;
                header_known <= 1'b0;
                if (header_last) begin
                    issue_active <= 1'b0;
                    frame_done   <= 1'b1;
                    frame_next   <= header_next;
                end else begin
                    issue_cell <= header_next;
                end
            end else if (issue && rd_gnt) begin
                issue_word <= issue_word + 3'd1;
            end
        end
    end

    // Word buffer
    for (genvar entry = 0; entry < 4; entry++) begin : g_word
        logic entry_load;
        logic entry_clk;

        assign entry_load = rd_valid && word_write_pointer == entry[1:0];

        tfi_cg u_cg (
            .clk     (clk),
            .en      (entry_load),
            .test_en (test_en),
            .gclk    (entry_clk)
        );

        logic [WORD_WIDTH-1:0] entry_value;

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_value <= '0;
            end else begin
                entry_value <= {flight_tag[2], rd_data};
            end
        end

        assign word_entry[entry] = entry_value;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_write_pointer <= 2'd0;
            word_read_pointer  <= 2'd0;
            word_count         <= 3'd0;
        end else begin
            if (rd_valid) begin
                word_write_pointer <= word_write_pointer + 2'd1;
            end
            if (word_pop) begin
                word_read_pointer <= word_read_pointer + 2'd1;
            end
            word_count <= word_count + {2'd0, rd_valid} - {2'd0, word_pop};
        end
    end

    assign word_head  = word_entry[word_read_pointer];
    assign head_first = word_head[67];
    assign head_word  = word_head[66:64];
    assign head_data  = word_head[63:0];

    // Byte serializer
    assign byte_position = {head_word - 3'd1, byte_index};
    assign header_step   = word_count != 3'd0 && head_word == 3'd0;
    assign byte_step     = word_count != 3'd0 && head_word != 3'd0;

    // A frame's first byte waits for its first payload word, so no gap follows it
    assign frame_start = header_step && head_first && word_count >= 3'd2;

    always_comb begin
        byte_wanted = 1'b0;
        byte_value  = head_data[51:44];
        byte_last   = 1'b0;
        if (frame_start) begin
            byte_wanted = 1'b1;
        end else if (byte_step && byte_position < cell_length) begin
            byte_wanted = 1'b1;
            byte_value  = head_data[8 * (7 - byte_index) +: 8];
            byte_last   = cell_last && byte_position == cell_length - 6'd1;
        end
    end

    assign drop_now   = frame_start ? !fifo_up : (dropping || !fifo_up);
    assign byte_stall = byte_wanted && !drop_now && pending_valid && fifo_full;
    assign byte_take  = byte_wanted && !drop_now && !byte_stall;
    assign fifo_write = pending_valid && !fifo_full && fifo_up;

    // Byte register in front of the FIFO
    // The byte select from the word buffer and the FIFO's write decode each get a
    // cycle of their own; the register adds one byte of buffering and no gap.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
            pending_byte  <= 9'd0;
        end else begin
            if (!fifo_up) begin
                pending_valid <= 1'b0;
            end else if (byte_take) begin
                pending_valid <= 1'b1;
            end else if (fifo_write) begin
                pending_valid <= 1'b0;
            end
            if (byte_take) begin
                pending_byte <= {byte_last, byte_value};
            end
        end
    end

    always_comb begin
        word_pop = 1'b0;
        if (byte_stall) begin
            word_pop = 1'b0;
        end else if (header_step) begin
            word_pop = !head_first || frame_start;
        end else if (byte_step) begin
            word_pop = !byte_wanted || byte_index == 3'd7 || byte_position == cell_length - 6'd1;
        end
    end

    // A length outside 1..56 would leave a frame without its end mark
    always_comb begin
        header_length = head_data[37:32];
        if (header_length == 6'd0) begin
            header_length = 6'd1;
        end else if (header_length > 6'd56) begin
            header_length = 6'd56;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_length    <= 6'd0;
            cell_last      <= 1'b0;
            byte_index     <= 3'd0;
            dropping       <= 1'b0;
            cnt_frame_sent <= 1'b0;
        end else begin
            cnt_frame_sent <= fifo_write && pending_byte[8];

            if (header_step && word_pop) begin
                cell_length <= header_length;
                cell_last   <= head_data[41];
            end

            if (byte_step && !byte_stall) begin
                byte_index <= word_pop ? 3'd0 : byte_index + 3'd1;
            end

            dropping <= drop_now;
        end
    end

    // Byte FIFO to clk_tx, {last byte of frame, byte}
    tfi_afifo #(
        .WIDTH      (9),
        .DEPTH_LOG2 (BYTE_FIFO_DEPTH_LOG2)
    ) u_byte_fifo (
        .wr_clk   (clk),
        .wr_rst_n (fifo_rst_n),
        .wr_en    (fifo_write),
        .wr_data  (pending_byte),
        .wr_full  (fifo_full),
        /* verilator lint_off PINCONNECTEMPTY */
        .wr_level (),
        /* verilator lint_on PINCONNECTEMPTY */
        .rd_clk   (clk_tx),
        .rd_rst_n (tx_rst_n),
        .rd_en    (fifo_read),
        .rd_data  (fifo_head),
        .rd_empty (fifo_empty),
        .rd_level (fifo_level)
    );

    // Transmit side: one idle cycle after every frame, then the next once two bytes are in
    assign fifo_read = (in_frame || (!host_tx_frame && fifo_level >= START_LEVEL)) && !fifo_empty;

    always_ff @(posedge clk_tx or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            in_frame      <= 1'b0;
            host_tx_frame <= 1'b0;
            host_tx_data  <= 8'd0;
        end else if (fifo_read) begin
            in_frame      <= !fifo_head[8];
            host_tx_frame <= 1'b1;
            host_tx_data  <= fifo_head[7:0];
        end else if (in_frame) begin
            // Not reached while the core side keeps up; the strobe stays high
            host_tx_frame <= 1'b1;
            host_tx_data  <= 8'd0;
        end else begin
            host_tx_frame <= 1'b0;
            host_tx_data  <= 8'd0;
        end
    end

    // Forwarded clock, timed against its own generated clock at the pin
    assign host_tx_clk = clk_tx;

endmodule
