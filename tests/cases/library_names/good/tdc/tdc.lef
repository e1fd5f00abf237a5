VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

VIA VIA12 Default
  LAYER M1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER V1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M2 ;
    RECT -0.013 -0.009 0.013 0.009 ;
END VIA12

VIA via2_3_120_288_1_2_58_58
  VIARULE M2_M1 ;
  CUTSIZE 0.018 0.018 ;
  LAYERS M1 V1 M2 ;
  CUTSPACING 0.036 0.036 ;
  ENCLOSURE 0 0 0.005 0 ;
END via2_3_120_288_1_2_58_58

MACRO tdc
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40.000 BY 30.000 ;
  SITE asap7sc7p5t ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M2 ;
        RECT 10.000 0.000 10.018 0.100 ;
      VIA 10.009 0.050 VIA12 ;
    END
  END core_clk
  PIN desc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M2 ;
        RECT 12.000 0.000 12.018 0.100 ;
    END
  END desc_valid
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 30.000 ;
  END
END tdc

END LIBRARY
