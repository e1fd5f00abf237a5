VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5400 ) ;
COMPONENTS 16 ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - clock_gate ICGx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - enable_buffer BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - input_buffer BUFx2_ASAP7_75t_R + PLACED ( 18000 1080 ) N ;
    - u_a.q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 14000 1080 ) N ;
    - u_a.q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
    - scan_lockup_0_0 DLLx1_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - u_b_q2 SDFHx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - u_b_q3 SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - rebuffer1 INVx1_ASAP7_75t_R + PLACED ( 6000 1350 ) FS ;
    - rebuffer2 INVx1_ASAP7_75t_R + PLACED ( 12000 1350 ) FS ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 18000 1350 ) FS ;
    - u_c_q4 SDFHx1_ASAP7_75t_R + PLACED ( 16000 2160 ) N ;
    - u_c_q5 SDFHx1_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
    - u_c_q6 SDFHx1_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 18000 2430 ) FS ;
END COMPONENTS
PINS 8 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 22 ;
    - core_clk ( PIN core_clk ) ( clock_buffer A ) + USE CLOCK ;
    - core_leaf ( clock_buffer Y ) ( clock_gate CLK ) ( u_a.q\[0\]$_DFF_P_ CLK ) ( scan_lockup_0_0 CLK )
      ( u_c_q4 CLK ) ( u_c_q5 CLK ) ( u_c_q6 CLK ) + USE CLOCK ;
    - core_gated ( clock_gate GCLK ) ( u_a.q\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - cfg_clk ( PIN cfg_clk ) ( u_b_q2 CLK ) ( u_b_q3 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( enable_buffer A ) + USE SIGNAL ;
    - scan_enable ( enable_buffer Y ) ( clock_gate SE ) ( u_a.q\[0\]$_DFF_P_ SE ) ( u_a.q\[1\]$_DFF_P_ SE )
      ( u_b_q2 SE ) ( u_b_q3 SE ) ( u_c_q4 SE ) ( u_c_q5 SE ) ( u_c_q6 SE ) + USE SIGNAL ;
    - d_in ( PIN d_in ) ( clock_gate ENA ) ( u_a.q\[0\]$_DFF_P_ D ) ( u_b_q2 D ) ( u_c_q4 D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( input_buffer A ) + USE SIGNAL ;
    - scan_in_0 ( input_buffer Y ) ( u_a.q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - q0 ( u_a.q\[0\]$_DFF_P_ QN ) ( u_a.q\[1\]$_DFF_P_ D ) ( u_a.q\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - q1 ( u_a.q\[1\]$_DFF_P_ QN ) ( scan_lockup_0_0 D ) + USE SIGNAL ;
    - lockup_q ( scan_lockup_0_0 Q ) ( u_b_q2 SI ) + USE SIGNAL ;
    - q2 ( u_b_q2 QN ) ( u_b_q3 D ) ( u_b_q3 SI ) + USE SIGNAL ;
    - q3 ( u_b_q3 QN ) ( rebuffer1 A ) + USE SIGNAL ;
    - inverted ( rebuffer1 Y ) ( rebuffer2 A ) + USE SIGNAL ;
    - restored ( rebuffer2 Y ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_c_q4 SI ) + USE SIGNAL ;
    - q4 ( u_c_q4 QN ) ( u_c_q5 D ) ( u_c_q5 SI ) + USE SIGNAL ;
    - q5 ( u_c_q5 QN ) ( u_c_q6 D ) ( u_c_q6 SI ) + USE SIGNAL ;
    - q6 ( u_c_q6 QN ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out_buffer_1 Y ) + USE SIGNAL ;
END NETS
END DESIGN
