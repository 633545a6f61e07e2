VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shakuhachi_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100656 77760 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1824 BY 1 STEP 54 0 ;
ROW ROW_283 asap7sc7p5t 1080 77490 FS DO 1824 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 1620 STEP 48 LAYER M4 ;
COMPONENTS 11 ;
    - way0 fakeregfile_64x64 + FIXED ( 48114 10896 ) N + HALO 540 540 540 540 ;
    - way1 fakeregfile_64x64 + FIXED ( 48114 38928 ) N + HALO 540 540 540 540 ;
    - way2 fakeregfile_64x64 + FIXED ( 62478 10896 ) N + HALO 540 540 540 540 ;
    - way3 fakeregfile_64x64 + FIXED ( 62478 38928 ) FN + HALO 540 540 540 540 ;
    - way4 fakeregfile_64x64 + FIXED ( 79842 10896 ) N + HALO 540 540 540 540 ;
    - way5 fakeregfile_64x64 + FIXED ( 79842 38928 ) N ;
    - way6 fakeregfile_64x64 + FIXED ( 91206 10896 ) N + HALO 540 540 540 540 ;
    - way7 fakeregfile_64x64 + FIXED ( 91206 38928 ) N + HALO 540 540 540 540 ;
    - flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - probe_valid + NET probe_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 70044 ) N ;
    - insert_valid + NET insert_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 10044 ) N ;
    - result_valid[0] + NET result_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 100536 40044 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -120 -16 ) ( 120 16 )
        + FIXED ( 120 39016 ) N ;
END PINS
END DESIGN
