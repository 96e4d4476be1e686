VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dde_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300024 8000 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 N DO 5556 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 1350 FS DO 5556 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 1620 N DO 5556 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 1890 FS DO 5556 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 2160 N DO 5556 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 2430 FS DO 5556 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 2700 N DO 5556 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 2970 FS DO 5556 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 3240 N DO 5556 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 3510 FS DO 5556 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 3780 N DO 5556 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 4050 FS DO 5556 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 4320 N DO 5556 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 4590 FS DO 5556 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 4860 N DO 5556 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 5130 FS DO 5556 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 5400 N DO 5556 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 5670 FS DO 5556 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 5940 N DO 5556 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 6210 FS DO 5556 BY 1 STEP 54 0 ;
COMPONENTS 29 ;
    - spare_g01_tie TIELOx1_ASAP7_75t_L + FIXED ( 20000 1080 ) N ;
    - spare_g01_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 20162 1080 ) N ;
    - spare_g01_nand_0 NAND2x1_ASAP7_75t_L + FIXED ( 21512 1080 ) N ;
    - spare_g01_nor_0 NOR2x1_ASAP7_75t_L + FIXED ( 21836 1080 ) N ;
    - spare_g01_aoi_0 AOI22x1_ASAP7_75t_L + FIXED ( 22160 1080 ) N ;
    - spare_g01_and_0 AND2x2_ASAP7_75t_L + FIXED ( 22700 1080 ) N ;
    - spare_g01_inverter_0 INVx1_ASAP7_75t_L + FIXED ( 23024 1080 ) N ;
    - spare_g01_buffer_0 BUFx4_ASAP7_75t_L + FIXED ( 23186 1080 ) N ;
    - spare_g01_buffer_1 BUFx12f_ASAP7_75t_L + FIXED ( 23564 1080 ) N ;
    - spare_g01_hold_0 HB1xp67_ASAP7_75t_L + FIXED ( 24536 1080 ) N ;
    - spare_g02_tie TIELOx1_ASAP7_75t_L + FIXED ( 60000 1080 ) N ;
    - spare_g02_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 60162 1080 ) N ;
    - spare_g02_nand_0 NAND2x1_ASAP7_75t_L + FIXED ( 61512 1080 ) N ;
    - spare_g02_nor_0 NOR2x1_ASAP7_75t_L + FIXED ( 61836 1080 ) N ;
    - spare_g02_aoi_0 AOI22x1_ASAP7_75t_L + FIXED ( 62160 1080 ) N ;
    - spare_g02_inverter_0 INVx1_ASAP7_75t_L + FIXED ( 62700 1080 ) N ;
    - spare_g02_buffer_0 BUFx4_ASAP7_75t_L + FIXED ( 62862 1080 ) N ;
    - spare_g02_buffer_1 BUFx12f_ASAP7_75t_L + FIXED ( 63240 1080 ) N ;
    - spare_g02_hold_0 HB1xp67_ASAP7_75t_L + FIXED ( 64212 1080 ) N ;
    - spare_g03_tie TIELOx1_ASAP7_75t_L + FIXED ( 100000 1080 ) N ;
    - spare_g03_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 100162 1080 ) N ;
    - spare_g03_nand_0 NAND2x1_ASAP7_75t_L + FIXED ( 101512 1080 ) N ;
    - spare_g03_nor_0 NOR2x1_ASAP7_75t_L + FIXED ( 101836 1080 ) N ;
    - spare_g03_aoi_0 AOI22x1_ASAP7_75t_L + FIXED ( 102160 1080 ) N ;
    - spare_g03_and_0 AND2x2_ASAP7_75t_L + FIXED ( 102700 1080 ) N ;
    - spare_g03_inverter_0 INVx1_ASAP7_75t_L + FIXED ( 103024 1080 ) N ;
    - spare_g03_buffer_0 BUFx4_ASAP7_75t_L + FIXED ( 103186 1080 ) N ;
    - spare_g03_buffer_1 BUFx12f_ASAP7_75t_L + FIXED ( 103564 1080 ) N ;
    - spare_g03_hold_0 HB1xp67_ASAP7_75t_L + FIXED ( 104536 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( spare_g01_flop_0 CLK ) ( spare_g02_flop_0 CLK ) ( spare_g03_flop_0 CLK ) + USE CLOCK ;
    - spare_g01_tie ( spare_g01_tie L ) ( spare_g01_flop_0 D ) ( spare_g01_flop_0 SE ) ( spare_g01_flop_0 SI ) ( spare_g01_nand_0 A ) ( spare_g01_nand_0 B ) ( spare_g01_nor_0 A ) ( spare_g01_nor_0 B ) ( spare_g01_aoi_0 A1 ) ( spare_g01_aoi_0 A2 ) ( spare_g01_aoi_0 B1 ) ( spare_g01_aoi_0 B2 ) ( spare_g01_and_0 A ) ( spare_g01_and_0 B ) ( spare_g01_inverter_0 A ) ( spare_g01_buffer_0 A ) ( spare_g01_buffer_1 A ) ( spare_g01_hold_0 A ) + USE SIGNAL ;
    - spare_g02_tie ( spare_g02_tie L ) ( spare_g02_flop_0 D ) ( spare_g02_flop_0 SE ) ( spare_g02_flop_0 SI ) ( spare_g02_nand_0 A ) ( spare_g02_nand_0 B ) ( spare_g02_nor_0 A ) ( spare_g02_nor_0 B ) ( spare_g02_aoi_0 A1 ) ( spare_g02_aoi_0 A2 ) ( spare_g02_aoi_0 B1 ) ( spare_g02_aoi_0 B2 ) ( spare_g02_inverter_0 A ) ( spare_g02_buffer_0 A ) ( spare_g02_buffer_1 A ) ( spare_g02_hold_0 A ) + USE SIGNAL ;
    - spare_g03_tie ( spare_g03_tie L ) ( spare_g03_flop_0 D ) ( spare_g03_flop_0 SE ) ( spare_g03_flop_0 SI ) ( spare_g03_nand_0 A ) ( spare_g03_nor_0 A ) ( spare_g03_nor_0 B ) ( spare_g03_aoi_0 A1 ) ( spare_g03_aoi_0 A2 ) ( spare_g03_aoi_0 B1 ) ( spare_g03_aoi_0 B2 ) ( spare_g03_and_0 A ) ( spare_g03_and_0 B ) ( spare_g03_inverter_0 A ) ( spare_g03_buffer_0 A ) ( spare_g03_buffer_1 A ) ( spare_g03_hold_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
