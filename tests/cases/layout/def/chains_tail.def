VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ilrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 116640 172800 ) ;
COMPONENTS 17 ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 10000 50000 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 12000 50000 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 14000 50000 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 16000 50000 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 18000 50000 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 20000 50000 ) N ;
    - flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 22000 50000 ) N ;
    - flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 24000 50000 ) N ;
    - flop_8 SDFHx1_ASAP7_75t_R + PLACED ( 26000 50000 ) N ;
    - flop_9 SDFHx1_ASAP7_75t_R + PLACED ( 28000 50000 ) N ;
    - flop_10 SDFHx1_ASAP7_75t_R + PLACED ( 30000 50000 ) N ;
    - flop_11 SDFHx1_ASAP7_75t_R + PLACED ( 32000 50000 ) N ;
    - flop_12 SDFHx1_ASAP7_75t_R + PLACED ( 34000 50000 ) N ;
    - flop_13 SDFHx1_ASAP7_75t_R + PLACED ( 36000 50000 ) N ;
    - flop_14 SDFHx1_ASAP7_75t_R + PLACED ( 38000 50000 ) N ;
    - flop_15 SDFHx1_ASAP7_75t_R + PLACED ( 40000 50000 ) N ;
    - flop_sw_source SDFHx1_ASAP7_75t_R + PLACED ( 22000 50000 ) N ;
END COMPONENTS
PINS 35 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1000 172800 ) N ;
    - sw_clk + NET sw_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2000 172800 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3000 172800 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5000 172800 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9000 172800 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5200 172800 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9200 172800 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5400 172800 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9400 172800 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5600 172800 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9600 172800 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5800 172800 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9800 172800 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6000 172800 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 172800 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6200 172800 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10200 172800 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6400 172800 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10400 172800 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6600 172800 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10600 172800 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6800 172800 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10800 172800 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7000 172800 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11000 172800 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7200 172800 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11200 172800 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7400 172800 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11400 172800 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7600 172800 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11600 172800 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7800 172800 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11800 172800 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8000 172800 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12000 172800 ) N ;
END PINS
NETS 36 ;
    - core_clk ( PIN core_clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( flop_4 CLK ) ( flop_5 CLK ) ( flop_6 CLK ) ( flop_7 CLK ) ( flop_8 CLK ) ( flop_9 CLK ) ( flop_10 CLK ) ( flop_11 CLK ) ( flop_12 CLK ) ( flop_13 CLK ) ( flop_14 CLK ) ( flop_15 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_0 SE ) ( flop_1 SE ) ( flop_2 SE ) ( flop_3 SE ) ( flop_4 SE ) ( flop_5 SE ) ( flop_6 SE ) ( flop_7 SE ) ( flop_8 SE ) ( flop_9 SE ) ( flop_10 SE ) ( flop_11 SE ) ( flop_12 SE ) ( flop_13 SE ) ( flop_14 SE ) ( flop_15 SE ) ( flop_sw_source SE ) + USE SIGNAL ;
    - sw_clk ( PIN sw_clk ) ( flop_sw_source CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - flop_0_q ( flop_0 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_1 SI ) + USE SIGNAL ;
    - flop_1_q ( flop_1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop_2 SI ) + USE SIGNAL ;
    - flop_2_q ( flop_2 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( flop_3 SI ) + USE SIGNAL ;
    - flop_3_q ( flop_3 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( flop_4 SI ) + USE SIGNAL ;
    - flop_4_q ( flop_4 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( flop_5 SI ) + USE SIGNAL ;
    - flop_5_q ( flop_5 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( flop_6 SI ) + USE SIGNAL ;
    - flop_6_q ( flop_6 QN ) ( flop_sw_source SI ) + USE SIGNAL ;
    - flop_sw_source_q ( flop_sw_source QN ) ( PIN scan_out[6] ) ( flop_5 D ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( flop_7 SI ) + USE SIGNAL ;
    - flop_7_q ( flop_7 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( flop_8 SI ) + USE SIGNAL ;
    - flop_8_q ( flop_8 QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( flop_9 SI ) + USE SIGNAL ;
    - flop_9_q ( flop_9 QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( flop_10 SI ) + USE SIGNAL ;
    - flop_10_q ( flop_10 QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( flop_11 SI ) + USE SIGNAL ;
    - flop_11_q ( flop_11 QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( flop_12 SI ) + USE SIGNAL ;
    - flop_12_q ( flop_12 QN ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( flop_13 SI ) + USE SIGNAL ;
    - flop_13_q ( flop_13 QN ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( flop_14 SI ) + USE SIGNAL ;
    - flop_14_q ( flop_14 QN ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( flop_15 SI ) + USE SIGNAL ;
    - flop_15_q ( flop_15 QN ) ( PIN scan_out[15] ) + USE SIGNAL ;
END NETS
END DESIGN
