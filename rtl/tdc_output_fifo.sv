module tdc_output_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  function automatic int pointer_bits(input int entries);
    int bits;
    bits = 1;
    while ((1 << bits) < entries) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = pointer_bits(STORE);

  logic                    out_valid_q;
  logic [WIDTH-1:0]        out_data_q;
  logic [STORE-1:0][WIDTH-1:0] store_q;
  logic [POINTER_BITS-1:0] head_q;
  logic [POINTER_BITS-1:0] tail_q;
  logic [POINTER_BITS:0]   count_q;

  logic pop;
  logic out_free;
  logic store_empty;
  logic load_out;
  logic push_store;
  logic take_store;

  assign pop = out_valid_q && out_ready;
  assign out_free = !out_valid_q || pop;
  assign store_empty = (count_q == '0);
  assign take_store = out_free && !store_empty;
  assign load_out = out_free && (in_valid || !store_empty);
  assign push_store = in_valid && !(out_free && store_empty);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push_store && !take_store && count_q == (POINTER_BITS + 1)'(STORE)));

  // output register
  logic out_clk;

  tdc_clock_gate u_out_gate (
    .clk(clk),
    .enable(load_out || rst),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  logic [WIDTH-1:0] head_data;

  always_comb begin
    head_data = store_q[0];
    for (int entry = 1; entry < STORE; entry++) begin
      if (head_q == POINTER_BITS'(entry)) begin
        head_data = store_q[entry];
      end
    end
  end

  always_ff @(posedge out_clk) begin
    out_data_q <= store_empty ? in_data : head_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end
    else if (out_free) begin
      out_valid_q <= in_valid || !store_empty;
    end
  end

  // storage behind it
  for (genvar entry = 0; entry < STORE; entry++) begin : g_store
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    tdc_clock_gate u_entry_gate (
      .clk(clk),
      .enable((push_store && tail_q == entry[POINTER_BITS-1:0]) || rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= in_data;
    end

    assign store_q[entry] = entry_q;
  end

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(STORE - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end
    else begin
      if (push_store) begin
        tail_q <= advance(tail_q);
      end
      if (take_store) begin
        head_q <= advance(head_q);
      end
      count_q <= count_q + {{POINTER_BITS{1'b0}}, push_store} - {{POINTER_BITS{1'b0}}, take_store};
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
