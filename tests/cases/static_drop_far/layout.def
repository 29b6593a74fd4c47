VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drop_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11070 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11340 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11610 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 11880 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12150 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12420 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 12690 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 12960 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 13230 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 13500 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 13770 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 14040 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 14310 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 14580 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 14850 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15120 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 15390 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 15660 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 15930 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16200 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 16470 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 16740 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 17010 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 17280 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 17550 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 17820 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 18090 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 18360 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 18630 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 18900 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 19170 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 19440 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 19710 FS DO 740 BY 1 STEP 54 0 ;
TRACKS X 116 DO 499 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 249 STEP 80 LAYER Pad ;
TRACKS X 116 DO 499 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 249 STEP 80 LAYER M9 ;
TRACKS X 116 DO 499 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 249 STEP 80 LAYER M8 ;
TRACKS X 16 DO 625 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 313 STEP 64 LAYER M7 ;
TRACKS X 60 DO 832 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 313 STEP 64 LAYER M6 ;
TRACKS X 12 DO 833 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 417 STEP 48 LAYER M5 ;
TRACKS X 45 DO 1110 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 417 STEP 48 LAYER M4 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 556 STEP 36 LAYER M3 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 74 STEP 270 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 556 STEP 36 LAYER M1 ;
VIAS 5 ;
    - via8_9_500_500_4_5_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 59 2 20  + ROWCOL 4 5  ;
    - VIA45_1_2_58_58 + RECT M4 ( -60 -48 ) ( 60 48 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
    - VIA56_6_1_78_78 + RECT M5 ( -60 -222 ) ( 60 222 ) + RECT M6 ( -23 -222 ) ( 23 222 ) + RECT V5 ( -12 179 ) ( 12 211 ) + RECT V5 ( -12 101 ) ( 12 133 ) + RECT V5 ( -12 23 ) ( 12 55 ) + RECT V5 ( -12 -55 ) ( 12 -23 ) + RECT V5 ( -12 -133 ) ( 12 -101 )
       + RECT V5 ( -12 -211 ) ( 12 -179 ) ;
    - via6_7_120_500_6_1_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 0 0 11  + ROWCOL 6 1  ;
    - via7_8_120_500_7_1_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 0 0 11 0  + ROWCOL 7 1  ;
END VIAS
COMPONENTS 1 ;
    - u_ram fakeram7_64x28 + FIXED ( 20000 7008 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -250 -20 ) ( 250 20 )
        + LAYER M9 ( -250 -20 ) ( 250 19960 )
        + LAYER M8 ( -3000 13730 ) ( -2960 14230 )
        + LAYER M8 ( -3000 3730 ) ( -2960 4230 )
        + FIXED ( 3000 20 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -250 -20 ) ( 250 20 )
        + LAYER M9 ( -250 -20 ) ( 250 19960 )
        + LAYER M8 ( -2000 12730 ) ( -1960 13230 )
        + LAYER M8 ( -2000 2730 ) ( -1960 3230 )
        + FIXED ( 2000 20 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 32420 7392 ) ( 32420 12864 )
      NEW M5 120 + SHAPE STRIPE ( 27020 7392 ) ( 27020 12864 )
      NEW M5 120 + SHAPE STRIPE ( 21620 7392 ) ( 21620 14250 )
      NEW M7 0 + SHAPE STRIPE ( 21620 14000 ) via7_8_120_500_7_1_78_78
      NEW M6 54 + SHAPE DRCFILL ( 21620 13778 ) ( 21620 14222 )
      NEW M6 0 + SHAPE STRIPE ( 21620 14000 ) via6_7_120_500_6_1_78_78
      NEW M5 0 + SHAPE STRIPE ( 21620 14000 ) VIA56_6_1_78_78
      NEW M4 0 + SHAPE STRIPE ( 32420 12816 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 32420 12048 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 32420 11280 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 32420 10512 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 32420 9744 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 32420 8976 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 32420 8208 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 32420 7440 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 27020 12816 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 27020 12048 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 27020 11280 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 27020 10512 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 27020 9744 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 27020 8976 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 27020 8208 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 27020 7440 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 21620 12816 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 21620 12048 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 21620 11280 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 21620 10512 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 21620 9744 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 21620 8976 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 21620 8208 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 21620 7440 ) VIA45_1_2_58_58
      NEW M9 500 + SHAPE STRIPE ( 3000 0 ) ( 3000 19980 )
      NEW M8 500 + SHAPE STRIPE ( 0 14000 ) ( 21680 14000 )
      NEW M8 500 + SHAPE STRIPE ( 0 4000 ) ( 3250 4000 )
      NEW M8 0 + SHAPE STRIPE ( 3000 14000 ) via8_9_500_500_4_5_114_114
      NEW M8 0 + SHAPE STRIPE ( 3000 4000 ) via8_9_500_500_4_5_114_114 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 31800 7008 ) ( 31800 13250 )
      NEW M5 120 + SHAPE STRIPE ( 26400 7008 ) ( 26400 13250 )
      NEW M5 120 + SHAPE STRIPE ( 21000 7008 ) ( 21000 13250 )
      NEW M7 0 + SHAPE STRIPE ( 31800 13000 ) via7_8_120_500_7_1_78_78
      NEW M6 54 + SHAPE DRCFILL ( 31800 12778 ) ( 31800 13222 )
      NEW M6 0 + SHAPE STRIPE ( 31800 13000 ) via6_7_120_500_6_1_78_78
      NEW M5 0 + SHAPE STRIPE ( 31800 13000 ) VIA56_6_1_78_78
      NEW M7 0 + SHAPE STRIPE ( 26400 13000 ) via7_8_120_500_7_1_78_78
      NEW M6 54 + SHAPE DRCFILL ( 26400 12778 ) ( 26400 13222 )
      NEW M6 0 + SHAPE STRIPE ( 26400 13000 ) via6_7_120_500_6_1_78_78
      NEW M5 0 + SHAPE STRIPE ( 26400 13000 ) VIA56_6_1_78_78
      NEW M7 0 + SHAPE STRIPE ( 21000 13000 ) via7_8_120_500_7_1_78_78
      NEW M6 54 + SHAPE DRCFILL ( 21000 12778 ) ( 21000 13222 )
      NEW M6 0 + SHAPE STRIPE ( 21000 13000 ) via6_7_120_500_6_1_78_78
      NEW M5 0 + SHAPE STRIPE ( 21000 13000 ) VIA56_6_1_78_78
      NEW M4 0 + SHAPE STRIPE ( 31800 12432 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 31800 11664 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 31800 10896 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 31800 10128 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 31800 9360 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 31800 8592 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 31800 7824 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 31800 7056 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 26400 12432 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 26400 11664 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 26400 10896 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 26400 10128 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 26400 9360 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 26400 8592 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 26400 7824 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 26400 7056 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 21000 12432 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 21000 11664 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 21000 10896 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 21000 10128 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 21000 9360 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 21000 8592 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 21000 7824 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 21000 7056 ) VIA45_1_2_58_58
      NEW M9 500 + SHAPE STRIPE ( 2000 0 ) ( 2000 19980 )
      NEW M8 500 + SHAPE STRIPE ( 0 13000 ) ( 31860 13000 )
      NEW M8 500 + SHAPE STRIPE ( 0 3000 ) ( 2250 3000 )
      NEW M8 0 + SHAPE STRIPE ( 2000 13000 ) via8_9_500_500_4_5_114_114
      NEW M8 0 + SHAPE STRIPE ( 2000 3000 ) via8_9_500_500_4_5_114_114 ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
