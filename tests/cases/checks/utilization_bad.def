VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tracker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 41580 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 45360 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 49140 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 52920 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 56700 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 60480 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 64260 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 68040 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 71820 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 75600 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 79380 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 83160 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 10080 86940 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 10080 90720 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 10080 94500 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 10080 98280 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 10080 102060 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 10080 105840 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 10080 109620 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 10080 113400 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 10080 117180 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 10080 120960 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 10080 124740 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 10080 128520 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 10080 132300 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 10080 136080 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 10080 139860 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 10080 143640 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 10080 147420 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 10080 151200 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 10080 154980 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 10080 158760 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 10080 162540 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 10080 166320 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 10080 170100 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 10080 173880 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 10080 177660 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 10080 181440 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 10080 185220 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 10080 189000 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 10080 192780 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 10080 196560 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 10080 200340 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 10080 204120 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 10080 207900 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 10080 211680 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 10080 215460 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 10080 219240 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 10080 223020 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 10080 226800 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 10080 230580 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 10080 234360 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 10080 238140 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 10080 241920 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 10080 245700 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 10080 249480 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 10080 253260 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 10080 257040 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 10080 260820 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 10080 264600 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 10080 268380 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 10080 272160 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 10080 275940 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 10080 279720 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 10080 283500 FS DO 791 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
- flop_0 sg13g2_dfrbpq_1 + PLACED ( 40320 11340 ) N ;
- flop_1 sg13g2_dfrbpq_1 + PLACED ( 80640 11340 ) N ;
END COMPONENTS
NETS 1 ;
- q_0 ( flop_0 Q ) ( flop_1 D )
  + ROUTED Metal2 ( 50000 13000 ) ( * 20000 ) ( 90000 * ) ;
END NETS
END DESIGN
