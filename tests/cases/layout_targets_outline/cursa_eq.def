VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cursa_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 208600 154100 ) ;
COMPONENTS 12 ;
    - u_subcarrier0 subcarrier_eq + FIXED ( 20000 2000 ) FS ;
    - u_subcarrier1 subcarrier_eq + FIXED ( 20000 83000 ) N ;
    - u_subcarrier2 subcarrier_eq + FIXED ( 114300 2000 ) FS ;
    - u_subcarrier3 subcarrier_eq + FIXED ( 114300 83000 ) N ;
    - g_buffer\[0\].u_sample_buffer.u_ram.u_ram fakeregfile_128x64 + FIXED ( 1500 20000 ) N ;
    - g_buffer\[1\].u_sample_buffer.u_ram.u_ram fakeregfile_128x64 + FIXED ( 1500 100000 ) N ;
    - g_buffer\[2\].u_sample_buffer.u_ram.u_ram fakeregfile_128x64 + FIXED ( 10500 20000 ) N ;
    - g_buffer\[3\].u_sample_buffer.u_ram.u_ram fakeregfile_128x64 + FIXED ( 10500 100000 ) N ;
    - u_tap_store.u_ram_imag.u_ram fakeram7_64x28 + FIXED ( 200000 74000 ) N ;
    - u_tap_store.u_ram_real.u_ram fakeram7_64x28 + FIXED ( 150000 80000 ) N ;
    - u_gather0 INVx1_ASAP7_75t_L + PLACED ( 60000 75060 ) N ;
    - u_gather1 INVx1_ASAP7_75t_L + PLACED ( 60162 75060 ) N ;
END COMPONENTS
END DESIGN
