VERSION 5.8 ;
MACRO shakuhachi
  CLASS BLOCK ;
  SIZE 10.0 BY 8.0 ;
END shakuhachi
END LIBRARY
