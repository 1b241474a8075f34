# ----------------------------------------------------------------
# nlc_window.def
# Test window with one hold buffer
# ----------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nlc_window ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000 10000 ) ;
COMPONENTS 2 ;
    - data_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 5130 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1620 5130 ) N ;
END COMPONENTS
END DESIGN
