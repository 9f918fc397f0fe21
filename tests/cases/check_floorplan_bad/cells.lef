VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE core
  CLASS CORE ;
  SIZE 1 BY 1 ;
END core

MACRO RAM_TEST
  CLASS BLOCK ;
  SIZE 4 BY 6 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END RAM_TEST

MACRO SCANFF_TEST
  CLASS CORE ;
  SIZE 1 BY 1 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SCANFF_TEST

MACRO FF_TEST
  CLASS CORE ;
  SIZE 1 BY 1 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END FF_TEST

MACRO BUF_TEST
  CLASS CORE ;
  SIZE 0.5 BY 1 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUF_TEST

END LIBRARY
