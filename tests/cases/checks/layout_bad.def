VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layout_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
  - clock_buffer BUFx2_ASAP7_75t_SL + PLACED ( 0 270 ) N ;
  - flop_0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1080 270 ) N ;
  - loop_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 810 ) N ;
  - flop_1 DFFHQNx1_ASAP7_75t_SL + PLACED ( 2592 270 ) N ;
  - loop_1 INVx1_ASAP7_75t_SL + PLACED ( 2592 810 ) N ;
  - flop_2 DFFHQNx1_ASAP7_75t_SL + PLACED ( 4104 270 ) N ;
  - loop_2 INVx1_ASAP7_75t_SL + PLACED ( 4104 810 ) N ;
  - flop_3 DFFHQNx1_ASAP7_75t_SL + PLACED ( 5616 270 ) N ;
  - loop_3 INVx1_ASAP7_75t_SL + PLACED ( 5616 810 ) N ;
  - spare_inverter INVx1_ASAP7_75t_R + PLACED ( 0 1350 ) N ;
END COMPONENTS
PINS 1 ;
  - clk + NET clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 5400 0 ) N ;
END PINS
NETS 10 ;
  - clk ( PIN clk ) ( clock_buffer A ) ;
  - clock_leaf ( clock_buffer Y ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ;
  - state_0 ( flop_0 QN ) ( loop_0 A ) ;
  - next_0 ( loop_0 Y ) ( flop_0 D ) ;
  - state_1 ( flop_1 QN ) ( loop_1 A ) ;
  - next_1 ( loop_1 Y ) ( flop_1 D ) ;
  - state_2 ( flop_2 QN ) ( loop_2 A ) ;
  - next_2 ( loop_2 Y ) ( flop_2 D ) ;
  - state_3 ( flop_3 QN ) ( loop_3 A ) ;
  - next_3 ( loop_3 Y ) ( flop_3 D ) ;
END NETS
END DESIGN
