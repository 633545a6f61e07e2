VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shakuhachi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 272592 192240 ) ;
ROW ROW_1_2 asap7sc7p5t 125496 2430 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_2_2 asap7sc7p5t 125496 2700 N DO 400 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - _10053_ INVx1_ASAP7_75t_SL + PLACED ( 129330 102600 ) N ;
    - _10054_ AND2x2_ASAP7_75t_R + PLACED ( 129600 102600 ) N ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_R + SOURCE TIMING + PLACED ( 135810 82350 ) FS ;
    - input12 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 131544 2430 ) FS ;
    - u_bank0 shakuhachi_bank + FIXED ( 2160 101520 ) FN + HALO 1080 540 1080 540 ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 136140 0 ) N ;
    - probe0_ready + NET probe0_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + PLACED ( 272592 103464 ) N ;
    - probe0_valid + NET probe0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 131580 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + PLACED ( 0 96120 ) N ;
END PINS
NETS 2 ;
    - _00001_ ( _10053_ Y ) ( _10054_ A ) + USE SIGNAL
      + ROUTED M3 ( 129393 103365 ) ( * 103455 )
      NEW M2 ( 129357 103455 ) ( 129393 * )
      NEW M2 ( 129393 103365 ) ( 129465 * ) ;
    - _02293_ ( u_bank0 event_corrected ) ( _10053_ A ) + USE SIGNAL
      + ROUTED M4 ( 124416 103464 ) ( 129393 * )
      NEW M3 ( 129393 102717 ) ( * 103464 ) ;
END NETS
END DESIGN
