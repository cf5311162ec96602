// Link deframer.
// Finds the cell boundary on one receive link and writes the cells it finds into that
// link's bank. A nibble equal to the framing pattern is checked again 128 nibbles later,
// and eight good headers in a row at one offset lock the link. Nibbles 1 to 127 of each
// cell are descrambled (x^58 + x^39 + 1, self-synchronous) and built into 64-bit words,
// which go to a bank cell requested at nibble 5 of a valid cell. A stored cell is
// committed only when the next header carries the good pattern, and it is discarded on
// any other pattern, a lost receive clock or a reset of the receive path.
module tfi_deframe (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,

    input  logic        clock_lost,
    input  logic        soft_reset,

    input  logic        rx_valid,
    input  logic [3:0]  rx_nibble,
    output logic        rx_ready,

    output logic        slot_req,
    input  logic        slot_gnt,
    input  logic [5:0]  slot_cell,

    output logic        bank_wr_en,
    output logic [8:0]  bank_wr_addr,
    output logic [63:0] bank_wr_data,

    output logic        cell_valid,
    output logic        cell_discard,
    output logic        cell_drop,
    output logic [5:0]  cell_slot,
    output logic [63:0] cell_header,

    output logic        locked,
    output logic        cnt_discard
);

    localparam logic [3:0] PATTERN_GOOD   = 4'b1011;
    localparam logic [3:0] PATTERN_BROKEN = 4'b0100;

    // Header nibble 5 holds bits 43:40, so its first bit is the valid flag
    localparam logic [6:0] VALID_POSITION = 7'd5;

    typedef enum logic [1:0] {
        HUNT  = 2'd0,
        CHECK = 2'd1,
        LOCK  = 2'd2
    } frame_state_t;

    frame_state_t state;
    logic [6:0]   position;
    logic [2:0]   header_count;
    logic [1:0]   miss_count;
    logic         store;
    logic         has_slot;
    logic         drop_pending;
    logic         request;
    logic [5:0]   slot;
    logic         write;
    logic [2:0]   write_word;

    logic [57:0]  scramble_state;
    logic [63:0]  assembly;
    logic [63:0]  header;

    logic         flush;
    logic         accept;
    logic         framing;
    logic         header_position;
    logic         word_end;
    logic         is_good;
    logic         is_broken;
    logic [3:0]   descrambled;
    logic [3:0]   word_nibble;
    logic         scramble_enable;
    logic         assembly_enable;
    logic         header_enable;
    logic         scramble_clk;
    logic         assembly_clk;
    logic         header_clk;

    // Input side
    assign flush           = clock_lost | soft_reset;
    assign rx_ready        = ~flush;
    assign accept          = rx_valid & ~flush;
    assign is_good         = (rx_nibble == PATTERN_GOOD);
    assign is_broken       = (rx_nibble == PATTERN_BROKEN);
    assign header_position = (position == 7'd0);
    assign word_end        = (position[3:0] == 4'd15);

    // While hunting, a nibble equal to the pattern is taken as a framing nibble
    assign framing = (state == HUNT) ? is_good : header_position;

    // Descrambler
    // Bit 3 of a nibble is the first on the line, so it meets the oldest taps.
    assign descrambled[3] = rx_nibble[3] ^ scramble_state[38] ^ scramble_state[57];
    assign descrambled[2] = rx_nibble[2] ^ scramble_state[37] ^ scramble_state[56];
    assign descrambled[1] = rx_nibble[1] ^ scramble_state[36] ^ scramble_state[55];
    assign descrambled[0] = rx_nibble[0] ^ scramble_state[35] ^ scramble_state[54];

    assign scramble_enable = accept & ~framing;

    tfi_cg u_scramble_gate (
        .clk     (clk),
        .en      (scramble_enable),
        .test_en (test_en),
        .gclk    (scramble_clk)
    );

    always_ff @(posedge scramble_clk or negedge rst_n) begin
        if (!rst_n) begin
            scramble_state <= 58'd0;
        end else begin
            scramble_state <= {scramble_state[53:0], rx_nibble};
        end
    end

    // Word assembly
    // A finished word stays in the register for the cycle after its last nibble, which
    // is the cycle of its bank write, and is shifted out by the next nibble only at the
    // end of that cycle.
    assign word_nibble     = header_position ? rx_nibble : descrambled;
    assign assembly_enable = accept & (state != HUNT);

    tfi_cg u_assembly_gate (
        .clk     (clk),
        .en      (assembly_enable),
        .test_en (test_en),
        .gclk    (assembly_clk)
    );

    always_ff @(posedge assembly_clk or negedge rst_n) begin
        if (!rst_n) begin
            assembly <= 64'd0;
        end else begin
            assembly <= {assembly[59:0], word_nibble};
        end
    end

    // Header of the stored cell
    // It is held until the next header decides the cell, which is also when the next
    // cell's header starts to arrive.
    assign header_enable = accept & (state == LOCK) & store & (position == 7'd15);

    tfi_cg u_header_gate (
        .clk     (clk),
        .en      (header_enable),
        .test_en (test_en),
        .gclk    (header_clk)
    );

    always_ff @(posedge header_clk or negedge rst_n) begin
        if (!rst_n) begin
            header <= 64'd0;
        end else begin
            header <= {assembly[59:0], word_nibble};
        end
    end

    // Framing, slot and commit control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= HUNT;
            position     <= 7'd0;
            header_count <= 3'd0;
            miss_count   <= 2'd0;
            store        <= 1'b0;
            has_slot     <= 1'b0;
            drop_pending <= 1'b0;
            request      <= 1'b0;
            slot         <= 6'd0;
            write        <= 1'b0;
            write_word   <= 3'd0;
            cell_valid   <= 1'b0;
            cell_discard <= 1'b0;
            cell_drop    <= 1'b0;
        end else begin
            request      <= 1'b0;
            write        <= 1'b0;
            cell_valid   <= 1'b0;
            cell_discard <= 1'b0;
            cell_drop    <= 1'b0;

            // Lost clock or receive path reset: give back the cell and hunt again
            if (flush) begin
                state        <= HUNT;
                position     <= 7'd0;
                header_count <= 3'd0;
                miss_count   <= 2'd0;
                store        <= 1'b0;
                drop_pending <= 1'b0;
                if (has_slot) begin
                    cell_discard <= 1'b1;
                end
                has_slot <= 1'b0;
            end else begin

                // Slot grant, same cycle as the request
                if (request) begin
                    if (slot_gnt) begin
                        has_slot <= 1'b1;
                        slot     <= slot_cell;
                    end else begin
                        drop_pending <= 1'b1;
                    end
                end

                if (accept) begin
                    position <= position + 7'd1;

                    case (state)
                        HUNT: begin
                            if (is_good) begin
                                state        <= CHECK;
                                position     <= 7'd1;
                                header_count <= 3'd1;
                            end
                        end

                        CHECK: begin
                            if (header_position) begin
                                if (!is_good) begin
                                    state <= HUNT;
                                end else if (header_count == 3'd7) begin
                                    state      <= LOCK;
                                    miss_count <= 2'd0;
                                    store      <= 1'b1;
                                end else begin
                                    header_count <= header_count + 3'd1;
                                end
                            end
                        end

                        // Locked
                        default: begin
                            if (header_position) begin
                                // Decide the previous cell
                                if (has_slot) begin
                                    if (is_good) begin
                                        cell_valid <= 1'b1;
                                    end else begin
                                        cell_discard <= 1'b1;
                                    end
                                end
                                has_slot     <= 1'b0;
                                drop_pending <= 1'b0;

                                // The broken pattern still marks a cell boundary, so it keeps the
                                // lock and its cell is stored. Any other nibble is a miss, and
                                // the fourth miss in a row returns to the hunt.
                                if (is_good || is_broken) begin
                                    miss_count <= 2'd0;
                                    store      <= 1'b1;
                                end else begin
                                    miss_count <= miss_count + 2'd1;
                                    store      <= 1'b0;
                                    if (miss_count == 2'd3) begin
                                        state <= HUNT;
                                    end
                                end
                            end

                            if (store && position == VALID_POSITION && descrambled[3]) begin
                                request <= 1'b1;
                            end

                            if (has_slot && word_end) begin
                                write      <= 1'b1;
                                write_word <= position[6:4];
                            end

                            // A cell with no bank cell is reported once its header is complete
                            if (drop_pending && position == 7'd15) begin
                                cell_drop    <= 1'b1;
                                drop_pending <= 1'b0;
                            end
                        end
                    endcase
                end
            end
        end
    end

    // Outputs
    assign slot_req     = request & ~flush;
    assign bank_wr_en   = write;
    assign bank_wr_addr = {slot, write_word};
    assign bank_wr_data = assembly;
    assign cell_slot    = slot;
    assign cell_header  = header;
    assign cnt_discard  = cell_discard;
    assign locked       = (state == LOCK);

endmodule
