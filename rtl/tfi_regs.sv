// Register file and flow-table access.
// SPI requests from the core side of the SPI port are decoded here: most
// registers answer in the cycle of the request, the calendar shadow copy through
// the calendar engine's shadow port and the flow table through its access
// pipeline. The flow table has one pipeline for the segmenter, the resequencer
// and SPI, one grant per cycle in the order reseq, seg, SPI; each writer changes
// only its own fields through the bit mask, so no writer can undo another's
// update. After rst_n the pipeline first clears all 256 words.
module tfi_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,

    // SPI requests, held until done
    input  logic        spi_req,
    input  logic        spi_we,
    input  logic [15:0] spi_addr,
    input  logic [31:0] spi_wdata,
    output logic        spi_done,
    output logic [31:0] spi_rdata,

    // CONTROL: [0] core, [1] tx, [2] spi, [6:3] rx link 0..3, [7] host rx
    output logic [7:0]  soft_reset,

    // CALENDAR
    output logic        cal_enable,
    output logic        cal_swap_armed,
    input  logic        cal_swap_done,
    input  logic        cal_operating,

    // Calendar shadow port, usable while shadow_ready is high
    input  logic        shadow_ready,
    output logic        shadow_req,
    output logic        shadow_we,
    output logic [8:0]  shadow_addr,
    output logic [31:0] shadow_wdata,
    input  logic        shadow_rvalid,
    input  logic [31:0] shadow_rdata,

    // EGRESS: reassembly context time-out, units of 1024 core cycles, and its value
    // in the next cycle (the write data while a write to EGRESS is taken)
    output logic [7:0]  context_timeout,
    output logic [7:0]  context_timeout_next,

    // TIME_LOAD
    output logic [15:0] load_value,
    output logic        load_toggle,
    input  logic        load_pending,

    // STATUS and FABRIC_TIME
    input  logic        core_time_valid,
    input  logic [31:0] core_time,
    input  logic [3:0]  link_locked,
    input  logic [4:0]  clock_present,

    // Counter events, one per cycle at most, in address order from 0x10
    input  logic [13:0] count_event,

    // Flow table, segmenter client
    input  logic        ftab_seg_req,
    input  logic        ftab_seg_we,
    input  logic [7:0]  ftab_seg_addr,
    input  logic [47:0] ftab_seg_wdata,
    input  logic [47:0] ftab_seg_wmask,
    output logic        ftab_seg_gnt,
    output logic        ftab_seg_rvalid,
    output logic [47:0] ftab_seg_rdata,

    // Flow table, resequencer client
    input  logic        ftab_reseq_req,
    input  logic        ftab_reseq_we,
    input  logic [7:0]  ftab_reseq_addr,
    input  logic [47:0] ftab_reseq_wdata,
    input  logic [47:0] ftab_reseq_wmask,
    output logic        ftab_reseq_gnt,
    output logic        ftab_reseq_rvalid,
    output logic [47:0] ftab_reseq_rdata,

    output logic        ftab_ready
);

    localparam logic [31:0] ID_VALUE      = 32'hBEA0_0001;
    localparam logic [31:0] NO_ANSWER     = 32'hFFFF_FFFF;
    localparam int          COUNTERS      = 14;
    localparam logic [47:0] SPI_FTAB_MASK = 48'h0000_07FF_FFFF;

    // Register addresses
    localparam logic [15:0] ADDR_ID          = 16'h0000;
    localparam logic [15:0] ADDR_CONTROL     = 16'h0001;
    localparam logic [15:0] ADDR_CALENDAR    = 16'h0002;
    localparam logic [15:0] ADDR_TIME_LOAD   = 16'h0003;
    localparam logic [15:0] ADDR_STATUS      = 16'h0004;
    localparam logic [15:0] ADDR_FABRIC_TIME = 16'h0005;
    localparam logic [15:0] ADDR_EGRESS      = 16'h0006;

    // 128 x 1024 cycles (1.14 ms) is longer than one calendar cycle (655 us), so a
    // scheduled flow that owns a single slot per cycle still completes its frames.
    localparam logic [7:0]  CONTEXT_TIMEOUT_RESET = 8'd128;

    // Decode
    logic        sel_counter;
    logic        sel_shadow;
    logic        sel_ftab_config;
    logic        sel_ftab_sequence;
    logic        sel_ftab;
    logic        register_write;
    logic [31:0] register_rdata;
    logic [3:0]  counter_index;

    // Multi-cycle accesses
    logic        spi_wait;
    logic        shadow_issue;
    logic        shadow_drop;
    logic        ftab_spi_req;
    logic        ftab_spi_gnt;
    logic        ftab_spi_rvalid;
    logic        ftab_read_only;

    // Soft resets
    logic [4:0]  soft_count [8];
    logic        core_isolated;
    logic        shadow_open;
    logic        shadow_answer;
    logic [3:0]  core_locked;
    logic [13:0] core_event;

    // Time load
    logic        load_enable;
    logic        load_clk;

    // Counters
    logic [31:0] counter [COUNTERS];

    // Flow table pipeline
    logic        clearing;
    logic [7:0]  clear_addr;
    logic        ram_en;
    logic        ram_we;
    logic [7:0]  ram_addr;
    logic [47:0] ram_wdata;
    logic [47:0] ram_wmask;
    logic [47:0] ram_rdata;
    logic [2:0]  read_tag [3];
    logic [2:0]  read_issue;

    // Core soft reset isolation
    // The core units clear in mid cycle, one edge after CONTROL[0] is set, so their
    // outputs are ignored from the edge that sets it: each input below reads as it
    // does in reset. The units leave reset only after the bit has cleared, and until
    // then they hold their reset values.
    assign core_isolated = soft_reset[0];
    assign shadow_open   = shadow_ready & ~core_isolated;
    assign shadow_answer = shadow_rvalid & ~core_isolated;
    assign core_locked   = link_locked & {4{~core_isolated}};
    assign core_event    = count_event & {14{~core_isolated}};

    // Address decode
    assign sel_counter       = (spi_addr[15:4] == 12'h001) & (spi_addr[3:0] < 4'(COUNTERS));
    assign sel_shadow        = (spi_addr[15:9] == 7'h08);
    assign sel_ftab_config   = (spi_addr[15:8] == 8'h20);
    assign sel_ftab_sequence = (spi_addr[15:8] == 8'h21);
    assign sel_ftab          = sel_ftab_config | sel_ftab_sequence;
    assign counter_index     = spi_addr[3:0];
    assign register_write    = spi_req & spi_we & ~sel_shadow & ~sel_ftab;

    // Register reads
    always_comb begin
        register_rdata = 32'd0;
        case (spi_addr)
            ADDR_ID:          register_rdata = ID_VALUE;
            ADDR_CONTROL:     register_rdata = {24'd0, soft_reset};
            ADDR_CALENDAR:    register_rdata = {29'd0, cal_operating, cal_swap_armed, cal_enable};
            ADDR_TIME_LOAD:   register_rdata = {15'd0, load_pending, load_value};
            ADDR_STATUS:      register_rdata = {22'd0, clock_present, core_locked, core_time_valid};
            ADDR_FABRIC_TIME: register_rdata = core_time;
            ADDR_EGRESS:      register_rdata = {24'd0, context_timeout};
            default: begin
                if (sel_counter) begin
                    register_rdata = counter[counter_index];
                end
            end
        endcase
    end

    // Shadow access
    // The calendar engine's reset drops the access; a read then returns all ones.
    assign shadow_issue = spi_req & sel_shadow & ~spi_wait & shadow_open;
    assign shadow_drop  = spi_req & sel_shadow & ~spi_wait & ~shadow_open;
    assign shadow_req   = shadow_issue;
    assign shadow_we    = spi_we;
    assign shadow_addr  = spi_addr[8:0];
    assign shadow_wdata = spi_wdata;

    // Flow-table access from SPI
    // The sequence words are read only, so a write there completes at once.
    assign ftab_read_only = sel_ftab_sequence & spi_we;
    assign ftab_spi_req   = spi_req & sel_ftab & ~ftab_read_only & ~spi_wait;

    // Completion
    always_comb begin
        spi_done  = 1'b0;
        spi_rdata = register_rdata;
        if (spi_wait) begin
            if (shadow_answer) begin
                spi_done  = 1'b1;
                spi_rdata = shadow_rdata;
            end else if (ftab_spi_rvalid) begin
                spi_done = 1'b1;
                if (sel_ftab_sequence) begin
                    spi_rdata = {16'd0, ram_rdata[47:40], ram_rdata[39:32]};
                end else begin
                    spi_rdata = {5'd0, ram_rdata[26:0]};
                end
            end
        end else if (sel_shadow) begin
            spi_done  = (shadow_issue & spi_we) | shadow_drop;
            spi_rdata = NO_ANSWER;
        end else if (sel_ftab) begin
            spi_done = (ftab_spi_gnt & spi_we) | ftab_read_only;
        end else begin
            spi_done = spi_req;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_wait <= 1'b0;
        end else if (spi_wait) begin
            if (shadow_answer || ftab_spi_rvalid) begin
                spi_wait <= 1'b0;
            end
        end else if ((shadow_issue || ftab_spi_gnt) && !spi_we) begin
            spi_wait <= 1'b1;
        end
    end

    // Soft resets
    // Each lasts exactly 32 cycles from the write; a second write of 1 while it
    // runs does not extend it. In test mode no bit sets: the soft resets reset
    // nothing there, and the isolations that follow these bits would otherwise
    // gate units without a reset (design review, case R17).
    for (genvar domain = 0; domain < 8; domain++) begin : g_soft_reset
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                soft_reset[domain] <= 1'b0;
                soft_count[domain] <= 5'd0;
            end else if (soft_reset[domain]) begin
                soft_count[domain] <= soft_count[domain] + 5'd1;
                if (soft_count[domain] == 5'd31) begin
                    soft_reset[domain] <= 1'b0;
                end
            end else if (register_write && spi_addr == ADDR_CONTROL && spi_wdata[domain] && !test_en) begin
                soft_reset[domain] <= 1'b1;
                soft_count[domain] <= 5'd0;
            end
        end
    end

    // Calendar control
    // An arm written in the cycle of a swap arms the next swap.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cal_enable     <= 1'b0;
            cal_swap_armed <= 1'b0;
        end else begin
            if (register_write && spi_addr == ADDR_CALENDAR) begin
                cal_enable <= spi_wdata[0];
            end
            if (register_write && spi_addr == ADDR_CALENDAR && spi_wdata[1]) begin
                cal_swap_armed <= 1'b1;
            end else if (cal_swap_done) begin
                cal_swap_armed <= 1'b0;
            end
        end
    end

    // Egress settings
    assign context_timeout_next = (register_write && spi_addr == ADDR_EGRESS)
                                  ? spi_wdata[7:0] : context_timeout;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            context_timeout <= CONTEXT_TIMEOUT_RESET;
        end else if (register_write && spi_addr == ADDR_EGRESS) begin
            context_timeout <= spi_wdata[7:0];
        end
    end

    // Time load
    assign load_enable = register_write & (spi_addr == ADDR_TIME_LOAD);

    // The gates below also open while rst_n is low. An asynchronous reset that is
    // already low when simulation starts gives no edge, so a flop whose clock is
    // gated off would keep its random start value in RTL and gate-level runs.
    tfi_cg u_load_gate (
        .clk     (clk),
        .en      (load_enable | ~rst_n),
        .test_en (test_en),
        .gclk    (load_clk)
    );

    always_ff @(posedge load_clk or negedge rst_n) begin
        if (!rst_n) begin
            load_value <= 16'd0;
        end else begin
            load_value <= spi_wdata[15:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_toggle <= 1'b0;
        end else if (load_enable) begin
            load_toggle <= ~load_toggle;
        end
    end

    // Saturating counters
    for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
        logic        counter_enable;
        logic        counter_clk;
        logic [31:0] count;

        assign counter_enable = (core_event[index] & ~(&count)) | ~rst_n;

        tfi_cg u_gate (
            .clk     (clk),
            .en      (counter_enable),
            .test_en (test_en),
            .gclk    (counter_clk)
        );

        always_ff @(posedge counter_clk or negedge rst_n) begin
            if (!rst_n) begin
                count <= 32'd0;
            end else begin
                count <= count + 32'd1;
            end
        end

        assign counter[index] = count;
    end

    // Flow-table clear after rst_n
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing   <= 1'b1;
            clear_addr <= 8'd0;
        end else if (clearing) begin
            clear_addr <= clear_addr + 8'd1;
            if (clear_addr == 8'd255) begin
                clearing <= 1'b0;
            end
        end
    end

    assign ftab_ready = ~clearing;

    // Flow-table arbitration
    // Neither core client is granted while the core soft reset isolates them, so
    // the select stays on SPI or idle while their requests clear. A
    // read-modify-write that the reset cuts is lost with the cells in flight.
    assign ftab_reseq_gnt = ~clearing & ~core_isolated & ftab_reseq_req;
    assign ftab_seg_gnt   = ~clearing & ~core_isolated & ftab_seg_req & ~ftab_reseq_req;
    assign ftab_spi_gnt   = ~clearing & ftab_spi_req & (core_isolated | (~ftab_reseq_req & ~ftab_seg_req));

    always_comb begin
        ram_en    = 1'b1;
        ram_we    = 1'b1;
        ram_addr  = clear_addr;
        ram_wdata = 48'd0;
        ram_wmask = {48{1'b1}};
        if (ftab_reseq_gnt) begin
            ram_we    = ftab_reseq_we;
            ram_addr  = ftab_reseq_addr;
            ram_wdata = ftab_reseq_wdata;
            ram_wmask = ftab_reseq_wmask;
        end else if (ftab_seg_gnt) begin
            ram_we    = ftab_seg_we;
            ram_addr  = ftab_seg_addr;
            ram_wdata = ftab_seg_wdata;
            ram_wmask = ftab_seg_wmask;
        end else if (ftab_spi_gnt) begin
            ram_we    = spi_we;
            ram_addr  = spi_addr[7:0];
            ram_wdata = {21'd0, spi_wdata[26:0]};
            ram_wmask = SPI_FTAB_MASK;
        end else if (!clearing) begin
            ram_en = 1'b0;
        end
    end

    tfi_sram_256x48 ftab_ram (
        .clk   (clk),
        .rst_n (rst_n),
        .en    (ram_en),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (ram_wdata),
        .wmask (ram_wmask),
        .rdata (ram_rdata)
    );

    // Read data returns three cycles after the grant
    assign read_issue = {ftab_spi_gnt & ~spi_we, ftab_seg_gnt & ~ftab_seg_we, ftab_reseq_gnt & ~ftab_reseq_we};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_tag[0] <= 3'd0;
            read_tag[1] <= 3'd0;
            read_tag[2] <= 3'd0;
        end else begin
            read_tag[0] <= read_issue;
            read_tag[1] <= read_tag[0];
            read_tag[2] <= read_tag[1];
        end
    end

    assign ftab_reseq_rvalid = read_tag[2][0];
    assign ftab_seg_rvalid   = read_tag[2][1];
    assign ftab_spi_rvalid   = read_tag[2][2];
    assign ftab_reseq_rdata  = ram_rdata;
    assign ftab_seg_rdata    = ram_rdata;

endmodule
