VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spacing_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;
ROW ROW_0 CoreSite 20160 20160 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal2 10000 + SHAPE RING ( 20000 100000 ) ( 380000 100000 )
    NEW TopMetal2 4000 + SHAPE STRIPE ( 20000 200000 ) ( 380000 200000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED TopMetal2 10000 + SHAPE RING ( 20000 114000 ) ( 380000 114000 )
    NEW TopMetal2 4000 + SHAPE STRIPE ( 20000 212000 ) ( 380000 212000 )
    NEW TopMetal2 10000 + SHAPE STRIPE ( 20000 260000 ) ( 60000 260000 )
    NEW TopMetal2 10000 + SHAPE STRIPE ( 20000 274000 ) ( 60000 274000 ) ;
END SPECIALNETS
END DESIGN
