VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_compliance_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M7 ;
COMPONENTS 5 ;
- dense AO222x2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- neighbour INVx1_ASAP7_75t_R + PLACED ( 2808 1080 ) N ;
- root BUFx2_ASAP7_75t_R + PLACED ( 5994 1080 ) N ;
- leaf BUFx2_ASAP7_75t_R + PLACED ( 11988 1080 ) N ;
- flop DFFHQNx1_ASAP7_75t_R + PLACED ( 14958 1080 ) N ;
END COMPONENTS
PINS 1 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 192 )
  + PLACED ( 6012 9808 ) N ;
END PINS
NETS 4 ;
- core_clk ( PIN core_clk ) ( root A ) + USE CLOCK ;
- clk_trunk ( root Y ) ( leaf A ) + USE CLOCK
  + ROUTED M4 ( 6300 2000 ) ( 12200 2000 ) ;
- clk_leaf ( leaf Y ) ( flop CLK ) + USE CLOCK ;
- fabric_crossing ( dense Y ) ( neighbour A )
  + ROUTED M7 ( 1040 2000 ) ( 1040 8000 ) ;
END NETS
END DESIGN
