VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_groups ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 499200 302400 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 18900 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4800 22680 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 4800 26460 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 4800 30240 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 4800 34020 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 4800 37800 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 4800 41580 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 4800 45360 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 4800 49140 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 4800 52920 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 4800 56700 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 4800 60480 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 4800 64260 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 4800 68040 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 4800 71820 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 4800 75600 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 4800 79380 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 4800 83160 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 4800 86940 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 4800 90720 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 4800 94500 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 4800 98280 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 4800 102060 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 4800 105840 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 4800 109620 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 4800 113400 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 4800 117180 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 4800 120960 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 4800 124740 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 4800 128520 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 4800 132300 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 4800 136080 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 4800 139860 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 4800 143640 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 4800 147420 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 4800 151200 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 4800 154980 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 4800 158760 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 4800 162540 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 4800 166320 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 4800 170100 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 4800 173880 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 4800 177660 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 4800 181440 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 4800 185220 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 4800 189000 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 4800 192780 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 4800 196560 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 4800 200340 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 4800 204120 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 4800 207900 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 4800 211680 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 4800 215460 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 4800 219240 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 4800 223020 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 4800 226800 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 4800 230580 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 4800 234360 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 4800 238140 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 4800 241920 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 4800 245700 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 4800 249480 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 4800 253260 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 4800 257040 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 4800 260820 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 4800 264600 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 4800 268380 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 4800 272160 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 4800 275940 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 4800 279720 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 4800 283500 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 4800 287280 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 4800 291060 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 4800 294840 FS DO 1020 BY 1 STEP 480 0 ;
COMPONENTS 15 ;
    - capture_register sg13g2_dfrbpq_1 + PLACED ( 72000 41580 ) N ;
    - data_buffer sg13g2_buf_2 + PLACED ( 120000 94500 ) N ;
    - far_buffer sg13g2_buf_4 + PLACED ( 476640 291060 ) N ;
    - output_buffer sg13g2_buf_2 + PLACED ( 300000 200340 ) N ;
    - select_nand sg13g2_nand2_1 + PLACED ( 150240 120960 ) FS ;
    - spare_g00_dfrbpq_1_0 sg13g2_dfrbpq_1 + PLACED ( 48000 45360 ) FS ;
    - spare_g00_inv_1_0 sg13g2_inv_1 + PLACED ( 51840 41580 ) N ;
    - spare_g00_nand2_1_0 sg13g2_nand2_1 + PLACED ( 53280 41580 ) N ;
    - spare_g00_tiehi_0 sg13g2_tiehi + PLACED ( 48000 41580 ) N ;
    - spare_g00_tielo_0 sg13g2_tielo + PLACED ( 49920 41580 ) N ;
    - spare_g01_dfrbpq_1_0 sg13g2_dfrbpq_1 + PLACED ( 199680 154980 ) N ;
    - spare_g01_inv_1_0 sg13g2_inv_1 + PLACED ( 203520 151200 ) FS ;
    - spare_g01_nand2_1_0 sg13g2_nand2_1 + PLACED ( 204960 151200 ) FS ;
    - spare_g01_tiehi_0 sg13g2_tiehi + PLACED ( 199680 151200 ) FS ;
    - spare_g01_tielo_0 sg13g2_tielo + PLACED ( 201600 151200 ) FS ;
END COMPONENTS
PINS 6 ;
    - captured + NET captured + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 499100 211680 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 100800 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 120960 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 499100 201600 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 110880 ) N ;
    - select_b + NET select_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 131040 ) N ;
END PINS
NETS 14 ;
    - captured ( PIN captured ) ( capture_register Q ) + USE SIGNAL ;
    - clk ( PIN clk ) ( capture_register CLK ) + USE CLOCK ;
    - data ( data_buffer X ) ( select_nand A ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( data_buffer A ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( far_buffer X ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( capture_register RESET_B ) + USE SIGNAL ;
    - select ( select_nand Y ) ( output_buffer A ) ( spare_g01_nand2_1_0 B ) + USE SIGNAL ;
    - select_b ( PIN select_b ) ( select_nand B ) + USE SIGNAL ;
    - selected ( output_buffer X ) ( far_buffer A ) + USE SIGNAL ;
    - spare_fix ( spare_g00_inv_1_0 Y ) ( capture_register D ) + USE SIGNAL ;
    - spare_g00_tiehi_0_net ( spare_g00_tiehi_0 L_HI ) ( spare_g00_nand2_1_0 A ) ( spare_g00_nand2_1_0 B ) + USE SIGNAL ;
    - spare_g00_tielo_0_net ( spare_g00_tielo_0 L_LO ) ( spare_g00_inv_1_0 A ) ( spare_g00_dfrbpq_1_0 D ) ( spare_g00_dfrbpq_1_0 CLK ) ( spare_g00_dfrbpq_1_0 RESET_B ) + USE SIGNAL ;
    - spare_g01_tiehi_0_net ( spare_g01_tiehi_0 L_HI ) ( spare_g01_nand2_1_0 A ) + USE SIGNAL ;
    - spare_g01_tielo_0_net ( spare_g01_tielo_0 L_LO ) ( spare_g01_inv_1_0 A ) ( spare_g01_dfrbpq_1_0 D ) ( spare_g01_dfrbpq_1_0 CLK ) ( spare_g01_dfrbpq_1_0 RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
