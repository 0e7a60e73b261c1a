VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN emt_way ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 60000 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - g_slot_ram[0].u_ram.u_ram fakeram_256x128 + FIRM ( 10000 10000 ) E ;
    - g_slot_ram[1].u_ram.u_ram fakeram_256x128 + FIRM ( 20000 40000 ) N + HALO 1080 1080 1080 1080 ;
    - g_slot_ram[2].u_ram.u_ram fakeram_256x128 + FIRM ( 30000 45000 ) FN + HALO 1080 1080 1080 1080 ;
    - key_q[0]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 240 )
        + PLACED ( 80000 0 ) N ;
    - lkp_valid + NET lkp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 240 12 )
        + PLACED ( 0 90000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 0 ) ( 12 240 )
        + PLACED ( 50000 100000 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 240 )
        + PLACED ( 3000 0 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( key_q[0]$_SDFF_PP0_ CLK ) + USE CLOCK ;
    - lkp_valid ( PIN lkp_valid ) ( key_q[0]$_SDFF_PP0_ D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( key_q[0]$_SDFF_PP0_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
