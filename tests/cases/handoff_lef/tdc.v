module tdc (core_clk, cpl_valid, sreq_valid, desc_valid, cfg_in_valid, scan_in);
 input core_clk;
 input cpl_valid;
 input sreq_valid;
 output desc_valid;
 input cfg_in_valid;
 input [0:0] scan_in;
endmodule
