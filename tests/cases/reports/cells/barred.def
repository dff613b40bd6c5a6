VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ilrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24320 24320 ) ;
COMPONENTS 16 ;
    - inv_r0 INVx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - inv_r1 INVx1_ASAP7_75t_R + PLACED ( 2160 2430 ) N ;
    - inv_r2 INVx1_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
    - inv_r3 INVx1_ASAP7_75t_R + PLACED ( 2160 2970 ) N ;
    - inv_r4 INVx1_ASAP7_75t_R + PLACED ( 2160 3240 ) N ;
    - inv_r5 INVx1_ASAP7_75t_R + PLACED ( 2160 3510 ) N ;
    - inv_r6 INVx1_ASAP7_75t_R + PLACED ( 2160 3780 ) N ;
    - inv_r7 INVxp33_ASAP7_75t_R + PLACED ( 2160 4050 ) N ;
    - inv_l0 INVx1_ASAP7_75t_L + PLACED ( 4160 2160 ) N ;
    - inv_l1 INVx1_ASAP7_75t_L + PLACED ( 4160 2430 ) N ;
    - inv_l2 INVx1_ASAP7_75t_L + PLACED ( 4160 2700 ) N ;
    - inv_s0 INVx1_ASAP7_75t_SL
      + PLACED ( 6160 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2430 ) N ;
    - decap_0 DECAPx1_ASAP7_75t_R + PLACED ( 8160 2160 ) N ;
    - decap_1 DECAPx1_ASAP7_75t_R + PLACED ( 8160 2430 ) N ;
    - g_bank[0].u_sram.u_macro fakeregfile_128x64 + FIXED ( 12160 12160 ) N ;
END COMPONENTS
END DESIGN
