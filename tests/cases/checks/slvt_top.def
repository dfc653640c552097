VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN holm_twe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 50000 ) ;
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;
    - u_lane_0 twe_lane + FIXED ( 10000 10000 ) N ;
    - u_lane_1 twe_lane + FIXED ( 100000 10000 ) MY ;
    - u_staging_ram_0 fakeram_256x128 + FIXED ( 60000 30000 ) N ;
    - u_0 BUFx2_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_1 BUFx2_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
END COMPONENTS
END DESIGN
