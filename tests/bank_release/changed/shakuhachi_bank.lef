VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO shakuhachi_bank
  FOREIGN shakuhachi_bank 0 0 ;
  CLASS BLOCK ;
  SIZE 122.256 BY 88.56 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  -0.12 39.624 0.12 39.648 ;
    END
  END clk
  PIN event_corrected
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  -0.12 48.816 0.12 48.84 ;
    END
  OBS
    LAYER M1 ;
     RECT  -0.12 0 122.256 88.56 ;
  END
END shakuhachi_bank
END LIBRARY
