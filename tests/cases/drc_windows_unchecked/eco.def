VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cursa_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 2 ;
    - spare_c00_buf2 BUFx2_ASAP7_75t_L + PLACED ( 4860 4860 ) N ;
    - spare_c01_buf2 BUFx2_ASAP7_75t_L + PLACED ( 14580 4860 ) N ;
END COMPONENTS
NETS 1 ;
    - eco_link ( spare_c00_buf2 Y ) ( spare_c01_buf2 A ) + USE SIGNAL
      + ROUTED M2 ( 5085 4995 ) ( 14661 * )
      NEW M1 ( 5085 4995 ) VIA12
      NEW M1 ( 14661 4995 ) VIA12 ;
END NETS
END DESIGN
