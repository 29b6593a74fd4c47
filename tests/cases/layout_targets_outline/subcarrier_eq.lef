VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO subcarrier_eq
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 82.400 BY 69.100 ;
  SYMMETRY X Y ;
END subcarrier_eq

END LIBRARY
