VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crs_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 92032 120960 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 1684 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 120150 N DO 1684 BY 1 STEP 54 0 ;
TRACKS X 9 DO 2557 STEP 36 LAYER M3 ;
TRACKS Y 12 DO 2520 STEP 48 LAYER M4 ;
TRACKS X 12 DO 1918 STEP 48 LAYER M5 ;
PINS 5 ;
    - ack_credit + NET ack_credit + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 36333 120941 ) N ;
    - ack_data[11] + NET ack_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 16092 120918 ) N ;
    - link_rdata[0] + NET link_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 60012 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -120960 ) ( 60 0 )
        + FIXED ( 1068 120960 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M5 ( -60 -120960 ) ( 60 0 )
        + FIXED ( 3760 120960 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER ;
    - VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
NETS 3 ;
    - ack_credit ( PIN ack_credit ) + USE SIGNAL ;
    - ack_data[11] ( PIN ack_data[11] ) + USE SIGNAL ;
    - link_rdata[0] ( PIN link_rdata[0] ) + USE SIGNAL ;
END NETS
END DESIGN
