# Test input: the cells of slvt_bank.v with taps, fill and decap
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shakuhachi_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 17 ;
    - g_way\[0\].held$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - held_b SDFHx1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - _102_ INVx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - _103_ BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - _104_ AND2x2_ASAP7_75t_L + PLACED ( 3780 1080 ) N ;
    - _105_ NAND2x1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - _106_ BUFx2_ASAP7_75t_SL + PLACED ( 4860 1080 ) N ;
    - _107_ INVx2_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
    - g_way\[0\].u_tie TIELOx1_ASAP7_75t_L + PLACED ( 5940 1080 ) N ;
    - g_way\[0\].u_macro fakeregfile_64x64 + PLACED ( 6480 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 8640 1080 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + PLACED ( 9180 1080 ) N ;
    - DECAP_1 DECAPx1_ASAP7_75t_SL + PLACED ( 9720 1080 ) N ;
END COMPONENTS
END DESIGN
