module tdc_sched_port #(
  parameter int NUM_QUEUES = tdc_pkg::NUM_QUEUES
) (
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,

  input  logic                                    sreq_valid,
  output logic                                    sreq_ready,
  input  logic [6:0]                              sreq_queue,

  output logic                                    desc_valid,
  input  logic                                    desc_ready,
  output logic [127:0]                            desc_data,
  output logic [6:0]                              desc_queue,
  output logic [15:0]                             desc_index,
  output logic                                    desc_empty,

  output logic                                    sched_valid,
  output logic [6:0]                              sched_queue,
  input  logic                                    sched_consume,
  input  logic [15:0]                             sched_read,
  input  logic [15:4]                             sched_mask,
  output logic                                    read_update_valid,
  output logic [6:0]                              read_update_queue,
  output logic [15:0]                             read_update_value,

  output logic [tdc_pkg::BANKS-1:0]                        bank_read,
  output logic [7:0]                              bank_read_word,
  input  logic [tdc_pkg::BANKS-1:0][127:0]                 bank_read_data,

  input  logic [tdc_pkg::BANKS-1:0][tdc_pkg::HOLD_DEPTH-1:0]        hold_valid,
  input  logic [tdc_pkg::BANKS-1:0][tdc_pkg::HOLD_DEPTH-1:0][7:0]   hold_word,
  input  logic [tdc_pkg::BANKS-1:0][tdc_pkg::HOLD_DEPTH-1:0][127:0] hold_data
);

  import tdc_pkg::*;

  localparam int BUFFER_DEPTH = 6;
  localparam int PAIRS = BANKS / 2;

  // edge 0: request taken at the pins
  logic       ready_q;
  logic       s0_valid_q;
  logic [6:0] s0_queue_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid_q <= 1'b0;
    end
    else begin
      s0_valid_q <= sreq_valid && ready_q;
    end
  end

  // on the free-running clock like every pin register
  always_ff @(posedge clk) begin
    if (ready_q) begin
      s0_queue_q <= sreq_queue;
    end
  end

  assign sreq_ready = ready_q;
  assign sched_valid = s0_valid_q;
  assign sched_queue = s0_queue_q;

  // edge 1: read pointer and consume, the previous request's advance forwarded
  logic        s1_valid_q;
  logic        s1_empty_q;
  logic [6:0]  s1_queue_q;
  logic [15:0] s1_index_q;
  logic [15:0] s1_forward_q;
  logic [15:4] s1_mask_q;
  logic [2:0]       s1_bank_q;
  logic [BANKS-1:0] s1_bank_select_q;
  logic [7:0]  s1_word_q;
  logic        s1_clk;

  logic        in_range;
  logic [15:0] read_now;
  logic [15:0] forward_value;

  assign in_range = 8'(s0_queue_q) < 8'(NUM_QUEUES);
  assign read_update_valid = s1_valid_q && !s1_empty_q;
  assign read_update_queue = s1_queue_q;
  // each carry is a reduction of the bits below, which synthesis keeps as a tree and not a chain
  function automatic logic [15:0] increment(input logic [15:0] value);
    logic [15:0] result;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      result[bit_index] = value[bit_index] ^ (&(value | ~((16'd1 << bit_index) - 16'd1)));
    end
    return result;
  endfunction

  assign read_update_value = increment(s1_index_q) & {s1_mask_q, 4'hf};
  // The forwarded index has a register of its own, because the one above also drives every
  // queue's read pointer.
  assign forward_value = (s1_forward_q + 16'd1) & {s1_mask_q, 4'hf};
  assign read_now = (read_update_valid && s1_queue_q == s0_queue_q) ? forward_value : sched_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid_q <= 1'b0;
    end
    else begin
      s1_valid_q <= s0_valid_q;
    end
  end

  tdc_clock_gate u_s1_gate (
    .clk(clk),
    .enable(s0_valid_q || rst),
    .test_enable(scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_empty_q <= !sched_consume;
    s1_queue_q <= s0_queue_q;
    s1_index_q <= in_range ? read_now : 16'd0;
    s1_forward_q <= in_range ? read_now : 16'd0;
    s1_mask_q <= sched_mask;
    s1_bank_q <= read_now[2:0] + s0_queue_q[2:0];
    for (int bank = 0; bank < BANKS; bank++) begin
      s1_bank_select_q[bank] <= read_now[2:0] + s0_queue_q[2:0] == 3'(bank);
    end
    s1_word_q <= {s0_queue_q, read_now[3]};
  end

  // edge 2: the bank reads, parked lanes compared for bypass
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_read
    assign bank_read[bank] = read_update_valid && s1_bank_select_q[bank];
  end

  assign bank_read_word = s1_word_q;

  logic [HOLD_DEPTH-1:0]            parked_valid;
  logic [HOLD_DEPTH-1:0][7:0]       parked_word;
  logic                             hit;
  logic [1:0]                       hit_slot;

  always_comb begin
    parked_valid = hold_valid[s1_bank_q];
    parked_word = hold_word[s1_bank_q];
    hit = 1'b0;
    hit_slot = 2'd0;
    for (int slot = 0; slot < HOLD_DEPTH; slot++) begin
      if (parked_valid[slot] && parked_word[slot] == s1_word_q) begin
        hit = 1'b1;
        hit_slot = 2'(slot);
      end
    end
  end

  logic        s2_valid_q;
  logic        s2_empty_q;
  logic [6:0]  s2_queue_q;
  logic [15:0] s2_index_q;
  logic [2:0]  s2_bank_q;
  logic        s2_hit_q;
  logic [1:0]  s2_hit_slot_q;
  logic        s2_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid_q <= 1'b0;
    end
    else begin
      s2_valid_q <= s1_valid_q;
    end
  end

  tdc_clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_valid_q || rst),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_empty_q <= s1_empty_q;
    s2_queue_q <= s1_queue_q;
    s2_index_q <= s1_index_q;
    s2_bank_q <= s1_bank_q;
    s2_hit_q <= hit;
    s2_hit_slot_q <= hit_slot;
  end

  // edge 3: bank output or the newest parked lane, registered in its pair
  logic [PAIRS-1:0][127:0] pair_q;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic         pair_load;
    logic [2:0]   bank;
    logic [127:0] parked;
    logic         pair_clk;
    logic [127:0] data_q;

    assign pair_load = s2_valid_q && !s2_empty_q && s2_bank_q[1:0] == 2'(pair);
    assign bank = {s2_bank_q[2], 2'(pair)};
    always_comb begin
      parked = hold_data[bank][0];
      for (int slot = 1; slot < HOLD_DEPTH; slot++) begin
        if (s2_hit_slot_q == 2'(slot)) begin
          parked = hold_data[bank][slot];
        end
      end
    end

    tdc_clock_gate u_pair_gate (
      .clk(clk),
      .enable(pair_load || rst),
      .test_enable(scan_en),
      .gated_clk(pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      data_q <= s2_hit_q ? parked : bank_read_data[bank];
    end

    assign pair_q[pair] = data_q;
  end

  logic        s3_valid_q;
  logic        s3_empty_q;
  logic [6:0]  s3_queue_q;
  logic [15:0] s3_index_q;
  logic [1:0]  s3_pair_q;
  logic        s3_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid_q <= 1'b0;
    end
    else begin
      s3_valid_q <= s2_valid_q;
    end
  end

  tdc_clock_gate u_s3_gate (
    .clk(clk),
    .enable(s2_valid_q || rst),
    .test_enable(scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_empty_q <= s2_empty_q;
    s3_queue_q <= s2_queue_q;
    s3_index_q <= s2_index_q;
    s3_pair_q <= s2_bank_q[1:0];
  end

  // edge 4: final mux into the output buffer
  logic [127:0] response_data;

  assign response_data = s3_empty_q ? 128'd0 : pair_q[s3_pair_q];

  tdc_output_fifo #(
    .WIDTH(152),
    .DEPTH(BUFFER_DEPTH)
  ) u_buffer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(s3_valid_q),
    .in_data({response_data, s3_queue_q, s3_index_q, s3_empty_q}),
    .out_valid(desc_valid),
    .out_ready(desc_ready),
    .out_data({desc_data, desc_queue, desc_index, desc_empty})
  );

  // requests owed a response, so that a full buffer never drops one
  logic [3:0] owed_q;
  logic [3:0] owed_next;
  logic       pop;

  assign pop = desc_valid && desc_ready;
  assign owed_next = owed_q + {3'd0, s0_valid_q} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      owed_q <= 4'd0;
      ready_q <= 1'b0;
    end
    else begin
      owed_q <= owed_next;
      ready_q <= owed_next + {3'd0, ready_q} < 4'(BUFFER_DEPTH);
    end
  end

endmodule
