module tdc (core_clk, cpl_valid, cpl_ready);
 input core_clk;
 input cpl_valid;
 output cpl_ready;

 wire clock_tree;
 wire valid_in;
 wire valid_q;
 wire ready_q;
 wire ready_n;

 BUFx4_ASAP7_75t_R clock_buffer (.A(core_clk),
    .Y(clock_tree));
 BUFx2_ASAP7_75t_R input_buffer (.A(cpl_valid),
    .Y(valid_in));
 DFFHQNx1_ASAP7_75t_R launch_q (.CLK(clock_tree),
    .D(valid_in),
    .QN(valid_q));
 DFFHQNx1_ASAP7_75t_R capture_q (.CLK(clock_tree),
    .D(valid_q),
    .QN(ready_q));
 INVx2_ASAP7_75t_R output_inverter (.A(ready_q),
    .Y(ready_n));
 BUFx2_ASAP7_75t_R output_buffer (.A(ready_n),
    .Y(cpl_ready));
endmodule
