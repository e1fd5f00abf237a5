VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2048 1000 ) ;
TRACKS X 16 DO 32 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 16 STEP 64 LAYER M7 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 1 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER M9 ( -400 -400 ) ( 400 400 ) + FIXED ( 944 500 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD + ROUTED M9 800 + SHAPE STRIPE ( 944 100 ) ( * 900 ) + USE POWER ;
END SPECIALNETS
NETS 2 ;
- beside_track_12 ( PIN beside_track_12 )
  + ROUTED M7 ( 880 200 ) ( * 800 ) ;
- in_channel_4 ( PIN in_channel_4 )
  + ROUTED M7 ( 312 200 ) ( * 800 ) ;
END NETS
END DESIGN
