module tdc(core_clk, cfg_clk, core_rst_n, debug_out);
  input core_clk;
  input cfg_clk;
  input core_rst_n;
  output debug_out;
endmodule
