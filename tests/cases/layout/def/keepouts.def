VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ilrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 116640 172800 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 185 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - g_bank[0].u_sram.u_macro fakeregfile_128x64 + FIXED ( 33264 120240 ) FN ;
    - g_bank[1].u_sram.u_macro fakeregfile_128x64 + FIXED ( 33264 86640 ) FN ;
    - g_bank[2].u_sram.u_macro fakeregfile_128x64 + FIXED ( 33264 53040 ) FN ;
    - g_bank[3].u_sram.u_macro fakeregfile_128x64 + FIXED ( 33264 19440 ) FN ;
    - g_bank[4].u_sram.u_macro fakeregfile_128x64 + FIXED ( 75168 120240 ) N ;
    - g_bank[5].u_sram.u_macro fakeregfile_128x64 + FIXED ( 75168 86640 ) N ;
    - g_bank[6].u_sram.u_macro fakeregfile_128x64 + FIXED ( 75168 53040 ) N ;
    - g_bank[7].u_sram.u_macro fakeregfile_128x64 + FIXED ( 75168 19440 ) N ;
    - g_desc[0].u_sram.u_macro fakeregfile_128x64 + FIXED ( 87912 85440 ) FN ;
    - g_desc[1].u_sram.u_macro fakeregfile_128x64 + FIXED ( 87912 51840 ) FN ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2430 ) FS ;
    - inside_halo INVx1_ASAP7_75t_R + PLACED ( 42120 130410 ) N ;
END COMPONENTS
END DESIGN
