VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kvpu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 370008 371250 ) ;
COMPONENTS 2 ;
    - u_cluster0 kvpu_cluster + FIXED ( 0 258701 ) FS ;
    - u_cluster2 kvpu_cluster + FIXED ( 0 0 ) N ;
END COMPONENTS
PINS 24 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -185634 ) ( 1000 185634 )
        + FIXED ( 1000 185625 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -64 -12 ) ( 64 12 ) + FIXED ( 64 182412 ) N ;
    - axi_awready + NET axi_awready + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -64 -12 ) ( 64 12 ) + FIXED ( 64 182748 ) N ;
    - axi_awid[0] + NET axi_awid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -64 -12 ) ( 64 12 ) + FIXED ( 64 183084 ) N ;
    - axi_awid[2] + NET axi_awid[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -64 -12 ) ( 64 12 ) + FIXED ( 64 183420 ) N ;
    - axi_awid[1] + NET axi_awid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -64 -12 ) ( 64 12 ) + FIXED ( 64 183756 ) N ;
    - axi_awid[3] + NET axi_awid[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -64 -12 ) ( 64 12 ) + FIXED ( 64 184092 ) N ;
    - axi_awaddr[0] + NET axi_awaddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -64 -12 ) ( 64 12 ) + FIXED ( 64 184428 ) N ;
    - axi_awaddr[1] + NET axi_awaddr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -64 -12 ) ( 64 12 ) + FIXED ( 64 184764 ) N ;
    - axi_awaddr[2] + NET axi_awaddr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -64 -12 ) ( 64 12 ) + FIXED ( 64 185100 ) N ;
    - axi_awaddr[3] + NET axi_awaddr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -64 -12 ) ( 64 12 ) + FIXED ( 64 185436 ) N ;
    - axi_awaddr[4] + NET axi_awaddr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -64 -12 ) ( 64 12 ) + FIXED ( 64 185772 ) N ;
    - axi_awaddr[5] + NET axi_awaddr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -64 -12 ) ( 64 12 ) + FIXED ( 64 186108 ) N ;
    - axi_awaddr[6] + NET axi_awaddr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -64 -12 ) ( 64 12 ) + FIXED ( 64 186444 ) N ;
    - axi_awaddr[7] + NET axi_awaddr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -64 -12 ) ( 64 12 ) + FIXED ( 1064 186780 ) N ;
    - axi_awaddr[8] + NET axi_awaddr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -64 -12 ) ( 64 12 ) + FIXED ( 64 187116 ) N ;
    - axi_awaddr[9] + NET axi_awaddr[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -64 -12 ) ( 64 12 ) + FIXED ( 64 187452 ) N ;
    - axi_awaddr[10] + NET axi_awaddr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -64 -12 ) ( 64 12 ) + FIXED ( 64 187836 ) N ;
    - axi_awaddr[11] + NET axi_awaddr[11] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -64 -12 ) ( 64 12 ) + FIXED ( 64 188124 ) N ;
    - axi_awaddr[12] + NET axi_awaddr[12] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -64 -12 ) ( 64 12 ) + FIXED ( 64 188460 ) N ;
    - axi_awaddr[13] + NET axi_awaddr[13] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -64 -12 ) ( 64 12 ) + FIXED ( 64 188796 ) N ;
    - axi_awqos[0] + NET axi_awqos[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -64 -12 ) ( 64 12 ) + FIXED ( 64 189132 ) N ;
    - op_valid + NET op_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -64 -12 ) ( 64 12 ) + FIXED ( 64 150000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -64 ) ( 16 64 ) + FIXED ( 165200 64 ) N ;
END PINS
END DESIGN
