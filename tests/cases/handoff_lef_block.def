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
PINS 5 ;
- cfg_in + NET cfg_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 492 ) N ;
- cfg_out + NET cfg_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -192 -12 ) ( 0 12 ) + PLACED ( 2048 300 ) N ;
- cpl_valid + NET cpl_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -192 ) ( 12 0 ) + PLACED ( 636 1000 ) N ;
- sreq_valid + NET sreq_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 1404 0 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER M9 ( -400 -400 ) ( 400 400 ) + FIXED ( 944 500 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD + ROUTED M9 800 + SHAPE STRIPE ( 944 100 ) ( * 900 ) + USE POWER ;
END SPECIALNETS
NETS 5 ;
- cfg_in ( PIN cfg_in )
  + ROUTED M4 ( 0 492 ) ( 400 * ) ;
- cfg_out ( PIN cfg_out )
  + ROUTED M4 ( 1600 300 ) ( 2048 * ) ;
- cpl_valid ( PIN cpl_valid )
  + ROUTED M5 ( 636 600 ) ( * 1000 ) ;
- sreq_valid ( PIN sreq_valid )
  + ROUTED M5 ( 1404 0 ) ( * 400 ) ;
- beside_track_12
  + ROUTED M7 ( 880 200 ) ( * 800 ) ;
END NETS
END DESIGN
