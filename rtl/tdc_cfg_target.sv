module tdc_cfg_target #(
  parameter int NUM_QUEUES = tdc_pkg::NUM_QUEUES
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_rst,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [1:0]  cmd_opcode,
  input  logic [7:0]  cmd_id,
  input  logic [7:0]  cmd_register,
  input  logic [7:0]  cmd_queue,
  input  logic [63:0] cmd_value,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [7:0]  rsp_id,
  output logic [7:0]  rsp_register,
  output logic [7:0]  rsp_queue,
  output logic [7:0]  rsp_status,
  output logic [63:0] rsp_value,

  output logic        config_valid,
  output logic [6:0]  config_queue,
  output logic [2:0]  config_kind,
  output logic [15:0] config_value,

  output logic        access_request,
  output logic [6:0]  access_queue,
  output logic        access_write,
  output logic        access_doorbell,
  output logic        access_enable,
  output logic [63:0] access_write_data,
  input  logic        access_slot,
  input  logic        access_done,
  input  logic        access_written,
  input  logic [63:0] access_read_data,

  input  logic [15:0] access_fetch,
  input  logic [15:0] access_tail,
  input  logic [15:0] access_read,
  input  logic [15:4] access_mask,
  input  logic        access_enabled,
  input  logic        access_stopped,
  input  logic        access_drained,
  input  logic [3:0]  access_flags,
  input  logic [4:0]  access_valid,
  input  logic [4:0]  access_used,
  input  logic [1:0]  access_busy,

  output logic        hwb_cfg_valid,
  input  logic        hwb_cfg_ready,
  output logic        hwb_cfg_write,
  output logic [1:0]  hwb_cfg_select,
  output logic [6:0]  hwb_cfg_queue,
  output logic [63:0] hwb_cfg_write_data,
  input  logic        hwb_cfg_read_valid,
  input  logic [63:0] hwb_cfg_read_data,

  input  logic        unknown_tag,
  input  logic        out_of_range
);

  import tdc_pkg::*;

  // head writeback register selects
  localparam logic [1:0] HWB_COALESCE = 2'd0;
  localparam logic [1:0] HWB_WB_ADDR = 2'd1;
  localparam logic [1:0] HWB_HEAD = 2'd2;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_ACCESS,
    STATE_FINISH,
    STATE_HWB,
    STATE_HWB_WAIT,
    STATE_RESPOND
  } state_t;

  logic   clear;
  state_t state_q;

  // a configuration reset drops the command in hand and its response
  assign clear = rst || cfg_rst;

  // command register
  logic [1:0]  opcode_q;
  logic [7:0]  id_q;
  logic [7:0]  register_q;
  logic [7:0]  queue_q;
  logic [63:0] value_q;

  assign cmd_ready = state_q == STATE_IDLE && !clear;

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      opcode_q <= cmd_opcode;
      id_q <= cmd_id;
      register_q <= cmd_register;
      queue_q <= cmd_queue;
      value_q <= cmd_value;
    end
  end

  // command classes
  logic per_queue;
  logic block_register;
  logic known_register;
  logic queue_in_range;
  logic size_legal;
  logic is_write;
  logic is_read;

  assign per_queue = register_q <= REG_STATUS;
  assign block_register = register_q >= REG_UNKNOWN_TAG && register_q <= REG_PARAMETERS;
  assign known_register = per_queue || block_register;
  assign queue_in_range = 9'(queue_q) < 9'(NUM_QUEUES);
  assign size_legal = value_q[4:0] >= 5'd4 && value_q[4:0] <= 5'd16;
  assign is_write = opcode_q == CMD_WRITE;
  assign is_read = opcode_q == CMD_READ;

  // fields captured from the access mux and the context RAM
  logic [15:0] fetch_q;
  logic [15:0] tail_q;
  logic [15:0] read_q;
  logic [15:4] mask_q;
  logic        enabled_q;
  logic        stopped_q;
  logic        drained_q;
  logic [3:0]  flags_q;
  logic [4:0]  valid_q;
  logic [4:0]  used_q;
  logic [1:0]  busy_q;
  logic        written_q;
  logic [63:0] base_q;

  always_ff @(posedge clk) begin
    if (access_slot) begin
      fetch_q <= access_fetch;
      tail_q <= access_tail;
      read_q <= access_read;
      mask_q <= access_mask;
      enabled_q <= access_enabled;
      stopped_q <= access_stopped;
      drained_q <= access_drained;
      flags_q <= access_flags;
      valid_q <= access_valid;
      used_q <= access_used;
      busy_q <= access_busy;
    end
    if (access_done) begin
      written_q <= access_written;
      base_q <= access_read_data;
    end
  end

  // register values read through the access mux
  logic [15:0] full_mask;
  logic [4:0]  ring_log2;
  logic [19:0] status_word;
  logic [63:0] access_value;
  logic        idle_queue;

  assign full_mask = {mask_q, 4'hf};
  assign idle_queue = !enabled_q && drained_q;

  always_comb begin
    ring_log2 = 5'd4;
    for (int bit_index = 4; bit_index < 16; bit_index++) begin
      ring_log2 = ring_log2 + {4'd0, mask_q[bit_index]};
    end
  end

  assign status_word = {
    2'(busy_q[0]) + 2'(busy_q[1]),
    used_q,
    valid_q,
    1'b0,
    flags_q,
    stopped_q,
    !enabled_q && !drained_q,
    enabled_q
  };

  always_comb begin
    access_value = 64'd0;
    case (register_q)
      REG_CONTROL: access_value = {63'd0, enabled_q};
      REG_RING_SIZE: access_value = {59'd0, ring_log2};
      REG_RING_BASE: access_value = base_q;
      REG_TAIL: access_value = {48'd0, tail_q & full_mask};
      REG_FETCH: access_value = {48'd0, fetch_q};
      REG_READ: access_value = {48'd0, read_q};
      REG_STATUS: access_value = {44'd0, status_word};
      default: access_value = 64'd0;
    endcase
  end

  // block counters
  logic [15:0] unknown_tag_q;
  logic [15:0] out_of_range_q;
  logic [15:0] malformed_q;
  logic        count_malformed;
  logic        count_out_of_range;
  logic        clear_counter;
  logic        unknown_tag_add_q;
  logic [1:0]  out_of_range_add_q;
  logic        malformed_add_q;

  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [1:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {15'd0, increment};
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  // Increments are registered before the adders and land a cycle late. A clear comes at least two
  // cycles after the decode that counted, so it never drops one.
  always_ff @(posedge clk) begin
    if (rst) begin
      unknown_tag_add_q <= 1'b0;
      out_of_range_add_q <= 2'd0;
      malformed_add_q <= 1'b0;
    end
    else begin
      unknown_tag_add_q <= unknown_tag;
      out_of_range_add_q <= 2'(out_of_range) + 2'(count_out_of_range);
      malformed_add_q <= count_malformed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unknown_tag_q <= 16'd0;
      out_of_range_q <= 16'd0;
      malformed_q <= 16'd0;
    end
    else begin
      if (clear_counter && register_q == REG_UNKNOWN_TAG) begin
        unknown_tag_q <= 16'd0;
      end
      else begin
        unknown_tag_q <= saturate(unknown_tag_q, {1'b0, unknown_tag_add_q});
      end
      if (clear_counter && register_q == REG_OUT_OF_RANGE) begin
        out_of_range_q <= 16'd0;
      end
      else begin
        out_of_range_q <= saturate(out_of_range_q, out_of_range_add_q);
      end
      if (clear_counter && register_q == REG_MALFORMED) begin
        malformed_q <= 16'd0;
      end
      else begin
        malformed_q <= saturate(malformed_q, {1'b0, malformed_add_q});
      end
    end
  end

  logic [63:0] block_value;

  always_comb begin
    case (register_q)
      REG_UNKNOWN_TAG: block_value = {48'd0, unknown_tag_q};
      REG_OUT_OF_RANGE: block_value = {48'd0, out_of_range_q};
      REG_MALFORMED: block_value = {48'd0, malformed_q};
      default: block_value = 64'(NUM_QUEUES);
    endcase
  end

  function automatic logic [15:0] ring_mask(input logic [4:0] log2_size);
    logic [15:0] mask;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      mask[bit_index] = 5'(bit_index) < log2_size;
    end
    return mask;
  endfunction

  // command sequence
  logic       event_load;
  logic [2:0] event_kind;
  logic       respond;
  logic [7:0] status;
  logic [63:0] value;
  logic       start_hwb;
  logic [1:0] hwb_select;
  state_t     state_next;

  always_comb begin
    state_next = state_q;
    event_load = 1'b0;
    event_kind = EVENT_REJECT;
    respond = 1'b0;
    status = STATUS_OK;
    value = 64'd0;
    start_hwb = 1'b0;
    hwb_select = HWB_COALESCE;
    count_malformed = 1'b0;
    count_out_of_range = 1'b0;
    clear_counter = 1'b0;

    case (state_q)
      STATE_IDLE: begin
        if (cmd_valid && cmd_ready) begin
          state_next = STATE_DECODE;
        end
      end

      STATE_DECODE: begin
        state_next = STATE_IDLE;
        if (opcode_q == CMD_MALFORMED) begin
          count_malformed = 1'b1;
        end
        else if (opcode_q == CMD_DOORBELL) begin
          // the flag is set by the event, the tail and burst limit are written in the access slot
          if (queue_in_range) begin
            event_load = 1'b1;
            event_kind = EVENT_DOORBELL;
            state_next = STATE_ACCESS;
          end
          else begin
            count_out_of_range = 1'b1;
          end
        end
        else if (is_write) begin
          if (block_register) begin
            clear_counter = 1'b1;
          end
          else if (per_queue && !queue_in_range) begin
            count_out_of_range = 1'b1;
          end
          else begin
            case (register_q)
              REG_CONTROL: begin
                if (value_q[0]) begin
                  state_next = STATE_ACCESS;
                end
                else begin
                  event_load = 1'b1;
                  event_kind = EVENT_DISABLE;
                end
              end
              REG_RING_SIZE: begin
                if (size_legal) begin
                  state_next = STATE_ACCESS;
                end
                else begin
                  event_load = 1'b1;
                  event_kind = EVENT_REJECT;
                end
              end
              REG_RING_BASE: state_next = STATE_ACCESS;
              REG_WB_ADDR: state_next = STATE_ACCESS;
              REG_COALESCE: begin
                start_hwb = 1'b1;
                hwb_select = HWB_COALESCE;
                state_next = STATE_HWB;
              end
              REG_STATUS: begin
                event_load = 1'b1;
                event_kind = EVENT_CLEAR_FLAGS;
              end
              default: state_next = STATE_IDLE;
            endcase
          end
        end
        else begin
          state_next = STATE_RESPOND;
          respond = 1'b1;
          if (!known_register) begin
            status = STATUS_INVALID_REGISTER;
          end
          else if (block_register) begin
            value = block_value;
          end
          else if (!queue_in_range) begin
            status = STATUS_INVALID_QUEUE;
          end
          else if (register_q == REG_WB_ADDR || register_q == REG_COALESCE || register_q == REG_HEAD) begin
            respond = 1'b0;
            start_hwb = 1'b1;
            hwb_select = (register_q == REG_WB_ADDR) ? HWB_WB_ADDR : ((register_q == REG_HEAD) ? HWB_HEAD : HWB_COALESCE);
            state_next = STATE_HWB;
          end
          else begin
            respond = 1'b0;
            state_next = STATE_ACCESS;
          end
        end
      end

      STATE_ACCESS: begin
        if (access_done) begin
          state_next = STATE_FINISH;
        end
      end

      // writes that need a disabled and drained queue
      STATE_FINISH: begin
        state_next = STATE_IDLE;
        if (opcode_q == CMD_DOORBELL) begin
          state_next = STATE_IDLE;
        end
        else if (is_read) begin
          respond = 1'b1;
          value = access_value;
          state_next = STATE_RESPOND;
        end
        else if (register_q == REG_WB_ADDR && idle_queue) begin
          start_hwb = 1'b1;
          hwb_select = HWB_WB_ADDR;
          state_next = STATE_HWB;
        end
        else if (register_q == REG_RING_BASE && written_q) begin
          state_next = STATE_IDLE;
        end
        else begin
          event_load = 1'b1;
          event_kind = EVENT_REJECT;
          if (idle_queue && register_q == REG_CONTROL) begin
            event_kind = EVENT_ENABLE;
          end
          if (idle_queue && register_q == REG_RING_SIZE) begin
            event_kind = EVENT_RING_SIZE;
          end
        end
      end

      STATE_HWB: begin
        if (hwb_cfg_ready) begin
          state_next = is_read ? STATE_HWB_WAIT : STATE_IDLE;
        end
      end

      STATE_HWB_WAIT: begin
        if (hwb_cfg_read_valid) begin
          respond = 1'b1;
          value = hwb_cfg_read_data;
          state_next = STATE_RESPOND;
        end
      end

      default: begin
        if (rsp_ready) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      state_q <= STATE_IDLE;
      config_valid <= 1'b0;
      access_request <= 1'b0;
      hwb_cfg_valid <= 1'b0;
      rsp_valid <= 1'b0;
    end
    else begin
      state_q <= state_next;
      config_valid <= event_load;
      if (state_q == STATE_DECODE && state_next == STATE_ACCESS) begin
        access_request <= 1'b1;
      end
      if (access_done) begin
        access_request <= 1'b0;
      end
      if (start_hwb) begin
        hwb_cfg_valid <= 1'b1;
      end
      if (hwb_cfg_valid && hwb_cfg_ready) begin
        hwb_cfg_valid <= 1'b0;
      end
      if (respond) begin
        rsp_valid <= 1'b1;
      end
      if (rsp_valid && rsp_ready) begin
        rsp_valid <= 1'b0;
      end
    end
  end

  // payloads beside the handshakes
  always_ff @(posedge clk) begin
    if (event_load) begin
      config_kind <= event_kind;
      config_queue <= queue_q[6:0];
      config_value <= (event_kind == EVENT_RING_SIZE) ? ring_mask(value_q[4:0]) : value_q[15:0];
    end
    if (start_hwb) begin
      hwb_cfg_select <= hwb_select;
      hwb_cfg_write <= is_write;
      hwb_cfg_queue <= queue_q[6:0];
      hwb_cfg_write_data <= value_q;
    end
    if (respond) begin
      rsp_status <= status;
      rsp_value <= (status == STATUS_OK) ? value : 64'd0;
    end
  end

  assign access_queue = queue_q[6:0];
  assign access_write = is_write && register_q == REG_RING_BASE;
  assign access_doorbell = opcode_q == CMD_DOORBELL;
  assign access_enable = is_write && register_q == REG_CONTROL && value_q[0];
  assign access_write_data = value_q;

  assign rsp_id = id_q;
  assign rsp_register = register_q;
  assign rsp_queue = queue_q;

endmodule
