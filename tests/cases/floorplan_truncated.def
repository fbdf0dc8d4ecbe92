VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN msc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 975000 240000 ) ;
ROW ROW_0 asap7sc7p5t 2000 154000 N DO 17981 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2000 154270 N DO 17981 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2000 154540 N DO 17981 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
- u_slice_0 msc_slice + FIXED ( 11500 2000 ) N + HALO 2000 2000 2000 2000 ;
- u_slice_1 msc_slice + FIXED ( 131500 2000 ) N + HALO 2000 2000 2000 2000 ;
- u_slice_2 msc_slice + FIXED ( 251500 2000 ) N + HALO 2000 2000 2000 2000 ;
- u_slice_3 msc_slice + FIXED ( 371500 2000 ) N + HALO 2000 2000 2000 2000 ;
- u_slice_4 msc_slice + FIXED ( 491500 2000 ) N + HALO 2000 2000 2000 2000 ;
- u_slice_5 msc_slice + FIXED ( 611500 2000 ) N + HALO 2000 2000 2000 2000 ;
- u_slice_6 msc_slice + FIXED ( 731500 2000 ) N + HALO 2000 2000 2000 2000 ;
- u_slice_7 msc_slice + FIXED ( 851500 2000 ) N + HALO 2000 2000 2000 2000 ;
- u_head_reg SDFHx1_ASAP7_75t_R + PLACED ( 20000 200070 ) N ;
- u_buffer BUFx2_ASAP7_75t_R + PLACED ( 30000 200070 ) N ;
- u_tap TAPCELL_ASAP7_75t_R + PLACED ( 12000 200070 ) N ;
END COMPONENTS
PINS 13 ;
- host_req_valid + NET host_req_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -70 ) ( 12 70 )
    + PLACED ( 487500 239930 ) N ;
- near_cmd_valid[0] + NET near_cmd_valid[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -70 ) ( 12 70 )
    + PLACED ( 21500 70 ) N ;
- near_cmd_valid[1] + NET near_cmd_valid[1]