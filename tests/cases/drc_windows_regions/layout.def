VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cursa_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 5 ;
    - u_subcarrier0 subcarrier_eq + FIXED ( 0 0 ) N ;
    - u_subcarrier1 subcarrier_eq + FIXED ( 22000 0 ) FS ;
    - u_subcarrier2 subcarrier_eq + FIXED ( 0 31000 ) FN ;
    - u_subcarrier3 subcarrier_eq + FIXED ( 22000 31000 ) S ;
    - u_tap_store.u_ram_real.u_ram fakeram7_64x28 + FIXED ( 20000 17000 ) N ;
END COMPONENTS
END DESIGN
