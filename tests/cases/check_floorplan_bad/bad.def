VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24000 10000 ) ;
ROW ROW_0 core 1000 1000 N DO 22 BY 1 STEP 1000 0 ;
ROW ROW_1 core 1000 2000 FS DO 22 BY 1 STEP 1000 0 ;
ROW ROW_2 core 1000 3000 N DO 22 BY 1 STEP 1000 0 ;
ROW ROW_3 core 1000 4000 FS DO 22 BY 1 STEP 1000 0 ;
ROW ROW_4 core 1000 5000 N DO 22 BY 1 STEP 1000 0 ;
ROW ROW_5 core 1000 6000 FS DO 22 BY 1 STEP 1000 0 ;
ROW ROW_6 core 1000 7000 N DO 22 BY 1 STEP 1000 0 ;
ROW ROW_7 core 1000 8000 FS DO 22 BY 1 STEP 1000 0 ;
COMPONENTS 10 ;
    - ram0 RAM_TEST + FIXED ( 10000 1000 ) N ;
    - ram1 RAM_TEST + FIXED ( 16000 1000 ) FS ;
    - flop0 SCANFF_TEST + PLACED ( 9500 2000 ) N ;
    - flop1 SCANFF_TEST + PLACED ( 3000 5000 ) N ;
    - u_reset_sync.stage1_n SCANFF_TEST + PLACED ( 4000 5000 ) N ;
    - flop3 SCANFF_TEST + PLACED ( 5000 5000 ) N ;
    - flop4 SCANFF_TEST + PLACED ( 3000 6000 ) N ;
    - plain0 FF_TEST + PLACED ( 6000 5000 ) N ;
    - u_reset_sync.stage2_n FF_TEST + PLACED ( 7000 5000 ) N ;
    - buf0 BUF_TEST + PLACED ( 8000 5000 ) N ;
END COMPONENTS
PINS 5 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 2000 9952 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 3000 9952 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -48 ) ( 12 48 )
        + FIXED ( 4000 9952 ) N ;
    - scan_out[1] + NET chain1_end + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 5000 9952 ) N ;
    - status_busy + NET status_busy + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 6000 48 ) S ;
END PINS
NETS 7 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) ;
    - chain0_1 ( flop0 QN ) ( flop1 SI ) ;
    - chain0_2 ( flop1 QN ) ( flop4 SI ) ;
    - chain0_3 ( flop4 QN ) ( buf0 A ) ;
    - scan_out[0] ( buf0 Y ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_reset_sync.stage1_n SI ) ;
    - chain1_end ( u_reset_sync.stage1_n QN ) ( PIN scan_out[1] ) ;
END NETS
END DESIGN
