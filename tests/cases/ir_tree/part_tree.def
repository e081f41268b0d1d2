VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mpr_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - u_bank0 fakeram7_256x32 + PLACED ( 1000 1080 ) N ;
    - u_clock_leaf BUFx8_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
    - u_gate AO32x1_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - u_repair BUFx2_ASAP7_75t_R + PLACED ( 11000 1080 ) N ;
END COMPONENTS
END DESIGN
