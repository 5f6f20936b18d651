VERSION 5.8 ;
MACRO tiny
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN clk_noc
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk_noc
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END data_in[1]
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END tiny
END LIBRARY
