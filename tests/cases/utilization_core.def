VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN util_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 5000 ) ;
ROW ROW_0 unit_site 500 500 N DO 40 BY 1 STEP 100 0 ;
ROW ROW_1 unit_site 500 1500 FS DO 40 BY 1 STEP 100 0 ;
ROW ROW_2 unit_site 500 2500 N DO 40 BY 1 STEP 100 0 ;
ROW ROW_3 unit_site 500 3500 FS DO 40 BY 1 STEP 100 0 ;
COMPONENTS 28 ;
    - u_ram RAM_TEST + FIXED ( 2500 500 ) N ;
    - u_inv0 INV_TEST + PLACED ( 600 1500 ) N ;
    - u_inv1 INV_TEST + PLACED ( 700 1500 ) N ;
    - u_inv2 INV_TEST + PLACED ( 800 1500 ) N ;
    - u_inv3 INV_TEST + PLACED ( 900 1500 ) N ;
    - u_inv4 INV_TEST + PLACED ( 1000 1500 ) N ;
    - u_inv5 INV_TEST + PLACED ( 1100 1500 ) N ;
    - u_inv6 INV_TEST + PLACED ( 1200 1500 ) N ;
    - u_inv7 INV_TEST + PLACED ( 1300 1500 ) N ;
    - u_inv8 INV_TEST + PLACED ( 1400 1500 ) N ;
    - u_inv9 INV_TEST + PLACED ( 1500 1500 ) N ;
    - u_inv10 INV_TEST + PLACED ( 1600 1500 ) N ;
    - u_inv11 INV_TEST + PLACED ( 1700 1500 ) N ;
    - u_inv12 INV_TEST + PLACED ( 1800 1500 ) N ;
    - u_inv13 INV_TEST + PLACED ( 1900 1500 ) N ;
    - u_inv14 INV_TEST + PLACED ( 2000 1500 ) N ;
    - u_inv15 INV_TEST + PLACED ( 2100 1500 ) N ;
    - u_inv16 INV_TEST + PLACED ( 2200 1500 ) N ;
    - u_inv17 INV_TEST + PLACED ( 2300 1500 ) N ;
    - u_inv18 INV_TEST + PLACED ( 2400 1500 ) N ;
    - u_inv19 INV_TEST + PLACED ( 500 1500 ) N ;
    - u_tap0 TAP_TEST + SOURCE DIST + FIXED ( 500 500 ) N ;
    - u_tap1 TAP_TEST + SOURCE DIST + FIXED ( 500 1500 ) FS ;
    - u_tap2 TAP_TEST + SOURCE DIST + FIXED ( 500 2500 ) N ;
    - u_tap3 TAP_TEST + SOURCE DIST + FIXED ( 500 3500 ) FS ;
    - u_fill0 FILL_TEST + PLACED ( 1000 1500 ) N ;
    - u_fill1 FILL_TEST + PLACED ( 1100 1500 ) N ;
    - u_fill2 FILL_TEST + PLACED ( 1200 1500 ) N ;
END COMPONENTS
END DESIGN
