// Test clock mux: clk_test replaces clk_func in test mode
module tfi_clkmux (
    input  logic clk_func,
    input  logic clk_test,
    input  logic test_mode,
    output logic clk_out
);

    sg13g2_mux2_2 u_mux (
        .A0 (clk_func),
        .A1 (clk_test),
        .S  (test_mode),
        .X  (clk_out)
    );

endmodule
