# Test input: the top with the north banks 2 um higher, a 12.8 um channel
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shakuhachi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 294192 192240 ) ;
COMPONENTS 4 ;
    - u_bank0 shakuhachi_bank + FIXED ( 2160 103520 ) FN + HALO 1080 540 1080 540 ;
    - u_bank1 shakuhachi_bank + FIXED ( 169776 103520 ) N + HALO 1080 540 1080 540 ;
    - u_bank2 shakuhachi_bank + FIXED ( 2160 2160 ) FN + HALO 1080 540 1080 540 ;
    - u_bank3 shakuhachi_bank + FIXED ( 169776 2160 ) N + HALO 1080 540 1080 540 ;
END COMPONENTS
PINS 9 ;
    - probe0_valid + NET probe0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 147000 192120 ) N ;
    - core0_insert_valid + NET core0_insert_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 147096 120 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 146904 120 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 147192 120 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 96120 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 96216 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 294072 96120 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 294072 96216 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 294072 96312 ) N ;
END PINS
END DESIGN
