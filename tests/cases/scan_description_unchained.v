module tdc (core_clk, cfg_clk, scan_en, d_in, scan_in, scan_out);
 input core_clk;
 input cfg_clk;
 input scan_en;
 input d_in;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire core_leaf;
 wire core_gated;
 wire scan_enable;
 wire scan_in_0;
 wire q0;
 wire q1;
 wire lockup_q;
 wire q2;
 wire q3;
 wire inverted;
 wire restored;
 wire q4;
 wire q5;
 wire q6;
 wire spare_q;

 BUFx2_ASAP7_75t_R clock_buffer (.A(core_clk),
    .Y(core_leaf));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(core_leaf),
    .ENA(d_in),
    .SE(scan_enable),
    .GCLK(core_gated));
 BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en),
    .Y(scan_enable));
 BUFx2_ASAP7_75t_R input_buffer (.A(scan_in[0]),
    .Y(scan_in_0));
 SDFHx1_ASAP7_75t_R \u_a.q[0]$_DFF_P_  (.CLK(core_leaf),
    .D(d_in),
    .SE(scan_enable),
    .SI(scan_in_0),
    .QN(q0));
 SDFHx1_ASAP7_75t_R \u_a.q[1]$_DFF_P_  (.CLK(core_gated),
    .D(q0),
    .SE(scan_enable),
    .SI(q0),
    .QN(q1));
 DLLx1_ASAP7_75t_R scan_lockup_0_0 (.CLK(core_leaf),
    .D(q1),
    .Q(lockup_q));
 SDFHx1_ASAP7_75t_R u_b_q2 (.CLK(cfg_clk),
    .D(d_in),
    .SE(scan_enable),
    .SI(lockup_q),
    .QN(q2));
 SDFHx1_ASAP7_75t_R u_b_q3 (.CLK(cfg_clk),
    .D(q2),
    .SE(scan_enable),
    .SI(q2),
    .QN(q3));
 INVx1_ASAP7_75t_R rebuffer1 (.A(q3),
    .Y(inverted));
 INVx1_ASAP7_75t_R rebuffer2 (.A(inverted),
    .Y(restored));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(restored),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R u_c_q4 (.CLK(core_leaf),
    .D(d_in),
    .SE(scan_enable),
    .SI(scan_in[1]),
    .QN(q4));
 SDFHx1_ASAP7_75t_R u_c_q5 (.CLK(core_leaf),
    .D(q4),
    .SE(scan_enable),
    .SI(q4),
    .QN(q5));
 SDFHx1_ASAP7_75t_R u_c_q6 (.CLK(core_leaf),
    .D(q5),
    .SE(scan_enable),
    .SI(q5),
    .QN(q6));
 SDFHx1_ASAP7_75t_R u_d_spare (.CLK(core_leaf),
    .D(d_in),
    .SE(scan_enable),
    .SI(d_in),
    .QN(spare_q));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(q6),
    .Y(scan_out[1]));
endmodule
