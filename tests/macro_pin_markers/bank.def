VERSION 5.8 ;
DESIGN shakuhachi_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 122256 88560 ) ;
COMPONENTS 1 ;
    - g_way_memory\[0\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 69606 16320 ) N + HALO 540 540 540 540 ;
END COMPONENTS
END DESIGN
