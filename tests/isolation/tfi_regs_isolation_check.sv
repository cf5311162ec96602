// Core soft reset isolation in the register file, bound into tfi_regs by isolation_bind.sv
module tfi_regs_isolation_check (
    input logic        clk,
    input logic [7:0]  soft_reset,
    input logic        ftab_seg_req,
    input logic        ftab_reseq_req,
    input logic        ftab_seg_gnt,
    input logic        ftab_reseq_gnt,
    input logic        shadow_open,
    input logic        shadow_answer,
    input logic [3:0]  core_locked,
    input logic [13:0] core_event
);

    // The core units clear one clk_core edge after CONTROL[0] rises, so in that cycle they can
    // still request the flow table and drive the values read here. Sampled at the falling
    // edge, when every input has settled.
    initial begin
        beaumaris_tb.isolation_bound = 1'b1;
    end

    always @(negedge clk) begin
        if (soft_reset[0] === 1'b1) begin
            if (ftab_seg_req === 1'b1) begin
                beaumaris_tb.isolation_segmenter_cycles++;
            end
            if (ftab_reseq_req === 1'b1) begin
                beaumaris_tb.isolation_resequencer_cycles++;
            end
            if (ftab_seg_gnt !== 1'b0) begin
                beaumaris_tb.fail("flow table granted to the segmenter while CONTROL[0] is set");
            end
            if (ftab_reseq_gnt !== 1'b0) begin
                beaumaris_tb.fail("flow table granted to the resequencer while CONTROL[0] is set");
            end
            if (shadow_open !== 1'b0 || shadow_answer !== 1'b0) begin
                beaumaris_tb.fail("calendar shadow port not read as in reset while CONTROL[0] is set");
            end
            if (core_locked !== 4'd0) begin
                beaumaris_tb.fail("link lock bits not read as 0 while CONTROL[0] is set");
            end
            if (core_event !== 14'd0) begin
                beaumaris_tb.fail("counter event taken while CONTROL[0] is set");
            end
        end
    end

endmodule
