module tdc(core_clk, scan_en);
  input core_clk;
  input scan_en;
  fakeram_256x128 \u_bank0.u_ram  ();
  fakeram_256x128 \u_bank1.u_ram  ();
  fakeram_256x128 \u_bank2.u_ram  ();
  fakeram_256x128 \u_bank3.u_ram  ();
  fakeram_256x128 \u_bank4.u_ram  ();
  fakeram_256x128 \u_bank5.u_ram  ();
  fakeram_256x128 \u_bank6.u_ram  ();
  fakeram7_128x64 \u_ctx0.u_ram  ();
  fakeram7_128x64 \u_ctx1.u_ram  ();
  DFFHQNx1_ASAP7_75t_R \state_q  (.CLK(core_clk));
endmodule
