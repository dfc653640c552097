VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN twe_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1000 0 ) N ;
    - u_0 INVx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - u_1 NAND2x1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - u_2 AO21x1_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - u_3 BUFx2_ASAP7_75t_SRAM + PLACED ( 5000 0 ) N ;
    - u_4 INVx1_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
    - u_5 INVx1_ASAP7_75t_L + PLACED ( 7000 0 ) N ;
    - u_6 SDFHx1_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
    - u_7 SDFHx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_8 BUFx2_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - u_9 BUFx2_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
END COMPONENTS
END DESIGN
