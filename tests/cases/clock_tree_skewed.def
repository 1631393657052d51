# The first flop, a port register, is clocked through six more buffers than the others
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 30240 ) ;
ROW ROW_0 asap7sc7p5t 1080 10800 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 11070 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 11340 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 11610 FS DO 520 BY 1 STEP 54 0 ;
TRACKS X 16 DO 472 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 472 STEP 64 LAYER M7 ;
TRACKS X 12 DO 630 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 472 STEP 64 LAYER M6 ;
TRACKS X 12 DO 630 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 630 STEP 48 LAYER M5 ;
TRACKS X 9 DO 840 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 630 STEP 48 LAYER M4 ;
TRACKS X 9 DO 840 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 840 STEP 36 LAYER M3 ;
TRACKS X 9 DO 840 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 112 STEP 270 LAYER M2 ;
TRACKS X 9 DO 840 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 840 STEP 36 LAYER M1 ;
COMPONENTS 13 ;
    - clock_root BUFx12f_ASAP7_75t_L + PLACED ( 14040 11070 ) FS ;
    - clock_leaf_west BUFx4_ASAP7_75t_L + PLACED ( 7020 11340 ) N ;
    - clock_leaf_east BUFx4_ASAP7_75t_L + PLACED ( 21060 11340 ) N ;
    - first DFFHQNx1_ASAP7_75t_L + PLACED ( 4050 10800 ) N ;
    - second DFFHQNx1_ASAP7_75t_L + PLACED ( 8100 10800 ) N ;
    - third DFFHQNx1_ASAP7_75t_L + PLACED ( 18900 10800 ) N ;
    - last DFFHQNx1_ASAP7_75t_L + PLACED ( 23220 10800 ) N ;
    - clock_delay_0 BUFx2_ASAP7_75t_L + PLACED ( 2700 11610 ) FS ;
    - clock_delay_1 BUFx2_ASAP7_75t_L + PLACED ( 3240 11610 ) FS ;
    - clock_delay_2 BUFx2_ASAP7_75t_L + PLACED ( 3780 11610 ) FS ;
    - clock_delay_3 BUFx2_ASAP7_75t_L + PLACED ( 4320 11610 ) FS ;
    - clock_delay_4 BUFx2_ASAP7_75t_L + PLACED ( 4860 11610 ) FS ;
    - clock_delay_5 BUFx2_ASAP7_75t_L + PLACED ( 5400 11610 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 15132 30140 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 11040 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 30140 11040 ) N ;
END PINS
NETS 14 ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK ;
    - clock_trunk ( clock_root Y ) ( clock_leaf_west A ) ( clock_leaf_east A ) + USE CLOCK ;
    - clock_delay_in ( clock_leaf_west Y ) ( second CLK ) ( clock_delay_0 A ) + USE CLOCK ;
    - clock_delay_0 ( clock_delay_0 Y ) ( clock_delay_1 A ) + USE CLOCK ;
    - clock_delay_1 ( clock_delay_1 Y ) ( clock_delay_2 A ) + USE CLOCK ;
    - clock_delay_2 ( clock_delay_2 Y ) ( clock_delay_3 A ) + USE CLOCK ;
    - clock_delay_3 ( clock_delay_3 Y ) ( clock_delay_4 A ) + USE CLOCK ;
    - clock_delay_4 ( clock_delay_4 Y ) ( clock_delay_5 A ) + USE CLOCK ;
    - clock_delay_5 ( clock_delay_5 Y ) ( first CLK ) + USE CLOCK ;
    - clock_east ( clock_leaf_east Y ) ( third CLK ) ( last CLK ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( first D ) ;
    - first_q ( first QN ) ( second D ) ;
    - second_q ( second QN ) ( third D ) ;
    - third_q ( third QN ) ( last D ) ;
    - data_out ( last QN ) ( PIN data_out ) ;
END NETS
END DESIGN
