VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ilrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 116640 172800 ) ;
COMPONENTS 1 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - pcs_valid + NET pcs_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 116640 86400 ) N ;
    - deq_grant + NET deq_grant + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 116640 90000 ) N ;
    - xoff[0] + NET xoff[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 172800 ) N ;
END PINS
END DESIGN
