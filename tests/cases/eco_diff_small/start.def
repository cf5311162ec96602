VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 29 ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 20000 20000 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 29600 20000 ) N ;
    - rstbuf sg13g2_buf_4 + PLACED ( 39200 20000 ) N ;
    - _10_ sg13g2_nand2_1 + PLACED ( 48800 20000 ) N ;
    - _11_ sg13g2_inv_1 + PLACED ( 58400 20000 ) N ;
    - _12_ sg13g2_xor2_1 + PLACED ( 68000 20000 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 20000 27560 ) FS ;
    - _13_ sg13g2_nor2_1 + PLACED ( 29600 27560 ) FS ;
    - _14_ sg13g2_inv_1 + PLACED ( 39200 27560 ) FS ;
    - _15_ sg13g2_and2_1 + PLACED ( 48800 27560 ) FS ;
    - _20_ sg13g2_inv_1 + PLACED ( 58400 27560 ) FS ;
    - _21_ sg13g2_inv_1 + PLACED ( 68000 27560 ) FS ;
    - _22_ sg13g2_inv_1 + PLACED ( 20000 35120 ) N ;
    - _23_ sg13g2_inv_1 + PLACED ( 29600 35120 ) N ;
    - _24_ sg13g2_inv_1 + PLACED ( 39200 35120 ) N ;
    - _25_ sg13g2_inv_1 + PLACED ( 48800 35120 ) N ;
    - _26_ sg13g2_inv_1 + PLACED ( 58400 35120 ) N ;
    - _27_ sg13g2_inv_1 + PLACED ( 68000 35120 ) N ;
    - _30_ sg13g2_nand4_1 + PLACED ( 20000 42680 ) FS ;
    - _31_ sg13g2_nand4_1 + PLACED ( 29600 42680 ) FS ;
    - _32_ sg13g2_nand4_1 + PLACED ( 39200 42680 ) FS ;
    - _33_ sg13g2_nand4_1 + PLACED ( 48800 42680 ) FS ;
    - _34_ sg13g2_nor4_1 + PLACED ( 58400 42680 ) FS ;
    - _35_ sg13g2_and2_1 + PLACED ( 68000 42680 ) FS ;
    - r0$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 20000 50240 ) N ;
    - r1$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 29600 50240 ) N ;
    - r2$_DFF_PN1_ sg13g2_sdfrbpq_1 + PLACED ( 39200 50240 ) N ;
    - r4$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 48800 50240 ) N ;
    - r3\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 58400 50240 ) N ;
END COMPONENTS
NETS 2 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( r0$_DFF_PN0_ CLK ) ( r1$_DFF_PN0_ CLK ) ( r2$_DFF_PN1_ CLK ) ( r4$_DFF_PN0_ CLK ) ( r3\[0\]$_DFF_PN0_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
