VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shakuhachi_bank ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 244512 177120 ) ;
COMPONENTS 6 ;
    - g_way_memory\[0\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 139212 32640 ) N + HALO 1080 1080 1080 1080 ;
    - g_way_memory\[1\].u_sram.u_macro fakeregfile_64x64
      + FIXED ( 139212 89088 ) N + HALO 1080 1080 1080 1080 ;
    - g_way_memory\[2\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 167292 32640 ) N + HALO 1080 1080 1080 1080 ;
    - g_way_memory\[0\].u_sram.u_macro_1953 TIELOx1_ASAP7_75t_L + SOURCE TIMING + PLACED ( 137592 58860 ) FS ;
    - probe_tag_s1\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 24840 6480 ) N ;
    - TAP_100 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -24 -120 ) ( 24 120 )
        + PLACED ( 122256 177000 ) S ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( probe_tag_s1\[3\]$_DFF_P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
