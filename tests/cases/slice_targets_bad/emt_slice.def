VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN emt_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 240000 ) ( 240000 240000 ) ( 240000 120000 ) ( 360000 120000 ) ( 360000 0 ) ;
COMPONENTS 10 ;
    - u_way0 emt_way + FIXED ( 5940 10800 ) FN ;
    - u_way1 emt_way + FIXED ( 238704 10800 ) N ;
    - u_way2 emt_way + FIXED ( 5940 136000 ) FN ;
    - u_way3 emt_way + FIXED ( 131000 136000 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 150000 20000 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 150000 21080 ) FS ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 150000 22160 ) N ;
    - u_merge.res_valid INVx2_ASAP7_75t_SL + PLACED ( 160000 20000 ) N ;
    - u_merge.res_hit NAND2x1_ASAP7_75t_SL + PLACED ( 160000 21080 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 170000 20000 ) N ;
END COMPONENTS
END DESIGN
