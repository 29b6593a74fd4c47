VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN subcarrier_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 9990 N DO 380 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_capture_ram_low.u_ram fakeram7_64x28 + FIXED ( 1620 2160 ) FS ;
    - u_capture_ram_high.u_ram fakeram7_64x28 + PLACED ( 1600 540 ) N ;
    - u_sample_delay.current_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 17226 2430 ) N ;
END COMPONENTS
PINS 3 ;
    - sample_data[0] + NET sample_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -12 ) ( 18 12 )
        + PLACED ( 21582 5400 ) N ;
    - symbol_valid + NET symbol_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -18 -12 ) ( 18 12 )
        + PLACED ( 21582 7000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -18 ) ( 12 18 )
        + PLACED ( 10800 10782 ) N ;
END PINS
NETS 3 ;
    - sample_data[0] ( PIN sample_data[0] ) ( u_sample_delay.current_reg D ) ;
    - symbol_valid ( PIN symbol_valid ) ;
    - clk ( PIN clk ) ( u_sample_delay.current_reg CLK ) ;
END NETS
END DESIGN
