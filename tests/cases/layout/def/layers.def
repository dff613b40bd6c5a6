VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ilrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 116640 172800 ) ;
COMPONENTS 1 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - deq_grant + NET deq_grant + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -42 ) ( 12 42 )
        + PLACED ( 116640 90000 ) N ;
END PINS
END DESIGN
