VERSION 5.8 ;
MACRO shakuhachi_bank
  CLASS BLOCK ;
  SIZE 10.0 BY 8.0 ;
END shakuhachi_bank
END LIBRARY
