VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shakuhachi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 257904 170640 ) ;
COMPONENTS 4 ;
    - u_bank0 shakuhachi_bank + FIXED ( 2160 90720 ) FN + HALO 1080 540 1080 540 ;
    - u_bank1 shakuhachi_bank + FIXED ( 151632 94320 ) N + HALO 1080 540 1080 540 ;
    - u_bank2 shakuhachi_bank + FIXED ( 2160 2160 ) N + HALO 1080 540 1080 540 ;
    - u_bank3 shakuhachi_bank + FIXED ( 151632 2160 ) N + HALO 1080 540 1080 540 ;
END COMPONENTS
PINS 5 ;
    - probe0_valid + NET probe0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 120012 170520 ) N ;
    - core0_insert_valid + NET core0_insert_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 120012 170520 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 128940 120 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 40044 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 257784 85020 ) N ;
END PINS
END DESIGN
