VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hoodoo_rmd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 69390 ) ;
ROW ROW_0 asap7sc7p5t 4320 1080 N DO 4300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 4320 68040 FS DO 4300 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_raw_lines.u_ram0.u_macro fakeram_256x64 + FIRM ( 10000 12960 ) FN ;
    - u_raw_lines.u_ram1.u_macro fakeram_256x64 + FIRM ( 35000 12960 ) N ;
    - u_noise_table.u_ram0.u_macro fakeram_256x64 + FIRM ( 60000 12960 ) FN ;
    - u_noise_table.u_ram1.u_macro fakeram_256x64 + FIRM ( 85000 12960 ) N ;
    - u_combined_rows.u_ram0.u_macro fakeram_256x64 + FIRM ( 110000 12960 ) FN ;
    - u_combined_rows.u_ram1.u_macro fakeram_256x64 + FIRM ( 135000 12960 ) FN ;
    - u_combined_rows.u_ram2.u_macro fakeram_256x64 + FIRM ( 160000 12960 ) FN ;
    - u_combined_rows.u_ram3.u_macro fakeram_256x64 + FIRM ( 185000 12960 ) N ;
    - u_reset_sync.first_q SDFHx1_ASAP7_75t_L + PLACED ( 30000 1080 ) N ;
    - u_white.window_q SDFHx1_ASAP7_75t_L + PLACED ( 28000 13500 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 120000 69348 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 120000 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -800 ) ( 800 800 )
        + FIXED ( 5000 30000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -800 ) ( 800 800 )
        + FIXED ( 7000 30000 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( u_reset_sync.first_q CLK ) ( u_white.window_q CLK ) + USE SIGNAL ;
    - in_valid ( PIN in_valid ) ( u_reset_sync.first_q D ) + USE SIGNAL ;
END NETS
END DESIGN
