VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ilrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 116640 172800 ) ;
COMPONENTS 10 ;
    - g_bank[0].u_sram.u_macro fakeregfile_128x64 + FIXED ( 33264 120240 ) FN ;
    - g_bank[1].u_sram.u_macro fakeregfile_128x64 + FIXED ( 33264 86640 ) FN ;
    - g_bank[2].u_sram.u_macro fakeregfile_128x64 + FIXED ( 33264 53040 ) N ;
    - g_bank[3].u_sram.u_macro fakeregfile_128x64 + FIXED ( 33264 19440 ) FN ;
    - g_bank[4].u_sram.u_macro fakeregfile_128x64 + FIXED ( 75168 120240 ) N ;
    - g_bank[5].u_sram.u_macro fakeregfile_128x64 + FIXED ( 75168 86640 ) N ;
    - g_bank[6].u_sram.u_macro fakeregfile_128x64 + FIXED ( 75168 53040 ) N ;
    - g_bank[7].u_sram.u_macro fakeregfile_128x64 + FIXED ( 75168 19440 ) N ;
    - g_desc[0].u_sram.u_macro fakeregfile_128x64 + FIXED ( 87912 85440 ) FN ;
    - g_desc[1].u_sram.u_macro fakeregfile_128x64 + FIXED ( 87912 51840 ) FN ;
END COMPONENTS
END DESIGN
