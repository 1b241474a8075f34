# ----------------------------------------------------------------
# nlc_lane.lef
# Supply pins of a test partition on M6
# ----------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO nlc_lane
  FOREIGN nlc_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 21.6 BY 16.2 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 2.826 21.6 3.114 ;
        RECT  0 8.226 21.6 8.514 ;
        RECT  0 13.626 21.6 13.914 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0 3.21 21.6 3.498 ;
        RECT  0 8.61 21.6 8.898 ;
        RECT  0 14.01 21.6 14.298 ;
    END
  END VSS
END nlc_lane

END LIBRARY
