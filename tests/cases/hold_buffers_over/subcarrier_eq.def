VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN subcarrier_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 380 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_capture_ram_low.u_ram fakeram7_64x28 + FIXED ( 1620 2160 ) N ;
    - address_reg INVx1_ASAP7_75t_L + PLACED ( 17226 540 ) N ;
    - data_reg INVx1_ASAP7_75t_L + PLACED ( 17442 540 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 16200 540 ) N ;
    - hold2 BUFx2_ASAP7_75t_L + PLACED ( 16470 540 ) N ;
    - hold3 BUFx2_ASAP7_75t_L + PLACED ( 16740 540 ) N ;
    - hold4 BUFx2_ASAP7_75t_L + PLACED ( 15930 540 ) N ;
END COMPONENTS
NETS 5 ;
    - address ( address_reg Y ) ( hold1 A ) ;
    - address_held1 ( hold1 Y ) ( hold2 A ) ;
    - address_held2 ( hold2 Y ) ( u_capture_ram_low.u_ram addr_in[0] ) ;
    - data ( data_reg Y ) ( hold3 A ) ;
    - data_held ( hold3 Y ) ( hold4 A ) ;
END NETS
END DESIGN
