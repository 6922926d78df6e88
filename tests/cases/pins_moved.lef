# ----------------------------------------------------------------------------
# pins_moved.lef
# Abstract with one pin moved and one missing
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dap
  CLASS BLOCK ;
  SIZE 10 BY 5 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4.2 0.5 5.8 4.5 ;
    END
  END VDD
  PIN rp_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.205 0.084 1.229 ;
    END
  END rp_req_valid
  PIN rp_req_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.988 0.084 2.012 ;
    END
  END rp_req_ready
  PIN fab_req_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.916 1.988 10 2.012 ;
    END
  END fab_req_valid
  OBS
    LAYER M1 ;
     RECT  0 0 10 5 ;
    LAYER M2 ;
     RECT  0 0 10 5 ;
    LAYER M4 ;
     RECT  0 0 10 5 ;
    LAYER M5 ;
     RECT  0 0 10 5 ;
    LAYER M7 ;
     RECT  0 0 10 5.2 ;
    LAYER M9 ;
     RECT  0 0 10 5 ;
  END
END dap
END LIBRARY
