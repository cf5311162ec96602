// Supply pad: KIND selects core VDD, core VSS, I/O VDD or I/O VSS
module tfi_pad_supply #(
    parameter string KIND = "vdd"
) ();

    if (KIND == "vdd") begin : g_vdd
        (* keep *) sg13g2_IOPadVdd u_pad ();
    end else if (KIND == "vss") begin : g_vss
        (* keep *) sg13g2_IOPadVss u_pad ();
    end else if (KIND == "iovdd") begin : g_iovdd
        (* keep *) sg13g2_IOPadIOVdd u_pad ();
    end else begin : g_iovss
        (* keep *) sg13g2_IOPadIOVss u_pad ();
    end

endmodule
