VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO kvpu_cluster
  FOREIGN kvpu_cluster 0 0 ;
  CLASS BLOCK ;
  SIZE 21.6 BY 12.15 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.8 12.054 10.824 12.15 ;
    END
  END clk
  PIN op_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.32 12.054 4.344 12.15 ;
    END
  END op_valid
  PIN op_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.512 12.054 4.536 12.15 ;
    END
  END op_ready
  PIN result[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  21.504 6.012 21.6 6.036 ;
    END
  END result[0]
  PIN result[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  21.504 6.204 21.6 6.228 ;
    END
  END result[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 8.313 20.52 8.601 ;
        RECT  1.08 2.913 20.52 3.201 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 7.929 20.52 8.217 ;
        RECT  1.08 2.529 20.52 2.817 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 21.6 12.15 ;
    LAYER M2 ;
     RECT  0 0 21.6 12.15 ;
    LAYER M3 ;
     RECT  0 0 21.6 12.15 ;
  END
END kvpu_cluster
END LIBRARY
