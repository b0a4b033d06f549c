VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tracker
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1300.8 BY 1111.32 ;
END tracker

END LIBRARY
