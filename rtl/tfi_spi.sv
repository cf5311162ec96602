// SPI register port, mode 0 slave, and its crossing into clk_core.
// A frame is 64 bits: command byte, 16-bit address, a dummy byte and 32 data
// bits. A read is requested at the end of the address and a write after the
// 64th bit, each by a request toggle and fields that are held until the next
// request; clk_core sees the toggle through a synchroniser and answers with held
// read data and an acknowledge toggle, which sclk samples through its own
// synchroniser during the dummy byte. A read that has no answer by then returns
// all ones. The core side drops requests while the SPI soft reset is active.
module tfi_spi (
    // spi_sclk side
    input  logic        spi_sclk,
    input  logic        rst_spi_n,
    input  logic        rst_spi_frame_n,
    input  logic        spi_mosi,
    output logic        spi_miso,

    // clk_core side
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,
    input  logic        drop,

    // Request to the register file, held until done
    output logic        req,
    output logic        req_we,
    output logic [15:0] req_addr,
    output logic [31:0] req_wdata,
    input  logic        req_done,
    input  logic [31:0] req_rdata
);

    localparam logic [7:0]  COMMAND_READ  = 8'h80;
    localparam logic [7:0]  COMMAND_WRITE = 8'h00;
    localparam logic [31:0] NO_ANSWER     = 32'hFFFF_FFFF;

    // spi_sclk side
    logic [6:0]  bit_count;
    logic [30:0] shift_in;
    logic [31:0] shift_out;
    logic        frame_read;
    logic        frame_write;
    logic        miso_q;
    logic [7:0]  command;
    logic        end_command;
    logic        end_address;
    logic        end_dummy;
    logic        end_data;
    logic        data_phase;
    logic        issue_read;
    logic        issue_write;
    logic        address_enable;
    logic        address_clk;
    logic        wdata_enable;
    logic        wdata_clk;
    logic        request_toggle;
    logic        held_we;
    logic [15:0] held_addr;
    logic [31:0] held_wdata;
    logic        ack_at_sclk;
    logic        answered;

    // clk_core side
    logic        request_at_core;
    logic        ack_toggle;
    logic        pending;
    logic        complete;
    logic [31:0] read_data;
    logic        drop_late;
    logic        complete_late;
    logic        ack_sent;
    logic        rdata_clk;
    logic [31:0] held_rdata;

    // Frame position
    // bit_count is the number of rising edges so far in this frame.
    assign command     = {shift_in[6:0], spi_mosi};
    assign end_command = (bit_count == 7'd7);
    assign end_address = (bit_count == 7'd23);
    assign end_dummy   = (bit_count == 7'd31);
    assign end_data    = (bit_count == 7'd63);
    assign data_phase  = (bit_count >= 7'd32) & (bit_count <= 7'd63);

    always_ff @(posedge spi_sclk or negedge rst_spi_frame_n) begin
        if (!rst_spi_frame_n) begin
            bit_count   <= 7'd0;
            shift_in    <= 31'd0;
            frame_read  <= 1'b0;
            frame_write <= 1'b0;
            shift_out   <= 32'd0;
        end else begin
            if (bit_count != 7'd64) begin
                bit_count <= bit_count + 7'd1;
            end
            shift_in <= {shift_in[29:0], spi_mosi};

            if (end_command) begin
                frame_read  <= (command == COMMAND_READ);
                frame_write <= (command == COMMAND_WRITE);
            end

            // Read data is taken at the last dummy edge and shifted after each data edge
            if (end_dummy) begin
                if (!frame_read) begin
                    shift_out <= 32'd0;
                end else if (answered) begin
                    shift_out <= held_rdata;
                end else begin
                    shift_out <= NO_ANSWER;
                end
            end else begin
                shift_out <= {shift_out[30:0], 1'b0};
            end
        end
    end

    // miso on the falling edge, zero outside the data phase
    always_ff @(negedge spi_sclk or negedge rst_spi_frame_n) begin
        if (!rst_spi_frame_n) begin
            miso_q <= 1'b0;
        end else begin
            miso_q <= data_phase & shift_out[31];
        end
    end

    assign spi_miso = miso_q;

    // Requests
    assign issue_read  = end_address & frame_read;
    assign issue_write = end_data & frame_write;

    // The toggle takes the core side's reset, so it stays at 0 until the core side
    // has left reset and a request edge before that raises no request. On rst_spi_n
    // it could flip while the core side was still in reset, which then answered the
    // request after its release (design review, case R13). The held direction,
    // address and data keep rst_spi_n.
    always_ff @(posedge spi_sclk or negedge rst_n) begin
        if (!rst_n) begin
            request_toggle <= 1'b0;
        end else if (issue_read || issue_write) begin
            request_toggle <= ~request_toggle;
        end
    end

    always_ff @(posedge spi_sclk or negedge rst_spi_n) begin
        if (!rst_spi_n) begin
            held_we <= 1'b0;
        end else if (issue_read || issue_write) begin
            held_we <= issue_write;
        end
    end

    // Held address, taken for reads and writes alike
    assign address_enable = end_address & (frame_read | frame_write);

    tfi_cg u_address_gate (
        .clk     (spi_sclk),
        .en      (address_enable),
        .test_en (test_en),
        .gclk    (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_spi_n) begin
        if (!rst_spi_n) begin
            held_addr <= 16'd0;
        end else begin
            held_addr <= {shift_in[14:0], spi_mosi};
        end
    end

    // Held write data
    assign wdata_enable = issue_write;

    tfi_cg u_wdata_gate (
        .clk     (spi_sclk),
        .en      (wdata_enable),
        .test_en (test_en),
        .gclk    (wdata_clk)
    );

    always_ff @(posedge wdata_clk or negedge rst_spi_n) begin
        if (!rst_spi_n) begin
            held_wdata <= 32'd0;
        end else begin
            held_wdata <= {shift_in[30:0], spi_mosi};
        end
    end

    // Acknowledge at sclk
    // The synchroniser restarts with each frame and has the 8 dummy edges to settle.
    tfi_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk   (spi_sclk),
        .rst_n (rst_spi_frame_n),
        .d     (ack_sent),
        .q     (ack_at_sclk)
    );

    assign answered = (ack_at_sclk == request_toggle);

    // Request at the core
    // held_we, held_addr and held_wdata were loaded on the edge that flipped the
    // toggle and stay until the next frame's address, so they are stable here.
    tfi_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_toggle),
        .q     (request_at_core)
    );

    assign pending   = request_at_core ^ ack_toggle;
    assign req       = pending & ~drop;
    assign req_we    = held_we;
    assign req_addr  = held_addr;
    assign req_wdata = held_wdata;
    assign complete  = pending & (drop | req_done);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_toggle <= 1'b0;
        end else if (complete) begin
            ack_toggle <= ~ack_toggle;
        end
    end

    // Read data, registered in every cycle and taken into the held register a cycle
    // after completion, for timing: the register file's address decode and read
    // multiplexer end in this register, and the acknowledge and the held data then
    // leave the core on the same edge. The frame logic samples the held data at
    // least two spi_sclk edges after the acknowledge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data     <= 32'd0;
            drop_late     <= 1'b0;
            complete_late <= 1'b0;
            ack_sent      <= 1'b0;
        end else begin
            read_data     <= req_rdata;
            drop_late     <= drop;
            complete_late <= complete;
            ack_sent      <= ack_toggle;
        end
    end

    // Held read data
    // A dropped request is answered with all ones, which is what a read returns.
    tfi_cg u_rdata_gate (
        .clk     (clk),
        .en      (complete_late),
        .test_en (test_en),
        .gclk    (rdata_clk)
    );

    // rst_n also clears the request and acknowledge toggles, so a read whose answer
    // it wiped sees them equal; its data then reads all ones, as for a dropped request
    always_ff @(posedge rdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_rdata <= NO_ANSWER;
        end else if (drop_late) begin
            held_rdata <= NO_ANSWER;
        end else begin
            held_rdata <= read_data;
        end
    end

    // The held data changes only on the edge that sends its acknowledge, so it is
    // stable whenever the frame logic can see an answer; test mode opens the gate
    rdata_with_ack: assert property (@(posedge clk) disable iff (!rst_n || test_en)
        held_rdata != $past(held_rdata) |-> ack_sent != $past(ack_sent));

endmodule
