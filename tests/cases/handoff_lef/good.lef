VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tdc
  FOREIGN tdc 0 0 ;
  CLASS BLOCK ;
  SIZE 12 BY 4 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.000 3.808 6.024 4.000 ;
    END
  END core_clk
  PIN cfg_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 2.016 0.192 2.040 ;
    END
  END cfg_in_valid
  PIN cpl_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.040 3.808 5.064 4.000 ;
    END
  END cpl_valid
  PIN desc_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.000 0.000 6.024 0.192 ;
    END
  END desc_valid
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  11.808 2.016 12.000 2.040 ;
    END
  END scan_in[0]
  PIN sreq_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.040 0.000 5.064 0.192 ;
    END
  END sreq_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2.304 0.100 3.104 3.900 ;
        RECT  7.424 0.100 8.224 3.900 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  4.864 0.100 5.664 3.900 ;
        RECT  9.984 0.100 10.784 3.900 ;
    END
  END VSS
  OBS
    LAYER M4 ;
     RECT  0.3 0.3 11.7 3.7 ;
    LAYER M7 ;
     RECT  0.032 0.500 0.256 3.500 ;
     RECT  0.800 0.500 1.024 3.500 ;
     RECT  1.824 0.500 2.048 3.500 ;
     RECT  5.152 0.500 5.376 3.500 ;
     RECT  10.272 0.500 10.496 3.500 ;
  END
END tdc

END LIBRARY
