module tdc (core_clk,
    cpl_valid,
    cpl_ready,
    scan_en);
 input core_clk;
 input cpl_valid;
 output cpl_ready;
 input scan_en;

 wire clknet_0_core_clk;
 wire clknet_leaf_0_core_clk;
 wire _gated_;
 wire net1;
 wire net2;
 wire _q0_;
 wire _q1_;
 wire _d1_;
 wire _h1_;
 wire _r1_;

 BUFx16f_ASAP7_75t_SL clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_0_core_clk));
 BUFx4_ASAP7_75t_SL clkbuf_leaf_0_core_clk (.A(clknet_0_core_clk),
    .Y(clknet_leaf_0_core_clk));
 ICGx1_ASAP7_75t_SL \u_completion.u_c1_gate.u_icg  (.GCLK(_gated_),
    .CLK(clknet_leaf_0_core_clk),
    .ENA(_q0_),
    .SE(net2));
 BUFx3_ASAP7_75t_L input1 (.A(cpl_valid),
    .Y(net1));
 BUFx2_ASAP7_75t_R rebuffer5 (.A(scan_en),
    .Y(net2));
 SDFHx1_ASAP7_75t_R \u_completion.valid_q$_DFF_P_  (.CLK(clknet_leaf_0_core_clk),
    .D(net1),
    .QN(_q0_),
    .SE(net2),
    .SI(_h1_));
 SDFHx1_ASAP7_75t_R \u_completion.g_bank[0].ready_q$_DFF_P_  (.CLK(_gated_),
    .D(_d1_),
    .QN(_q1_),
    .SE(net2),
    .SI(_q0_));
 INVx1_ASAP7_75t_R _101_ (.A(_q0_),
    .Y(_d1_));
 BUFx2_ASAP7_75t_R hold7 (.A(_q1_),
    .Y(_h1_));
 INVx1_ASAP7_75t_R _102_ (.A(_q1_),
    .Y(_r1_));
 BUFx3_ASAP7_75t_L output2 (.A(_r1_),
    .Y(cpl_ready));
endmodule
