module tdc_cfg_ingress #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int NUM_QUEUES = tdc_pkg::NUM_QUEUES,
  /* verilator lint_on UNUSEDPARAM */
  parameter int PENDING_DEPTH_LOG2 = 2
) (
  input  logic        scan_en,

  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        cfg_core_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic        core_cfg_rst,

  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  input  logic [63:0] cfg_in_data,
  input  logic        cfg_in_last,

  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic [63:0] cfg_out_data,
  output logic        cfg_out_last,

  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [1:0]  cmd_opcode,
  output logic [7:0]  cmd_id,
  output logic [7:0]  cmd_register,
  output logic [7:0]  cmd_queue,
  output logic [63:0] cmd_value,

  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [7:0]  rsp_id,
  input  logic [7:0]  rsp_register,
  input  logic [7:0]  rsp_queue,
  input  logic [7:0]  rsp_status,
  input  logic [63:0] rsp_value
);

  localparam int PENDING_DEPTH = 1 << PENDING_DEPTH_LOG2;
  localparam int COMMAND_BITS = 2 + 8 + 8 + 8 + 64;
  localparam int RESPONSE_BITS = 8 + 8 + 8 + 8 + 64;

  // both FIFOs are held in reset by either domain's reset
  logic cfg_side_rst;
  logic core_side_rst;

  assign cfg_side_rst = cfg_rst || cfg_core_rst;
  assign core_side_rst = rst || core_cfg_rst;

  // input words, a two-entry queue behind the registered ready
  logic [1:0] word_count_q;
  logic [1:0] word_count_next;
  logic ready_q;
  logic word_push;
  logic word_pop;
  logic [64:0] head_word_q;
  logic [64:0] spare_word_q;
  logic head_load;
  logic spare_load;
  logic [PENDING_DEPTH_LOG2:0] pending_count_q;
  logic [PENDING_DEPTH_LOG2:0] pending_count_next;

  assign word_push = cfg_in_valid && ready_q;
  assign word_count_next = word_count_q + {1'b0, word_push} - {1'b0, word_pop};
  assign head_load = (word_push && (word_count_q == 2'd0 || (word_count_q == 2'd1 && word_pop))) || (word_pop && word_count_q == 2'd2);
  assign spare_load = (word_push && word_count_q == 2'd1 && !word_pop);

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      word_count_q <= 2'd0;
    end
    else begin
      word_count_q <= word_count_next;
    end
  end

  // A word is taken only while two more reads could still be held, because words already
  // queued may be reads and must reach the pending list even during a core reset.
  always_ff @(posedge cfg_clk) begin
    if (cfg_side_rst) begin
      ready_q <= 1'b0;
    end
    else begin
      ready_q <= word_count_next <= 2'd1 && pending_count_next <= (PENDING_DEPTH_LOG2 + 1)'(PENDING_DEPTH - 2);
    end
  end

  assign cfg_in_ready = ready_q;

  // These two capture the pins, so they stay on the ungated clock. A simulator can let a gated
  // flop see an input that the testbench changes at the same edge.
  always_ff @(posedge cfg_clk) begin
    if (head_load) begin
      if (word_count_q == 2'd2) begin
        head_word_q <= spare_word_q;
      end
      else begin
        head_word_q <= {cfg_in_last, cfg_in_data};
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (spare_load) begin
      spare_word_q <= {cfg_in_last, cfg_in_data};
    end
  end

  // packet parser
  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_WRITE_DATA,
    PARSE_DISCARD
  } parse_state_t;

  parse_state_t parse_state_q;
  parse_state_t parse_state_next;
  logic [23:0] write_header_q;
  logic head_valid;
  logic head_last;
  logic [63:0] head_data;
  logic [7:0] head_opcode;
  logic emit;
  logic [1:0] emit_opcode;
  logic [23:0] emit_fields;
  logic [63:0] emit_value;
  logic hold_header;
  logic command_ready;

  assign head_valid = word_count_q != 2'd0;
  assign head_last = head_word_q[64];
  assign head_data = head_word_q[63:0];
  assign head_opcode = head_data[63:56];

  always_comb begin
    emit = 1'b0;
    emit_opcode = tdc_pkg::CMD_MALFORMED;
    emit_fields = head_data[55:32];
    emit_value = '0;
    hold_header = 1'b0;
    parse_state_next = parse_state_q;

    case (parse_state_q)
      PARSE_HEADER: begin
        if (head_last) begin
          emit = 1'b1;
          if (head_opcode == tdc_pkg::OP_DOORBELL) begin
            emit_opcode = tdc_pkg::CMD_DOORBELL;
            emit_value = {48'd0, head_data[15:0]};
          end
          else if (head_opcode == tdc_pkg::OP_READ) begin
            emit_opcode = tdc_pkg::CMD_READ;
          end
        end
        else if (head_opcode == tdc_pkg::OP_WRITE) begin
          hold_header = 1'b1;
          parse_state_next = PARSE_WRITE_DATA;
        end
        else begin
          parse_state_next = PARSE_DISCARD;
        end
      end

      PARSE_WRITE_DATA: begin
        if (head_last) begin
          emit = 1'b1;
          emit_opcode = tdc_pkg::CMD_WRITE;
          emit_fields = write_header_q;
          emit_value = head_data;
          parse_state_next = PARSE_HEADER;
        end
        else begin
          parse_state_next = PARSE_DISCARD;
        end
      end

      default: begin
        if (head_last) begin
          emit = 1'b1;
          parse_state_next = PARSE_HEADER;
        end
      end
    endcase
  end

  // commands taken during a core reset are dropped, and their reads go to the pending list
  logic command_write_valid;
  logic command_write_ready;
  logic emit_read;
  logic pending_full;

  assign emit_read = emit && emit_opcode == tdc_pkg::CMD_READ;
  assign command_ready = cfg_core_rst || command_write_ready;
  assign word_pop = head_valid && (!emit || command_ready) && (!emit_read || !pending_full);
  assign command_write_valid = head_valid && emit && !cfg_core_rst && (!emit_read || !pending_full);

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      parse_state_q <= PARSE_HEADER;
    end
    else if (word_pop) begin
      parse_state_q <= parse_state_next;
    end
  end

  logic header_enable;
  logic header_clk;

  assign header_enable = cfg_rst || (word_pop && hold_header);

  tdc_clock_gate u_header_gate (
    .clk(cfg_clk),
    .enable(header_enable),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    write_header_q <= head_data[55:32];
  end

  // command crossing
  logic [COMMAND_BITS-1:0] command_read_data;

  tdc_async_fifo #(
    .WIDTH(COMMAND_BITS),
    .DEPTH_LOG2(3),
    .WRITE_CLEAR_DELAY(2),
    .READ_CLEAR_DELAY(4)
  ) u_command_fifo (
    .scan_en(scan_en),
    .write_clk(cfg_clk),
    .write_rst(cfg_side_rst),
    .write_valid(command_write_valid),
    .write_ready(command_write_ready),
    .write_data({emit_opcode, emit_fields, emit_value}),
    .read_clk(clk),
    .read_rst(core_side_rst),
    .read_valid(cmd_valid),
    .read_ready(cmd_ready),
    .read_data(command_read_data)
  );

  assign cmd_opcode = command_read_data[89:88];
  assign cmd_id = command_read_data[87:80];
  assign cmd_register = command_read_data[79:72];
  assign cmd_queue = command_read_data[71:64];
  assign cmd_value = command_read_data[63:0];

  // response crossing
  logic response_valid;
  logic response_ready;
  logic [RESPONSE_BITS-1:0] response_data;

  tdc_async_fifo #(
    .WIDTH(RESPONSE_BITS),
    .DEPTH_LOG2(2),
    .WRITE_CLEAR_DELAY(4),
    .READ_CLEAR_DELAY(2)
  ) u_response_fifo (
    .scan_en(scan_en),
    .write_clk(clk),
    .write_rst(core_side_rst),
    .write_valid(rsp_valid),
    .write_ready(rsp_ready),
    .write_data({rsp_id, rsp_register, rsp_queue, rsp_status, rsp_value}),
    .read_clk(cfg_clk),
    .read_rst(cfg_side_rst),
    .read_valid(response_valid),
    .read_ready(response_ready),
    .read_data(response_data)
  );

  // pending reads, in the order they were taken
  logic [PENDING_DEPTH_LOG2-1:0] pending_write_q;
  logic [PENDING_DEPTH_LOG2-1:0] pending_read_q;
  logic [23:0] pending_entry [PENDING_DEPTH];
  logic pending_push;
  logic pending_pop;
  logic [23:0] pending_head;

  assign pending_push = word_pop && emit_read;
  assign pending_full = pending_count_q[PENDING_DEPTH_LOG2];
  assign pending_count_next = pending_count_q + {{PENDING_DEPTH_LOG2{1'b0}}, pending_push} - {{PENDING_DEPTH_LOG2{1'b0}}, pending_pop};
  assign pending_head = pending_entry[pending_read_q];

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      pending_count_q <= '0;
      pending_write_q <= '0;
      pending_read_q <= '0;
    end
    else begin
      pending_count_q <= pending_count_next;
      if (pending_push) begin
        pending_write_q <= pending_write_q + 1'b1;
      end
      if (pending_pop) begin
        pending_read_q <= pending_read_q + 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < PENDING_DEPTH; entry++) begin : g_pending
    logic pending_enable;
    logic pending_clk;
    logic [23:0] pending_q;

    assign pending_enable = cfg_rst || (pending_push && pending_write_q == entry);

    tdc_clock_gate u_pending_gate (
      .clk(cfg_clk),
      .enable(pending_enable),
      .test_enable(scan_en),
      .gated_clk(pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      pending_q <= head_data[55:32];
    end

    assign pending_entry[entry] = pending_q;
  end

  // Reads still pending when a core reset is seen were lost with the core's state, so each
  // is answered ABORTED once the reset has ended, ahead of any response taken afterwards.
  logic [PENDING_DEPTH_LOG2:0] abort_count_q;
  logic abort_active;
  logic formatter_free;
  logic abort_take;
  logic response_take;

  assign abort_active = !cfg_core_rst && abort_count_q != '0;
  assign abort_take = formatter_free && abort_active;
  assign response_ready = formatter_free && !abort_active;
  assign response_take = response_ready && response_valid;
  assign pending_pop = (abort_take || response_take) && pending_count_q != '0;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      abort_count_q <= '0;
    end
    else if (cfg_core_rst) begin
      abort_count_q <= pending_count_next;
    end
    else if (abort_take) begin
      abort_count_q <= abort_count_q - 1'b1;
    end
  end

  // response packets, header then value
  logic out_valid_q;
  logic out_last_q;
  logic [63:0] out_data_q;
  logic [63:0] out_value_q;
  logic load_response;
  logic advance_word;
  logic [7:0] load_status;
  logic [23:0] load_fields;
  logic [63:0] load_value;

  assign formatter_free = !out_valid_q || (cfg_out_ready && out_last_q);
  assign load_response = abort_take || response_take;
  assign advance_word = out_valid_q && cfg_out_ready && !out_last_q;

  always_comb begin
    if (abort_active) begin
      load_fields = pending_head;
      load_status = tdc_pkg::STATUS_ABORTED;
      load_value = '0;
    end
    else begin
      load_fields = response_data[95:72];
      load_status = response_data[71:64];
      load_value = response_data[71:64] == tdc_pkg::STATUS_OK ? response_data[63:0] : 64'd0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
    end
    else if (load_response) begin
      out_valid_q <= 1'b1;
      out_last_q <= 1'b0;
    end
    else if (advance_word) begin
      out_last_q <= 1'b1;
    end
    else if (out_valid_q && cfg_out_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  logic out_enable;
  logic out_clk;

  assign out_enable = cfg_rst || load_response || advance_word;

  tdc_clock_gate u_out_gate (
    .clk(cfg_clk),
    .enable(out_enable),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (advance_word) begin
      out_data_q <= out_value_q;
    end
    else begin
      out_data_q <= {tdc_pkg::OP_RESPONSE, load_fields, 24'd0, load_status};
    end
    out_value_q <= load_value;
  end

  assign cfg_out_valid = out_valid_q;
  assign cfg_out_data = out_data_q;
  assign cfg_out_last = out_last_q;

endmodule
