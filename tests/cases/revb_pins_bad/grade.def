VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kvpu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64800 43200 ) ;
COMPONENTS 1 ;
    - u_cluster0 kvpu_cluster + FIXED ( 2160 2160 ) N ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -21600 ) ( 1000 21600 )
        + LAYER M9 ( -13000 -21600 ) ( -11000 21600 )
        + FIXED ( 61000 21600 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -1000 -21600 ) ( 1000 21600 )
        + LAYER M9 ( -13000 -21600 ) ( -11000 21600 )
        + FIXED ( 58000 21600 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -64 -12 ) ( 64 12 )
        + FIXED ( 64 20412 ) N ;
    - axi_awready + NET axi_awready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -64 -12 ) ( 64 12 )
        + FIXED ( 64 20796 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -64 ) ( 16 64 )
        + FIXED ( 32400 43136 ) N ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -64 ) ( 16 64 )
        + FIXED ( 40016 43136 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -64 ) ( 16 64 )
        + FIXED ( 24016 43136 ) N ;
END PINS
END DESIGN
