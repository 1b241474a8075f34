# ----------------------------------------------------------------
# nlc_lane.lef
# Outline of the test lane partition
# ----------------------------------------------------------------

VERSION 5.8 ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO nlc_lane
  CLASS BLOCK ;
  SIZE 7.8 BY 10 ;
END nlc_lane

END LIBRARY
