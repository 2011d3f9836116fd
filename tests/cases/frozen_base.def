VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frozen_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 5000 ) ;
ROW ROW_0 unit_site 500 500 N DO 40 BY 1 STEP 100 0 ;
ROW ROW_1 unit_site 500 1500 FS DO 40 BY 1 STEP 100 0 ;
ROW ROW_2 unit_site 500 2500 N DO 40 BY 1 STEP 100 0 ;
ROW ROW_3 unit_site 500 3500 FS DO 40 BY 1 STEP 100 0 ;
COMPONENTS 14 ;
    - u_ram RAM_TEST + FIXED ( 2500 2500 ) N + HALO 200 200 200 200 ;
    - u_ram_still RAM_TEST + FIXED ( 500 2500 ) N + HALO 200 200 200 200 ;
    - u_tap0 TAP_TEST + SOURCE DIST + FIXED ( 500 500 ) N ;
    - u_tap1 TAP_TEST + SOURCE DIST + FIXED ( 500 1500 ) FS ;
    - u_tap2 TAP_TEST + SOURCE DIST + FIXED ( 500 3500 ) FS ;
    - u_stream.port_reg DFF_TEST + PLACED ( 1000 500 ) N ;
    - u_stream.port_logic INV_TEST + PLACED ( 1800 500 ) N ;
    - hold12 BUF_TEST + PLACED ( 2000 500 ) N ;
    - u_core.repair_inv INV_TEST + PLACED ( 1000 1500 ) FS ;
    - u_core.repair_buf BUF_TEST
      + PLACED ( 1200 1500 ) FS ;
    - g_lane\[1\].u_lane.flipped INV_TEST + PLACED ( 1500 1500 ) FS ;
    - u_core.still INV_TEST + PLACED ( 1800 1500 ) FS ;
    - u_core.resized INV_TEST + PLACED ( 2000 1500 ) FS ;
    - u_core.fill FILL_TEST + PLACED ( 2300 1500 ) FS ;
END COMPONENTS
END DESIGN
