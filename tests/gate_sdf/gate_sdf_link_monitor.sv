// Link receiver at the pins: framing, descrambling and a verdict on every cell

`timescale 1ns / 1ps

module gate_sdf_link_monitor #(
    parameter int LINK = 0
) (
    input  logic       tx_clk,
    input  logic [3:0] tx_data,
    // Checks start once rst_n has been released
    input  logic       armed,
    // Cuts and a moved framing are allowed while this is high
    input  logic       tolerate,
    // The flow this link's calendar bytes name, and the slot phase (slot modulo 4) in which
    // the calendar leaves the link idle; -1 for none
    input  int         owner_flow,
    input  int         idle_phase,
    // Low bits of the slot timer's slot, read when the header is taken
    input  logic [3:0] now_slot
);

    localparam logic [3:0] FRAMING = 4'b1011;
    localparam logic [3:0] BROKEN  = 4'b0100;
    localparam int         NIBBLES = 128;
    localparam int         LOCK_HEADERS = 8;
    localparam int         MISSING_LIMIT = 4;

    // Hunt
    int          run_length [NIBBLES];
    longint      nibble_index;
    bit          locked;
    int          lock_phase;
    int          missing;

    // Cell being received
    logic [3:0]  raw [NIBBLES];
    logic [3:0]  plain [NIBBLES];
    int          fill;
    bit          cell_open;
    bit          cell_trusted;
    realtime     cell_time;
    logic [3:0]  cell_slot;
    logic [57:0] descrambler;
    int          descrambled_bits;

    // Results, read by the bench
    int          cells_valid;
    int          cells_idle;
    int          cells_cut;
    int          cells_unverified;
    int          faults;
    realtime     last_valid_time;
    int          last_sequence;
    bit          sequence_known;
    bit          trace;
    bit          unknown_seen;

    initial begin
        for (int p = 0; p < NIBBLES; p++) begin
            run_length[p] = 0;
        end
        nibble_index = 0;
        locked = 1'b0;
        lock_phase = 0;
        missing = 0;
        fill = 0;
        cell_open = 1'b0;
        cell_trusted = 1'b0;
        descrambler = '0;
        descrambled_bits = 0;
        cells_valid = 0;
        cells_idle = 0;
        cells_cut = 0;
        cells_unverified = 0;
        faults = 0;
        last_valid_time = 0.0;
        last_sequence = 0;
        sequence_known = 1'b0;
        trace = $test$plusargs("trace_cells");
        unknown_seen = 1'b0;
    end

    function automatic logic [3:0] descramble(input logic [3:0] value);
        logic [3:0] result;
        for (int b = 3; b >= 0; b--) begin
            result[b] = value[b] ^ descrambler[38] ^ descrambler[57];
            descrambler = {descrambler[56:0], value[b]};
        end
        descrambled_bits = descrambled_bits + 4;
        return result;
    endfunction

    task automatic fault(input string reason);
        faults = faults + 1;
        $display("GATE_SDF FAULT link%0d at %0.3f ns: %s", LINK, $realtime, reason);
    endtask

    // Payload byte k of a cell, k = 0 to 55, as the bench's host sender makes it
    function automatic logic [7:0] payload_byte(input logic [31:0] serial, input int k);
        if (k < 4) begin
            return serial[31 - 8 * k -: 8];
        end
        return 8'((serial * 13) + (k * 29));
    endfunction

    function automatic logic [7:0] cell_byte(input int k);
        // Payload byte k is nibbles 16 + 2k and 17 + 2k
        return {plain[16 + 2 * k], plain[17 + 2 * k]};
    endfunction

    // Bits of a committed cell that should be idle. One transmitted bit that disagrees with
    // the transmitter's own scrambler state shows after descrambling at its own place and 39
    // and 58 bits later, so a pair of bits 19 apart points at a bit 39 before the first.
    task automatic explain_bits();
        int    set_bits [$];
        string places;
        places = "";
        for (int n = 1; n < NIBBLES; n++) begin
            for (int b = 3; b >= 0; b--) begin
                if (plain[n][b] === 1'b1) begin
                    set_bits.push_back(4 * (n - 1) + (3 - b));
                end
            end
        end
        foreach (set_bits[i]) begin
            places = {places, $sformatf(" %0d", set_bits[i])};
        end
        $display("GATE_SDF BITS link%0d: descrambled bits set at serial positions%0s (from 0, the cell's first scrambled bit)",
                 LINK, places);
        foreach (set_bits[i]) begin
            foreach (set_bits[j]) begin
                if (set_bits[j] - set_bits[i] == 19) begin
                    $display("GATE_SDF BITS link%0d: bits %0d and %0d are one transmitted bit at position %0d, %0d bits before this cell's first scrambled bit",
                             LINK, set_bits[i], set_bits[j], set_bits[i] - 39, 39 - set_bits[i]);
                end
            end
        end
    endtask

    // The cell that has just ended, judged by the header that follows it
    task automatic close_cell(input logic [3:0] next_header);
        logic [63:0] header;
        logic [31:0] serial;
        bit          zero;
        bit          whole;
        int          last_data;
        int          seq_number;
        int          flow;

        header = {raw[0], plain[1], plain[2], plain[3], plain[4], plain[5], plain[6], plain[7],
                  plain[8], plain[9], plain[10], plain[11], plain[12], plain[13], plain[14], plain[15]};
        zero = 1'b1;
        last_data = 0;
        for (int n = 1; n < NIBBLES; n++) begin
            if (plain[n] !== 4'd0) begin
                zero = 1'b0;
                last_data = n;
            end
        end
        seq_number = int'(header[59:52]);
        flow = int'(header[51:44]);

        whole = header[43] && header[42] && header[41] && !header[40] && !header[39]
                && header[37:32] == 6'd56 && flow == owner_flow;
        if (whole) begin
            serial = {cell_byte(0), cell_byte(1), cell_byte(2), cell_byte(3)};
            for (int k = 4; k < 56; k++) begin
                if (cell_byte(k) !== payload_byte(serial, k)) begin
                    whole = 1'b0;
                end
            end
        end

        if (!cell_trusted) begin
            cells_unverified = cells_unverified + 1;
        end else if (next_header == BROKEN) begin
            cells_cut = cells_cut + 1;
            if (!tolerate) begin
                fault($sformatf("cell from %0.3f ns discarded (broken header after it) outside a reset window",
                                cell_time));
            end
            if (trace) begin
                $display("GATE_SDF CELL link%0d %0.3f slot %0d cut: last data nibble %0d, valid %b",
                         LINK, cell_time, cell_slot, last_data, header[43]);
            end
        end else if (zero) begin
            cells_idle = cells_idle + 1;
            if (trace) begin
                $display("GATE_SDF CELL link%0d %0.3f slot %0d idle", LINK, cell_time, cell_slot);
            end
        end else if (whole) begin
            cells_valid = cells_valid + 1;
            last_valid_time = cell_time;
            if (idle_phase >= 0 && int'(cell_slot[1:0]) == idle_phase) begin
                fault($sformatf("valid cell of flow %0d in slot phase %0d, which the calendar leaves idle",
                                flow, idle_phase));
            end
            if (sequence_known && seq_number != ((last_sequence + 1) % 256) && !tolerate) begin
                fault($sformatf("sequence %0d after %0d outside a reset window", seq_number, last_sequence));
            end
            last_sequence = seq_number;
            sequence_known = 1'b1;
            if (trace) begin
                $display("GATE_SDF CELL link%0d %0.3f slot %0d valid flow %0d sequence %0d serial %0d",
                         LINK, cell_time, cell_slot, flow, seq_number, serial);
            end
        end else begin
            fault($sformatf("cell from %0.3f ns committed (framing header after it) but neither idle nor whole: header %016h (valid %b), last data nibble %0d",
                            cell_time, header, header[43], last_data));
            explain_bits();
        end
        if (tolerate) begin
            sequence_known = 1'b0;
        end
    endtask

    always @(negedge tx_clk) begin
        if (armed) begin
            // Unknown data is reported at its first nibble and counted as one fault
            if (^tx_data === 1'bx && !unknown_seen) begin
                fault($sformatf("link data %b is unknown", tx_data));
                unknown_seen = 1'b1;
            end

            // Hunt: only the framing pattern counts, at the same offset of successive slots
            if (!locked) begin
                if (tx_data == FRAMING || (run_length[nibble_index % NIBBLES] > 0 && tx_data == BROKEN)) begin
                    run_length[nibble_index % NIBBLES] = run_length[nibble_index % NIBBLES] + 1;
                end else begin
                    run_length[nibble_index % NIBBLES] = 0;
                end
                if (run_length[nibble_index % NIBBLES] >= LOCK_HEADERS) begin
                    locked = 1'b1;
                    lock_phase = int'(nibble_index % NIBBLES);
                    missing = 0;
                    cell_open = 1'b0;
                    $display("GATE_SDF link%0d locked at %0.3f ns", LINK, $realtime);
                end
            end

            if (locked && int'(nibble_index % NIBBLES) == lock_phase) begin
                // Header position
                if (tx_data == FRAMING || tx_data == BROKEN) begin
                    missing = 0;
                    if (cell_open) begin
                        close_cell(tx_data);
                    end
                    raw[0] = tx_data;
                    plain[0] = tx_data;
                    fill = 1;
                    cell_open = 1'b1;
                    cell_trusted = descrambled_bits >= 58;
                    cell_time = $realtime;
                    cell_slot = now_slot;
                end else begin
                    missing = missing + 1;
                    cell_open = 1'b0;
                    if (!tolerate) begin
                        fault($sformatf("no framing pattern at the header position (%b)", tx_data));
                    end
                    if (missing >= MISSING_LIMIT) begin
                        locked = 1'b0;
                        descrambled_bits = 0;
                        $display("GATE_SDF link%0d lost framing at %0.3f ns", LINK, $realtime);
                    end
                end
            end else if (locked) begin
                if (cell_open && fill < NIBBLES) begin
                    raw[fill] = tx_data;
                    plain[fill] = descramble(tx_data);
                    fill = fill + 1;
                end else begin
                    void'(descramble(tx_data));
                end
            end
            nibble_index = nibble_index + 1;
        end
    end

endmodule
