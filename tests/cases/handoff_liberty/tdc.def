VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 6 ;
    - clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 9000 5400 ) N ;
    - input_buffer BUFx2_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - launch_q DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - capture_q DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
    - output_inverter INVx2_ASAP7_75t_R + PLACED ( 16000 2160 ) N ;
    - output_buffer BUFx2_ASAP7_75t_R + PLACED ( 18000 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 10000 10000 ) S ;
    - cpl_valid + NET cpl_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 2500 ) E ;
    - cpl_ready + NET cpl_ready + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -192 -12 ) ( 0 12 ) + PLACED ( 20000 2500 ) W ;
END PINS
NETS 8 ;
    - core_clk ( PIN core_clk ) ( clock_buffer A ) ;
    - clock_tree ( clock_buffer Y ) ( launch_q CLK ) ( capture_q CLK ) ;
    - cpl_valid ( PIN cpl_valid ) ( input_buffer A ) ;
    - valid_in ( input_buffer Y ) ( launch_q D ) ;
    - valid_q ( launch_q QN ) ( capture_q D ) ;
    - ready_q ( capture_q QN ) ( output_inverter A ) ;
    - ready_n ( output_inverter Y ) ( output_buffer A ) ;
    - cpl_ready ( output_buffer Y ) ( PIN cpl_ready ) ;
END NETS
END DESIGN
