# ==========================================================================
# pin_map_outside_b0.def -- north port 3 um from the B0 east corner
# ==========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mbx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 501376 312120 ) ;
PINS 4 ;
    - core0_req_valid + NET core0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -240 ) ( 24 240 )
        + FIXED ( 7692 311880 ) N ;
    - core3_wake_slot[6] + NET core3_wake_slot[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -240 ) ( 24 240 )
        + FIXED ( 473292 311880 ) N ;
    - core7_rsp_valid + NET core7_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -240 ) ( 24 240 )
        + FIXED ( 420012 240 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -240 -24 ) ( 240 24 )
        + FIXED ( 501136 120252 ) N ;
END PINS
END DESIGN
