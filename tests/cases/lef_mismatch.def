# ----------------------------------------------------------------------------
# lef_mismatch.def
# Layout whose abstract the LEF check must reject
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -2000 ) ( 800 2000 )
        + FIXED ( 5000 2500 ) N ;
    - rp_req_valid + NET rp_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 1000 ) N ;
    - rp_req_ready + NET rp_req_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 2000 ) N ;
    - snp_req_valid + NET snp_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 6000 4916 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 10000 270 )
      NEW M9 1600 + SHAPE STRIPE ( 5000 500 ) ( 5000 4500 ) ;
END SPECIALNETS
NETS 3 ;
    - rp_req_valid ( PIN rp_req_valid ) + USE SIGNAL
      + ROUTED M4 ( 0 1000 ) ( 2000 * ) M3_M4_via
      NEW M3 ( 2000 1000 ) ( * 3000 ) ;
    - rp_req_ready ( PIN rp_req_ready ) + USE SIGNAL
      + ROUTED M4 ( 0 2000 ) ( 3000 * ) ;
    - snp_req_valid ( PIN snp_req_valid ) + USE SIGNAL
      + ROUTED M5 ( 6000 5000 ) ( * 3000 ) ;
END NETS
END DESIGN
