VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ilrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 116640 172800 ) ;
COMPONENTS 80 ;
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
    - flop_16 SDFHx1_ASAP7_75t_R + PLACED ( 10000 50000 ) N ;
    - flop_17 SDFHx1_ASAP7_75t_R + PLACED ( 12000 50000 ) N ;
    - flop_18 SDFHx1_ASAP7_75t_R + PLACED ( 14000 50000 ) N ;
    - flop_19 SDFHx1_ASAP7_75t_R + PLACED ( 16000 50000 ) N ;
    - flop_20 SDFHx1_ASAP7_75t_R + PLACED ( 18000 50000 ) N ;
    - flop_21 SDFHx1_ASAP7_75t_R + PLACED ( 20000 50000 ) N ;
    - flop_22 SDFHx1_ASAP7_75t_R + PLACED ( 22000 50000 ) N ;
    - flop_23 SDFHx1_ASAP7_75t_R + PLACED ( 24000 50000 ) N ;
    - flop_24 SDFHx1_ASAP7_75t_R + PLACED ( 26000 50000 ) N ;
    - flop_25 SDFHx1_ASAP7_75t_R + PLACED ( 28000 50000 ) N ;
    - flop_26 SDFHx1_ASAP7_75t_R + PLACED ( 30000 50000 ) N ;
    - flop_27 SDFHx1_ASAP7_75t_R + PLACED ( 32000 50000 ) N ;
    - flop_28 SDFHx1_ASAP7_75t_R + PLACED ( 34000 50000 ) N ;
    - flop_29 SDFHx1_ASAP7_75t_R + PLACED ( 36000 50000 ) N ;
    - flop_30 SDFHx1_ASAP7_75t_R + PLACED ( 38000 50000 ) N ;
    - flop_31 SDFHx1_ASAP7_75t_R + PLACED ( 40000 50000 ) N ;
    - flop_32 SDFHx1_ASAP7_75t_R + PLACED ( 10000 50000 ) N ;
    - flop_33 SDFHx1_ASAP7_75t_R + PLACED ( 12000 50000 ) N ;
    - flop_34 SDFHx1_ASAP7_75t_R + PLACED ( 14000 50000 ) N ;
    - flop_35 SDFHx1_ASAP7_75t_R + PLACED ( 16000 50000 ) N ;
    - flop_36 SDFHx1_ASAP7_75t_R + PLACED ( 18000 50000 ) N ;
    - flop_37 SDFHx1_ASAP7_75t_R + PLACED ( 20000 50000 ) N ;
    - flop_38 SDFHx1_ASAP7_75t_R + PLACED ( 22000 50000 ) N ;
    - flop_39 SDFHx1_ASAP7_75t_R + PLACED ( 24000 50000 ) N ;
    - flop_40 SDFHx1_ASAP7_75t_R + PLACED ( 26000 50000 ) N ;
    - flop_41 SDFHx1_ASAP7_75t_R + PLACED ( 28000 50000 ) N ;
    - flop_42 SDFHx1_ASAP7_75t_R + PLACED ( 30000 50000 ) N ;
    - flop_43 SDFHx1_ASAP7_75t_R + PLACED ( 32000 50000 ) N ;
    - flop_44 SDFHx1_ASAP7_75t_R + PLACED ( 34000 50000 ) N ;
    - flop_45 SDFHx1_ASAP7_75t_R + PLACED ( 36000 50000 ) N ;
    - flop_46 SDFHx1_ASAP7_75t_R + PLACED ( 38000 50000 ) N ;
    - flop_47 SDFHx1_ASAP7_75t_R + PLACED ( 40000 50000 ) N ;
    - flop_48 SDFHx1_ASAP7_75t_R + PLACED ( 10000 50000 ) N ;
    - flop_49 SDFHx1_ASAP7_75t_R + PLACED ( 12000 50000 ) N ;
    - flop_50 SDFHx1_ASAP7_75t_R + PLACED ( 14000 50000 ) N ;
    - flop_51 SDFHx1_ASAP7_75t_R + PLACED ( 16000 50000 ) N ;
    - flop_52 SDFHx1_ASAP7_75t_R + PLACED ( 18000 50000 ) N ;
    - flop_53 SDFHx1_ASAP7_75t_R + PLACED ( 20000 50000 ) N ;
    - flop_54 SDFHx1_ASAP7_75t_R + PLACED ( 22000 50000 ) N ;
    - flop_55 SDFHx1_ASAP7_75t_R + PLACED ( 24000 50000 ) N ;
    - flop_56 SDFHx1_ASAP7_75t_R + PLACED ( 26000 50000 ) N ;
    - flop_57 SDFHx1_ASAP7_75t_R + PLACED ( 28000 50000 ) N ;
    - flop_58 SDFHx1_ASAP7_75t_R + PLACED ( 30000 50000 ) N ;
    - flop_59 SDFHx1_ASAP7_75t_R + PLACED ( 32000 50000 ) N ;
    - flop_60 SDFHx1_ASAP7_75t_R + PLACED ( 34000 50000 ) N ;
    - flop_61 SDFHx1_ASAP7_75t_R + PLACED ( 36000 50000 ) N ;
    - flop_62 SDFHx1_ASAP7_75t_R + PLACED ( 38000 50000 ) N ;
    - flop_63 SDFHx1_ASAP7_75t_R + PLACED ( 40000 50000 ) N ;
    - flop_64 SDFHx1_ASAP7_75t_R + PLACED ( 10000 50000 ) N ;
    - flop_65 SDFHx1_ASAP7_75t_R + PLACED ( 12000 50000 ) N ;
    - flop_66 SDFHx1_ASAP7_75t_R + PLACED ( 14000 50000 ) N ;
    - flop_67 SDFHx1_ASAP7_75t_R + PLACED ( 16000 50000 ) N ;
    - flop_68 SDFHx1_ASAP7_75t_R + PLACED ( 18000 50000 ) N ;
    - flop_69 SDFHx1_ASAP7_75t_R + PLACED ( 20000 50000 ) N ;
    - flop_70 SDFHx1_ASAP7_75t_R + PLACED ( 22000 50000 ) N ;
    - flop_71 SDFHx1_ASAP7_75t_R + PLACED ( 24000 50000 ) N ;
    - flop_72 SDFHx1_ASAP7_75t_R + PLACED ( 26000 50000 ) N ;
    - flop_73 SDFHx1_ASAP7_75t_R + PLACED ( 28000 50000 ) N ;
    - flop_74 SDFHx1_ASAP7_75t_R + PLACED ( 30000 50000 ) N ;
    - flop_75 SDFHx1_ASAP7_75t_R + PLACED ( 32000 50000 ) N ;
    - flop_76 SDFHx1_ASAP7_75t_R + PLACED ( 34000 50000 ) N ;
    - flop_77 SDFHx1_ASAP7_75t_R + PLACED ( 36000 50000 ) N ;
    - flop_78 SDFHx1_ASAP7_75t_R + PLACED ( 38000 50000 ) N ;
    - flop_79 SDFHx1_ASAP7_75t_R + PLACED ( 40000 50000 ) N ;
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
NETS 98 ;
    - core_clk ( PIN core_clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( flop_4 CLK ) ( flop_5 CLK ) ( flop_6 CLK ) ( flop_7 CLK ) ( flop_8 CLK ) ( flop_9 CLK ) ( flop_10 CLK ) ( flop_11 CLK ) ( flop_12 CLK ) ( flop_13 CLK ) ( flop_14 CLK ) ( flop_15 CLK ) ( flop_16 CLK ) ( flop_17 CLK ) ( flop_18 CLK ) ( flop_19 CLK ) ( flop_20 CLK ) ( flop_21 CLK ) ( flop_22 CLK ) ( flop_23 CLK ) ( flop_24 CLK ) ( flop_25 CLK ) ( flop_26 CLK ) ( flop_27 CLK ) ( flop_28 CLK ) ( flop_29 CLK ) ( flop_30 CLK ) ( flop_31 CLK ) ( flop_32 CLK ) ( flop_33 CLK ) ( flop_34 CLK ) ( flop_35 CLK ) ( flop_36 CLK ) ( flop_37 CLK ) ( flop_38 CLK ) ( flop_39 CLK ) ( flop_40 CLK ) ( flop_41 CLK ) ( flop_42 CLK ) ( flop_43 CLK ) ( flop_44 CLK ) ( flop_45 CLK ) ( flop_46 CLK ) ( flop_47 CLK ) ( flop_48 CLK ) ( flop_49 CLK ) ( flop_50 CLK ) ( flop_51 CLK ) ( flop_52 CLK ) ( flop_53 CLK ) ( flop_54 CLK ) ( flop_55 CLK ) ( flop_56 CLK ) ( flop_57 CLK ) ( flop_58 CLK ) ( flop_59 CLK ) ( flop_60 CLK ) ( flop_61 CLK ) ( flop_62 CLK ) ( flop_63 CLK ) ( flop_64 CLK ) ( flop_65 CLK ) ( flop_66 CLK ) ( flop_67 CLK ) ( flop_68 CLK ) ( flop_69 CLK ) ( flop_70 CLK ) ( flop_71 CLK ) ( flop_72 CLK ) ( flop_73 CLK ) ( flop_74 CLK ) ( flop_75 CLK ) ( flop_76 CLK ) ( flop_77 CLK ) ( flop_78 CLK ) ( flop_79 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_0 SE ) ( flop_1 SE ) ( flop_2 SE ) ( flop_3 SE ) ( flop_4 SE ) ( flop_5 SE ) ( flop_6 SE ) ( flop_7 SE ) ( flop_8 SE ) ( flop_9 SE ) ( flop_10 SE ) ( flop_11 SE ) ( flop_12 SE ) ( flop_13 SE ) ( flop_14 SE ) ( flop_15 SE ) ( flop_16 SE ) ( flop_17 SE ) ( flop_18 SE ) ( flop_19 SE ) ( flop_20 SE ) ( flop_21 SE ) ( flop_22 SE ) ( flop_23 SE ) ( flop_24 SE ) ( flop_25 SE ) ( flop_26 SE ) ( flop_27 SE ) ( flop_28 SE ) ( flop_29 SE ) ( flop_30 SE ) ( flop_31 SE ) ( flop_32 SE ) ( flop_33 SE ) ( flop_34 SE ) ( flop_35 SE ) ( flop_36 SE ) ( flop_37 SE ) ( flop_38 SE ) ( flop_39 SE ) ( flop_40 SE ) ( flop_41 SE ) ( flop_42 SE ) ( flop_43 SE ) ( flop_44 SE ) ( flop_45 SE ) ( flop_46 SE ) ( flop_47 SE ) ( flop_48 SE ) ( flop_49 SE ) ( flop_50 SE ) ( flop_51 SE ) ( flop_52 SE ) ( flop_53 SE ) ( flop_54 SE ) ( flop_55 SE ) ( flop_56 SE ) ( flop_57 SE ) ( flop_58 SE ) ( flop_59 SE ) ( flop_60 SE ) ( flop_61 SE ) ( flop_62 SE ) ( flop_63 SE ) ( flop_64 SE ) ( flop_65 SE ) ( flop_66 SE ) ( flop_67 SE ) ( flop_68 SE ) ( flop_69 SE ) ( flop_70 SE ) ( flop_71 SE ) ( flop_72 SE ) ( flop_73 SE ) ( flop_74 SE ) ( flop_75 SE ) ( flop_76 SE ) ( flop_77 SE ) ( flop_78 SE ) ( flop_79 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - flop_0_q ( flop_0 QN ) ( flop_16 SI ) + USE SIGNAL ;
    - flop_16_q ( flop_16 QN ) ( flop_32 SI ) + USE SIGNAL ;
    - flop_32_q ( flop_32 QN ) ( flop_48 SI ) + USE SIGNAL ;
    - flop_48_q ( flop_48 QN ) ( flop_64 SI ) + USE SIGNAL ;
    - flop_64_q ( flop_64 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_1 SI ) + USE SIGNAL ;
    - flop_1_q ( flop_1 QN ) ( flop_17 SI ) + USE SIGNAL ;
    - flop_17_q ( flop_17 QN ) ( flop_33 SI ) + USE SIGNAL ;
    - flop_33_q ( flop_33 QN ) ( flop_49 SI ) + USE SIGNAL ;
    - flop_49_q ( flop_49 QN ) ( flop_65 SI ) + USE SIGNAL ;
    - flop_65_q ( flop_65 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop_2 SI ) + USE SIGNAL ;
    - flop_2_q ( flop_2 QN ) ( flop_18 SI ) + USE SIGNAL ;
    - flop_18_q ( flop_18 QN ) ( flop_34 SI ) + USE SIGNAL ;
    - flop_34_q ( flop_34 QN ) ( flop_50 SI ) + USE SIGNAL ;
    - flop_50_q ( flop_50 QN ) ( flop_66 SI ) + USE SIGNAL ;
    - flop_66_q ( flop_66 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( flop_3 SI ) + USE SIGNAL ;
    - flop_3_q ( flop_3 QN ) ( flop_19 SI ) + USE SIGNAL ;
    - flop_19_q ( flop_19 QN ) ( flop_35 SI ) + USE SIGNAL ;
    - flop_35_q ( flop_35 QN ) ( flop_51 SI ) + USE SIGNAL ;
    - flop_51_q ( flop_51 QN ) ( flop_67 SI ) + USE SIGNAL ;
    - flop_67_q ( flop_67 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( flop_4 SI ) + USE SIGNAL ;
    - flop_4_q ( flop_4 QN ) ( flop_20 SI ) + USE SIGNAL ;
    - flop_20_q ( flop_20 QN ) ( flop_36 SI ) + USE SIGNAL ;
    - flop_36_q ( flop_36 QN ) ( flop_52 SI ) + USE SIGNAL ;
    - flop_52_q ( flop_52 QN ) ( flop_68 SI ) + USE SIGNAL ;
    - flop_68_q ( flop_68 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( flop_5 SI ) + USE SIGNAL ;
    - flop_5_q ( flop_5 QN ) ( flop_21 SI ) + USE SIGNAL ;
    - flop_21_q ( flop_21 QN ) ( flop_37 SI ) + USE SIGNAL ;
    - flop_37_q ( flop_37 QN ) ( flop_53 SI ) + USE SIGNAL ;
    - flop_53_q ( flop_53 QN ) ( flop_69 SI ) + USE SIGNAL ;
    - flop_69_q ( flop_69 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( flop_6 SI ) + USE SIGNAL ;
    - flop_6_q ( flop_6 QN ) ( flop_22 SI ) + USE SIGNAL ;
    - flop_22_q ( flop_22 QN ) ( flop_38 SI ) + USE SIGNAL ;
    - flop_38_q ( flop_38 QN ) ( flop_54 SI ) + USE SIGNAL ;
    - flop_54_q ( flop_54 QN ) ( flop_70 SI ) + USE SIGNAL ;
    - flop_70_q ( flop_70 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( flop_7 SI ) + USE SIGNAL ;
    - flop_7_q ( flop_7 QN ) ( flop_23 SI ) + USE SIGNAL ;
    - flop_23_q ( flop_23 QN ) ( flop_39 SI ) + USE SIGNAL ;
    - flop_39_q ( flop_39 QN ) ( flop_55 SI ) + USE SIGNAL ;
    - flop_55_q ( flop_55 QN ) ( flop_71 SI ) + USE SIGNAL ;
    - flop_71_q ( flop_71 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( flop_8 SI ) + USE SIGNAL ;
    - flop_8_q ( flop_8 QN ) ( flop_24 SI ) + USE SIGNAL ;
    - flop_24_q ( flop_24 QN ) ( flop_40 SI ) + USE SIGNAL ;
    - flop_40_q ( flop_40 QN ) ( flop_56 SI ) + USE SIGNAL ;
    - flop_56_q ( flop_56 QN ) ( flop_72 SI ) + USE SIGNAL ;
    - flop_72_q ( flop_72 QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( flop_9 SI ) + USE SIGNAL ;
    - flop_9_q ( flop_9 QN ) ( flop_25 SI ) + USE SIGNAL ;
    - flop_25_q ( flop_25 QN ) ( flop_41 SI ) + USE SIGNAL ;
    - flop_41_q ( flop_41 QN ) ( flop_57 SI ) + USE SIGNAL ;
    - flop_57_q ( flop_57 QN ) ( flop_73 SI ) + USE SIGNAL ;
    - flop_73_q ( flop_73 QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( flop_10 SI ) + USE SIGNAL ;
    - flop_10_q ( flop_10 QN ) ( flop_26 SI ) + USE SIGNAL ;
    - flop_26_q ( flop_26 QN ) ( flop_42 SI ) + USE SIGNAL ;
    - flop_42_q ( flop_42 QN ) ( flop_58 SI ) + USE SIGNAL ;
    - flop_58_q ( flop_58 QN ) ( flop_74 SI ) + USE SIGNAL ;
    - flop_74_q ( flop_74 QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( flop_11 SI ) + USE SIGNAL ;
    - flop_11_q ( flop_11 QN ) ( flop_27 SI ) + USE SIGNAL ;
    - flop_27_q ( flop_27 QN ) ( flop_43 SI ) + USE SIGNAL ;
    - flop_43_q ( flop_43 QN ) ( flop_59 SI ) + USE SIGNAL ;
    - flop_59_q ( flop_59 QN ) ( flop_75 SI ) + USE SIGNAL ;
    - flop_75_q ( flop_75 QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( flop_12 SI ) + USE SIGNAL ;
    - flop_12_q ( flop_12 QN ) ( flop_28 SI ) + USE SIGNAL ;
    - flop_28_q ( flop_28 QN ) ( flop_44 SI ) + USE SIGNAL ;
    - flop_44_q ( flop_44 QN ) ( flop_60 SI ) + USE SIGNAL ;
    - flop_60_q ( flop_60 QN ) ( flop_76 SI ) + USE SIGNAL ;
    - flop_76_q ( flop_76 QN ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( flop_13 SI ) + USE SIGNAL ;
    - flop_13_q ( flop_13 QN ) ( flop_29 SI ) + USE SIGNAL ;
    - flop_29_q ( flop_29 QN ) ( flop_45 SI ) + USE SIGNAL ;
    - flop_45_q ( flop_45 QN ) ( flop_61 SI ) + USE SIGNAL ;
    - flop_61_q ( flop_61 QN ) ( flop_77 SI ) + USE SIGNAL ;
    - flop_77_q ( flop_77 QN ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( flop_14 SI ) + USE SIGNAL ;
    - flop_14_q ( flop_14 QN ) ( flop_30 SI ) + USE SIGNAL ;
    - flop_30_q ( flop_30 QN ) ( flop_46 SI ) + USE SIGNAL ;
    - flop_46_q ( flop_46 QN ) ( flop_62 SI ) + USE SIGNAL ;
    - flop_62_q ( flop_62 QN ) ( flop_78 SI ) + USE SIGNAL ;
    - flop_78_q ( flop_78 QN ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( flop_15 SI ) + USE SIGNAL ;
    - flop_15_q ( flop_15 QN ) ( flop_31 SI ) + USE SIGNAL ;
    - flop_31_q ( flop_31 QN ) ( flop_47 SI ) + USE SIGNAL ;
    - flop_47_q ( flop_47 QN ) ( flop_63 SI ) + USE SIGNAL ;
    - flop_63_q ( flop_63 QN ) ( flop_79 SI ) + USE SIGNAL ;
    - flop_79_q ( flop_79 QN ) ( PIN scan_out[15] ) + USE SIGNAL ;
END NETS
END DESIGN
