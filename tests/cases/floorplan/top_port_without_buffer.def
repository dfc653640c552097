# level holm_twe
# expect keep-outs
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN holm_twe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 317440 130780 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 4860 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5130 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5400 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 5670 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 540 5940 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 540 6210 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 540 6480 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 540 6750 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 540 7020 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 540 7290 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 540 7560 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 540 7830 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 540 8100 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 540 8370 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 540 8640 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 540 8910 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 540 9180 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 540 9450 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 540 9720 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 540 9990 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 540 10260 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 540 10530 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 540 10800 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 540 11070 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 540 11340 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 540 11610 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 540 11880 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 540 12150 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 540 12420 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 540 12690 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 540 12960 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 540 13230 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 540 13500 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 540 13770 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 540 14040 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 540 14310 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 540 14580 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 540 14850 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 540 15120 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 540 15390 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 540 15660 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 540 15930 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 540 16200 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 540 16470 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 540 16740 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 540 17010 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 540 17280 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 540 17550 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 540 17820 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 540 18090 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 540 18360 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 540 18630 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 540 18900 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 540 19170 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 540 19440 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 540 19710 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 540 19980 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 540 20250 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 540 20520 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 540 20790 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 540 21060 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 540 21330 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 540 21600 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 540 21870 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 540 22140 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 540 22410 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 540 22680 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 540 22950 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 540 23220 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 540 23490 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 540 23760 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 540 24030 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 540 24300 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 540 24570 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 540 124840 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 540 125110 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 540 125380 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 540 125650 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 540 125920 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 540 126190 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 540 126460 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 540 126730 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 540 127000 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 540 127270 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 540 127540 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 540 127810 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 540 128080 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 540 128350 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 540 128620 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 540 128890 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 540 129160 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 540 129430 FS DO 5858 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 540 129700 N DO 5858 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 540 129970 FS DO 5858 BY 1 STEP 54 0 ;
COMPONENTS 136 ;
    - u_lane0 twe_lane + FIXED ( 5940 24840 ) N ;
    - u_lane1 twe_lane + FIXED ( 21340 24840 ) N ;
    - u_lane2 twe_lane + FIXED ( 36740 24840 ) N ;
    - u_lane3 twe_lane + FIXED ( 52140 24840 ) N ;
    - u_lane4 twe_lane + FIXED ( 260700 24840 ) FN ;
    - u_lane5 twe_lane + FIXED ( 276100 24840 ) FN ;
    - u_lane6 twe_lane + FIXED ( 291500 24840 ) FN ;
    - u_lane7 twe_lane + FIXED ( 306900 24840 ) FN ;
    - u_staging.u_ram_a0.u_sram fakeram_256x128 + FIXED ( 75640 40840 ) N ;
    - u_staging.u_ram_b0.u_sram fakeram_256x128 + FIXED ( 92360 40840 ) FN ;
    - u_staging.u_ram_a1.u_sram fakeram_256x128 + FIXED ( 119880 40840 ) N ;
    - u_staging.u_ram_b1.u_sram fakeram_256x128 + FIXED ( 136600 40840 ) FN ;
    - u_staging.u_ram_a2.u_sram fakeram_256x128 + FIXED ( 164120 40840 ) N ;
    - u_staging.u_ram_b2.u_sram fakeram_256x128 + FIXED ( 180840 40840 ) FN ;
    - u_staging.u_ram_a3.u_sram fakeram_256x128 + FIXED ( 208360 40840 ) N ;
    - u_staging.u_ram_b3.u_sram fakeram_256x128 + FIXED ( 225080 40840 ) FN ;
    - input0 BUFx2_ASAP7_75t_L + PLACED ( 6840 125110 ) N ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 7140 125110 ) N ;
    - input2 BUFx2_ASAP7_75t_L + PLACED ( 7440 125110 ) N ;
    - input3 BUFx2_ASAP7_75t_L + PLACED ( 7840 125110 ) N ;
    - input4 BUFx2_ASAP7_75t_L + PLACED ( 8440 125110 ) N ;
    - input5 BUFx2_ASAP7_75t_L + PLACED ( 9040 125110 ) N ;
    - input6 BUFx2_ASAP7_75t_L + PLACED ( 9640 125110 ) N ;
    - input7 BUFx2_ASAP7_75t_L + PLACED ( 10240 125110 ) N ;
    - input8 BUFx2_ASAP7_75t_L + PLACED ( 10840 125110 ) N ;
    - input9 BUFx2_ASAP7_75t_L + PLACED ( 11440 125110 ) N ;
    - input10 BUFx2_ASAP7_75t_L + PLACED ( 12040 125110 ) N ;
    - input11 BUFx2_ASAP7_75t_L + PLACED ( 12640 125110 ) N ;
    - input12 BUFx2_ASAP7_75t_L + PLACED ( 13240 125110 ) N ;
    - input14 BUFx2_ASAP7_75t_L + PLACED ( 22540 125110 ) N ;
    - input15 BUFx2_ASAP7_75t_L + PLACED ( 22840 125110 ) N ;
    - input16 BUFx2_ASAP7_75t_L + PLACED ( 23240 125110 ) N ;
    - input17 BUFx2_ASAP7_75t_L + PLACED ( 23840 125110 ) N ;
    - input18 BUFx2_ASAP7_75t_L + PLACED ( 24440 125110 ) N ;
    - input19 BUFx2_ASAP7_75t_L + PLACED ( 25040 125110 ) N ;
    - input20 BUFx2_ASAP7_75t_L + PLACED ( 25640 125110 ) N ;
    - input21 BUFx2_ASAP7_75t_L + PLACED ( 26240 125110 ) N ;
    - input22 BUFx2_ASAP7_75t_L + PLACED ( 26840 125110 ) N ;
    - input23 BUFx2_ASAP7_75t_L + PLACED ( 27440 125110 ) N ;
    - input24 BUFx2_ASAP7_75t_L + PLACED ( 28040 125110 ) N ;
    - input25 BUFx2_ASAP7_75t_L + PLACED ( 28640 125110 ) N ;
    - input26 BUFx2_ASAP7_75t_L + PLACED ( 37640 125110 ) N ;
    - input27 BUFx2_ASAP7_75t_L + PLACED ( 37940 125110 ) N ;
    - input28 BUFx2_ASAP7_75t_L + PLACED ( 38240 125110 ) N ;
    - input29 BUFx2_ASAP7_75t_L + PLACED ( 38640 125110 ) N ;
    - input30 BUFx2_ASAP7_75t_L + PLACED ( 39240 125110 ) N ;
    - input31 BUFx2_ASAP7_75t_L + PLACED ( 39840 125110 ) N ;
    - input32 BUFx2_ASAP7_75t_L + PLACED ( 40440 125110 ) N ;
    - input33 BUFx2_ASAP7_75t_L + PLACED ( 41040 125110 ) N ;
    - input34 BUFx2_ASAP7_75t_L + PLACED ( 41640 125110 ) N ;
    - input35 BUFx2_ASAP7_75t_L + PLACED ( 42240 125110 ) N ;
    - input36 BUFx2_ASAP7_75t_L + PLACED ( 42840 125110 ) N ;
    - input37 BUFx2_ASAP7_75t_L + PLACED ( 43440 125110 ) N ;
    - input38 BUFx2_ASAP7_75t_L + PLACED ( 44040 125110 ) N ;
    - input39 BUFx2_ASAP7_75t_L + PLACED ( 53040 125110 ) N ;
    - input40 BUFx2_ASAP7_75t_L + PLACED ( 53340 125110 ) N ;
    - input41 BUFx2_ASAP7_75t_L + PLACED ( 53640 125110 ) N ;
    - input42 BUFx2_ASAP7_75t_L + PLACED ( 54040 125110 ) N ;
    - input43 BUFx2_ASAP7_75t_L + PLACED ( 54640 125110 ) N ;
    - input44 BUFx2_ASAP7_75t_L + PLACED ( 55240 125110 ) N ;
    - input45 BUFx2_ASAP7_75t_L + PLACED ( 55840 125110 ) N ;
    - input46 BUFx2_ASAP7_75t_L + PLACED ( 56440 125110 ) N ;
    - input47 BUFx2_ASAP7_75t_L + PLACED ( 57040 125110 ) N ;
    - input48 BUFx2_ASAP7_75t_L + PLACED ( 57640 125110 ) N ;
    - input49 BUFx2_ASAP7_75t_L + PLACED ( 58240 125110 ) N ;
    - input50 BUFx2_ASAP7_75t_L + PLACED ( 58840 125110 ) N ;
    - input51 BUFx2_ASAP7_75t_L + PLACED ( 59440 125110 ) N ;
    - input52 BUFx2_ASAP7_75t_L + PLACED ( 261600 125110 ) N ;
    - input53 BUFx2_ASAP7_75t_L + PLACED ( 261900 125110 ) N ;
    - input54 BUFx2_ASAP7_75t_L + PLACED ( 262200 125110 ) N ;
    - input55 BUFx2_ASAP7_75t_L + PLACED ( 262600 125110 ) N ;
    - input56 BUFx2_ASAP7_75t_L + PLACED ( 263200 125110 ) N ;
    - input57 BUFx2_ASAP7_75t_L + PLACED ( 263800 125110 ) N ;
    - input58 BUFx2_ASAP7_75t_L + PLACED ( 264400 125110 ) N ;
    - input59 BUFx2_ASAP7_75t_L + PLACED ( 265000 125110 ) N ;
    - input60 BUFx2_ASAP7_75t_L + PLACED ( 265600 125110 ) N ;
    - input61 BUFx2_ASAP7_75t_L + PLACED ( 266200 125110 ) N ;
    - input62 BUFx2_ASAP7_75t_L + PLACED ( 266800 125110 ) N ;
    - input63 BUFx2_ASAP7_75t_L + PLACED ( 267400 125110 ) N ;
    - input64 BUFx2_ASAP7_75t_L + PLACED ( 268000 125110 ) N ;
    - input65 BUFx2_ASAP7_75t_L + PLACED ( 277000 125110 ) N ;
    - input66 BUFx2_ASAP7_75t_L + PLACED ( 277300 125110 ) N ;
    - input67 BUFx2_ASAP7_75t_L + PLACED ( 277600 125110 ) N ;
    - input68 BUFx2_ASAP7_75t_L + PLACED ( 278000 125110 ) N ;
    - input69 BUFx2_ASAP7_75t_L + PLACED ( 278600 125110 ) N ;
    - input70 BUFx2_ASAP7_75t_L + PLACED ( 279200 125110 ) N ;
    - input71 BUFx2_ASAP7_75t_L + PLACED ( 279800 125110 ) N ;
    - input72 BUFx2_ASAP7_75t_L + PLACED ( 280400 125110 ) N ;
    - input73 BUFx2_ASAP7_75t_L + PLACED ( 281000 125110 ) N ;
    - input74 BUFx2_ASAP7_75t_L + PLACED ( 281600 125110 ) N ;
    - input75 BUFx2_ASAP7_75t_L + PLACED ( 282200 125110 ) N ;
    - input76 BUFx2_ASAP7_75t_L + PLACED ( 282800 125110 ) N ;
    - input77 BUFx2_ASAP7_75t_L + PLACED ( 283400 125110 ) N ;
    - input78 BUFx2_ASAP7_75t_L + PLACED ( 292400 125110 ) N ;
    - input79 BUFx2_ASAP7_75t_L + PLACED ( 292700 125110 ) N ;
    - input80 BUFx2_ASAP7_75t_L + PLACED ( 293000 125110 ) N ;
    - input81 BUFx2_ASAP7_75t_L + PLACED ( 293400 125110 ) N ;
    - input82 BUFx2_ASAP7_75t_L + PLACED ( 294000 125110 ) N ;
    - input83 BUFx2_ASAP7_75t_L + PLACED ( 294600 125110 ) N ;
    - input84 BUFx2_ASAP7_75t_L + PLACED ( 295200 125110 ) N ;
    - input85 BUFx2_ASAP7_75t_L + PLACED ( 295800 125110 ) N ;
    - input86 BUFx2_ASAP7_75t_L + PLACED ( 296400 125110 ) N ;
    - input87 BUFx2_ASAP7_75t_L + PLACED ( 297000 125110 ) N ;
    - input88 BUFx2_ASAP7_75t_L + PLACED ( 297600 125110 ) N ;
    - input89 BUFx2_ASAP7_75t_L + PLACED ( 298200 125110 ) N ;
    - input90 BUFx2_ASAP7_75t_L + PLACED ( 298800 125110 ) N ;
    - input91 BUFx2_ASAP7_75t_L + PLACED ( 307800 125110 ) N ;
    - input92 BUFx2_ASAP7_75t_L + PLACED ( 308100 125110 ) N ;
    - input93 BUFx2_ASAP7_75t_L + PLACED ( 308400 125110 ) N ;
    - input94 BUFx2_ASAP7_75t_L + PLACED ( 308800 125110 ) N ;
    - input95 BUFx2_ASAP7_75t_L + PLACED ( 309400 125110 ) N ;
    - input96 BUFx2_ASAP7_75t_L + PLACED ( 310000 125110 ) N ;
    - input97 BUFx2_ASAP7_75t_L + PLACED ( 310600 125110 ) N ;
    - input98 BUFx2_ASAP7_75t_L + PLACED ( 311200 125110 ) N ;
    - input99 BUFx2_ASAP7_75t_L + PLACED ( 311800 125110 ) N ;
    - input100 BUFx2_ASAP7_75t_L + PLACED ( 312400 125110 ) N ;
    - input101 BUFx2_ASAP7_75t_L + PLACED ( 313000 125110 ) N ;
    - input102 BUFx2_ASAP7_75t_L + PLACED ( 313600 125110 ) N ;
    - input103 BUFx2_ASAP7_75t_L + PLACED ( 314200 125110 ) N ;
    - u_drain.u_chain0.chain_out[0] SDFHx1_ASAP7_75t_L + PLACED ( 6940 1620 ) N ;
    - u_writer.data0 SDFHx1_ASAP7_75t_L + PLACED ( 82140 2160 ) N ;
    - u_drain.u_chain1.chain_out[0] SDFHx1_ASAP7_75t_L + PLACED ( 22340 1620 ) N ;
    - u_writer.data1 SDFHx1_ASAP7_75t_L + PLACED ( 92140 2160 ) N ;
    - u_drain.u_chain2.chain_out[0] SDFHx1_ASAP7_75t_L + PLACED ( 37740 1620 ) N ;
    - u_writer.data2 SDFHx1_ASAP7_75t_L + PLACED ( 102140 2160 ) N ;
    - u_drain.u_chain3.chain_out[0] SDFHx1_ASAP7_75t_L + PLACED ( 53140 1620 ) N ;
    - u_writer.data3 SDFHx1_ASAP7_75t_L + PLACED ( 112140 2160 ) N ;
    - u_drain.u_chain4.chain_out[0] SDFHx1_ASAP7_75t_L + PLACED ( 261700 1620 ) N ;
    - u_writer.data4 SDFHx1_ASAP7_75t_L + PLACED ( 122140 2160 ) N ;
    - u_drain.u_chain5.chain_out[0] SDFHx1_ASAP7_75t_L + PLACED ( 277100 1620 ) N ;
    - u_writer.data5 SDFHx1_ASAP7_75t_L + PLACED ( 132140 2160 ) N ;
    - u_drain.u_chain6.chain_out[0] SDFHx1_ASAP7_75t_L + PLACED ( 292500 1620 ) N ;
    - u_writer.data6 SDFHx1_ASAP7_75t_L + PLACED ( 142140 2160 ) N ;
    - u_drain.u_chain7.chain_out[0] SDFHx1_ASAP7_75t_L + PLACED ( 307900 1620 ) N ;
    - u_ring_node.state[0] SDFHx1_ASAP7_75t_L + PLACED ( 2540 1080 ) N ;
    - u_ring_node.state[1] SDFHx1_ASAP7_75t_L + PLACED ( 4540 1080 ) N ;
