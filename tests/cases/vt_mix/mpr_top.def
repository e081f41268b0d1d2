# Top of the threshold case, four partition copies and few cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mpr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 19 ;
    - u_part0 mpr_part + FIXED ( 0 10000 ) N ;
    - u_part1 mpr_part + FIXED ( 10000 10000 ) FN ;
    - u_part2 mpr_part + FIXED ( 0 0 ) N ;
    - u_part3 mpr_part + FIXED ( 10000 0 ) FN ;
    - arbiter_0 NAND2xp5_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - arbiter_1 NOR2xp33_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - arbiter_2 INVx1_ASAP7_75t_R + PLACED ( 1512 1080 ) N ;
    - arbiter_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 1728 1080 ) N ;
    - arbiter_4 BUFx2_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - arbiter_5 AND2x2_ASAP7_75t_R + PLACED ( 1296 1350 ) FS ;
    - arbiter_6 INVx2_ASAP7_75t_SL + PLACED ( 1512 1350 ) FS ;
    - arbiter_7 NAND2xp5_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - arbiter_8 OR2x2_ASAP7_75t_R + PLACED ( 1296 1620 ) N ;
    - arbiter_9 INVx1_ASAP7_75t_R + PLACED ( 1512 1620 ) N ;
    - arbiter_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 1728 1620 ) N ;
    - arbiter_11 AO21x1_ASAP7_75t_R + PLACED ( 1944 1620 ) N ;
    - arbiter_12 BUFx2_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
    - arbiter_13 XOR2xp5_ASAP7_75t_R + PLACED ( 2376 1620 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1944 1080 ) N ;
END COMPONENTS
END DESIGN
