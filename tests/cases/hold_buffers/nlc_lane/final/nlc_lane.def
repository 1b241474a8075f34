# ----------------------------------------------------------------
# nlc_lane.def
# Test lane with two hold buffers and one of the closure stage
# ----------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nlc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7800 10000 ) ;
COMPONENTS 4 ;
    - data_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 4050 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1620 4320 ) FS ;
    - hold2 BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1080 4050 ) N ;
    - closure_hold_0_0_buf BUFx2_ASAP7_75t_L + PLACED ( 1620 4050 ) N ;
END COMPONENTS
END DESIGN
