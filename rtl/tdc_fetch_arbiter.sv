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
  logic [NUM_QUEUES-1:0] after_winner_q;

  logic [NUM_QUEUES-1:0] upper;
  logic [NUM_QUEUES-1:0] upper_before;
  logic [NUM_QUEUES-1:0] request_before;
  logic                  upper_any;

  // exclusive prefix or, doubling spans
  always_comb begin
    upper = request & after_winner_q;
    upper_before = upper << 1;
    request_before = request << 1;
    for (int span = 1; span < NUM_QUEUES; span = span * 2) begin
      upper_before = upper_before | (upper_before << span);
      request_before = request_before | (request_before << span);
    end
  end

  assign upper_any = |upper;
  assign grant_any = |request;

  // a bit of the prefix is set exactly where the queue lies after the first request, which is
  // the next round-robin mask
  assign grant = upper_any ? (upper & ~upper_before) : (request & ~request_before);

  always_ff @(posedge clk) begin
    if (rst) begin
      after_winner_q <= '0;
      grant_q <= '0;
    end
    else begin
      grant_q <= grant;
      if (grant_any) begin
        after_winner_q <= upper_any ? upper_before : request_before;
      end
    end
  end

endmodule
