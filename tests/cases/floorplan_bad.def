# ----------------------------------------------------------------------------
# floorplan_bad.def
# Layout that the floorplan check must reject
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_devtab.u_macro fakeram_256x128 + FIXED ( 30000 2160 ) E ;
    - u_sf_way0.u_macro fakeram_256x64 + FIXED ( 60000 40000 ) FN ;
    - r0_valid DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - rp_req_valid + NET rp_req_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 119988 50000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 12 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M8 ( -20 -20 ) ( 20 20 ) + PLACED ( 20000 12 ) N ;
END PINS
NETS 3 ;
    - rp_req_valid ( PIN rp_req_valid ) ( r0_valid D ) ;
    - clk ( PIN clk ) ( r0_valid CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
