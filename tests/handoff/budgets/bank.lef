VERSION 5.8 ;
MACRO shakuhachi_bank
  CLASS BLOCK ;
  SIZE 10.0 BY 8.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
  PIN probe_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
  END probe_valid
  PIN result_age[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END result_age[0]
  PIN result_age[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END result_age[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END shakuhachi_bank
END LIBRARY
