# Test input: the bank outline of the present floorplan, without pins
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO shakuhachi_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 122.256 BY 88.56 ;
END shakuhachi_bank

END LIBRARY
