VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 120 BY 1 STEP 54 0 ;
TRACKS X 116 DO 108 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 54 STEP 80 LAYER M9 ;
TRACKS X 12 DO 180 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 90 STEP 48 LAYER M5 ;
TRACKS X 45 DO 240 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 90 STEP 48 LAYER M4 ;
TRACKS X 9 DO 240 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 120 STEP 36 LAYER M3 ;
TRACKS X 9 DO 240 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 16 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 16 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 16 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 16 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 16 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 16 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 16 STEP 270 LAYER M2 ;
TRACKS X 9 DO 240 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 120 STEP 36 LAYER M1 ;
VIAS 2 ;
    - via1_2_6480_18_1_180_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 180  ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
END VIAS
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
    ;
END NONDEFAULTRULES
COMPONENTS 11 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - _10_ BUFx2_ASAP7_75t_L + PLACED ( 1620 1080 ) N ;
    - _11_ INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - _12_ NAND2xp5_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
    - _13_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
    - spare_logic_0_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 3780 1080 ) N ;
    - spare_logic_0_inv_0 INVx1_ASAP7_75t_L + PLACED ( 3942 1080 ) N ;
    - spare_logic_0_nand2_0 NAND2xp5_ASAP7_75t_L + PLACED ( 4104 1080 ) N ;
    - spare_logic_0_flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 3780 1350 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 4374 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -1600 ) ( 800 1600 )
        + FIXED ( 2160 2160 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -1600 ) ( 800 1600 )
        + FIXED ( 6480 2160 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4308 4278 ) N ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1500 4278 ) N ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6012 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 2160 1080 ) ( 2160 3240 )
      NEW M5 120 + SHAPE STRIPE ( 6480 1080 ) ( 6480 3240 )
      NEW M5 0 + SHAPE STRIPE ( 2160 1620 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 6480 1620 ) via5_6_120_288_1_2_58_322
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 7560 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 7560 1620 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 4320 1620 ) via1_2_6480_18_1_180_36_36 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 2400 1080 ) ( 2400 3240 )
      NEW M5 120 + SHAPE STRIPE ( 6720 1080 ) ( 6720 3240 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 7560 1350 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 4320 1350 ) via1_2_6480_18_1_180_36_36 ;
END SPECIALNETS
NETS 7 ;
    - _20_ ( _10_ Y ) ( _11_ A ) + USE SIGNAL
      + ROUTED M2 ( 1809 1197 ) RECT ( -9 -9 9 9 ) 
      NEW M2 ( 1809 1197 ) ( 2187 * )
      NEW M1 ( 1809 1197 ) VIA12
      NEW M1 ( 2187 1197 ) VIA12 ;
    - _21_ ( _11_ Y ) ( _12_ A ) + USE SIGNAL
      + ROUTED M2 ( 2295 1269 ) ( 2727 * )
      NEW M1 ( 2295 1269 ) VIA12
      NEW M1 ( 2727 1269 ) VIA12 ;
    - _22_ ( _13_ QN ) ( _12_ B ) + USE SIGNAL
      + ROUTED M3 ( 2835 1233 ) ( * 1413 )
      NEW M2 ( 2781 1413 ) ( 2835 * )
      NEW M2 ( 2835 1233 ) ( 2853 * )
      NEW M2 ( 2835 1413 ) VIA23
      NEW M2 ( 2835 1233 ) VIA23
      NEW M1 ( 2781 1413 ) VIA12
      NEW M1 ( 2853 1233 ) VIA12 ;
    - clk ( PIN clk ) ( _13_ CLK ) ( spare_logic_0_flop_0 CLK ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M5 TAPER ( 4308 4272 ) ( * 4296 )
      NEW M5 ( 4308 1548 ) ( * 4272 )
      NEW M4 ( 2295 1548 ) ( 4308 * )
      NEW M3 ( 2295 1485 ) ( * 1548 )
      NEW M3 ( 3915 1485 ) ( * 1548 )
      NEW M4 ( 4308 1548 ) VIA45
      NEW M3 ( 2295 1548 ) VIA34
      NEW M3 ( 3915 1548 ) VIA34
      NEW M2 ( 2295 1485 ) VIA23
      NEW M2 ( 3915 1485 ) VIA23
      NEW M1 ( 2295 1485 ) VIA12
      NEW M1 ( 3915 1485 ) VIA12 ;
    - in_a ( PIN in_a ) ( _10_ A ) + USE SIGNAL
      + ROUTED M5 ( 1500 1260 ) ( * 4278 )
      NEW M4 ( 1500 1260 ) ( 1647 * )
      NEW M3 ( 1647 1161 ) ( * 1260 )
      NEW M2 ( 1647 1161 ) ( 1665 * )
      NEW M4 ( 1500 1260 ) VIA45
      NEW M3 ( 1647 1260 ) VIA34
      NEW M2 ( 1647 1161 ) VIA23
      NEW M1 ( 1665 1161 ) VIA12 ;
    - out_y ( PIN out_y ) ( _12_ Y ) ( _13_ D ) + USE SIGNAL
      + ROUTED M5 ( 6012 42 ) ( * 1332 )
      NEW M4 ( 2943 1332 ) ( 6012 * )
      NEW M3 ( 2943 1125 ) ( * 1332 )
      NEW M3 ( 2403 1332 ) ( * 1449 )
      NEW M4 ( 2403 1332 ) ( 2943 * )
      NEW M2 ( 2943 1125 ) ( 2961 * )
      NEW M4 ( 6012 1332 ) VIA45
      NEW M3 ( 2943 1332 ) VIA34
      NEW M3 ( 2403 1332 ) VIA34
      NEW M2 ( 2943 1125 ) VIA23
      NEW M2 ( 2403 1449 ) VIA23
      NEW M1 ( 2961 1125 ) VIA12
      NEW M1 ( 2403 1449 ) VIA12 ;
    - spare_logic_0_low_0 ( spare_logic_0_tie_0 L ) ( spare_logic_0_inv_0 A ) ( spare_logic_0_nand2_0 A ) ( spare_logic_0_nand2_0 B )
      ( spare_logic_0_flop_0 D ) + USE SIGNAL
      + ROUTED M3 ( 3915 1161 ) ( * 1413 )
      NEW M2 ( 3861 1161 ) ( 3969 * )
      NEW M2 ( 3969 1161 ) ( 4131 * )
      NEW M2 ( 4131 1161 ) ( 4185 * )
      NEW M2 ( 3915 1413 ) ( 3987 * )
      NEW M2 ( 3915 1161 ) VIA23
      NEW M2 ( 3915 1413 ) VIA23
      NEW M1 ( 3861 1161 ) VIA12
      NEW M1 ( 3969 1161 ) VIA12
      NEW M1 ( 4131 1161 ) VIA12
      NEW M1 ( 4185 1161 ) VIA12
      NEW M1 ( 3987 1413 ) VIA12 ;
END NETS
END DESIGN
