# ----------------------------------------------------------------
# nlc_window.lef
# Supply pins of a test partition on M6
# ----------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO nlc_window
  FOREIGN nlc_window 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 16.2 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 2.826 10.8 3.114 ;
        RECT  0 8.226 10.8 8.514 ;
        RECT  0 13.626 10.8 13.914 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0 3.21 10.8 3.498 ;
        RECT  0 8.61 10.8 8.898 ;
        RECT  0 14.01 10.8 14.298 ;
    END
  END VSS
END nlc_window

END LIBRARY
