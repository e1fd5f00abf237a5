VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M7 ;
COMPONENTS 6 ;
- wide_gate AOI222xp33_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
- abutting INVx1_ASAP7_75t_R + PLACED ( 2862 1080 ) N ;
- clock_root BUFx4_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
- clock_leaf BUFx2_ASAP7_75t_SL + PLACED ( 12960 1080 ) N ;
- cfg_root BUFx2_ASAP7_75t_SL + PLACED ( 8100 1080 ) N ;
- flop DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 1080 ) N ;
END COMPONENTS
PINS 2 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 192 )
  + PLACED ( 6480 9808 ) N ;
- cfg_clk + NET cfg_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 192 )
  + PLACED ( 8100 9808 ) N ;
END PINS
NETS 5 ;
- core_clk ( PIN core_clk ) ( clock_root A ) + USE CLOCK ;
- cfg_clk ( PIN cfg_clk ) ( cfg_root A ) + USE CLOCK ;
- core_trunk ( clock_root Y ) ( clock_leaf A ) + USE CLOCK
  + ROUTED M3 ( 7000 3000 ) ( 7000 6000 ) ;
- core_leaf ( clock_leaf Y ) ( flop CLK ) + USE CLOCK ;
- wide_output ( wide_gate Y ) ( abutting A )
  + ROUTED M7 ( 272 2000 ) ( 272 8000 ) ;
END NETS
END DESIGN
