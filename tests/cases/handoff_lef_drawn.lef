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
    LAYER M7 ;
     RECT  0.320 0.000 0.352 1.000 ;
     RECT  0.384 0.100 0.416 0.900 ;
     RECT  0.448 0.000 0.480 1.000 ;
     RECT  0.832 0.200 0.864 0.800 ;
  END
END tdc

END LIBRARY
