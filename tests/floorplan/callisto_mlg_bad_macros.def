VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN callisto_mlg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 372000 186000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 6867 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 184650 FS DO 6867 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- u_lane0 lane_rx + FIXED ( 12096 7560 ) N ;
- u_lane1 lane_rx + FIXED ( 106272 7560 ) N ;
- u_lane2 lane_rx + FIXED ( 200448 7560 ) N ;
- u_lane3 lane_rx + FIXED ( 280800 7560 ) N ;
- u_deskew.g_bank\[0\].u_bank.u_ring.u_low fakeram7_256x34 + FIXED ( 3024 105840 ) N ;
- u_deskew.g_bank\[0\].u_bank.u_ring.u_high fakeram7_256x34 + FIXED ( 21600 105840 ) N ;
- u_stream_output.g_pair\[0\].u_pair.u_sram.u_low fakeram7_256x34 + FIXED ( 35424 105840 ) FN ;
- u_stream_output.g_pair\[0\].u_pair.u_sram.u_high fakeram7_256x34 + FIXED ( 58320 105840 ) N ;
END COMPONENTS
PINS 2 ;
- host_valid0 + NET host_valid0 + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 144 ) + PLACED ( 100008 0 ) N ;
- rx_clk0 + NET rx_clk0 + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 144 ) + PLACED ( 51840 0 ) N ;
END PINS
NETS 2 ;
- host_valid0 ( PIN host_valid0 ) ;
- rx_clk0 ( PIN rx_clk0 ) ;
END NETS
END DESIGN
