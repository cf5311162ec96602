// Binds the isolation checker into the register file of the top-level testbench
bind tfi_regs tfi_regs_isolation_check u_isolation_check (
    .clk            (clk),
    .soft_reset     (soft_reset),
    .ftab_seg_req   (ftab_seg_req),
    .ftab_reseq_req (ftab_reseq_req),
    .ftab_seg_gnt   (ftab_seg_gnt),
    .ftab_reseq_gnt (ftab_reseq_gnt),
    .shadow_open    (shadow_open),
    .shadow_answer  (shadow_answer),
    .core_locked    (core_locked),
    .core_event     (core_event)
);
