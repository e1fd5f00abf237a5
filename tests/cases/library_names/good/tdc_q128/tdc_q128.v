// module not_a_module (a);
module tdc_q128_tdc_sync (clk, d, q);
  input clk;
  input d;
  output q;
  wire stage;
  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(d), .QN(stage));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(stage), .QN(q));
endmodule

/* module also_not_a_module (b); */
module tdc_q128 (core_clk, desc_valid, desc_ready);
  input core_clk;
  input desc_valid;
  output desc_ready;
  tdc_q128_tdc_sync u_sync (.clk(core_clk), .d(desc_valid), .q(desc_ready));
endmodule
