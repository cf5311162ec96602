// Clock gate with test enable
module tfi_cg (
    input  logic clk,
    input  logic en,
    input  logic test_en,
    output logic gclk
);

    sg13g2_slgcp_1 u_gate (
        .CLK  (clk),
        .GATE (en),
        .SCE  (test_en),
        .GCLK (gclk)
    );

endmodule
