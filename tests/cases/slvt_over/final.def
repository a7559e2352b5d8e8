VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hoodoo_rmd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 1080 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) FS ;
    - inv_0 INVx1_ASAP7_75t_L + PLACED ( 216 0 ) N ;
    - inv_1 INVx1_ASAP7_75t_SL + PLACED ( 432 0 ) N ;
    - buf_0 BUFx2_ASAP7_75t_L + PLACED ( 648 0 ) N ;
    - buf_1 BUFx2_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - nand_0 NAND2x1_ASAP7_75t_L + PLACED ( 216 270 ) FS ;
    - nand_1 NAND2x1_ASAP7_75t_SL + PLACED ( 540 270 ) FS ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 216 540 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_SL + PLACED ( 1620 540 ) N ;
    - xor_0 XOR2x1_ASAP7_75t_L + PLACED ( 216 810 ) FS ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 1080 810 ) FS ;
END COMPONENTS
END DESIGN
