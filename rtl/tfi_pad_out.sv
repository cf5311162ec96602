// Output pad, 30 mA drive for the 10 pF board load
module tfi_pad_out (
    input  logic core,
    output logic pad
);

    sg13g2_IOPadOut30mA u_pad (
        .c2p (core),
        .pad (pad)
    );

endmodule
