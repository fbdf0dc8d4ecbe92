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
    + LAYER M4 ( -70 -12 ) ( 70 12 )
    + PLACED ( 70 150000 ) N ;
- near_cmd_valid[0] + NET near_cmd_valid[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -70 ) ( 12 70 )
    + PLACED ( 21500 70 ) N ;
- near_cmd_valid[1] + NET near_cmd_valid[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -70 ) ( 12 70 )
    + PLACED ( 141500 70 ) N ;
- near_cmd_valid[2] + NET near_cmd_valid[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -70 ) ( 12 70 )
    + PLACED ( 261500 70 ) N ;
- near_cmd_valid[3] + NET near_cmd_valid[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -70 ) ( 12 70 )
    + PLACED ( 381500 70 ) N ;
- near_cmd_valid[4] + NET near_cmd_valid[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -70 ) ( 12 70 )
    + PLACED ( 501500 70 ) N ;
- near_cmd_valid[5] + NET near_cmd_valid[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -70 ) ( 12 70 )
    + PLACED ( 621500 70 ) N ;
- near_cmd_valid[6] + NET near_cmd_valid[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -70 ) ( 12 70 )
    + PLACED ( 741500 70 ) N ;
- near_cmd_valid[7] + NET near_cmd_valid[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -70 ) ( 12 70 )
    + PLACED ( 861500 70 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -70 ) ( 12 70 )
    + PLACED ( 487500 70 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -12 ) ( 70 12 )
    + PLACED ( 70 200000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -12 ) ( 70 12 )
    + PLACED ( 70 201000 ) N ;
- apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -12 ) ( 70 12 )
    + PLACED ( 70 202000 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M8 1600 + SHAPE STRIPE ( 0 220000 ) ( 975000 220000 )
    NEW M9 1600 + SHAPE STRIPE ( 100000 0 ) ( 100000 240000 ) ;
END SPECIALNETS
NETS 14 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_head_reg SI ) ;
- head_q ( u_head_reg QN ) ( u_buffer A ) ;
- head_buffered ( u_buffer Y ) ( u_slice_0 scan_in[0] ) ;
- scan_out[0] ( u_slice_0 scan_out[0] ) ( PIN scan_out[0] ) ;
- clk ( PIN clk ) ( u_head_reg CLK ) ( u_slice_0 clk ) ;
- host_req_valid ( PIN host_req_valid ) ( u_head_reg D ) ;
- near_cmd_valid[0] ( PIN near_cmd_valid[0] ) ( u_slice_0 near_cmd_valid ) ;
- near_cmd_valid[1] ( PIN near_cmd_valid[1] ) ( u_slice_1 near_cmd_valid ) ;
- near_cmd_valid[2] ( PIN near_cmd_valid[2] ) ( u_slice_2 near_cmd_valid ) ;
- near_cmd_valid[3] ( PIN near_cmd_valid[3] ) ( u_slice_3 near_cmd_valid ) ;
- near_cmd_valid[4] ( PIN near_cmd_valid[4] ) ( u_slice_4 near_cmd_valid ) ;
- near_cmd_valid[5] ( PIN near_cmd_valid[5] ) ( u_slice_5 near_cmd_valid ) ;
- near_cmd_valid[6] ( PIN near_cmd_valid[6] ) ( u_slice_6 near_cmd_valid ) ;
- near_cmd_valid[7] ( PIN near_cmd_valid[7] ) ( u_slice_7 near_cmd_valid ) ;
END NETS
END DESIGN
