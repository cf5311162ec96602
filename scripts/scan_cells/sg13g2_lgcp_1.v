// Clock gate: the enable is latched while CLK is low
// The kit's Liberty describes this cell by a state table, which the Liberty reader
// leaves out, so the scan flush simulation uses this model.
module sg13g2_lgcp_1 (
    input  wire CLK,
    input  wire GATE,
    output wire GCLK
);

    reg enable;

    always @(CLK or GATE) begin
        if (!CLK) begin
            enable = GATE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
