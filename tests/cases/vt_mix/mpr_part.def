# Partition of the threshold case, 40% of its cells SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mpr_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 14 ;
    - bank_0 fakeram7_256x32 + FIXED ( 1080 2160 ) N ;
    - lerp_0 FAx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - lerp_1 FAx1_ASAP7_75t_SL + PLACED ( 1512 1080 ) N ;
    - lerp_2 NAND2xp5_ASAP7_75t_SL + PLACED ( 1944 1080 ) N ;
    - lerp_3 BUFx4_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - lerp_4 XOR2xp5_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - lerp_5 INVx1_ASAP7_75t_R + PLACED ( 1512 1350 ) FS ;
    - lerp_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 1728 1350 ) FS ;
    - lerp_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - lerp_8 BUFx2_ASAP7_75t_L + PLACED ( 2592 1350 ) FS ;
    - lerp_9 TIELOx1_ASAP7_75t_R + PLACED ( 2808 1350 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 2592 1080 ) N ;
    - FILLER_1 DECAPx10_ASAP7_75t_R + PLACED ( 2808 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
END COMPONENTS
END DESIGN
