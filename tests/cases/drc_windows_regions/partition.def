VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN subcarrier_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 18000 9000 ) ;
COMPONENTS 2 ;
    - u_capture_ram_high.u_ram fakeram7_64x28 + FIXED ( 3000 500 ) N ;
    - u_tap0 TAPCELL_ASAP7_75t_L + PLACED ( 1000 540 ) N ;
END COMPONENTS
END DESIGN
