VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 15 ;
    - late_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 10000 10800 ) N ;
    - late_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 13000 10800 ) N ;
    - late_buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 16000 10800 ) N ;
    - late_buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 19000 10800 ) N ;
    - late_buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 22000 10800 ) N ;
    - late_buffer_5 BUFx2_ASAP7_75t_R + PLACED ( 25000 10800 ) N ;
    - late_buffer_6 BUFx2_ASAP7_75t_R + PLACED ( 28000 10800 ) N ;
    - late_buffer_7 BUFx2_ASAP7_75t_R + PLACED ( 31000 10800 ) N ;
    - late_buffer_8 BUFx2_ASAP7_75t_R + PLACED ( 34000 10800 ) N ;
    - late_buffer_9 BUFx2_ASAP7_75t_R + PLACED ( 37000 10800 ) N ;
    - late_buffer_10 BUFx2_ASAP7_75t_R + PLACED ( 40000 10800 ) N ;
    - late_buffer_11 BUFx2_ASAP7_75t_R + PLACED ( 43000 10800 ) N ;
    - late_q DFFHQNx1_ASAP7_75t_R + PLACED ( 50000 10800 ) N ;
    - early_q DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 20520 ) N ;
    - config_q DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 20520 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 30000 30000 ) S ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE CLOCK + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 31000 30000 ) S ;
END PINS
NETS 17 ;
    - core_clk ( PIN core_clk ) ( late_buffer_0 A ) ( early_q CLK ) ;
    - cfg_clk ( PIN cfg_clk ) ( config_q CLK ) ;
    - late_clock_0 ( late_buffer_0 Y ) ( late_buffer_1 A ) ;
    - late_clock_1 ( late_buffer_1 Y ) ( late_buffer_2 A ) ;
    - late_clock_2 ( late_buffer_2 Y ) ( late_buffer_3 A ) ;
    - late_clock_3 ( late_buffer_3 Y ) ( late_buffer_4 A ) ;
    - late_clock_4 ( late_buffer_4 Y ) ( late_buffer_5 A ) ;
    - late_clock_5 ( late_buffer_5 Y ) ( late_buffer_6 A ) ;
    - late_clock_6 ( late_buffer_6 Y ) ( late_buffer_7 A ) ;
    - late_clock_7 ( late_buffer_7 Y ) ( late_buffer_8 A ) ;
    - late_clock_8 ( late_buffer_8 Y ) ( late_buffer_9 A ) ;
    - late_clock_9 ( late_buffer_9 Y ) ( late_buffer_10 A ) ;
    - late_clock_10 ( late_buffer_10 Y ) ( late_buffer_11 A ) ;
    - late_clock_11 ( late_buffer_11 Y ) ( late_q CLK ) ;
    - late_q_loop ( late_q QN ) ( late_q D ) ;
    - early_q_loop ( early_q QN ) ( early_q D ) ;
    - config_q_loop ( config_q QN ) ( config_q D ) ;
END NETS
END DESIGN
