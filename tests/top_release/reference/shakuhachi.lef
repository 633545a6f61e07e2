VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO shakuhachi
  FOREIGN shakuhachi 0 0 ;
  CLASS BLOCK ;
  SIZE 272.592 BY 192.24 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.128 -0.12 136.152 0.12 ;
    END
  END clk
  OBS
    LAYER M1 ;
     RECT  -0.12 -0.16 272.712 192.36 ;
  END
END shakuhachi
END LIBRARY
