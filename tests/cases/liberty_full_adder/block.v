module full_adder_block (input clk, input a, input b, input ci, output q);
  wire con, sn, d;
  FAx1_ASAP7_75t_R u_fa (.A(a), .B(b), .CI(ci), .CON(con), .SN(sn));
  AND2x2_ASAP7_75t_R u_and (.A(sn), .B(b), .Y(d));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .QN(q));
endmodule
