VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ilrx
  FOREIGN ilrx 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 10.8 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1 0.084 1.024 ;
    END
  END core_clk
  PIN deq_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1 0.084 1.024 ;
    END
  END deq_valid
  PIN pcs_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1 0.084 1.024 ;
    END
  END pcs_data[0]
  PIN pcs_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1 0.084 1.024 ;
    END
  END pcs_data[1]
  PIN sw_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1 0.084 1.024 ;
    END
  END sw_clk
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1 0.084 1.024 ;
    END
  END scan_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT  0 1 0.084 1.024 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT  0 1 0.084 1.024 ;
    END
  END VSS
  OBS
    LAYER M4 ;
     RECT  0 0 10.8 10.8 ;
  END
END ilrx
END LIBRARY
