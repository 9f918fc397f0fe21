VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 5 ;
    - u_cluster0 kvpu_cluster + FIXED ( 0 30000 ) FS ;
    - u_bank fakeram_256x128 + FIXED ( 20000 0 ) N ;
    - u_sync DFFR + PLACED ( 10000 10000 ) N ;
    - u_sync_lite DFFR + PLACED ( 11000 10000 ) N ;
    - u_drv BUFx2 + PLACED ( 30000 10000 ) N ;
END COMPONENTS
PINS 4 ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 96 )
        + PLACED ( 0 5000 ) N ;
    - rst_lite_n + NET rst_lite_n + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 6000 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL + PLACED ( 40000 10000 ) N ;
    - ready + NET ready + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 40000 30000 ) N ;
END PINS
NETS 6 ;
    - rst_n ( PIN rst_n ) ( u_sync RESETN ) + USE SIGNAL ;
    - rst_lite_n ( PIN rst_lite_n ) ( u_sync_lite RESETN ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( u_drv A ) + USE SIGNAL ;
    - to_blocks ( u_drv Y ) ( u_cluster0 op_data[0] ) ( u_bank addr_in[0] ) + USE SIGNAL ;
    - block_reset ( u_sync QN ) ( u_cluster0 rst_n ) + USE SIGNAL ;
    - ready ( u_cluster0 op_ready ) ( PIN ready ) + USE SIGNAL ;
END NETS
END DESIGN
