# ----------------------------------------------------------------
# nlc_window.lef
# Outline of the test window partition
# ----------------------------------------------------------------

VERSION 5.8 ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO nlc_window
  CLASS BLOCK ;
  SIZE 6 BY 10 ;
END nlc_window

END LIBRARY
