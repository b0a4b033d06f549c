VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tracker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 374 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 N DO 374 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 FS DO 374 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 N DO 374 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 FS DO 374 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 N DO 374 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 FS DO 374 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 N DO 374 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 41580 FS DO 374 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 45360 N DO 374 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 49140 FS DO 374 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 52920 N DO 374 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 56700 FS DO 374 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 60480 N DO 374 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 64260 FS DO 374 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 68040 N DO 374 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 71820 FS DO 374 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 75600 N DO 374 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 79380 FS DO 374 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 83160 N DO 374 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
- clkbuf_0 sg13g2_buf_8 + PLACED ( 20160 11340 ) N ;
- flop_0 sg13g2_dfrbpq_1 + PLACED ( 40320 11340 ) N ;
- hold1 sg13g2_dlygate4sd3_1 + PLACED ( 40320 15120 ) N ;
- flop_1 sg13g2_dfrbpq_1 + PLACED ( 55680 11340 ) N ;
- hold2 sg13g2_dlygate4sd3_1 + PLACED ( 55680 15120 ) N ;
- flop_2 sg13g2_dfrbpq_1 + PLACED ( 71040 11340 ) N ;
- hold3 sg13g2_dlygate4sd3_1 + PLACED ( 71040 15120 ) N ;
- flop_3 sg13g2_dfrbpq_1 + PLACED ( 86400 11340 ) N ;
- hold4 sg13g2_dlygate4sd3_1 + PLACED ( 86400 15120 ) N ;
END COMPONENTS
PINS 5 ;
- clk_sys + NET clk_sys + DIRECTION INPUT + USE SIGNAL ;
- d[0] + NET d_0 + DIRECTION INPUT + USE SIGNAL ;
- d[1] + NET d_1 + DIRECTION INPUT + USE SIGNAL ;
- d[2] + NET d_2 + DIRECTION INPUT + USE SIGNAL ;
- d[3] + NET d_3 + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 10 ;
- clk_sys ( PIN clk_sys ) ( clkbuf_0 A ) ;
- d_0 ( PIN d[0] ) ( hold1 A ) ;
- net0 ( hold1 X ) ( flop_0 D ) ;
- d_1 ( PIN d[1] ) ( hold2 A ) ;
- net1 ( hold2 X ) ( flop_1 D ) ;
- d_2 ( PIN d[2] ) ( hold3 A ) ;
- net2 ( hold3 X ) ( flop_2 D ) ;
- d_3 ( PIN d[3] ) ( hold4 A ) ;
- net3 ( hold4 X ) ( flop_3 D ) ;
- clknet_0 ( clkbuf_0 X ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ;
END NETS
END DESIGN
