VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cursa_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 FS DO 200 BY 1 STEP 54 0 ;
TRACKS X 9 DO 300 STEP 36 LAYER M2 ;
TRACKS Y 9 DO 150 STEP 36 LAYER M3 ;
COMPONENTS 6 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 270 ) N ;
    - FILLER_0_4 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 216 270 ) N ;
    - data_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 270 ) N ;
    - data_buf BUFx2_ASAP7_75t_L + PLACED ( 2160 540 ) FS ;
    - spare_c00_inv INVx1_ASAP7_75t_L + PLACED ( 3240 270 ) N ;
    - spare_c00_tie0 TIELOx1_ASAP7_75t_L + PLACED ( 3456 270 ) N ;
END COMPONENTS
PINS 2 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 18 )
        + PLACED ( 1269 0 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 18 )
        + PLACED ( 2349 5382 ) S ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 10800 540 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 10800 270 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 810 ) ( 10800 810 ) ;
END SPECIALNETS
NETS 4 ;
    - data_in ( PIN data_in ) ( data_reg D ) + USE SIGNAL
      + ROUTED M3 ( 1269 0 ) ( * 405 )
      NEW M2 ( 1269 405 ) ( 1341 * )
      NEW M2 ( 1269 405 ) VIA23
      NEW M1 ( 1341 405 ) VIA12 ;
    - data_q ( data_reg QN ) ( data_buf A ) + USE SIGNAL
      + ROUTED M2 ( 1917 405 ) ( 2205 * )
      NEW M3 ( 2205 405 ) ( * 675 )
      NEW M2 ( 2205 675 ) ( 2277 * )
      NEW M2 ( 2205 405 ) VIA23
      NEW M2 ( 2205 675 ) VIA23
      NEW M1 ( 1917 405 ) VIA12
      NEW M1 ( 2277 675 ) VIA12 ;
    - data_out ( PIN data_out ) ( data_buf Y ) + USE SIGNAL
      + ROUTED M3 ( 2349 675 ) ( * 5400 )
      NEW M2 ( 2349 675 ) VIA23 ;
    - spare_c00_low0 ( spare_c00_tie0 L ) ( spare_c00_inv A ) + USE SIGNAL
      + ROUTED M2 ( 3330 405 ) ( 3510 * )
      NEW M1 ( 3330 405 ) VIA12
      NEW M1 ( 3510 405 ) VIA12 ;
END NETS
END DESIGN
