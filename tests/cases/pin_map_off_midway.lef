# ==========================================================================
# pin_map_off_midway.lef -- slice pins for the midway pin map case
# ==========================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mbx_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 113.400 BY 113.400 ;
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.628 112.920 20.652 113.400 ;
    END
  END req_valid
  PIN req_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.060 112.920 21.084 113.400 ;
    END
  END req_ready
END mbx_slice

END LIBRARY
