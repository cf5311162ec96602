// Pad ring corner cell
module tfi_pad_corner ();

    (* keep *) sg13g2_Corner u_corner ();

endmodule
