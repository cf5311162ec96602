// Clock gate with test enable: the enable is latched while CLK is low
// The kit's Liberty describes this cell by a state table, which the Liberty reader
// leaves out, so the scan flush simulation uses this model.
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
