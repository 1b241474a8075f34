# ----------------------------------------------------------------
# nlc_slice.def
# Test slice with hold buffers in channels
# ----------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nlc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 45000 12000 ) ;
COMPONENTS 9 ;
    - u_window nlc_window + FIXED ( 200 1000 ) N ;
    - u_lane0 nlc_lane + FIXED ( 8000 1000 ) N ;
    - u_lane1 nlc_lane + FIXED ( 17000 1000 ) N ;
    - u_lane2 nlc_lane + FIXED ( 26000 1000 ) N ;
    - u_lane3 nlc_lane + FIXED ( 35000 1000 ) N ;
    - link_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 5940 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 6480 4050 ) N ;
    - hold2 BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 25000 5130 ) FS ;
    - hold3 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 43000 2160 ) N ;
END COMPONENTS
END DESIGN
