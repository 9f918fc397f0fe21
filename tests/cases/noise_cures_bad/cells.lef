VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO BUFx2
  CLASS CORE ;
  SIZE 0.27 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.018 0.063 0.036 0.207 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.234 0.063 0.252 0.207 ;
    END
  END Y
END BUFx2

MACRO DFFR
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.1 0.1 0.12 0.2 ;
    END
  END D
  PIN CLK
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.2 0.1 0.22 0.2 ;
    END
  END CLK
  PIN RESETN
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.3 0.1 0.32 0.2 ;
    END
  END RESETN
  PIN QN
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 1.0 0.1 1.02 0.2 ;
    END
  END QN
END DFFR

MACRO kvpu_cluster
  CLASS BLOCK ;
  SIZE 18 BY 10 ;
  PIN op_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 9 9.9 9.02 10 ;
    END
  END op_data[0]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 10 9.9 10.02 10 ;
    END
  END rst_n
  PIN op_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 11 9.9 11.02 10 ;
    END
  END op_ready
END kvpu_cluster

MACRO fakeram_256x128
  CLASS BLOCK ;
  SIZE 8 BY 6 ;
  PIN addr_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0 1 0.1 1.02 ;
    END
  END addr_in[0]
  PIN rd_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0 2 0.1 2.02 ;
    END
  END rd_out[0]
END fakeram_256x128

END LIBRARY
