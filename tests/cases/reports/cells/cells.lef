VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE asap7sc7p5t
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
END asap7sc7p5t

MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.0 BY 0.27 ;
END INVx1_ASAP7_75t_R

MACRO INVxp33_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.0 BY 0.27 ;
END INVxp33_ASAP7_75t_R

MACRO INVx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.0 BY 0.27 ;
END INVx1_ASAP7_75t_L

MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 1.0 BY 0.27 ;
END INVx1_ASAP7_75t_SL

MACRO INVx1_PLAIN
  CLASS CORE ;
  SIZE 1.0 BY 0.27 ;
END INVx1_PLAIN

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R

MACRO DECAPx1_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 10.0 BY 0.27 ;
END DECAPx1_ASAP7_75t_R

MACRO fakeregfile_128x64
  CLASS BLOCK ;
  SIZE 10.0 BY 10.0 ;
END fakeregfile_128x64

END LIBRARY
