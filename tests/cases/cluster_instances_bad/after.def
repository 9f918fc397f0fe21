VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kvpu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 370008 371250 ) ;
COMPONENTS 7 ;
    - u_cluster0 kvpu_cluster + FIXED ( 0 258701 ) FS ;
    - u_cluster1 kvpu_cluster + FIXED ( 190038 258701 ) FS ;
    - u_cluster2 kvpu_cluster + FIXED ( 0 0 ) FN ;
    - u_cluster3 kvpu_cluster_spare + FIXED ( 189984 0 ) N ;
    - u_axi.rdata_q_0_ SDFHx1_ASAP7_75t_L + PLACED ( 1890 185220 ) N ;
    - hold123 BUFx4_ASAP7_75t_L + PLACED ( 2052 185490 ) FS ;
    - FILLER_1_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2268 185220 ) N ;
END COMPONENTS
END DESIGN
