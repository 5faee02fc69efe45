VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO hje_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 47.736 BY 198.72 ;
END hje_lane
END LIBRARY
