# Slice floorplan with faults

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN emt_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 361260 0 ) ( 361260 120420 ) ( 240840 120420 ) ( 240840 240840 ) ( 0 240840 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 6690 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 6690 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 4882 STEP 48 LAYER M4 ;
TRACKS X 12 DO 7526 STEP 48 LAYER M5 ;
COMPONENTS 6 ;
    - u_way0 emt_way + FIXED ( 6480 11880 ) N ;
    - u_way1 emt_way + FIXED ( 246768 11904 ) N ;
    - u_way2 emt_way + FIXED ( 6480 139860 ) FN ;
    - u_way3 emt_way + FIXED ( 126384 131760 ) N ;
    - u_stray BUFx2_ASAP7_75t_R + PLACED ( 300000 200000 ) N ;
    - u_key BUFx2_ASAP7_75t_R + PLACED ( 150000 60000 ) N ;
END COMPONENTS
PINS 3 ;
    - lkp_key[0] + NET lkp_key[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
      + FIXED ( 240840 180000 ) N ;
    - lkp_valid + NET lkp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
      + FIXED ( 0 6000 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -20 0 ) ( 20 100 )
      + FIXED ( 150000 0 ) N ;
END PINS
NETS 3 ;
    - lkp_key[0] ( PIN lkp_key[0] ) ( u_key A ) ;
    - lkp_valid ( PIN lkp_valid ) ;
    - res_valid ( PIN res_valid ) ;
END NETS
END DESIGN
