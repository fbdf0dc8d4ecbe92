VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN msc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 280000 120000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 5145 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 5145 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 5145 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 5145 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 92070 N DO 5145 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 92340 FS DO 5145 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 92610 N DO 5145 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 92880 FS DO 5145 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 93150 N DO 5145 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 93420 FS DO 5145 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 93690 N DO 5145 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 93960 FS DO 5145 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 94230 N DO 5145 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 94500 FS DO 5145 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 94770 N DO 5145 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 95040 FS DO 5145 BY 1 STEP 54 0 ;
ROW gap_row_0 asap7sc7p5t 1080 2160 N DO 5145 BY 1 STEP 54 0 ;
ROW gap_row_1 asap7sc7p5t 1080 90990 FS DO 5145 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 1080 ) N ;
    - u_slice_0 msc_slice + FIXED ( 20160 6336 ) N + HALO 2000 2000 2000 2000 ;
    - u_slice_1 msc_slice + FIXED ( 160128 6336 ) N
      + HALO 2000 2000 2000 2000 ;
    - clkbuf_0_clock_root7 BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 60000 100170 ) N ;
    - clock_root7 BUFx16f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 140076 92070 ) N ;
    - slice_clock_feed_0_0 BUFx12f_ASAP7_75t_L + PLACED ( 110160 92070 ) N ;
    - slice_clock_feed_0_1 BUFx12f_ASAP7_75t_L + PLACED ( 70146 92340 ) FS ;
    - slice_clock_feed_1_0 BUFx12f_ASAP7_75t_L + PLACED ( 170154 92070 ) N ;
    - slice_clock_feed_1_2 BUFx12f_ASAP7_75t_L + PLACED ( 210114 92070 ) N ;
    - slice_clock_feed_1_1 BUFx12f_ASAP7_75t_L + PLACED ( 190134 92340 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 140148 200 ) N ;
    - clk_enable + NET clk_enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 100008 119800 ) S ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 1080 2160 ) ( 278910 92070 ) ;
END BLOCKAGES
NETS 1 ;
    - clk ( PIN clk ) ( clock_root7 A ) + USE CLOCK ;
END NETS
END DESIGN
