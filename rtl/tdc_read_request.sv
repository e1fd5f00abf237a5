module tdc_read_request #(
  parameter int NUM_QUEUES = tdc_pkg::NUM_QUEUES
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  grant_any,
  input  logic [NUM_QUEUES-1:0] grant_q,
  output logic                  request_room,

  output logic [NUM_QUEUES-1:0] access_select,
  output logic [NUM_QUEUES-1:0] slot_select,
  input  logic [15:0]           access_fetch,
  input  logic [15:4]           access_mask,
  input  logic [3:0]            access_length,
  input  logic                  access_entry,
  input  logic                  access_enabled,
  input  logic                  access_drained,

  input  logic                  access_request,
  input  logic [6:0]            access_queue,
  input  logic                  access_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           access_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  access_slot,
  output logic                  access_done,
  output logic                  access_written,
  output logic [63:0]           access_read_data,

  output logic                  ctx_enable,
  output logic                  ctx_write,
  output logic [6:0]            ctx_address,
  output logic [63:0]           ctx_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           ctx_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  rdreq_valid,
  input  logic                  rdreq_ready,
  output logic [63:0]           rdreq_addr,
  output logic [3:0]            rdreq_len,
  output logic [7:0]            rdreq_tag
);

  localparam int BUFFER_DEPTH = 5;

  // configuration slot: no grant in the hold and select cycles, so the access mux and the context RAM
  // are free at select and the fields muxed then stay current until the queue state writes back.
  // The slot's queue sits out the cycle after select, so no other queue is granted then either, or
  // the round-robin would pass it.
  typedef enum logic [1:0] {
    SLOT_IDLE,
    SLOT_HOLD,
    SLOT_SELECT,
    SLOT_WAIT
  } slot_state_t;

  slot_state_t slot_state_q;
  logic        room_q;

  // a single register feeds every queue's request
  assign request_room = room_q;
  assign access_slot = slot_state_q == SLOT_SELECT;

  // the slot's queue is predecoded in the hold cycle, so every select is a gate on registers
  localparam int UPPER = (NUM_QUEUES + 15) / 16;

  logic [UPPER-1:0] slot_upper_q;
  logic [15:0]      slot_lower_q;

  always_ff @(posedge clk) begin
    for (int index = 0; index < UPPER; index++) begin
      slot_upper_q[index] <= !rst && slot_state_q == SLOT_HOLD && access_queue[6:4] == 3'(index);
    end
    for (int index = 0; index < 16; index++) begin
      slot_lower_q[index] <= access_queue[3:0] == 4'(index);
    end
  end

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_select
    assign slot_select[q] = slot_upper_q[q / 16] && slot_lower_q[q % 16];
    assign access_select[q] = grant_q[q] || slot_select[q];
  end

  // winner index
  logic [6:0] winner;

  always_comb begin
    winner = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      winner = winner | (7'(q) & {7{grant_q[q]}});
    end
  end

  // stage a: winner or configuration fields
  logic        a_grant_q;
  logic        a_access_q;
  logic [6:0]  a_queue_q;
  logic [15:0] a_fetch_q;
  logic [15:4] a_mask_q;
  logic [3:0]  a_length_q;
  logic        a_entry_q;
  logic        a_writable_q;
  logic        a_load;
  logic        a_clk;

  assign a_load = (|grant_q) || access_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_grant_q <= 1'b0;
      a_access_q <= 1'b0;
    end
    else begin
      a_grant_q <= |grant_q;
      a_access_q <= access_slot;
    end
  end

  tdc_clock_gate u_a_gate (
    .clk(clk),
    .enable(a_load || rst),
    .test_enable(scan_en),
    .gated_clk(a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_queue_q <= access_slot ? access_queue : winner;
    a_fetch_q <= access_fetch;
    a_mask_q <= access_mask;
    a_length_q <= access_length;
    a_entry_q <= access_entry;
    a_writable_q <= !access_enabled && access_drained;
  end

  // context RAM 0, the ring base
  assign ctx_enable = a_grant_q || a_access_q;
  assign ctx_write = a_access_q && access_write && a_writable_q;
  assign ctx_address = a_queue_q;
  assign ctx_write_data = {access_write_data[63:6], 6'd0};

  // stage b: start index while the RAM reads
  logic        b_grant_q;
  logic        b_access_q;
  logic        b_written_q;
  logic [15:0] b_start_q;
  logic [3:0]  b_length_q;
  logic [7:0]  b_tag_q;
  logic        b_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_grant_q <= 1'b0;
      b_access_q <= 1'b0;
    end
    else begin
      b_grant_q <= a_grant_q;
      b_access_q <= a_access_q;
    end
  end

  tdc_clock_gate u_b_gate (
    .clk(clk),
    .enable(a_grant_q || a_access_q || rst),
    .test_enable(scan_en),
    .gated_clk(b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_start_q <= (a_fetch_q - {12'd0, a_length_q}) & {a_mask_q, 4'hf};
    b_length_q <= a_length_q;
    b_tag_q <= {a_queue_q, a_entry_q};
    b_written_q <= ctx_write;
  end

  // stage c: the low part of the address is added straight out of the RAM, the carry into the
  // upper part after the register
  logic         c_grant_q;
  logic [14:0]  c_low_q;
  logic [63:20] c_upper_q;
  logic [1:0]   c_start_q;
  logic [3:0]  c_length_q;
  logic [7:0]  c_tag_q;
  logic        c_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_grant_q <= 1'b0;
    end
    else begin
      c_grant_q <= b_grant_q;
    end
  end

  tdc_clock_gate u_c_gate (
    .clk(clk),
    .enable(b_grant_q || rst),
    .test_enable(scan_en),
    .gated_clk(c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_low_q <= {1'b0, ctx_read_data[19:6]} + {1'b0, b_start_q[15:2]};
    c_upper_q <= ctx_read_data[63:20];
    c_start_q <= b_start_q[1:0];
    c_length_q <= b_length_q;
    c_tag_q <= b_tag_q;
  end

  // host address and the request buffer
  logic [63:0] address;

  logic [63:20] upper_next;

  assign upper_next = c_upper_q + 44'd1;
  assign address = {c_low_q[14] ? upper_next : c_upper_q, c_low_q[13:0], c_start_q, 4'd0};

  tdc_output_fifo #(
    .WIDTH(76),
    .DEPTH(BUFFER_DEPTH)
  ) u_buffer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(c_grant_q),
    .in_data({address, c_length_q, c_tag_q}),
    .out_valid(rdreq_valid),
    .out_ready(rdreq_ready),
    .out_data({rdreq_addr, rdreq_len, rdreq_tag})
  );

  // grants not yet taken at the port, counted from the grant edge
  logic [2:0] owed_q;
  logic [2:0] owed_next;
  logic       pop;

  assign pop = rdreq_valid && rdreq_ready;
  assign owed_next = owed_q + {2'd0, grant_any} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      owed_q <= 3'd0;
      room_q <= 1'b0;
    end
    else begin
      owed_q <= owed_next;
      room_q <= owed_next < 3'(BUFFER_DEPTH) && !(slot_state_q == SLOT_IDLE && access_request) && slot_state_q != SLOT_HOLD && slot_state_q != SLOT_SELECT;
    end
  end

  // slot sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_state_q <= SLOT_IDLE;
    end
    else begin
      case (slot_state_q)
        SLOT_IDLE: begin
          if (access_request) begin
            slot_state_q <= SLOT_HOLD;
          end
        end
        SLOT_HOLD: begin
          slot_state_q <= SLOT_SELECT;
        end
        SLOT_SELECT: begin
          slot_state_q <= SLOT_WAIT;
        end
        default: begin
          if (b_access_q) begin
            slot_state_q <= SLOT_IDLE;
          end
        end
      endcase
    end
  end

  assign access_done = b_access_q;
  assign access_written = b_written_q;
  assign access_read_data = {ctx_read_data[63:6], 6'd0};

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(access_slot && (|grant_q)));

endmodule
