# ----------------------------------------------------------------------------
# tm2_spacing_bad.def
# Wide TopMetal2 lines too close to a neighbour
# ----------------------------------------------------------------------------

# Two pairs break TM2.bR (4 um beside a wide line over 100 um and 70 um).
# A 40 um run and two narrow straps 0.5 um apart do not.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_spacing_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 0 20000 ) ( 150000 20000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 200000 20000 ) ( 260000 20000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 0 120000 ) ( 400000 120000 )
      NEW TopMetal2 10000 + SHAPE RING ( 300000 60000 ) ( 300000 190000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 20000 32000 ) ( 120000 32000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 215000 32000 ) ( 255000 32000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 0 124500 ) ( 400000 124500 )
      + RECT TopMetal2 ( 309000 80000 ) ( 312000 150000 ) ;
END SPECIALNETS
END DESIGN
