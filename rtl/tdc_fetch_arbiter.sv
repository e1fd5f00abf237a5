module tdc_fetch_arbiter #(
  parameter int NUM_QUEUES = tdc_pkg::NUM_QUEUES
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [NUM_QUEUES-1:0] request,
  output logic [NUM_QUEUES-1:0] grant,
  output logic                  grant_any,
  output logic [NUM_QUEUES-1:0] grant_q
);

  // queues after the last winner
  logic [NUM_QUEUES-1:0]   after_winner_q;

  // The queues after the last winner come first and then every queue, in one doubled vector with
  // a single parallel prefix, so that no wide select waits for the upper half.
  logic [2*NUM_QUEUES-1:0] ordered;
  logic [2*NUM_QUEUES-1:0] ahead;
  logic [2*NUM_QUEUES-1:0] leading;

  always_comb begin
    ordered = {request, request & after_winner_q};
    ahead = ordered << 1;
    for (int span = 1; span < 2 * NUM_QUEUES; span = span * 2) begin
      ahead = ahead | (ahead << span);
    end
  end

  assign leading = ordered & ~ahead;
  assign grant = leading[NUM_QUEUES-1:0] | leading[2*NUM_QUEUES-1:NUM_QUEUES];
  assign grant_any = |request;

  // the next mask holds the queues after this winner, found in the half that it came from
  logic                  upper_any;
  logic [NUM_QUEUES-1:0] after_grant;

  assign upper_any = ahead[NUM_QUEUES];
  assign after_grant = upper_any ? ahead[NUM_QUEUES-1:0] : ahead[2*NUM_QUEUES-1:NUM_QUEUES];

  always_ff @(posedge clk) begin
    if (rst) begin
      after_winner_q <= '0;
      grant_q <= '0;
    end
    else begin
      grant_q <= grant;
      if (grant_any) begin
        after_winner_q <= after_grant;
      end
    end
  end

endmodule