END COMPONENTS
PINS 126 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 162140 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 162284 0 ) N ;
    - axi_wdata[0] + NET axi_wdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 161996 0 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -135 ) ( 12 135 ) + PLACED ( 0 5000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -135 ) ( 12 135 ) + PLACED ( 0 5400 ) N ;
    - tb_flush_valid + NET tb_flush_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -135 ) ( 12 135 ) + PLACED ( 162140 130780 ) N ;
    - tb_data[0] + NET tb_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 6940 130780 ) N ;
    - tb_valid[0] + NET tb_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 7240 130780 ) N ;
    - tb_ready[0] + NET tb_ready[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 7540 130780 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 7940 130780 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 8540 130780 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 9140 130780 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 9740 130780 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 10340 130780 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 10940 130780 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 11540 130780 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 12140 130780 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 12740 130780 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 13340 130780 ) N ;
    - tb_data[512] + NET tb_data[512] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 22340 130780 ) N ;
    - tb_valid[1] + NET tb_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 22640 130780 ) N ;
    - tb_ready[1] + NET tb_ready[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 22940 130780 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 23340 130780 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 23940 130780 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 24540 130780 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 25140 130780 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 25740 130780 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 26340 130780 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 26940 130780 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 27540 130780 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 28140 130780 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 28740 130780 ) N ;
    - tb_data[1024] + NET tb_data[1024] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 37740 130780 ) N ;
    - tb_valid[2] + NET tb_valid[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 38040 130780 ) N ;
    - tb_ready[2] + NET tb_ready[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 38340 130780 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 38740 130780 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 39340 130780 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 39940 130780 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 40540 130780 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 41140 130780 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 41740 130780 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 42340 130780 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 42940 130780 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 43540 130780 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 44140 130780 ) N ;
    - tb_data[1536] + NET tb_data[1536] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 53140 130780 ) N ;
    - tb_valid[3] + NET tb_valid[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 53440 130780 ) N ;
    - tb_ready[3] + NET tb_ready[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 53740 130780 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 54140 130780 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 54740 130780 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 55340 130780 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 55940 130780 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 56540 130780 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 57140 130780 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 57740 130780 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 58340 130780 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 58940 130780 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 59540 130780 ) N ;
    - tb_data[2048] + NET tb_data[2048] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 261700 130780 ) N ;
    - tb_valid[4] + NET tb_valid[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 262000 130780 ) N ;
    - tb_ready[4] + NET tb_ready[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 262300 130780 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 262700 130780 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 263300 130780 ) N ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 263900 130780 ) N ;
    - scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 264500 130780 ) N ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 265100 130780 ) N ;
    - scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 265700 130780 ) N ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 266300 130780 ) N ;
    - scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 266900 130780 ) N ;
    - scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 267500 130780 ) N ;
    - scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 268100 130780 ) N ;
    - tb_data[2560] + NET tb_data[2560] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 277100 130780 ) N ;
    - tb_valid[5] + NET tb_valid[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 277400 130780 ) N ;
    - tb_ready[5] + NET tb_ready[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 277700 130780 ) N ;
    - scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 278100 130780 ) N ;
    - scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 278700 130780 ) N ;
    - scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 279300 130780 ) N ;
    - scan_out[26] + NET scan_out[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 279900 130780 ) N ;
    - scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 280500 130780 ) N ;
    - scan_out[27] + NET scan_out[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 281100 130780 ) N ;
    - scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 281700 130780 ) N ;
    - scan_out[28] + NET scan_out[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 282300 130780 ) N ;
    - scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 282900 130780 ) N ;
    - scan_out[29] + NET scan_out[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 283500 130780 ) N ;
    - tb_data[3072] + NET tb_data[3072] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 292500 130780 ) N ;
    - tb_valid[6] + NET tb_valid[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 292800 130780 ) N ;
    - tb_ready[6] + NET tb_ready[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 293100 130780 ) N ;
    - scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 293500 130780 ) N ;
    - scan_out[30] + NET scan_out[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 294100 130780 ) N ;
    - scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 294700 130780 ) N ;
    - scan_out[31] + NET scan_out[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 295300 130780 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 295900 130780 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 296500 130780 ) N ;
    - scan_in[33] + NET scan_in[33] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 297100 130780 ) N ;
    - scan_out[33] + NET scan_out[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 297700 130780 ) N ;
    - scan_in[34] + NET scan_in[34] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 298300 130780 ) N ;
    - scan_out[34] + NET scan_out[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 298900 130780 ) N ;
    - tb_data[3584] + NET tb_data[3584] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 307900 130780 ) N ;
    - tb_valid[7] + NET tb_valid[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 308200 130780 ) N ;
    - tb_ready[7] + NET tb_ready[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 308500 130780 ) N ;
    - scan_in[35] + NET scan_in[35] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 308900 130780 ) N ;
    - scan_out[35] + NET scan_out[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 309500 130780 ) N ;
    - scan_in[36] + NET scan_in[36] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 310100 130780 ) N ;
    - scan_out[36] + NET scan_out[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 310700 130780 ) N ;
    - scan_in[37] + NET scan_in[37] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 311300 130780 ) N ;
    - scan_out[37] + NET scan_out[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 311900 130780 ) N ;
    - scan_in[38] + NET scan_in[38] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 312500 130780 ) N ;
    - scan_out[38] + NET scan_out[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 313100 130780 ) N ;
    - scan_in[39] + NET scan_in[39] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 313700 130780 ) N ;
    - scan_out[39] + NET scan_out[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 314300 130780 ) N ;
    - scan_in[40] + NET scan_in[40] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -135 ) ( 12 135 ) + PLACED ( 0 6000 ) N ;
    - scan_out[40] + NET scan_out[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -135 ) ( 12 135 ) + PLACED ( 0 6300 ) N ;
    - scan_in[41] + NET scan_in[41] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -135 ) ( 12 135 ) + PLACED ( 0 6600 ) N ;
    - scan_out[41] + NET scan_out[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -135 ) ( 12 135 ) + PLACED ( 0 6900 ) N ;
    - scan_in[42] + NET scan_in[42] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -135 ) ( 12 135 ) + PLACED ( 0 7200 ) N ;
    - scan_out[42] + NET scan_out[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -135 ) ( 12 135 ) + PLACED ( 0 7500 ) N ;
    - scan_in[43] + NET scan_in[43] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -135 ) ( 12 135 ) + PLACED ( 0 7800 ) N ;
    - scan_out[43] + NET scan_out[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -135 ) ( 12 135 ) + PLACED ( 0 8100 ) N ;
    - scan_in[44] + NET scan_in[44] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -135 ) ( 12 135 ) + PLACED ( 0 8400 ) N ;
    - scan_out[44] + NET scan_out[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -135 ) ( 12 135 ) + PLACED ( 0 8700 ) N ;
    - scan_in[45] + NET scan_in[45] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -135 ) ( 12 135 ) + PLACED ( 0 9000 ) N ;
    - scan_out[45] + NET scan_out[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -135 ) ( 12 135 ) + PLACED ( 0 9300 ) N ;
    - scan_in[46] + NET scan_in[46] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -135 ) ( 12 135 ) + PLACED ( 0 9600 ) N ;
    - scan_out[46] + NET scan_out[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -135 ) ( 12 135 ) + PLACED ( 0 9900 ) N ;
    - scan_in[47] + NET scan_in[47] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -135 ) ( 12 135 ) + PLACED ( 0 10200 ) N ;
    - scan_out[47] + NET scan_out[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -135 ) ( 12 135 ) + PLACED ( 0 10500 ) N ;
