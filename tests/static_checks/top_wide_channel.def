# Test input: the top with the north banks 2 um higher, a 12.8 um channel
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shakuhachi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 272592 192240 ) ;
TRACKS X 12 DO 5679 STEP 48 LAYER M5 ;
TRACKS X 16 DO 4259 STEP 64 LAYER M7 ;
COMPONENTS 4 ;
    - u_bank0 shakuhachi_bank + FIXED ( 2160 103520 ) FN + HALO 1080 540 1080 540 ;
    - u_bank1 shakuhachi_bank + FIXED ( 148176 103520 ) N + HALO 1080 540 1080 540 ;
    - u_bank2 shakuhachi_bank + FIXED ( 2160 2160 ) FN + HALO 1080 540 1080 540 ;
    - u_bank3 shakuhachi_bank + FIXED ( 148176 2160 ) N + HALO 1080 540 1080 540 ;
END COMPONENTS
PINS 9 ;
    - probe0_valid + NET probe0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 136332 192120 ) N ;
    - core0_insert_valid + NET core0_insert_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 136428 120 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -128 ) ( 16 128 )
        + FIXED ( 136336 128 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -128 ) ( 16 128 )
        + FIXED ( 136464 128 ) N ;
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
        + FIXED ( 272472 96120 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 272472 96216 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 272472 96312 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 132840 2160 ) ( 132840 190080 )
      NEW M5 120 + SHAPE STRIPE ( 137160 2160 ) ( 137160 190080 )
      NEW M7 544 + SHAPE STRIPE ( 131760 2160 ) ( 131760 190080 )
      NEW M7 544 + SHAPE STRIPE ( 137520 2160 ) ( 137520 190080 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 133056 2160 ) ( 133056 190080 )
      NEW M5 120 + SHAPE STRIPE ( 137376 2160 ) ( 137376 190080 )
      NEW M7 544 + SHAPE STRIPE ( 132528 2160 ) ( 132528 190080 )
      NEW M7 544 + SHAPE STRIPE ( 138288 2160 ) ( 138288 190080 ) ;
END SPECIALNETS
END DESIGN
