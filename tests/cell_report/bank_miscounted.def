VERSION 5.8 ;
DESIGN shakuhachi_bank ;
COMPONENTS 8 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_sram fakeregfile_64x64 + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - FILLER_1 DECAPx10_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - FILLER_2 FILLERxp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
