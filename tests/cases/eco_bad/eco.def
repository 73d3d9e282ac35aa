VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 300 BY 1 STEP 54 0 ;
TRACKS X 12 DO 900 STEP 54 LAYER M1 ;
COMPONENTS 45 ;
    - ram0 fakeram_256x64 + FIXED ( 20000 20000 ) N + HALO 2000 2000 2000 2000 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - eco_g1_0 AO221x1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - eco_g1_1 INVx1_ASAP7_75t_R + PLACED ( 3672 2160 ) N ;
    - g2 AO221x1_ASAP7_75t_R + PLACED ( 3240 2430 ) FS ;
    - u0 INVx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 4536 2160 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 4752 2160 ) N ;
    - u3 INVx1_ASAP7_75t_R + PLACED ( 4968 2160 ) N ;
    - u4 INVx1_ASAP7_75t_R + PLACED ( 5184 2160 ) N ;
    - u5 INVx1_ASAP7_75t_R + PLACED ( 5454 2160 ) N ;
    - u6 INVx1_ASAP7_75t_R + PLACED ( 5616 2160 ) N ;
    - u7 INVx1_ASAP7_75t_R + PLACED ( 5832 2160 ) N ;
    - u8 INVx1_ASAP7_75t_R + PLACED ( 6048 2160 ) N ;
    - u9 INVx1_ASAP7_75t_R + PLACED ( 6264 2160 ) N ;
    - u10 INVx1_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - u11 INVx1_ASAP7_75t_R + PLACED ( 6696 2160 ) N ;
    - u12 INVx1_ASAP7_75t_R + PLACED ( 6912 2160 ) N ;
    - u13 INVx1_ASAP7_75t_R + PLACED ( 7128 2160 ) N ;
    - u14 INVx1_ASAP7_75t_R + PLACED ( 7344 2160 ) N ;
    - u15 INVx1_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
    - u16 INVx1_ASAP7_75t_R + PLACED ( 7776 2160 ) N ;
    - u17 INVx1_ASAP7_75t_R + PLACED ( 7992 2160 ) N ;
    - u18 INVx1_ASAP7_75t_R + PLACED ( 8208 2160 ) N ;
    - u19 INVx1_ASAP7_75t_R + PLACED ( 8424 2160 ) N ;
    - u20 INVx1_ASAP7_75t_R + PLACED ( 4320 2430 ) FS ;
    - u21 INVx1_ASAP7_75t_R + PLACED ( 4536 2430 ) FS ;
    - u22 INVx1_ASAP7_75t_R + PLACED ( 4752 2430 ) FS ;
    - u23 INVx1_ASAP7_75t_R + PLACED ( 4968 2430 ) FS ;
    - u24 INVx1_ASAP7_75t_R + PLACED ( 5184 2430 ) FS ;
    - u25 INVx1_ASAP7_75t_R + PLACED ( 5400 2430 ) FS ;
    - u26 INVx1_ASAP7_75t_R + PLACED ( 5616 2430 ) FS ;
    - u27 INVx1_ASAP7_75t_R + PLACED ( 5832 2430 ) FS ;
    - u28 INVx1_ASAP7_75t_R + PLACED ( 6048 2430 ) FS ;
    - u29 INVx1_ASAP7_75t_R + PLACED ( 6264 2430 ) FS ;
    - u30 INVx1_ASAP7_75t_R + PLACED ( 6480 2430 ) FS ;
    - u31 INVx1_ASAP7_75t_R + PLACED ( 6696 2430 ) FS ;
    - u32 INVx1_ASAP7_75t_R + PLACED ( 6912 2430 ) FS ;
    - u33 INVx1_ASAP7_75t_R + PLACED ( 7128 2430 ) FS ;
    - u34 INVx1_ASAP7_75t_R + PLACED ( 7344 2430 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 9000 2700 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 9054 2700 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 9108 2700 ) N ;
    - FILLER_9 FILLER_ASAP7_75t_R + PLACED ( 9500 2700 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -15000 ) ( 800 15000 )
        + FIXED ( 25000 20000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12000 42 ) N ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3000 ) N ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 49958 3000 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( u0 A )
      + ROUTED M5 ( 12000 0 ) ( * 2430 ) ;
END NETS
END DESIGN
