VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tracker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 700000 200000 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 1416 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 N DO 1416 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 FS DO 1416 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 N DO 1416 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 FS DO 1416 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 N DO 1416 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 FS DO 1416 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 N DO 1416 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 41580 FS DO 1416 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 45360 N DO 1416 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 49140 FS DO 1416 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 52920 N DO 1416 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 56700 FS DO 1416 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 60480 N DO 1416 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 64260 FS DO 1416 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 68040 N DO 1416 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 71820 FS DO 1416 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 75600 N DO 1416 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 79380 FS DO 1416 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 83160 N DO 1416 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 10080 86940 FS DO 1416 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 10080 90720 N DO 1416 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 10080 94500 FS DO 1416 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 10080 98280 N DO 1416 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 10080 102060 FS DO 1416 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 10080 105840 N DO 1416 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 10080 109620 FS DO 1416 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 10080 113400 N DO 1416 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 10080 117180 FS DO 1416 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 10080 120960 N DO 1416 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 10080 124740 FS DO 1416 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 10080 128520 N DO 1416 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 10080 132300 FS DO 1416 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 10080 136080 N DO 1416 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 10080 139860 FS DO 1416 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 10080 143640 N DO 1416 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 10080 147420 FS DO 1416 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 10080 151200 N DO 1416 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 10080 154980 FS DO 1416 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 10080 158760 N DO 1416 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 10080 162540 FS DO 1416 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 10080 166320 N DO 1416 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 10080 170100 FS DO 1416 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 10080 173880 N DO 1416 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 10080 177660 FS DO 1416 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 10080 181440 N DO 1416 BY 1 STEP 480 0 ;
COMPONENTS 63 ;
- clkbuf_0 sg13g2_buf_8 + PLACED ( 20160 11340 ) N ;
- near sg13g2_dfrbpq_1 + PLACED ( 40320 11340 ) N ;
- clkbuf_chain_0 sg13g2_buf_1 + PLACED ( 20160 18900 ) N ;
- clkbuf_chain_1 sg13g2_buf_1 + PLACED ( 30240 22680 ) N ;
- clkbuf_chain_2 sg13g2_buf_1 + PLACED ( 40320 26460 ) N ;
- clkbuf_chain_3 sg13g2_buf_1 + PLACED ( 50400 30240 ) N ;
- clkbuf_chain_4 sg13g2_buf_1 + PLACED ( 60480 34020 ) N ;
- clkbuf_chain_5 sg13g2_buf_1 + PLACED ( 70560 37800 ) N ;
- clkbuf_chain_6 sg13g2_buf_1 + PLACED ( 80640 41580 ) N ;
- clkbuf_chain_7 sg13g2_buf_1 + PLACED ( 90720 45360 ) N ;
- clkbuf_chain_8 sg13g2_buf_1 + PLACED ( 100800 49140 ) N ;
- clkbuf_chain_9 sg13g2_buf_1 + PLACED ( 110880 52920 ) N ;
- clkbuf_chain_10 sg13g2_buf_1 + PLACED ( 120960 56700 ) N ;
- clkbuf_chain_11 sg13g2_buf_1 + PLACED ( 131040 60480 ) N ;
- clkbuf_chain_12 sg13g2_buf_1 + PLACED ( 141120 64260 ) N ;
- clkbuf_chain_13 sg13g2_buf_1 + PLACED ( 151200 68040 ) N ;
- clkbuf_chain_14 sg13g2_buf_1 + PLACED ( 161280 71820 ) N ;
- clkbuf_chain_15 sg13g2_buf_1 + PLACED ( 171360 75600 ) N ;
- clkbuf_chain_16 sg13g2_buf_1 + PLACED ( 181440 79380 ) N ;
- clkbuf_chain_17 sg13g2_buf_1 + PLACED ( 191520 83160 ) N ;
- clkbuf_chain_18 sg13g2_buf_1 + PLACED ( 201600 86940 ) N ;
- clkbuf_chain_19 sg13g2_buf_1 + PLACED ( 211680 90720 ) N ;
- clkbuf_chain_20 sg13g2_buf_1 + PLACED ( 221760 18900 ) N ;
- clkbuf_chain_21 sg13g2_buf_1 + PLACED ( 231840 22680 ) N ;
- clkbuf_chain_22 sg13g2_buf_1 + PLACED ( 241920 26460 ) N ;
- clkbuf_chain_23 sg13g2_buf_1 + PLACED ( 252000 30240 ) N ;
- clkbuf_chain_24 sg13g2_buf_1 + PLACED ( 262080 34020 ) N ;
- clkbuf_chain_25 sg13g2_buf_1 + PLACED ( 272160 37800 ) N ;
- clkbuf_chain_26 sg13g2_buf_1 + PLACED ( 282240 41580 ) N ;
- clkbuf_chain_27 sg13g2_buf_1 + PLACED ( 292320 45360 ) N ;
- clkbuf_chain_28 sg13g2_buf_1 + PLACED ( 302400 49140 ) N ;
- clkbuf_chain_29 sg13g2_buf_1 + PLACED ( 312480 52920 ) N ;
- clkbuf_chain_30 sg13g2_buf_1 + PLACED ( 322560 56700 ) N ;
- clkbuf_chain_31 sg13g2_buf_1 + PLACED ( 332640 60480 ) N ;
- clkbuf_chain_32 sg13g2_buf_1 + PLACED ( 342720 64260 ) N ;
- clkbuf_chain_33 sg13g2_buf_1 + PLACED ( 352800 68040 ) N ;
- clkbuf_chain_34 sg13g2_buf_1 + PLACED ( 362880 71820 ) N ;
- clkbuf_chain_35 sg13g2_buf_1 + PLACED ( 372960 75600 ) N ;
- clkbuf_chain_36 sg13g2_buf_1 + PLACED ( 383040 79380 ) N ;
- clkbuf_chain_37 sg13g2_buf_1 + PLACED ( 393120 83160 ) N ;
- clkbuf_chain_38 sg13g2_buf_1 + PLACED ( 403200 86940 ) N ;
- clkbuf_chain_39 sg13g2_buf_1 + PLACED ( 413280 90720 ) N ;
- clkbuf_chain_40 sg13g2_buf_1 + PLACED ( 423360 18900 ) N ;
- clkbuf_chain_41 sg13g2_buf_1 + PLACED ( 433440 22680 ) N ;
- clkbuf_chain_42 sg13g2_buf_1 + PLACED ( 443520 26460 ) N ;
- clkbuf_chain_43 sg13g2_buf_1 + PLACED ( 453600 30240 ) N ;
- clkbuf_chain_44 sg13g2_buf_1 + PLACED ( 463680 34020 ) N ;
- clkbuf_chain_45 sg13g2_buf_1 + PLACED ( 473760 37800 ) N ;
- clkbuf_chain_46 sg13g2_buf_1 + PLACED ( 483840 41580 ) N ;
- clkbuf_chain_47 sg13g2_buf_1 + PLACED ( 493920 45360 ) N ;
- clkbuf_chain_48 sg13g2_buf_1 + PLACED ( 504000 49140 ) N ;
- clkbuf_chain_49 sg13g2_buf_1 + PLACED ( 514080 52920 ) N ;
- clkbuf_chain_50 sg13g2_buf_1 + PLACED ( 524160 56700 ) N ;
- clkbuf_chain_51 sg13g2_buf_1 + PLACED ( 534240 60480 ) N ;
- clkbuf_chain_52 sg13g2_buf_1 + PLACED ( 544320 64260 ) N ;
- clkbuf_chain_53 sg13g2_buf_1 + PLACED ( 554400 68040 ) N ;
- clkbuf_chain_54 sg13g2_buf_1 + PLACED ( 564480 71820 ) N ;
- clkbuf_chain_55 sg13g2_buf_1 + PLACED ( 574560 75600 ) N ;
- clkbuf_chain_56 sg13g2_buf_1 + PLACED ( 584640 79380 ) N ;
- clkbuf_chain_57 sg13g2_buf_1 + PLACED ( 594720 83160 ) N ;
- clkbuf_chain_58 sg13g2_buf_1 + PLACED ( 604800 86940 ) N ;
- clkbuf_chain_59 sg13g2_buf_1 + PLACED ( 614880 90720 ) N ;
- far sg13g2_dfrbpq_1 + PLACED ( 650880 11340 ) N ;
END COMPONENTS
PINS 3 ;
- clk_sys + NET clk_sys + DIRECTION INPUT + USE SIGNAL ;
- d + NET d + DIRECTION INPUT + USE SIGNAL ;
- rst_sys_n + NET rst_sys_n + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 64 ;
- clk_sys ( PIN clk_sys ) ( clkbuf_0 A ) ;
- clknet_0 ( clkbuf_0 X ) ( near CLK ) ( clkbuf_chain_0 A ) ;
- clknet_chain_0 ( clkbuf_chain_0 X ) ( clkbuf_chain_1 A ) ;
- clknet_chain_1 ( clkbuf_chain_1 X ) ( clkbuf_chain_2 A ) ;
- clknet_chain_2 ( clkbuf_chain_2 X ) ( clkbuf_chain_3 A ) ;
- clknet_chain_3 ( clkbuf_chain_3 X ) ( clkbuf_chain_4 A ) ;
- clknet_chain_4 ( clkbuf_chain_4 X ) ( clkbuf_chain_5 A ) ;
- clknet_chain_5 ( clkbuf_chain_5 X ) ( clkbuf_chain_6 A ) ;
- clknet_chain_6 ( clkbuf_chain_6 X ) ( clkbuf_chain_7 A ) ;
- clknet_chain_7 ( clkbuf_chain_7 X ) ( clkbuf_chain_8 A ) ;
- clknet_chain_8 ( clkbuf_chain_8 X ) ( clkbuf_chain_9 A ) ;
- clknet_chain_9 ( clkbuf_chain_9 X ) ( clkbuf_chain_10 A ) ;
- clknet_chain_10 ( clkbuf_chain_10 X ) ( clkbuf_chain_11 A ) ;
- clknet_chain_11 ( clkbuf_chain_11 X ) ( clkbuf_chain_12 A ) ;
- clknet_chain_12 ( clkbuf_chain_12 X ) ( clkbuf_chain_13 A ) ;
- clknet_chain_13 ( clkbuf_chain_13 X ) ( clkbuf_chain_14 A ) ;
- clknet_chain_14 ( clkbuf_chain_14 X ) ( clkbuf_chain_15 A ) ;
- clknet_chain_15 ( clkbuf_chain_15 X ) ( clkbuf_chain_16 A ) ;
- clknet_chain_16 ( clkbuf_chain_16 X ) ( clkbuf_chain_17 A ) ;
- clknet_chain_17 ( clkbuf_chain_17 X ) ( clkbuf_chain_18 A ) ;
- clknet_chain_18 ( clkbuf_chain_18 X ) ( clkbuf_chain_19 A ) ;
- clknet_chain_19 ( clkbuf_chain_19 X ) ( clkbuf_chain_20 A ) ;
- clknet_chain_20 ( clkbuf_chain_20 X ) ( clkbuf_chain_21 A ) ;
- clknet_chain_21 ( clkbuf_chain_21 X ) ( clkbuf_chain_22 A ) ;
- clknet_chain_22 ( clkbuf_chain_22 X ) ( clkbuf_chain_23 A ) ;
- clknet_chain_23 ( clkbuf_chain_23 X ) ( clkbuf_chain_24 A ) ;
- clknet_chain_24 ( clkbuf_chain_24 X ) ( clkbuf_chain_25 A ) ;
- clknet_chain_25 ( clkbuf_chain_25 X ) ( clkbuf_chain_26 A ) ;
- clknet_chain_26 ( clkbuf_chain_26 X ) ( clkbuf_chain_27 A ) ;
- clknet_chain_27 ( clkbuf_chain_27 X ) ( clkbuf_chain_28 A ) ;
- clknet_chain_28 ( clkbuf_chain_28 X ) ( clkbuf_chain_29 A ) ;
- clknet_chain_29 ( clkbuf_chain_29 X ) ( clkbuf_chain_30 A ) ;
- clknet_chain_30 ( clkbuf_chain_30 X ) ( clkbuf_chain_31 A ) ;
- clknet_chain_31 ( clkbuf_chain_31 X ) ( clkbuf_chain_32 A ) ;
- clknet_chain_32 ( clkbuf_chain_32 X ) ( clkbuf_chain_33 A ) ;
- clknet_chain_33 ( clkbuf_chain_33 X ) ( clkbuf_chain_34 A ) ;
- clknet_chain_34 ( clkbuf_chain_34 X ) ( clkbuf_chain_35 A ) ;
- clknet_chain_35 ( clkbuf_chain_35 X ) ( clkbuf_chain_36 A ) ;
- clknet_chain_36 ( clkbuf_chain_36 X ) ( clkbuf_chain_37 A ) ;
- clknet_chain_37 ( clkbuf_chain_37 X ) ( clkbuf_chain_38 A ) ;
- clknet_chain_38 ( clkbuf_chain_38 X ) ( clkbuf_chain_39 A ) ;
- clknet_chain_39 ( clkbuf_chain_39 X ) ( clkbuf_chain_40 A ) ;
- clknet_chain_40 ( clkbuf_chain_40 X ) ( clkbuf_chain_41 A ) ;
- clknet_chain_41 ( clkbuf_chain_41 X ) ( clkbuf_chain_42 A ) ;
- clknet_chain_42 ( clkbuf_chain_42 X ) ( clkbuf_chain_43 A ) ;
- clknet_chain_43 ( clkbuf_chain_43 X ) ( clkbuf_chain_44 A ) ;
- clknet_chain_44 ( clkbuf_chain_44 X ) ( clkbuf_chain_45 A ) ;
- clknet_chain_45 ( clkbuf_chain_45 X ) ( clkbuf_chain_46 A ) ;
- clknet_chain_46 ( clkbuf_chain_46 X ) ( clkbuf_chain_47 A ) ;
- clknet_chain_47 ( clkbuf_chain_47 X ) ( clkbuf_chain_48 A ) ;
- clknet_chain_48 ( clkbuf_chain_48 X ) ( clkbuf_chain_49 A ) ;
- clknet_chain_49 ( clkbuf_chain_49 X ) ( clkbuf_chain_50 A ) ;
- clknet_chain_50 ( clkbuf_chain_50 X ) ( clkbuf_chain_51 A ) ;
- clknet_chain_51 ( clkbuf_chain_51 X ) ( clkbuf_chain_52 A ) ;
- clknet_chain_52 ( clkbuf_chain_52 X ) ( clkbuf_chain_53 A ) ;
- clknet_chain_53 ( clkbuf_chain_53 X ) ( clkbuf_chain_54 A ) ;
- clknet_chain_54 ( clkbuf_chain_54 X ) ( clkbuf_chain_55 A ) ;
- clknet_chain_55 ( clkbuf_chain_55 X ) ( clkbuf_chain_56 A ) ;
- clknet_chain_56 ( clkbuf_chain_56 X ) ( clkbuf_chain_57 A ) ;
- clknet_chain_57 ( clkbuf_chain_57 X ) ( clkbuf_chain_58 A ) ;
- clknet_chain_58 ( clkbuf_chain_58 X ) ( clkbuf_chain_59 A ) ;
- clknet_far ( clkbuf_chain_59 X ) ( far CLK ) ;
- d ( PIN d ) ( near D ) ( far D ) ;
- rst_sys_n ( PIN rst_sys_n ) ( near RESET_B ) ( far RESET_B ) ;
END NETS
END DESIGN
