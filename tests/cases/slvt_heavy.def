VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 1620 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 15 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 15 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_b INVx1_ASAP7_75t_SL + PLACED ( 1242 1080 ) N ;
    - u_c INVx1_ASAP7_75t_SL + PLACED ( 1404 1350 ) FS ;
    - u_d INVx1_ASAP7_75t_L + PLACED ( 1566 1350 ) FS ;
END COMPONENTS
END DESIGN
