VERSION 5.8 ;
DESIGN shakuhachi ;
COMPONENTS 4 ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_bank0 shakuhachi_bank + FIXED ( 0 0 ) N ;
    - u_bank1 shakuhachi_bank + FIXED ( 0 0 ) FN ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
