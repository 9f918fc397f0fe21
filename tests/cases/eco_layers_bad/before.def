VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 1 ;
    - VIA67_gen + RECT V6 ( -40 -40 ) ( 40 40 ) + RECT M6 ( -60 -60 ) ( 60 60 ) + RECT M7 ( -60 -60 ) ( 60 60 ) ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 800 + SHAPE STRIPE ( 1000 0 ) ( 1000 20000 )
      NEW M9 800 + SHAPE STRIPE ( 0 1000 ) ( 20000 1000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 800 + SHAPE STRIPE ( 3000 0 ) ( 3000 20000 ) ;
END SPECIALNETS
NETS 3 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 5000 * )
      NEW M1 ( 1000 2000 ) VIA12
      NEW M1 ( 5000 2000 ) VIA12 ;
    - b ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M3 ( 5000 2000 ) ( * 15000 )
      NEW M2 ( 5000 2000 ) RECT ( -40 -9 40 9 )
      NEW M6 ( 5000 15000 ) VIA67_gen ;
    - c ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M8 ( 5000 15000 ) ( 15000 * ) ;
END NETS
END DESIGN
