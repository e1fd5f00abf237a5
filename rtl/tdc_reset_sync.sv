module tdc_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic first_q;
  logic second_q;
  logic reset_q;

  // the chain carries the active-low pin level so that nothing sits between the pin and first_q
  always_ff @(posedge clk) begin
    first_q <= reset_n_in;
    second_q <= first_q;
    reset_q <= ~second_q;
  end

  assign reset_out = reset_q;

endmodule