END PINS
BLOCKAGES 13 ;
    - PLACEMENT RECT ( 540 24840 ) ( 5940 124840 ) ;
    - PLACEMENT RECT ( 15940 24840 ) ( 21340 124840 ) ;
    - PLACEMENT RECT ( 31340 24840 ) ( 36740 124840 ) ;
    - PLACEMENT RECT ( 46740 24840 ) ( 52140 124840 ) ;
    - PLACEMENT RECT ( 270700 24840 ) ( 276100 124840 ) ;
    - PLACEMENT RECT ( 286100 24840 ) ( 291500 124840 ) ;
    - PLACEMENT RECT ( 301500 24840 ) ( 306900 124840 ) ;
    - PLACEMENT RECT ( 316900 24840 ) ( 316900 124840 ) ;
    - PLACEMENT + SOFT RECT ( 62140 40840 ) ( 75640 124840 ) ;
    - PLACEMENT + SOFT RECT ( 109080 40840 ) ( 119880 124840 ) ;
    - PLACEMENT + SOFT RECT ( 153320 40840 ) ( 164120 124840 ) ;
    - PLACEMENT + SOFT RECT ( 197560 40840 ) ( 208360 124840 ) ;
    - PLACEMENT + SOFT RECT ( 241800 40840 ) ( 260700 124840 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 288 + SHAPE STRIPE ( 540 1000 ) ( 2000 1000 )
      + ROUTED M6 288 + SHAPE STRIPE ( 540 1000 ) ( 2000 1000 ) ;
END SPECIALNETS
NETS 238 ;
    - clk ( PIN clk ) ( u_drain.u_chain0.chain_out[0] CLK ) ( u_writer.data0 CLK ) ( u_drain.u_chain1.chain_out[0] CLK ) ( u_writer.data1 CLK ) ( u_drain.u_chain2.chain_out[0] CLK ) ( u_writer.data2 CLK ) ( u_drain.u_chain3.chain_out[0] CLK ) ( u_writer.data3 CLK ) ( u_drain.u_chain4.chain_out[0] CLK ) ( u_writer.data4 CLK ) ( u_drain.u_chain5.chain_out[0] CLK ) ( u_writer.data5 CLK ) ( u_drain.u_chain6.chain_out[0] CLK ) ( u_writer.data6 CLK ) ( u_drain.u_chain7.chain_out[0] CLK ) ;
    - rst_n ( PIN rst_n ) ;
    - axi_wdata[0] ( PIN axi_wdata[0] ) ;
    - ring_clk ( PIN ring_clk ) ( u_ring_node.state[0] CLK ) ( u_ring_node.state[1] CLK ) ;
    - scan_en ( PIN scan_en ) ( u_drain.u_chain0.chain_out[0] SE ) ( u_writer.data0 SE ) ( u_drain.u_chain1.chain_out[0] SE ) ( u_writer.data1 SE ) ( u_drain.u_chain2.chain_out[0] SE ) ( u_writer.data2 SE ) ( u_drain.u_chain3.chain_out[0] SE ) ( u_writer.data3 SE ) ( u_drain.u_chain4.chain_out[0] SE ) ( u_writer.data4 SE ) ( u_drain.u_chain5.chain_out[0] SE ) ( u_writer.data5 SE ) ( u_drain.u_chain6.chain_out[0] SE ) ( u_writer.data6 SE ) ( u_drain.u_chain7.chain_out[0] SE ) ( u_ring_node.state[0] SE ) ( u_ring_node.state[1] SE ) ;
    - tb_flush_valid ( PIN tb_flush_valid ) ;
    - tb_data[0] ( PIN tb_data[0] ) ( input0 A ) ;
    - input0_net ( input0 Y ) ( u_lane0 tb_data[0] ) ;
    - tb_valid[0] ( PIN tb_valid[0] ) ( input1 A ) ;
    - input1_net ( input1 Y ) ( u_lane0 tb_valid ) ;
    - tb_ready[0] ( PIN tb_ready[0] ) ( input2 Y ) ;
    - input2_net ( u_lane0 tb_ready ) ( input2 A ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( input3 A ) ;
    - input3_net ( input3 Y ) ( u_lane0 scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( input4 Y ) ;
    - input4_net ( u_lane0 scan_out[0] ) ( input4 A ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( input5 A ) ;
    - input5_net ( input5 Y ) ( u_lane0 scan_in[1] ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( input6 Y ) ;
    - input6_net ( u_lane0 scan_out[1] ) ( input6 A ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( input7 A ) ;
    - input7_net ( input7 Y ) ( u_lane0 scan_in[2] ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( input8 Y ) ;
    - input8_net ( u_lane0 scan_out[2] ) ( input8 A ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( input9 A ) ;
    - input9_net ( input9 Y ) ( u_lane0 scan_in[3] ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( input10 Y ) ;
    - input10_net ( u_lane0 scan_out[3] ) ( input10 A ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( input11 A ) ;
    - input11_net ( input11 Y ) ( u_lane0 scan_in[4] ) ;
    - scan_out[4] ( PIN scan_out[4] ) ( input12 Y ) ;
    - input12_net ( u_lane0 scan_out[4] ) ( input12 A ) ;
    - tb_data[512] ( PIN tb_data[512] ) ( u_lane1 tb_data[0] ) ;
    - tb_valid[1] ( PIN tb_valid[1] ) ( input14 A ) ;
    - input14_net ( input14 Y ) ( u_lane1 tb_valid ) ;
    - tb_ready[1] ( PIN tb_ready[1] ) ( input15 Y ) ;
    - input15_net ( u_lane1 tb_ready ) ( input15 A ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( input16 A ) ;
    - input16_net ( input16 Y ) ( u_lane1 scan_in[0] ) ;
    - scan_out[5] ( PIN scan_out[5] ) ( input17 Y ) ;
    - input17_net ( u_lane1 scan_out[0] ) ( input17 A ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( input18 A ) ;
    - input18_net ( input18 Y ) ( u_lane1 scan_in[1] ) ;
    - scan_out[6] ( PIN scan_out[6] ) ( input19 Y ) ;
    - input19_net ( u_lane1 scan_out[1] ) ( input19 A ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( input20 A ) ;
    - input20_net ( input20 Y ) ( u_lane1 scan_in[2] ) ;
    - scan_out[7] ( PIN scan_out[7] ) ( input21 Y ) ;
    - input21_net ( u_lane1 scan_out[2] ) ( input21 A ) ;
    - scan_in[8] ( PIN scan_in[8] ) ( input22 A ) ;
    - input22_net ( input22 Y ) ( u_lane1 scan_in[3] ) ;
    - scan_out[8] ( PIN scan_out[8] ) ( input23 Y ) ;
    - input23_net ( u_lane1 scan_out[3] ) ( input23 A ) ;
    - scan_in[9] ( PIN scan_in[9] ) ( input24 A ) ;
    - input24_net ( input24 Y ) ( u_lane1 scan_in[4] ) ;
    - scan_out[9] ( PIN scan_out[9] ) ( input25 Y ) ;
    - input25_net ( u_lane1 scan_out[4] ) ( input25 A ) ;
    - tb_data[1024] ( PIN tb_data[1024] ) ( input26 A ) ;
    - input26_net ( input26 Y ) ( u_lane2 tb_data[0] ) ;
    - tb_valid[2] ( PIN tb_valid[2] ) ( input27 A ) ;
    - input27_net ( input27 Y ) ( u_lane2 tb_valid ) ;
    - tb_ready[2] ( PIN tb_ready[2] ) ( input28 Y ) ;
    - input28_net ( u_lane2 tb_ready ) ( input28 A ) ;
    - scan_in[10] ( PIN scan_in[10] ) ( input29 A ) ;
    - input29_net ( input29 Y ) ( u_lane2 scan_in[0] ) ;
    - scan_out[10] ( PIN scan_out[10] ) ( input30 Y ) ;
    - input30_net ( u_lane2 scan_out[0] ) ( input30 A ) ;
    - scan_in[11] ( PIN scan_in[11] ) ( input31 A ) ;
    - input31_net ( input31 Y ) ( u_lane2 scan_in[1] ) ;
    - scan_out[11] ( PIN scan_out[11] ) ( input32 Y ) ;
    - input32_net ( u_lane2 scan_out[1] ) ( input32 A ) ;
    - scan_in[12] ( PIN scan_in[12] ) ( input33 A ) ;
    - input33_net ( input33 Y ) ( u_lane2 scan_in[2] ) ;
    - scan_out[12] ( PIN scan_out[12] ) ( input34 Y ) ;
    - input34_net ( u_lane2 scan_out[2] ) ( input34 A ) ;
    - scan_in[13] ( PIN scan_in[13] ) ( input35 A ) ;
    - input35_net ( input35 Y ) ( u_lane2 scan_in[3] ) ;
    - scan_out[13] ( PIN scan_out[13] ) ( input36 Y ) ;
    - input36_net ( u_lane2 scan_out[3] ) ( input36 A ) ;
    - scan_in[14] ( PIN scan_in[14] ) ( input37 A ) ;
    - input37_net ( input37 Y ) ( u_lane2 scan_in[4] ) ;
    - scan_out[14] ( PIN scan_out[14] ) ( input38 Y ) ;
    - input38_net ( u_lane2 scan_out[4] ) ( input38 A ) ;
    - tb_data[1536] ( PIN tb_data[1536] ) ( input39 A ) ;
    - input39_net ( input39 Y ) ( u_lane3 tb_data[0] ) ;
    - tb_valid[3] ( PIN tb_valid[3] ) ( input40 A ) ;
    - input40_net ( input40 Y ) ( u_lane3 tb_valid ) ;
    - tb_ready[3] ( PIN tb_ready[3] ) ( input41 Y ) ;
    - input41_net ( u_lane3 tb_ready ) ( input41 A ) ;
    - scan_in[15] ( PIN scan_in[15] ) ( input42 A ) ;
    - input42_net ( input42 Y ) ( u_lane3 scan_in[0] ) ;
    - scan_out[15] ( PIN scan_out[15] ) ( input43 Y ) ;
    - input43_net ( u_lane3 scan_out[0] ) ( input43 A ) ;
    - scan_in[16] ( PIN scan_in[16] ) ( input44 A ) ;
    - input44_net ( input44 Y ) ( u_lane3 scan_in[1] ) ;
    - scan_out[16] ( PIN scan_out[16] ) ( input45 Y ) ;
    - input45_net ( u_lane3 scan_out[1] ) ( input45 A ) ;
    - scan_in[17] ( PIN scan_in[17] ) ( input46 A ) ;
    - input46_net ( input46 Y ) ( u_lane3 scan_in[2] ) ;
    - scan_out[17] ( PIN scan_out[17] ) ( input47 Y ) ;
    - input47_net ( u_lane3 scan_out[2] ) ( input47 A ) ;
    - scan_in[18] ( PIN scan_in[18] ) ( input48 A ) ;
    - input48_net ( input48 Y ) ( u_lane3 scan_in[3] ) ;
    - scan_out[18] ( PIN scan_out[18] ) ( input49 Y ) ;
    - input49_net ( u_lane3 scan_out[3] ) ( input49 A ) ;
    - scan_in[19] ( PIN scan_in[19] ) ( input50 A ) ;
    - input50_net ( input50 Y ) ( u_lane3 scan_in[4] ) ;
    - scan_out[19] ( PIN scan_out[19] ) ( input51 Y ) ;
    - input51_net ( u_lane3 scan_out[4] ) ( input51 A ) ;
    - tb_data[2048] ( PIN tb_data[2048] ) ( input52 A ) ;
    - input52_net ( input52 Y ) ( u_lane4 tb_data[0] ) ;
    - tb_valid[4] ( PIN tb_valid[4] ) ( input53 A ) ;
    - input53_net ( input53 Y ) ( u_lane4 tb_valid ) ;
    - tb_ready[4] ( PIN tb_ready[4] ) ( input54 Y ) ;
    - input54_net ( u_lane4 tb_ready ) ( input54 A ) ;
    - scan_in[20] ( PIN scan_in[20] ) ( input55 A ) ;
    - input55_net ( input55 Y ) ( u_lane4 scan_in[0] ) ;
    - scan_out[20] ( PIN scan_out[20] ) ( input56 Y ) ;
    - input56_net ( u_lane4 scan_out[0] ) ( input56 A ) ;
    - scan_in[21] ( PIN scan_in[21] ) ( input57 A ) ;
    - input57_net ( input57 Y ) ( u_lane4 scan_in[1] ) ;
    - scan_out[21] ( PIN scan_out[21] ) ( input58 Y ) ;
    - input58_net ( u_lane4 scan_out[1] ) ( input58 A ) ;
    - scan_in[22] ( PIN scan_in[22] ) ( input59 A ) ;
    - input59_net ( input59 Y ) ( u_lane4 scan_in[2] ) ;
    - scan_out[22] ( PIN scan_out[22] ) ( input60 Y ) ;
    - input60_net ( u_lane4 scan_out[2] ) ( input60 A ) ;
    - scan_in[23] ( PIN scan_in[23] ) ( input61 A ) ;
    - input61_net ( input61 Y ) ( u_lane4 scan_in[3] ) ;
    - scan_out[23] ( PIN scan_out[23] ) ( input62 Y ) ;
    - input62_net ( u_lane4 scan_out[3] ) ( input62 A ) ;
    - scan_in[24] ( PIN scan_in[24] ) ( input63 A ) ;
    - input63_net ( input63 Y ) ( u_lane4 scan_in[4] ) ;
    - scan_out[24] ( PIN scan_out[24] ) ( input64 Y ) ;
    - input64_net ( u_lane4 scan_out[4] ) ( input64 A ) ;
    - tb_data[2560] ( PIN tb_data[2560] ) ( input65 A ) ;
    - input65_net ( input65 Y ) ( u_lane5 tb_data[0] ) ;
    - tb_valid[5] ( PIN tb_valid[5] ) ( input66 A ) ;
    - input66_net ( input66 Y ) ( u_lane5 tb_valid ) ;
    - tb_ready[5] ( PIN tb_ready[5] ) ( input67 Y ) ;
    - input67_net ( u_lane5 tb_ready ) ( input67 A ) ;
    - scan_in[25] ( PIN scan_in[25] ) ( input68 A ) ;
    - input68_net ( input68 Y ) ( u_lane5 scan_in[0] ) ;
    - scan_out[25] ( PIN scan_out[25] ) ( input69 Y ) ;
    - input69_net ( u_lane5 scan_out[0] ) ( input69 A ) ;
    - scan_in[26] ( PIN scan_in[26] ) ( input70 A ) ;
    - input70_net ( input70 Y ) ( u_lane5 scan_in[1] ) ;
    - scan_out[26] ( PIN scan_out[26] ) ( input71 Y ) ;
    - input71_net ( u_lane5 scan_out[1] ) ( input71 A ) ;
    - scan_in[27] ( PIN scan_in[27] ) ( input72 A ) ;
    - input72_net ( input72 Y ) ( u_lane5 scan_in[2] ) ;
    - scan_out[27] ( PIN scan_out[27] ) ( input73 Y ) ;
    - input73_net ( u_lane5 scan_out[2] ) ( input73 A ) ;
    - scan_in[28] ( PIN scan_in[28] ) ( input74 A ) ;
    - input74_net ( input74 Y ) ( u_lane5 scan_in[3] ) ;
    - scan_out[28] ( PIN scan_out[28] ) ( input75 Y ) ;
    - input75_net ( u_lane5 scan_out[3] ) ( input75 A ) ;
    - scan_in[29] ( PIN scan_in[29] ) ( input76 A ) ;
    - input76_net ( input76 Y ) ( u_lane5 scan_in[4] ) ;
    - scan_out[29] ( PIN scan_out[29] ) ( input77 Y ) ;
    - input77_net ( u_lane5 scan_out[4] ) ( input77 A ) ;
    - tb_data[3072] ( PIN tb_data[3072] ) ( input78 A ) ;
    - input78_net ( input78 Y ) ( u_lane6 tb_data[0] ) ;
    - tb_valid[6] ( PIN tb_valid[6] ) ( input79 A ) ;
    - input79_net ( input79 Y ) ( u_lane6 tb_valid ) ;
    - tb_ready[6] ( PIN tb_ready[6] ) ( input80 Y ) ;
    - input80_net ( u_lane6 tb_ready ) ( input80 A ) ;
    - scan_in[30] ( PIN scan_in[30] ) ( input81 A ) ;
    - input81_net ( input81 Y ) ( u_lane6 scan_in[0] ) ;
    - scan_out[30] ( PIN scan_out[30] ) ( input82 Y ) ;
    - input82_net ( u_lane6 scan_out[0] ) ( input82 A ) ;
    - scan_in[31] ( PIN scan_in[31] ) ( input83 A ) ;
    - input83_net ( input83 Y ) ( u_lane6 scan_in[1] ) ;
    - scan_out[31] ( PIN scan_out[31] ) ( input84 Y ) ;
    - input84_net ( u_lane6 scan_out[1] ) ( input84 A ) ;
    - scan_in[32] ( PIN scan_in[32] ) ( input85 A ) ;
    - input85_net ( input85 Y ) ( u_lane6 scan_in[2] ) ;
    - scan_out[32] ( PIN scan_out[32] ) ( input86 Y ) ;
    - input86_net ( u_lane6 scan_out[2] ) ( input86 A ) ;
    - scan_in[33] ( PIN scan_in[33] ) ( input87 A ) ;
    - input87_net ( input87 Y ) ( u_lane6 scan_in[3] ) ;
    - scan_out[33] ( PIN scan_out[33] ) ( input88 Y ) ;
    - input88_net ( u_lane6 scan_out[3] ) ( input88 A ) ;
    - scan_in[34] ( PIN scan_in[34] ) ( input89 A ) ;
    - input89_net ( input89 Y ) ( u_lane6 scan_in[4] ) ;
    - scan_out[34] ( PIN scan_out[34] ) ( input90 Y ) ;
    - input90_net ( u_lane6 scan_out[4] ) ( input90 A ) ;
    - tb_data[3584] ( PIN tb_data[3584] ) ( input91 A ) ;
    - input91_net ( input91 Y ) ( u_lane7 tb_data[0] ) ;
    - tb_valid[7] ( PIN tb_valid[7] ) ( input92 A ) ;
    - input92_net ( input92 Y ) ( u_lane7 tb_valid ) ;
    - tb_ready[7] ( PIN tb_ready[7] ) ( input93 Y ) ;
    - input93_net ( u_lane7 tb_ready ) ( input93 A ) ;
    - scan_in[35] ( PIN scan_in[35] ) ( input94 A ) ;
    - input94_net ( input94 Y ) ( u_lane7 scan_in[0] ) ;
    - scan_out[35] ( PIN scan_out[35] ) ( input95 Y ) ;
    - input95_net ( u_lane7 scan_out[0] ) ( input95 A ) ;
    - scan_in[36] ( PIN scan_in[36] ) ( input96 A ) ;
    - input96_net ( input96 Y ) ( u_lane7 scan_in[1] ) ;
    - scan_out[36] ( PIN scan_out[36] ) ( input97 Y ) ;
    - input97_net ( u_lane7 scan_out[1] ) ( input97 A ) ;
    - scan_in[37] ( PIN scan_in[37] ) ( input98 A ) ;
    - input98_net ( input98 Y ) ( u_lane7 scan_in[2] ) ;
    - scan_out[37] ( PIN scan_out[37] ) ( input99 Y ) ;
    - input99_net ( u_lane7 scan_out[2] ) ( input99 A ) ;
    - scan_in[38] ( PIN scan_in[38] ) ( input100 A ) ;
    - input100_net ( input100 Y ) ( u_lane7 scan_in[3] ) ;
    - scan_out[38] ( PIN scan_out[38] ) ( input101 Y ) ;
    - input101_net ( u_lane7 scan_out[3] ) ( input101 A ) ;
    - scan_in[39] ( PIN scan_in[39] ) ( input102 A ) ;
    - input102_net ( input102 Y ) ( u_lane7 scan_in[4] ) ;
    - scan_out[39] ( PIN scan_out[39] ) ( input103 Y ) ;
    - input103_net ( u_lane7 scan_out[4] ) ( input103 A ) ;
    - scan_in[40] ( PIN scan_in[40] ) ( u_drain.u_chain0.chain_out[0] SI ) ;
    - scan_out[40] ( PIN scan_out[40] ) ( u_writer.data0 QN ) ;
    - u_drain.u_chain0.chain_out[0]_q ( u_drain.u_chain0.chain_out[0] QN ) ( u_writer.data0 SI ) ;
    - scan_in[41] ( PIN scan_in[41] ) ( u_drain.u_chain1.chain_out[0] SI ) ;
    - scan_out[41] ( PIN scan_out[41] ) ( u_writer.data1 QN ) ;
    - u_drain.u_chain1.chain_out[0]_q ( u_drain.u_chain1.chain_out[0] QN ) ( u_writer.data1 SI ) ;
    - scan_in[42] ( PIN scan_in[42] ) ( u_drain.u_chain2.chain_out[0] SI ) ;
    - scan_out[42] ( PIN scan_out[42] ) ( u_writer.data2 QN ) ;
    - u_drain.u_chain2.chain_out[0]_q ( u_drain.u_chain2.chain_out[0] QN ) ( u_writer.data2 SI ) ;
    - scan_in[43] ( PIN scan_in[43] ) ( u_drain.u_chain3.chain_out[0] SI ) ;
    - scan_out[43] ( PIN scan_out[43] ) ( u_writer.data3 QN ) ;
    - u_drain.u_chain3.chain_out[0]_q ( u_drain.u_chain3.chain_out[0] QN ) ( u_writer.data3 SI ) ;
    - scan_in[44] ( PIN scan_in[44] ) ( u_drain.u_chain4.chain_out[0] SI ) ;
    - scan_out[44] ( PIN scan_out[44] ) ( u_writer.data4 QN ) ;
    - u_drain.u_chain4.chain_out[0]_q ( u_drain.u_chain4.chain_out[0] QN ) ( u_writer.data4 SI ) ;
    - scan_in[45] ( PIN scan_in[45] ) ( u_drain.u_chain5.chain_out[0] SI ) ;
    - scan_out[45] ( PIN scan_out[45] ) ( u_writer.data5 QN ) ;
    - u_drain.u_chain5.chain_out[0]_q ( u_drain.u_chain5.chain_out[0] QN ) ( u_writer.data5 SI ) ;
    - scan_in[46] ( PIN scan_in[46] ) ( u_drain.u_chain6.chain_out[0] SI ) ;
    - scan_out[46] ( PIN scan_out[46] ) ( u_drain.u_chain7.chain_out[0] QN ) ;
    - u_drain.u_chain6.chain_out[0]_q ( u_drain.u_chain6.chain_out[0] QN ) ( u_writer.data6 SI ) ;
    - u_writer.data6_q ( u_writer.data6 QN ) ( u_drain.u_chain7.chain_out[0] SI ) ;
    - scan_in[47] ( PIN scan_in[47] ) ( u_ring_node.state[0] SI ) ;
    - scan_out[47] ( PIN scan_out[47] ) ( u_ring_node.state[1] QN ) ;
    - u_ring_node.state[0]_q ( u_ring_node.state[0] QN ) ( u_ring_node.state[1] SI ) ;
END NETS
END DESIGN
