VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO hje_join
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 111.618 BY 198.72 ;
END hje_join
END LIBRARY
