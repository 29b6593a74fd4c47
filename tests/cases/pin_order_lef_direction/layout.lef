VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 18 BY 10 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2 0.084 2.024 ;
    END
  END data_in
  PIN data_out
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 17.916 5 18 5.024 ;
    END
  END data_out
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4 0 4.024 0.084 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END block
END LIBRARY
