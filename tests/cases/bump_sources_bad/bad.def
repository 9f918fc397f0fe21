VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sparse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 5000 0 ) ( 5000 100000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 95000 0 ) ( 95000 100000 ) ;
END SPECIALNETS
END DESIGN
