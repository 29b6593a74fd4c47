VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN subcarrier_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 55080 5400 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 FS DO 1000 BY 1 STEP 54 0 ;
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 2700 ) N ;
END PINS
COMPONENTS 33 ;
    - spare_c00_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - spare_c00_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 2430 1080 ) N ;
    - spare_c00_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 3780 1080 ) N ;
    - spare_c00_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 4104 1080 ) N ;
    - spare_c00_and2 AND2x2_ASAP7_75t_L + PLACED ( 4428 1080 ) N ;
    - spare_c00_or2 OR2x2_ASAP7_75t_L + PLACED ( 4752 1080 ) N ;
    - spare_c00_inv INVx1_ASAP7_75t_L + PLACED ( 5076 1080 ) N ;
    - spare_c00_ao22 AO22x1_ASAP7_75t_L + PLACED ( 5238 1080 ) N ;
    - spare_c00_oa22 OA22x2_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - spare_c00_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 1620 1350 ) FS ;
    - spare_c00_xnor2 XNOR2x1_ASAP7_75t_L + PLACED ( 2268 1350 ) FS ;
    - spare_c00_buf2 BUFx2_ASAP7_75t_L + PLACED ( 2916 1350 ) FS ;
    - spare_c00_buf4 BUFx4_ASAP7_75t_L + PLACED ( 3186 1350 ) FS ;
    - spare_c00_delay HB1xp67_ASAP7_75t_L + PLACED ( 3564 1350 ) FS ;
    - spare_c00_tie0 TIELOx1_ASAP7_75t_L + PLACED ( 3780 1350 ) FS ;
    - spare_c00_tie1 TIELOx1_ASAP7_75t_L + PLACED ( 3942 1350 ) FS ;
    - spare_c01_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 9720 1080 ) N ;
    - spare_c01_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 11070 1080 ) N ;
    - spare_c01_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 12420 1080 ) N ;
    - spare_c01_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 12744 1080 ) N ;
    - spare_c01_and2 AND2x2_ASAP7_75t_L + PLACED ( 13068 1080 ) N ;
    - spare_c01_or2 OR2x2_ASAP7_75t_L + PLACED ( 13392 1080 ) N ;
    - spare_c01_inv INVx1_ASAP7_75t_L + PLACED ( 13716 1080 ) N ;
    - spare_c01_ao22 AO22x1_ASAP7_75t_L + PLACED ( 13878 1080 ) N ;
    - spare_c01_oa22 OA22x2_ASAP7_75t_L + PLACED ( 9720 1350 ) FS ;
    - spare_c01_xnor2 XNOR2x1_ASAP7_75t_L + PLACED ( 10260 1350 ) FS ;
    - spare_c01_buf2 BUFx2_ASAP7_75t_L + PLACED ( 10908 1350 ) FS ;
    - spare_c01_buf4 BUFx4_ASAP7_75t_L + PLACED ( 11178 1350 ) FS ;
    - spare_c01_delay HB1xp67_ASAP7_75t_L + PLACED ( 11556 1350 ) FS ;
    - spare_c01_tie0 TIELOx1_ASAP7_75t_L + PLACED ( 11772 1350 ) FS ;
    - spare_c01_tie1 TIELOx1_ASAP7_75t_L + PLACED ( 11934 1350 ) FS ;
    - reg_near SDFHx1_ASAP7_75t_L + PLACED ( 8100 3780 ) N ;
    - reg_far SDFHx1_ASAP7_75t_L + PLACED ( 51300 3780 ) N ;
END COMPONENTS
NETS 5 ;
    - spare_c00_tie0 ( spare_c00_tie0 L ) ( spare_c00_flop0 D ) ( spare_c00_flop0 SE ) ( spare_c00_flop0 SI ) ( spare_c00_flop1 CLK ) ( spare_c00_flop1 D ) ( spare_c00_flop1 SE ) ( spare_c00_flop1 SI ) ( spare_c00_nand2 A ) ( spare_c00_nand2 B ) ( spare_c00_nor2 A ) ( spare_c00_nor2 B ) ( spare_c00_and2 A ) ( spare_c00_and2 B ) ( spare_c00_or2 A ) ( spare_c00_or2 B ) ( spare_c00_inv A ) ;
    - spare_c00_tie1 ( spare_c00_tie1 L ) ( spare_c00_ao22 A1 ) ( spare_c00_ao22 A2 ) ( spare_c00_ao22 B1 ) ( spare_c00_ao22 B2 ) ( spare_c00_oa22 A1 ) ( spare_c00_oa22 A2 ) ( spare_c00_oa22 B1 ) ( spare_c00_oa22 B2 ) ( spare_c00_xor2 A ) ( spare_c00_xor2 B ) ( spare_c00_xnor2 A ) ( spare_c00_xnor2 B ) ( spare_c00_buf2 A ) ( spare_c00_buf4 A ) ( spare_c00_delay A ) ;
    - spare_c01_tie0 ( spare_c01_tie0 L ) ( spare_c01_flop0 CLK ) ( spare_c01_flop0 D ) ( spare_c01_flop0 SE ) ( spare_c01_flop0 SI ) ( spare_c01_flop1 CLK ) ( spare_c01_flop1 D ) ( spare_c01_flop1 SE ) ( spare_c01_flop1 SI ) ( spare_c01_nand2 A ) ( spare_c01_nor2 A ) ( spare_c01_nor2 B ) ( spare_c01_and2 A ) ( spare_c01_and2 B ) ( spare_c01_or2 A ) ( spare_c01_or2 B ) ( spare_c01_inv A ) ;
    - spare_c01_tie1 ( spare_c01_tie1 L ) ( spare_c01_ao22 A1 ) ( spare_c01_ao22 A2 ) ( spare_c01_ao22 B1 ) ( spare_c01_ao22 B2 ) ( spare_c01_oa22 A1 ) ( spare_c01_oa22 A2 ) ( spare_c01_oa22 B1 ) ( spare_c01_oa22 B2 ) ( spare_c01_xnor2 A ) ( spare_c01_xnor2 B ) ( spare_c01_buf2 A ) ( spare_c01_buf4 A ) ( spare_c01_delay A ) ;
    - clk ( PIN clk ) ( reg_near CLK ) ( reg_far CLK ) ( spare_c00_flop0 CLK ) ;
END NETS
END DESIGN
