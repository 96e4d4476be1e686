VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dde_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 100000 ) ( 50000 100000 ) ( 50000 40000 ) ( 100000 40000 ) ( 100000 0 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 99730 FS DO 925 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_bank0 dde_bank + FIXED ( 5000 45000 ) N ;
    - u_bank1 dde_bank + FIXED ( 5000 69000 ) N ;
    - u_bank2 dde_bank + FIXED ( 55000 2000 ) S ;
    - u_bank3 dde_bank + FIXED ( 55000 22000 ) S ;
    - u_verify dde_verify + FIXED ( 30000 20000 ) N ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - u_b INVx1_ASAP7_75t_SL + PLACED ( 1242 0 ) N ;
    - u_c INVx1_ASAP7_75t_SL + PLACED ( 1404 0 ) N ;
    - u_d INVx1_ASAP7_75t_L + PLACED ( 1566 0 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M8 ( -100 0 ) ( 100 200 ) + PLACED ( 0 20000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + LAYER M9 ( -500 0 ) ( 500 1000 ) + FIXED ( 10000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M9 1000 + SHAPE STRIPE ( 0 10000 ) ( 100000 10000 ) ;
END SPECIALNETS
NETS 2 ;
    - clk ( PIN clk ) ( u_a A )
      + ROUTED M8 ( 0 20000 ) ( 1100 * ) ;
    - n1 ( u_a Y ) ( u_b A )
      + ROUTED M2 ( 1150 100 ) ( 1300 * ) ;
END NETS
END DESIGN
