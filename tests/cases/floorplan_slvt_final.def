VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN msc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 2000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 740 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
- u_head_reg SDFHx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
- u_buffer BUFx2_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
- clkbuf_0_clk BUFx12f_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
- clkbuf_1_0_clk BUFx12f_ASAP7_75t_SL + PLACED ( 5000 0 ) N ;
- clkbuf_1_1_clk BUFx12f_ASAP7_75t_SL + PLACED ( 7000 0 ) N ;
- hold1 BUFx2_ASAP7_75t_L + PLACED ( 9000 0 ) N ;
- u_inv INVx1_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
- u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 11000 0 ) N ;
- u_tap TAPCELL_ASAP7_75t_R + PLACED ( 12000 0 ) N ;
END COMPONENTS
END DESIGN
