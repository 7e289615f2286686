# ==========================================================================
# pin_map_off_midway.def -- core port 3 um from its slice pin's midpoint
# ==========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mbx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 505624 314550 ) ;
COMPONENTS 1 ;
    - u_slice3 mbx_slice + FIXED ( 376224 195210 ) N ;
END COMPONENTS
PINS 2 ;
    - core3_req_valid + NET core3_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -240 ) ( 24 240 )
        + FIXED ( 387840 314310 ) N ;
    - core3_req_ready + NET core3_req_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -240 ) ( 24 240 )
        + FIXED ( 394296 314310 ) N ;
END PINS
NETS 2 ;
    - core3_req_valid ( PIN core3_req_valid ) ( u_slice3 req_valid ) + USE SIGNAL ;
    - core3_req_ready ( PIN core3_req_ready ) ( u_slice3 req_ready ) + USE SIGNAL ;
END NETS
END DESIGN
