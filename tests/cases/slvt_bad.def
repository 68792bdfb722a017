# ----------------------------------------------------------------------------
# slvt_bad.def : layout with two SLVT cells in five
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxd ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 25000 ) ;
COMPONENTS 8 ;
    - u_fast0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_fast1 INVx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_slow0 NAND2xp5_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_slow1 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_low0 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
    - FILLER_0_2 DECAPx2_ASAP7_75t_SL + PLACED ( 7560 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_SL + PLACED ( 8640 1080 ) N ;
END COMPONENTS
END DESIGN
