# Partition with one pin on the north edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mpr_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 87804 130680 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1586 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1586 BY 1 STEP 54 0 ;
ROW ROW_474 asap7sc7p5t 1080 129060 N DO 1586 BY 1 STEP 54 0 ;
ROW ROW_475 asap7sc7p5t 1080 129330 FS DO 1586 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_cache.g_bank\[0\].u_bank.u_macro fakeram7_256x32 + FIXED ( 1080 22140 ) FN ;
    - u_stepper.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 60000 60210 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 87769 65360 ) N ;
    - cfg_start + NET cfg_start + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 87762 65748 ) N ;
    - cfg_valid + NET cfg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 43908 130638 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_stepper.count\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - cfg_start ( PIN cfg_start ) ( u_stepper.count\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - cfg_valid ( PIN cfg_valid ) + USE SIGNAL ;
END NETS
END DESIGN
