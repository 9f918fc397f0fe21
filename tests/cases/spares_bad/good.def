VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64800 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 1200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 1200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 1200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 1200 BY 1 STEP 54 0 ;
COMPONENTS 38 ;
    - u_block spare_case_block + FIXED ( 27000 0 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - input2 BUFx2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - output4 BUFx2_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 20520 0 ) N ;
    - clkbuf_leaf_0_clk BUFx2_ASAP7_75t_R + PLACED ( 10800 0 ) N ;
    - clkbuf_leaf_1_clk BUFx2_ASAP7_75t_R + PLACED ( 21600 0 ) N ;
    - clkbuf_lite_0 BUFx2_ASAP7_75t_R + PLACED ( 50760 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 12960 0 ) N ;
    - u_clock_div/u_gate/u_icg ICGx2_ASAP7_75t_R + PLACED ( 48600 0 ) N ;
    - u_clock_div/_03_ NAND2x1_ASAP7_75t_R + PLACED ( 48600 270 ) FS ;
    - u_core/u_gate/u_icg ICGx1_ASAP7_75t_R + PLACED ( 21600 270 ) FS ;
    - u_core/_01_ NAND2x1_ASAP7_75t_R + PLACED ( 22680 270 ) FS ;
    - u_core/_02_ INVx2_ASAP7_75t_R + PLACED ( 23220 270 ) FS ;
    - u_core/count_reg SDFHx1_ASAP7_75t_R + PLACED ( 21600 540 ) N ;
    - u_core/state_reg SDFHx1_ASAP7_75t_R + PLACED ( 23760 540 ) N ;
    - spare_g0_tielo_0 TIELOx1_ASAP7_75t_L + FIRM ( 4320 1080 ) N ;
    - spare_g0_tiehi_0 TIEHIx1_ASAP7_75t_L + FIRM ( 4860 1080 ) N ;
    - spare_g0_inv_0 INVx2_ASAP7_75t_L + FIRM ( 5400 1080 ) N ;
    - spare_g0_nand2_0 NAND2x1_ASAP7_75t_L + FIRM ( 4320 1350 ) FS ;
    - spare_g0_aoi22_0 AOI22x1_ASAP7_75t_L + FIRM ( 4860 1350 ) FS ;
    - spare_g0_mux_0 AO22x1_ASAP7_75t_L + FIRM ( 5616 1350 ) FS ;
    - spare_g0_ff_0 SDFHx1_ASAP7_75t_L + FIRM ( 4320 1620 ) N ;
    - spare_g1_tielo_0 TIELOx1_ASAP7_75t_L + FIRM ( 15120 1080 ) N ;
    - spare_g1_tiehi_0 TIEHIx1_ASAP7_75t_L + FIRM ( 15660 1080 ) N ;
    - spare_g1_buf_0 BUFx2_ASAP7_75t_L + FIRM ( 16200 1080 ) N ;
    - spare_g1_inv_0 INVx2_ASAP7_75t_L + FIRM ( 15120 1350 ) FS ;
    - spare_g1_nor2_0 NOR2x1_ASAP7_75t_L + FIRM ( 15660 1350 ) FS ;
    - spare_g1_oai21_0 OAI21x1_ASAP7_75t_L + FIRM ( 16200 1350 ) FS ;
    - spare_g1_ff_0 SDFHx1_ASAP7_75t_L + FIRM ( 15120 1620 ) N ;
    - spare_g1_ff_1 SDFHx1_ASAP7_75t_L + FIRM ( 16740 1620 ) N ;
    - spare_lite_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 54000 1080 ) N ;
    - spare_lite_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 54540 1080 ) N ;
    - spare_lite_oai22_0 OAI22x1_ASAP7_75t_L + PLACED ( 55080 1080 ) N ;
    - spare_lite_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 54000 1350 ) FS ;
    - spare_lite_fflite_0 SDFHx1_ASAP7_75t_L + PLACED ( 54540 1350 ) FS ;
    - spare_lite_fflite_1 SDFHx1_ASAP7_75t_L + FIXED ( 54000 1620 ) N ;
    - spare_lite_ff_0 SDFHx1_ASAP7_75t_L + FIXED ( 55620 1620 ) N ;
END COMPONENTS
END DESIGN
