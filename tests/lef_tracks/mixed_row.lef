# Hand-written test input: a south row of M5 and M7 pins, as on the top level, each on
# its layer's track in the block's frame, and M4 pins on the west edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sample
  FOREIGN sample 0 0 ;
  CLASS BLOCK ;
  SIZE 9.552 BY 4.32 ;
  PIN core_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.512 -0.12 4.536 0.12 ;
    END
  END core_addr[0]
  PIN core_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.608 -0.12 4.632 0.12 ;
    END
  END core_addr[1]
  PIN core_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  4.672 -0.16 4.704 0.16 ;
    END
  END core_addr[2]
  PIN core_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  4.8 -0.16 4.832 0.16 ;
    END
  END core_addr[3]
  PIN ring_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  -0.12 2.016 0.12 2.04 ;
    END
  END ring_in
  PIN ring_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  -0.12 2.4 0.12 2.424 ;
    END
  END ring_out
END sample

END LIBRARY
