VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lane_rx
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 79.2 BY 84.6 ;
END lane_rx

END LIBRARY
