VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 9 ;
    - core_buffer BUFx4_ASAP7_75t_R + PLACED ( 9000 7560 ) N ;
    - cfg_buffer BUFx4_ASAP7_75t_R + PLACED ( 3000 7560 ) N ;
    - enable_buffer BUFx2_ASAP7_75t_R + PLACED ( 2000 4320 ) N ;
    - enable_repeater BUFx2_ASAP7_75t_R + PLACED ( 5000 4320 ) N ;
    - core_q DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 4320 ) N ;
    - cfg_q DFFHQNx1_ASAP7_75t_R + PLACED ( 7000 4320 ) N ;
    - input_buffer BUFx2_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - scan_q DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
    - output_buffer BUFx2_ASAP7_75t_R + PLACED ( 18000 2160 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 10000 10000 ) S ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE CLOCK + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 4000 10000 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 4500 ) E ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 2500 ) E ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -192 -12 ) ( 0 12 ) + PLACED ( 20000 2500 ) W ;
END PINS
NETS 11 ;
    - core_clk ( PIN core_clk ) ( core_buffer A ) ;
    - cfg_clk ( PIN cfg_clk ) ( cfg_buffer A ) ;
    - core_tree ( core_buffer Y ) ( core_q CLK ) ( scan_q CLK ) ;
    - cfg_tree ( cfg_buffer Y ) ( cfg_q CLK ) ;
    - scan_en ( PIN scan_en ) ( enable_buffer A ) ;
    - enable ( enable_buffer Y ) ( core_q D ) ( enable_repeater A ) ;
    - enable_late ( enable_repeater Y ) ( cfg_q D ) ;
    - scan_in ( PIN scan_in ) ( input_buffer A ) ;
    - shift_in ( input_buffer Y ) ( scan_q D ) ;
    - shift_q ( scan_q QN ) ( output_buffer A ) ;
    - scan_out ( output_buffer Y ) ( PIN scan_out ) ;
END NETS
END DESIGN
