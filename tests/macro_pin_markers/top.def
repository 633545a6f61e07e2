VERSION 5.8 ;
DESIGN shakuhachi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 294192 192240 ) ;
COMPONENTS 2 ;
    - u_bank0 shakuhachi_bank + FIXED ( 2160 101520 ) FN ;
    - u_bank1 shakuhachi_bank + FIXED ( 169776 101520 ) N ;
END COMPONENTS
END DESIGN
