VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bump_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
COMPONENTS 1 ;
    - u_ram fakeram7_64x28 + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
