# level twe_lane
# expect utilization
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN twe_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 3780 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - f0_0 SDFHx1_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - f0_1 SDFHx1_ASAP7_75t_L + PLACED ( 1890 540 ) N ;
    - f1_0 SDFHx1_ASAP7_75t_L + PLACED ( 3240 540 ) N ;
    - f1_1 SDFHx1_ASAP7_75t_L + PLACED ( 540 810 ) N ;
    - f2_0 SDFHx1_ASAP7_75t_L + PLACED ( 1890 810 ) N ;
    - f2_1 SDFHx1_ASAP7_75t_L + PLACED ( 3240 810 ) N ;
    - f3_0 SDFHx1_ASAP7_75t_L + PLACED ( 540 1080 ) N ;
    - f3_1 SDFHx1_ASAP7_75t_L + PLACED ( 1890 1080 ) N ;
    - f4_0 SDFHx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - f4_1 SDFHx1_ASAP7_75t_L + PLACED ( 540 1350 ) N ;
END COMPONENTS
PINS 17 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 2700 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 2844 0 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 2556 0 ) N ;
    - tb_data[0] + NET tb_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 600 3780 ) N ;
    - tb_valid + NET tb_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 750 3780 ) N ;
    - tb_ready + NET tb_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 900 3780 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 1050 3780 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 1200 3780 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 1350 3780 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 1500 3780 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 1650 3780 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 1800 3780 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 1950 3780 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 2100 3780 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 2250 3780 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 2400 3780 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 2550 3780 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 288 + SHAPE STRIPE ( 540 1000 ) ( 2000 1000 )
      + ROUTED M6 288 + SHAPE STRIPE ( 540 1000 ) ( 2000 1000 ) ;
END SPECIALNETS
NETS 22 ;
    - clk ( PIN clk ) ( f0_0 CLK ) ( f0_1 CLK ) ( f1_0 CLK ) ( f1_1 CLK ) ( f2_0 CLK ) ( f2_1 CLK ) ( f3_0 CLK ) ( f3_1 CLK ) ( f4_0 CLK ) ( f4_1 CLK ) ;
    - rst_n ( PIN rst_n ) ;
    - out_data[0] ( PIN out_data[0] ) ;
    - tb_data[0] ( PIN tb_data[0] ) ;
    - tb_valid ( PIN tb_valid ) ;
    - tb_ready ( PIN tb_ready ) ;
    - scan_en ( PIN scan_en ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0_0 SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( f0_1 QN ) ;
    - f0_0q ( f0_0 QN ) ( f0_1 SI ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( f1_0 SI ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( f1_1 QN ) ;
    - f1_0q ( f1_0 QN ) ( f1_1 SI ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( f2_0 SI ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( f2_1 QN ) ;
    - f2_0q ( f2_0 QN ) ( f2_1 SI ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( f3_0 SI ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( f3_1 QN ) ;
    - f3_0q ( f3_0 QN ) ( f3_1 SI ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( f4_0 SI ) ;
    - scan_out[4] ( PIN scan_out[4] ) ( f4_1 QN ) ;
    - f4_0q ( f4_0 QN ) ( f4_1 SI ) ;
END NETS
END DESIGN
