VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - spare_c00_inv_1 INVx2_ASAP7_75t_L + FIXED ( 10000 10000 ) N ;
    - spare_c00_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 10216 10000 ) N ;
    - spare_c00_sdfh_1 SDFHx1_ASAP7_75t_R + FIXED ( 10540 10000 ) N ;
    - spare_c00_tielo_1 TIELOx1_ASAP7_75t_R + FIXED ( 11890 10000 ) N ;
    - logic_a NAND2x1_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - logic_b INVx1_ASAP7_75t_R + PLACED ( 25000 15000 ) FS ;
    - reg_q DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
    - TAPCELL_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - channel_buffer BUFx2_ASAP7_75t_R + PLACED ( 55000 25000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL ;
    - out_a + NET out_a + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 50000 20000 ) ( 60000 30000 ) ;
END BLOCKAGES
NETS 8 ;
    - clk ( PIN clk ) ( spare_c00_sdfh_1 CLK ) ( reg_q CLK ) + USE CLOCK ;
    - spare_c00_tielo_1_net ( spare_c00_tielo_1 L ) ( spare_c00_nand2_1 A )
      ( spare_c00_nand2_1 B ) ( spare_c00_sdfh_1 SE ) ( spare_c00_sdfh_1 SI ) + USE SIGNAL ;
    - in_a ( PIN in_a ) ( channel_buffer A ) + USE SIGNAL ;
    - n0 ( channel_buffer Y ) ( logic_a A ) ( logic_a B ) + USE SIGNAL
      + ROUTED M2 ( 55100 25100 ) ( 20100 * ) ;
    - n1 ( logic_a Y ) ( spare_c00_inv_1 A ) + USE SIGNAL ;
    - n2 ( logic_b Y ) ( spare_c00_sdfh_1 D ) ( PIN out_a ) + USE SIGNAL ;
    - n3 ( spare_c00_inv_1 Y ) ( reg_q D ) + USE SIGNAL ;
    - n4 ( spare_c00_sdfh_1 QN ) ( logic_b A ) + USE SIGNAL ;
END NETS
END DESIGN
