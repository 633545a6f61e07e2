VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO shakuhachi_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 104.112 BY 77.76 ;
END shakuhachi_bank

END LIBRARY
