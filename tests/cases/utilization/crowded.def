VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 250000 ) ;
ROW ROW_0 CoreSite 20160 20160 N DO 625 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 23940 FS DO 625 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 20160 27720 N DO 625 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 20160 31500 FS DO 625 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 20160 35280 N DO 625 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 20160 39060 FS DO 625 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 20160 42840 N DO 625 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 20160 46620 FS DO 625 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 20160 50400 N DO 625 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 20160 54180 FS DO 625 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 20160 57960 N DO 625 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 20160 61740 FS DO 625 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 20160 65520 N DO 625 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 20160 69300 FS DO 625 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 20160 73080 N DO 625 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 20160 76860 FS DO 625 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 20160 80640 N DO 625 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 20160 84420 FS DO 625 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 20160 88200 N DO 625 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 20160 91980 FS DO 625 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 20160 95760 N DO 625 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 20160 99540 FS DO 625 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 20160 103320 N DO 625 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 20160 107100 FS DO 625 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 20160 110880 N DO 625 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 20160 114660 FS DO 625 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 20160 118440 N DO 625 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 20160 122220 FS DO 625 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 20160 126000 N DO 625 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 20160 129780 FS DO 625 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 20160 133560 N DO 625 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 20160 137340 FS DO 625 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 20160 141120 N DO 625 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 20160 144900 FS DO 625 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 20160 148680 N DO 625 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 20160 152460 FS DO 625 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 20160 156240 N DO 625 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 20160 160020 FS DO 625 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 20160 163800 N DO 625 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 20160 167580 FS DO 625 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
- u_window RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 30000 30000 ) N ;
- u_inv_0 sg13g2_inv_1 + PLACED ( 20160 20160 ) N ;
- u_fill_0 sg13g2_fill_1 + PLACED ( 21120 20160 ) N ;
END COMPONENTS
END DESIGN
