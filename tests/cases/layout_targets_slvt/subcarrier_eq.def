VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN subcarrier_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2592 1350 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 28 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - fast1 INVx1_ASAP7_75t_SL + PLACED ( 540 540 ) N ;
    - fast2 INVx1_ASAP7_75t_SL + PLACED ( 702 540 ) N ;
    - fast3 INVx1_ASAP7_75t_SL + PLACED ( 864 540 ) N ;
    - slow1 INVx1_ASAP7_75t_L + PLACED ( 1026 540 ) N ;
    - slow2 INVx1_ASAP7_75t_L + PLACED ( 1188 540 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 810 ) ( 2052 810 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 540 ) ( 2052 540 ) ;
END SPECIALNETS
END DESIGN
