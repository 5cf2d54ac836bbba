VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8100 1620 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 130 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_rx_first SDFHx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
- u_sync.stages_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 1890 540 ) N ;
- u_sync.stages_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
- u_core_first SDFHx1_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
- u_rx_stray SDFHx1_ASAP7_75t_R + PLACED ( 1890 810 ) FS ;
- u_core_loose SDFHx1_ASAP7_75t_R + PLACED ( 3240 810 ) FS ;
END COMPONENTS
PINS 8 ;
- rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 144 ) + PLACED ( 2016 0 ) N ;
- rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 144 ) + PLACED ( 3024 0 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 144 ) + PLACED ( 2016 1476 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 144 ) + PLACED ( 2592 1476 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 144 ) + PLACED ( 3024 1476 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 144 ) + PLACED ( 3456 1476 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 144 ) + PLACED ( 3888 1476 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 144 ) + PLACED ( 4320 1476 ) N ;
END PINS
NETS 11 ;
- rx_clk ( PIN rx_clk ) ( u_rx_first CLK ) ( u_sync.stages_q\[1\] CLK ) ( u_sync.stages_q\[0\] CLK ) ( u_rx_stray CLK ) ;
- core_clk ( PIN core_clk ) ( u_core_first CLK ) ( u_core_loose CLK ) ;
- scan_en ( PIN scan_en ) ( u_rx_first SE ) ( u_sync.stages_q\[1\] SE ) ( u_sync.stages_q\[0\] SE )
  ( u_core_first SE ) ( u_rx_stray SE ) ( u_core_loose SE ) ;
- rx_data[0] ( PIN rx_data[0] ) ( u_rx_first D ) ( u_sync.stages_q\[1\] D ) ( u_core_first D )
  ( u_rx_stray D ) ( u_core_loose D ) ( u_core_loose SI ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_rx_first SI ) ;
- rx_first_q ( u_rx_first QN ) ( u_sync.stages_q\[1\] SI ) ( u_sync.stages_q\[0\] D ) ;
- sync_second_q ( u_sync.stages_q\[1\] QN ) ( u_sync.stages_q\[0\] SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_sync.stages_q\[0\] QN ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_core_first SI ) ;
- core_first_q ( u_core_first QN ) ( u_rx_stray SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ( u_rx_stray QN ) ;
END NETS
END DESIGN
