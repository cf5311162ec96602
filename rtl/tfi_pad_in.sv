// Input pad
module tfi_pad_in (
    input  logic pad,
    output logic core
);

    sg13g2_IOPadIn u_pad (
        .pad (pad),
        .p2c (core)
    );

endmodule
