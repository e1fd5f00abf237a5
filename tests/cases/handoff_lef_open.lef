VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tdc
  FOREIGN tdc 0 0 ;
  CLASS BLOCK ;
  SIZE 2.048 BY 1.000 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  0.544 0.050 1.344 0.950 ;
    END
  END VDD
  OBS
    LAYER M6 ;
     RECT  0.000 0.000 2.048 1.000 ;
    LAYER M7 DESIGNRULEWIDTH 0.032 ;
     RECT  0.064 0.000 0.224 1.000 ;
     RECT  0.320 0.000 0.480 1.000 ;
     RECT  0.576 0.000 0.736 1.000 ;
     RECT  0.832 0.000 0.992 0.400 ;
     RECT  0.832 0.600 0.992 1.000 ;
     RECT  1.088 0.000 1.248 1.000 ;
     RECT  1.344 0.000 1.504 1.000 ;
     RECT  1.600 0.000 1.760 1.000 ;
     RECT  1.856 0.000 2.048 1.000 ;
  END
END tdc

END LIBRARY
