VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shakuhachi_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 122256 88560 ) ;
COMPONENTS 7 ;
    - g_way_memory\[0\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 69606 16320 ) N + HALO 540 540 540 540 ;
    - g_way_memory\[1\].u_sram.u_macro fakeregfile_64x64
      + FIXED ( 69606 44544 ) N + HALO 540 540 540 540 ;
    - g_way_memory\[2\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 83646 16320 ) N + HALO 540 540 540 540 ;
    - g_way_memory\[0\].u_sram.u_macro_1953 TIELOx1_ASAP7_75t_L + SOURCE TIMING + PLACED ( 68796 29430 ) FS ;
    - probe_tag_s1\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12420 3240 ) N ;
    - TAP_100 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) FS ;
    - g_way_memory\[3\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 83646 44544 ) N + HALO 540 540 540 540 ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -60 ) ( 12 60 )
        + PLACED ( 61128 88500 ) S ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( probe_tag_s1\[3\]$_DFF_P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
