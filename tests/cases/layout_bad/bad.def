VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN elaenia_seq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 180000 120000 ) ;
ROW ROW_0 asap7sc7p5t 3240 2160 N DO 3200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 3240 2430 FS DO 3200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 3240 2700 N DO 200 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 2500 STEP 48 LAYER M4 ;
COMPONENTS 20 ;
    - u_literal/u_bank0/u_macro fakeram_256x64 + FIXED ( 62154 72864 ) N + HALO 2000 2000 2000 2000 ;
    - u_literal/u_bank1/u_macro fakeram_256x64 + FIXED ( 62154 26832 ) FN + HALO 2000 2000 2000 2000 ;
    - u_literal/u_bank2/u_macro fakeram_256x64 + FIXED ( 97416 72864 ) N + HALO 2000 2000 2000 2000 ;
    - u_literal/u_bank3/u_macro fakeram_256x64 + FIXED ( 97416 26832 ) N + HALO 2000 2000 2000 2000 ;
    - u_outfifo/u_lit_lo/u_macro fakeregfile_128x64 + FIXED ( 150876 81264 ) N + HALO 2000 2000 2000 2000 ;
    - u_outfifo/u_lit_hi/u_macro fakeregfile_128x64 + FIXED ( 164268 81264 ) N + HALO 2000 2000 2000 2000 ;
    - u_outfifo/u_rec0/u_macro fakeregfile_128x64 + FIXED ( 150876 43632 ) N + HALO 2000 2000 2000 2000 ;
    - u_outfifo/u_rec1/u_macro fakeregfile_128x64 + FIXED ( 164268 43632 ) FN + HALO 2000 2000 2000 2000 ;
    - u_outfifo/u_rec2/u_macro fakeregfile_128x64 + FIXED ( 150876 6000 ) N ;
    - u_outfifo/u_rec3/u_macro fakeregfile_128x64 + FIXED ( 164268 6000 ) N + HALO 2000 2000 2000 2000 ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
    - second SDFHx1_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
    - third SDFHx1_ASAP7_75t_R + PLACED ( 14000 2160 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 16000 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2430 ) FS ;
    - macro_clock_buffer_0 BUFx12_ASAP7_75t_L + PLACED ( 40000 60000 ) N ;
    - u_literal/u_bank1/u_clock_gate/u_icg ICGx1_ASAP7_75t_L + PLACED ( 40000 64320 ) N ;
    - u_outfifo/u_rec1/u_write_gate/u_icg ICGx5_ASAP7_75t_L + PLACED ( 40000 68640 ) N ;
    - u_outfifo/u_rec2/u_read_gate/u_icg ICGx5_ASAP7_75t_L + PLACED ( 40000 72960 ) N ;
END COMPONENTS
PINS 8 ;
    - in_raw[0] + NET in_raw[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 60000 ) N ;
    - rec_valid + NET rec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 30000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 90000 0 ) N ;
    - apb_pclk + NET apb_pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 22000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -50000 ) ( 272 50000 )
        + FIXED ( 20000 60000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M7 ( -272 -50000 ) ( 272 50000 )
        + FIXED ( 30000 60000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 78874 26832 ) ( 83874 68832 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + ROUTED M7 544 + SHAPE STRIPE ( 20000 10000 ) ( 20000 110000 ) + USE POWER ;
    - VSS ( * VSS ) + ROUTED M7 544 + SHAPE STRIPE ( 30000 10000 ) ( 30000 110000 ) + USE GROUND ;
END SPECIALNETS
NETS 12 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) + USE CLOCK ;
    - apb_pclk ( PIN apb_pclk ) ( third CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - first_qn ( first QN ) ( second SI ) + USE SIGNAL ;
    - second_qn ( second QN ) ( third SI ) + USE SIGNAL ;
    - third_qn ( third QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - in_raw[0] ( PIN in_raw[0] ) ( first D ) + USE SIGNAL ;
    - macro_clock_0 ( macro_clock_buffer_0 Y ) ( u_literal/u_bank0/u_macro clk ) + USE CLOCK ;
    - u_literal/u_bank1/macro_clk ( u_literal/u_bank1/u_clock_gate/u_icg GCLK ) ( u_literal/u_bank1/u_macro clk ) + USE CLOCK ;
    - u_outfifo/u_rec1/write_clk ( u_outfifo/u_rec1/u_write_gate/u_icg GCLK ) ( u_outfifo/u_rec1/u_macro wclk ) ( u_outfifo/u_rec1/u_macro rclk ) + USE CLOCK ;
    - u_outfifo/u_rec2/read_clk ( u_outfifo/u_rec2/u_read_gate/u_icg GCLK ) ( u_outfifo/u_rec2/u_macro rclk ) + USE CLOCK ;
END NETS
END DESIGN
