VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO spare_case_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 16.2 BY 2.7 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
  END clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END spare_case_block
END LIBRARY
