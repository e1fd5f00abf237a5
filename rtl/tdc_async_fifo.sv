module tdc_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 2,
  parameter int WRITE_CLEAR_DELAY = 4,
  parameter int READ_CLEAR_DELAY = 4
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_rst,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int POINTER_BITS = DEPTH_LOG2 + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [POINTER_BITS-1:0] write_binary_q;
  logic [POINTER_BITS-1:0] write_gray_q;
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] read_binary_q;
  logic [POINTER_BITS-1:0] read_gray_q;
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic [WIDTH-1:0] storage [DEPTH];

  // pointer crossings
  tdc_sync #(
    .WIDTH(POINTER_BITS)
  ) u_write_pointer_sync (
    .clk(read_clk),
    .data_in(write_gray_q),
    .data_out(write_gray_sync)
  );

  tdc_sync #(
    .WIDTH(POINTER_BITS)
  ) u_read_pointer_sync (
    .clk(write_clk),
    .data_in(read_gray_q),
    .data_out(read_gray_sync)
  );

  // Each pointer clears only after its side has been in reset for a few cycles. A side whose
  // reset arrives first must not move its pointer until the other side is in reset too,
  // because the jump to zero is not a Gray step and could be taken as a run of valid entries.
  // The delay on the faster clock's side must cover the slower side's extra reset latency.
  logic [WRITE_CLEAR_DELAY-1:0] write_rst_history_q;
  logic write_clear;

  always_ff @(posedge write_clk) begin
    write_rst_history_q <= {write_rst_history_q[WRITE_CLEAR_DELAY-2:0], write_rst};
  end

  assign write_clear = write_rst && write_rst_history_q[WRITE_CLEAR_DELAY-1];

  // write side
  logic write_full;
  logic write_fire;
  logic [POINTER_BITS-1:0] write_binary_next;

  assign write_full = write_gray_q == {~read_gray_sync[POINTER_BITS-1:POINTER_BITS-2], read_gray_sync[POINTER_BITS-3:0]};
  assign write_ready = !write_rst && !write_full;
  assign write_fire = write_valid && write_ready;
  assign write_binary_next = write_binary_q + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary_q <= '0;
      write_gray_q <= '0;
    end
    else if (write_fire) begin
      write_binary_q <= write_binary_next;
      write_gray_q <= to_gray(write_binary_next);
    end
  end

  // storage, one gated word per entry
  // A word is clocked only by its own write and holds no reset state. Clocking it in reset would
  // rewrite entries that the read side, still out of reset for a few of its cycles, goes on loading.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_word
    logic word_enable;
    logic word_clk;
    logic [WIDTH-1:0] storage_q;

    assign word_enable = write_fire && write_binary_q[DEPTH_LOG2-1:0] == entry;

    tdc_clock_gate u_word_gate (
      .clk(write_clk),
      .enable(word_enable),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      storage_q <= write_data;
    end

    assign storage[entry] = storage_q;
  end

  logic [READ_CLEAR_DELAY-1:0] read_rst_history_q;
  logic read_clear;

  always_ff @(posedge read_clk) begin
    read_rst_history_q <= {read_rst_history_q[READ_CLEAR_DELAY-2:0], read_rst};
  end

  assign read_clear = read_rst && read_rst_history_q[READ_CLEAR_DELAY-1];

  // read side
  logic read_empty;
  logic read_load;
  logic output_valid_q;
  logic [POINTER_BITS-1:0] read_binary_next;

  assign read_empty = read_gray_q == write_gray_sync;
  assign read_load = !read_rst && !read_empty && (!output_valid_q || read_ready);
  assign read_binary_next = read_binary_q + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
    end
    else if (read_load) begin
      read_binary_q <= read_binary_next;
      read_gray_q <= to_gray(read_binary_next);
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      output_valid_q <= 1'b0;
    end
    else if (read_load) begin
      output_valid_q <= 1'b1;
    end
    else if (read_ready) begin
      output_valid_q <= 1'b0;
    end
  end

  // output word, taken from storage under the synchronized write pointer
  logic output_enable;
  logic output_clk;
  logic [WIDTH-1:0] output_data_q;

  assign output_enable = read_rst || read_load;

  tdc_clock_gate u_output_gate (
    .clk(read_clk),
    .enable(output_enable),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data_q <= storage[read_binary_q[DEPTH_LOG2-1:0]];
  end

  assign read_valid = output_valid_q && !read_rst;
  assign read_data = output_data_q;

endmodule
