# ----------------------------------------------------------------------------
# drives_bad.def : layout with one sub-unit delay cell among five cells
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxd ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 25000 ) ;
COMPONENTS 5 ;
    - u_logic0 NAND2x1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_logic1 INVx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
END COMPONENTS
END DESIGN
