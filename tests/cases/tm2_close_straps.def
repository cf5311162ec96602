# Bad input for scripts/topmetal2_spacing.py (make measure-selftest), written by hand:
# a 6 um TopMetal2 strap with a 2 um strap 3 um beside it over 60 um, which breaks
# TM2.bR once. The pairs at 5 um over 60 um and at 3 um over 40 um keep the rule.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_close_straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
SPECIALNETS 2 ;
- VDD
  + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 10000 20000 ) ( 70000 20000 )
    NEW TopMetal2 6000 + SHAPE STRIPE ( 10000 80000 ) ( 70000 80000 )
    NEW TopMetal2 6000 + SHAPE STRIPE ( 100000 140000 ) ( 140000 140000 )
  + USE POWER ;
- VSS
  + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 10000 27000 ) ( 70000 27000 )
    NEW TopMetal2 2000 + SHAPE STRIPE ( 10000 89000 ) ( 70000 89000 )
    NEW TopMetal2 2000 + SHAPE STRIPE ( 100000 147000 ) ( 140000 147000 )
  + USE GROUND ;
END SPECIALNETS
END DESIGN
