// Asynchronous FIFO with Gray-coded pointers and first-word fall-through reads.
// Each side keeps a binary pointer and its Gray copy; only the Gray copy crosses,
// through a two-stage synchroniser, so a pointer seen by the other side is always
// one that was really held. The storage is flops, written on the write clock and
// read through a mux on the read clock once the synchronised pointer says the
// entry is there.
module tfi_afifo #(
    parameter int WIDTH         = 4,
    parameter int DEPTH_LOG2    = 3,
    // 0: the storage entries take no reset, and only the pointers say which are valid
    parameter bit STORAGE_RESET = 1'b1
) (
    input  logic                  wr_clk,
    input  logic                  wr_rst_n,
    input  logic                  wr_en,
    input  logic [WIDTH-1:0]      wr_data,
    output logic                  wr_full,
    output logic [DEPTH_LOG2:0]   wr_level,

    input  logic                  rd_clk,
    input  logic                  rd_rst_n,
    input  logic                  rd_en,
    output logic [WIDTH-1:0]      rd_data,
    output logic                  rd_empty,
    output logic [DEPTH_LOG2:0]   rd_level
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    logic [WIDTH-1:0]    storage [DEPTH];
    logic [DEPTH_LOG2:0] wr_bin;
    logic [DEPTH_LOG2:0] wr_gray;
    logic [DEPTH_LOG2:0] wr_bin_next;
    logic [DEPTH_LOG2:0] rd_gray_at_wr;
    logic [DEPTH_LOG2:0] rd_bin_at_wr;
    logic [DEPTH_LOG2:0] rd_bin;
    logic [DEPTH_LOG2:0] rd_gray;
    logic [DEPTH_LOG2:0] rd_bin_next;
    logic [DEPTH_LOG2:0] wr_gray_at_rd;
    logic [DEPTH_LOG2:0] wr_bin_at_rd;
    logic                write;
    logic                read;
    logic                storage_rst_n;

    // Write side
    assign write       = wr_en & ~wr_full;
    assign wr_bin_next = wr_bin + {{DEPTH_LOG2{1'b0}}, write};

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_bin  <= '0;
            wr_gray <= '0;
        end else begin
            wr_bin  <= wr_bin_next;
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    // Storage reset, tied off where the entries take none
    // Tied off rather than left out: synthesis takes an array written without an
    // asynchronous reset as a memory, and would name its flops unlike those of the
    // instances whose entries take the reset.
    assign storage_rst_n = STORAGE_RESET ? wr_rst_n : 1'b1;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_storage
        always_ff @(posedge wr_clk or negedge storage_rst_n) begin
            if (!storage_rst_n) begin
                storage[entry] <= '0;
            end else if (write && wr_bin[DEPTH_LOG2-1:0] == entry[DEPTH_LOG2-1:0]) begin
                storage[entry] <= wr_data;
            end
        end
    end

    tfi_sync #(
        .WIDTH (DEPTH_LOG2 + 1)
    ) u_rd_gray_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_gray),
        .q     (rd_gray_at_wr)
    );

    always_comb begin
        rd_bin_at_wr[DEPTH_LOG2] = rd_gray_at_wr[DEPTH_LOG2];
        for (int bit_index = DEPTH_LOG2 - 1; bit_index >= 0; bit_index--) begin
            rd_bin_at_wr[bit_index] = rd_bin_at_wr[bit_index + 1] ^ rd_gray_at_wr[bit_index];
        end
    end

    assign wr_level = wr_bin - rd_bin_at_wr;
    assign wr_full  = wr_level[DEPTH_LOG2];

    // Read side
    assign read        = rd_en & ~rd_empty;
    assign rd_bin_next = rd_bin + {{DEPTH_LOG2{1'b0}}, read};

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_bin  <= '0;
            rd_gray <= '0;
        end else begin
            rd_bin  <= rd_bin_next;
            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

    tfi_sync #(
        .WIDTH (DEPTH_LOG2 + 1)
    ) u_wr_gray_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_gray),
        .q     (wr_gray_at_rd)
    );

    always_comb begin
        wr_bin_at_rd[DEPTH_LOG2] = wr_gray_at_rd[DEPTH_LOG2];
        for (int bit_index = DEPTH_LOG2 - 1; bit_index >= 0; bit_index--) begin
            wr_bin_at_rd[bit_index] = wr_bin_at_rd[bit_index + 1] ^ wr_gray_at_rd[bit_index];
        end
    end

    assign rd_level = wr_bin_at_rd - rd_bin;
    assign rd_empty = (rd_level == '0);
    assign rd_data  = storage[rd_bin[DEPTH_LOG2-1:0]];

endmodule
