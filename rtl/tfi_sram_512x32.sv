// Single-port 512x32 SRAM with registered inputs and registered read data
module tfi_sram_512x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        en,
    input  logic        we,
    input  logic [8:0]  addr,
    input  logic [31:0] wdata,
    input  logic [31:0] wmask,
    output logic [31:0] rdata
);

    // Every SRAM pin is driven from a flop and DOUT is captured by a flop with no
    // logic before it, so the 6.4 ns read path and the pin hold times are kept
    // to one flop-to-macro segment each. Read data appears three cycles after
    // the request.
    logic        en_q;
    logic        we_q;
    logic        re_q;
    logic [8:0]  addr_q;
    logic [31:0] wdata_q;
    logic [31:0] wmask_q;
    logic [31:0] dout;

    // Pin registers, one always_ff per bit, kept
    // Synthesis merges equal registers, within a bus and across wrappers that share
    // an input: in sign-off run S3 one mask flop drove a macro's whole mask bus
    // across its pin edge (A_BM slew 1.41 ns against 0.60 ns). Each pin has its own
    // flop, which placement holds at the macro's pin edge.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            en_q <= 1'b0;
        end else begin
            en_q <= en;
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            we_q <= 1'b0;
        end else begin
            we_q <= en & we;
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            re_q <= 1'b0;
        end else begin
            re_q <= en & ~we;
        end
    end

    // Address and write data take no reset
    // A reset reaches the enable and the address pins at different times, so a clear
    // of the address or data registers could move a write in flight to another entry
    // or land it part cleared. Without it a write held here when the reset falls is
    // made whole at its own entry, or cancelled by the enables (design review, case R8).
    for (genvar index = 0; index < 9; index++) begin : g_addr
        (* keep *)
        always_ff @(posedge clk) begin
            addr_q[index] <= addr[index];
        end
    end

    for (genvar index = 0; index < 32; index++) begin : g_wdata
        (* keep *)
        always_ff @(posedge clk) begin
            wdata_q[index] <= wdata[index];
        end
    end

    // Masks reset to ones
    // The macro ignores its mask while A_MEN is low, as it is in reset. A mask input
    // held at ones then leaves a constant, which a tie at the pin drives.
    for (genvar index = 0; index < 32; index++) begin : g_wmask
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                wmask_q[index] <= 1'b1;
            end else begin
                wmask_q[index] <= wmask[index];
            end
        end
    end

    // BIST port held inactive, A_DLY tied high as the datasheet asks
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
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
