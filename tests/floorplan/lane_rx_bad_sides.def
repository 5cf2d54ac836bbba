VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 4320 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 60 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_plain DFFHQNx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
- u_scan SDFHx1_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
END COMPONENTS
PINS 3 ;
- rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 144 ) + PLACED ( 1008 4176 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M6 ( -16 0 ) ( 16 144 ) + PLACED ( 2016 4176 ) N ;
- lane_valid[0] + NET lane_valid[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 144 ) + PLACED ( 3024 4176 ) N ;
END PINS
NETS 4 ;
- rx_data[0] ( PIN rx_data[0] ) ( u_plain D ) ;
- core_clk ( PIN core_clk ) ( u_plain CLK ) ( u_scan CLK ) ;
- plain_q ( u_plain QN ) ( u_scan D ) ( u_scan SI ) ;
- lane_valid[0] ( PIN lane_valid[0] ) ( u_scan QN ) ;
END NETS
END DESIGN
