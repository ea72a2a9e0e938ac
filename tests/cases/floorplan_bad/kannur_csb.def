VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kannur_csb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 268920 134460 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 4960 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 120420 N DO 4960 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_store.g_bank\[0\].g_column\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 200000 90000 ) N ;
    - u_fill_in_keepout BUFx2_ASAP7_75t_L + PLACED ( 230000 120420 ) N ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 50000 1080 ) FS ;
    - u_fast_inverter INVx1_ASAP7_75t_SL + PLACED ( 60000 1080 ) FS ;
    - u_fast_buffer BUFx2_ASAP7_75t_SL + PLACED ( 70000 1080 ) FS ;
END COMPONENTS
PINS 4 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 40020 134364 ) S ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 268824 120012 ) W ;
    - tx_valid + NET tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M9 ( -96 -20 ) ( 96 20 ) + PLACED ( 96 60012 ) E ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 100020 134364 ) S ;
END PINS
NETS 4 ;
    - in_valid ( PIN in_valid ) ( u_flop D ) ;
    - out_valid ( PIN out_valid ) ( u_flop QN )
      + ROUTED M4 ( 240000 125010 ) ( 260000 * ) ;
    - tx_valid ( PIN tx_valid ) ( u_fill_in_keepout Y ) ;
    - clk_core ( PIN clk_core ) ( u_flop CLK ) ;
END NETS
END DESIGN
