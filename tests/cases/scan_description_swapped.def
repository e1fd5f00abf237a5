VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdc ;
UNITS DISTANCE MICRONS 1000 ;

SCANCHAINS 3 ;
    - chain_0_segment_1
      + PARTITION core_clk_rising MAXBITS 2
      + START PIN scan_in[0]
      + ORDERED
        u_a.q\[0\]$_DFF_P_ ( IN SI ) ( OUT QN )
        u_a.q\[1\]$_DFF_P_ ( IN SI ) ( OUT QN )
      + STOP scan_lockup_0_0 D ;
    - chain_0_segment_2
      + PARTITION cfg_clk_rising MAXBITS 2
      + START scan_lockup_0_0 Q
      + ORDERED
        u_b_q2 ( IN SI ) ( OUT QN )
        u_b_q3 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[0] ;
    - chain_1
      + PARTITION core_clk_rising MAXBITS 3
      + START PIN scan_in[1]
      + ORDERED
        u_c_q5 ( IN SI ) ( OUT QN )
        u_c_q4 ( IN SI ) ( OUT QN )
        u_c_q6 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[1] ;
END SCANCHAINS

END DESIGN
