VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tdc
  FOREIGN tdc 0 0 ;
  CLASS BLOCK ;
  SIZE 2.048 BY 1 ;
  PIN cfg_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.48 0.192 0.504 ;
    END
  END cfg_in
  PIN cfg_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  1.856 0.288 2.048 0.312 ;
    END
  END cfg_out
  PIN cpl_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.624 0.808 0.648 1 ;
    END
  END cpl_valid
  PIN sreq_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.392 0 1.416 0.192 ;
    END
  END sreq_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  0.544 0.1 1.344 0.9 ;
    END
  END VDD
  OBS
    LAYER M1 DESIGNRULEWIDTH 0.018 ;
     RECT  0.0 0.0 2.048 1.0 ;
    LAYER M2 DESIGNRULEWIDTH 0.018 ;
     RECT  0.0 0.0 2.048 1.0 ;
    LAYER M3 DESIGNRULEWIDTH 0.018 ;
     RECT  0.0 0.0 2.048 1.0 ;
    LAYER M4 DESIGNRULEWIDTH 0.024 ;
     RECT  0.0 0.0 0.216 0.456 ;
     RECT  0.0 0.528 0.216 1.0 ;
     RECT  0.216 0.0 1.832 1.0 ;
     RECT  1.832 0.0 2.048 0.264 ;
     RECT  1.832 0.336 2.048 1.0 ;
    LAYER M5 DESIGNRULEWIDTH 0.024 ;
     RECT  0.0 0.0 0.6 1.0 ;
     RECT  0.6 0.0 0.672 0.784 ;
     RECT  0.672 0.0 1.368 1.0 ;
     RECT  1.368 0.216 1.44 1.0 ;
     RECT  1.44 0.0 2.048 1.0 ;
    LAYER M6 DESIGNRULEWIDTH 0.032 ;
     RECT  0.0 0.0 2.048 1.0 ;
    LAYER M7 DESIGNRULEWIDTH 0.032 ;
     RECT  0.064 0.0 0.224 1.0 ;
     RECT  0.32 0.0 0.48 1.0 ;
     RECT  0.576 0.0 0.736 1.0 ;
     RECT  0.832 0.0 0.992 0.4 ;
     RECT  0.832 0.6 0.992 1.0 ;
     RECT  1.088 0.0 1.248 1.0 ;
     RECT  1.344 0.0 1.504 1.0 ;
     RECT  1.6 0.0 1.76 1.0 ;
     RECT  1.856 0.0 2.048 1.0 ;
    LAYER M8 DESIGNRULEWIDTH 0.04 ;
     RECT  0.0 0.0 2.048 1.0 ;
    LAYER M9 DESIGNRULEWIDTH 0.04 ;
     RECT  0.0 0.0 0.504 1.0 ;
     RECT  0.504 0.0 1.384 0.06 ;
     RECT  0.504 0.94 1.384 1.0 ;
     RECT  1.384 0.0 2.048 1.0 ;
  END
END tdc
END LIBRARY
