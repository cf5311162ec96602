// Single-port 512x64 SRAM with registered inputs and registered read data
module tfi_sram_512x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        en,
    input  logic        we,
    input  logic [8:0]  addr,
    input  logic [63:0] wdata,
    input  logic [63:0] wmask,
    output logic [63:0] rdata
);

    // Every SRAM pin is driven from a flop and DOUT is captured by a flop with no
    // logic before it, so the 6.4 ns read path and the pin hold times are kept
    // to one flop-to-macro segment each. Read data appears three cycles after
    // the request.
    logic        en_q;
    logic        we_q;
    logic        re_q;
    logic [8:0]  addr_q;
    logic [63:0] wdata_q;
    logic [63:0] wmask_q;
    logic [63:0] dout;

    // Pin registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            en_q    <= 1'b0;
            we_q    <= 1'b0;
            re_q    <= 1'b0;
            addr_q  <= '0;
            wdata_q <= '0;
            wmask_q <= '0;
        end else begin
            en_q    <= en;
            we_q    <= en & we;
            re_q    <= en & ~we;
            addr_q  <= addr;
            wdata_q <= wdata;
            wmask_q <= wmask;
        end
    end

    // BIST port held inactive, A_DLY tied high as the datasheet asks
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en_q),
        .A_WEN       (we_q),
        .A_REN       (re_q),
        .A_ADDR      (addr_q),
        .A_DIN       (wdata_q),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (wmask_q),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ('0),
        .A_BIST_DIN  ('0),
        .A_BIST_BM   ('0)
    );

    // Read data register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata <= '0;
        end else begin
            rdata <= dout;
        end
    end

endmodule
