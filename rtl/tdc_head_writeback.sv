module tdc_head_writeback #(
  parameter int NUM_QUEUES = tdc_pkg::NUM_QUEUES
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        txd_valid,
  output logic                        txd_ready,
  input  logic [6:0]                  txd_queue,
  input  logic [3:0]                  txd_count,

  output logic                        hwb_valid,
  input  logic                        hwb_ready,
  output logic [63:0]                 hwb_addr,
  output logic [6:0]                  hwb_queue,
  output logic [15:0]                 hwb_head,

  input  logic [NUM_QUEUES-1:0][15:0] read_pointer,
  input  logic [NUM_QUEUES-1:0][15:0] size_mask,
  input  logic [NUM_QUEUES-1:0]       enabled,
  input  logic [NUM_QUEUES-1:0]       clear_queue,
  output logic [NUM_QUEUES-1:0]       writeback_idle,

  output logic                        clamp_valid,
  output logic [6:0]                  clamp_queue,
  output logic                        out_of_range,

  input  logic                        cfg_valid,
  output logic                        cfg_ready,
  input  logic                        cfg_write,
  input  logic [1:0]                  cfg_select,
  input  logic [6:0]                  cfg_queue,
  input  logic [63:0]                 cfg_write_data,
  output logic                        cfg_read_valid,
  output logic [63:0]                 cfg_read_data,

  output logic                        ctx_enable,
  output logic                        ctx_write,
  output logic [6:0]                  ctx_address,
  output logic [63:0]                 ctx_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                 ctx_read_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [1:0] SELECT_COALESCE = 2'd0;
  localparam logic [1:0] SELECT_WB_ADDR = 2'd1;
  localparam logic [1:0] SELECT_HEAD = 2'd2;
  localparam int STORE_DEPTH = 4;

  localparam int GROUPS = (NUM_QUEUES + 7) / 8;

  // prefix or in two levels, within groups of eight and across the groups
  function automatic logic [NUM_QUEUES-1:0] lower_or(input logic [NUM_QUEUES-1:0] bits);
    logic [GROUPS*8-1:0] padded;
    logic [GROUPS*8-1:0] in_group;
    logic [GROUPS-1:0] group_any;
    logic [GROUPS-1:0] group_below;
    logic [GROUPS*8-1:0] prefix;
    padded = (GROUPS * 8)'(bits);
    for (int group = 0; group < GROUPS; group++) begin
      logic [7:0] part;
      part = padded[group*8 +: 8] << 1;
      for (int span = 1; span < 8; span = span * 2) begin
        part = part | (part << span);
      end
      in_group[group*8 +: 8] = part;
      group_any[group] = padded[group*8 +: 8] != 8'd0;
    end
    group_below = group_any << 1;
    for (int span = 1; span < GROUPS; span = span * 2) begin
      group_below = group_below | (group_below << span);
    end
    for (int index = 0; index < GROUPS * 8; index++) begin
      prefix[index] = in_group[index] | group_below[index / 8];
    end
    return prefix[NUM_QUEUES-1:0];
  endfunction

  function automatic logic [6:0] encode(input logic [NUM_QUEUES-1:0] one_hot);
    logic [6:0] index;
    index = '0;
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      if (one_hot[queue]) begin
        index = index | 7'(queue);
      end
    end
    return index;
  endfunction

  // per-queue state
  // Head and pending are loaded only by a transmit-done. After a reset or an enable, live is low
  // and the head reads as zero; after a served writeback, has_pending is low and the pending count
  // reads as zero. This keeps the reset and the clear off the 32 data bits of every queue.
  logic [NUM_QUEUES-1:0][15:0] head_q;
  logic [NUM_QUEUES-1:0][15:0] pending_q;
  logic [NUM_QUEUES-1:0][7:0] threshold_q;
  logic [NUM_QUEUES-1:0][3:0] timeout_q;
  logic [NUM_QUEUES-1:0] live_q;
  logic [NUM_QUEUES-1:0] has_pending_q;
  logic [NUM_QUEUES-1:0] in_flight_q;
  logic [NUM_QUEUES-1:0] idle_q;

  // block tick
  logic [5:0] tick_count_q;
  logic tick_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_count_q <= '0;
      tick_q <= 1'b0;
    end
    else begin
      tick_count_q <= tick_count_q + 1'b1;
      tick_q <= tick_count_q == 6'(tdc_pkg::TICK_CYCLES - 1);
    end
  end

  // transmit-done input registers, on the ungated clock because they take the pins
  logic txd_ready_q;
  logic txd_valid_q;
  logic [6:0] txd_queue_q;
  logic [3:0] txd_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      txd_ready_q <= 1'b0;
      txd_valid_q <= 1'b0;
    end
    else begin
      txd_ready_q <= 1'b1;
      txd_valid_q <= txd_valid && txd_ready_q;
    end
    txd_queue_q <= txd_queue;
    txd_count_q <= txd_count;
  end

  assign txd_ready = txd_ready_q;

  // select stage
  logic txd_in_range;
  logic txd_apply;
  logic out_of_range_q;
  logic select_valid_q;
  logic [6:0] select_queue_q;
  logic [3:0] select_count_q;
  logic [15:0] select_head_q;
  logic [15:0] select_pending_q;
  logic [15:0] select_read_q;
  logic [15:4] select_mask_q;
  logic [7:0] select_threshold_q;
  logic select_cleared_q;
  logic forward_update_q;
  logic forward_serve_q;
  logic grant_valid_q;
  logic [6:0] grant_queue_q;

  assign txd_in_range = 32'(txd_queue_q) < NUM_QUEUES;
  assign txd_apply = txd_valid_q && txd_in_range && txd_count_q != 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_of_range_q <= 1'b0;
      select_valid_q <= 1'b0;
    end
    else begin
      out_of_range_q <= txd_valid_q && !txd_in_range;
      select_valid_q <= txd_apply;
    end
  end

  logic select_enable;
  logic select_clk;

  assign select_enable = rst || txd_apply;

  tdc_clock_gate u_select_gate (
    .clk(clk),
    .enable(select_enable),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  // The forwarding compares are made here, a cycle early, against the update and the writeback
  // that write the queue at the edge that ends this cycle.
  always_ff @(posedge select_clk) begin
    select_queue_q <= txd_queue_q;
    select_count_q <= txd_count_q;
    select_head_q <= live_q[txd_queue_q] ? head_q[txd_queue_q] : 16'd0;
    select_pending_q <= has_pending_q[txd_queue_q] ? pending_q[txd_queue_q] : 16'd0;
    select_read_q <= read_pointer[txd_queue_q];
    select_mask_q <= size_mask[txd_queue_q][15:4];
    select_threshold_q <= threshold_q[txd_queue_q];
    select_cleared_q <= clear_queue[txd_queue_q];
    forward_update_q <= select_valid_q && select_queue_q == txd_queue_q;
    forward_serve_q <= grant_valid_q && grant_queue_q == txd_queue_q;
  end

  // update stage
  logic [15:0] previous_head_q;
  logic [15:0] previous_pending_q;
  logic serve_same;
  logic coalesce_write;
  logic coalesce_written_q;
  logic [6:0] cfg_queue_q;
  logic [63:0] cfg_data_q;
  logic [15:0] mask;
  logic [15:0] current_head;
  logic [15:0] current_pending;
  logic [15:0] current_read;
  logic [15:0] distance;
  logic clamp;
  logic [3:0] advance;
  logic [7:0] threshold;
  logic [15:0] new_head;
  logic [15:0] new_pending;
  logic new_has_pending;
  logic new_reached;
  logic new_at_read;

  // ring sizes start at 16, so the low four mask bits are always set
  assign mask = {select_mask_q, 4'hf};

  // An enable in the select cycle also zeroed the read pointer, so the selected one is stale.
  assign current_read = select_cleared_q ? 16'd0 : select_read_q;

  always_comb begin
    if (select_cleared_q) begin
      current_head = '0;
      current_pending = '0;
    end
    else if (forward_update_q) begin
      current_head = previous_head_q;
      current_pending = previous_pending_q;
    end
    else begin
      current_head = select_head_q;
      current_pending = forward_serve_q ? 16'd0 : select_pending_q;
    end
  end

  assign distance = (current_read - current_head) & mask;
  assign clamp = distance < 16'(select_count_q);
  assign advance = clamp ? distance[3:0] : select_count_q;
  assign new_head = clamp ? current_read : (current_head + 16'(select_count_q)) & mask;
  assign serve_same = grant_valid_q && grant_queue_q == select_queue_q;
  assign new_pending = serve_same ? 16'(advance) : current_pending + 16'(advance);

  // a threshold written in this cycle or the last one is newer than the one selected
  assign threshold = (coalesce_write || coalesce_written_q) && cfg_queue_q == select_queue_q ? cfg_data_q[7:0] : select_threshold_q;
  assign new_has_pending = new_pending != 16'd0;
  assign new_reached = new_pending >= 16'(threshold);
  assign new_at_read = new_head == current_read;

  logic clamp_valid_q;
  logic [6:0] clamp_queue_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      clamp_valid_q <= 1'b0;
    end
    else begin
      clamp_valid_q <= select_valid_q && clamp;
    end
    previous_head_q <= new_head;
    previous_pending_q <= new_pending;
    clamp_queue_q <= select_queue_q;
  end

  assign clamp_valid = clamp_valid_q;
  assign clamp_queue = clamp_queue_q;
  assign out_of_range = out_of_range_q;

  // configuration stage
  logic cfg_ready_q;
  logic cfg_busy_q;
  logic cfg_write_q;
  logic [1:0] cfg_select_q;
  logic cfg_take;
  logic cfg_execute;

  assign cfg_take = cfg_valid && cfg_ready_q;
  assign cfg_execute = cfg_busy_q && !grant_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ready_q <= 1'b0;
      cfg_busy_q <= 1'b0;
      coalesce_written_q <= 1'b0;
    end
    else begin
      cfg_ready_q <= !(cfg_busy_q || cfg_take) || cfg_execute;
      if (cfg_take) begin
        cfg_busy_q <= 1'b1;
      end
      else if (cfg_execute) begin
        cfg_busy_q <= 1'b0;
      end
      coalesce_written_q <= coalesce_write;
    end
  end

  assign cfg_ready = cfg_ready_q;

  logic cfg_enable;
  logic cfg_clk;

  assign cfg_enable = rst || cfg_take;

  tdc_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(cfg_enable),
    .test_enable(scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_write_q <= cfg_write;
    cfg_select_q <= cfg_select;
    cfg_queue_q <= cfg_queue;
    cfg_data_q <= cfg_write_data;
  end

  logic wb_addr_access;

  assign coalesce_write = cfg_execute && cfg_write_q && cfg_select_q == SELECT_COALESCE;
  assign wb_addr_access = cfg_execute && cfg_select_q == SELECT_WB_ADDR;

  // writeback requests
  logic [NUM_QUEUES-1:0] request;
  logic [NUM_QUEUES-1:0] request_q;
  logic [NUM_QUEUES-1:0] above_winner_q;
  logic [NUM_QUEUES-1:0] masked_request;
  logic [NUM_QUEUES-1:0] masked_below;
  logic [NUM_QUEUES-1:0] request_below;
  logic [NUM_QUEUES-1:0] below;
  logic [NUM_QUEUES-1:0] first;
  logic [NUM_QUEUES-1:0] grant;
  logic masked_any;
  logic [6:0] grant_queue;
  logic grant_allowed;
  logic do_grant;
  logic [2:0] store_count_q;
  logic store_valid_q;

  // Round robin from the queue after the last winner. Requests are registered to keep the
  // arbiter off the per-queue logic, and the winner is struck from the registered copy.
  assign masked_request = request_q & above_winner_q;
  assign masked_any = masked_request != '0;
  assign masked_below = lower_or(masked_request);
  assign request_below = lower_or(request_q);
  assign below = masked_any ? masked_below : request_below;
  assign first = masked_any ? masked_request & ~masked_below : request_q & ~request_below;
  assign grant = do_grant ? first : '0;
  assign grant_queue = encode(first);
  assign grant_allowed = 3'(grant_valid_q) + 3'(store_valid_q) + store_count_q < 3'(STORE_DEPTH) && !cfg_busy_q;
  assign do_grant = grant_allowed && request_q != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= '0;
    end
    else begin
      request_q <= request & ~grant;
    end
  end

  logic winner_enable;
  logic winner_clk;

  assign winner_enable = rst || do_grant;

  tdc_clock_gate u_winner_gate (
    .clk(clk),
    .enable(winner_enable),
    .test_enable(scan_en),
    .gated_clk(winner_clk)
  );

  always_ff @(posedge winner_clk) begin
    if (rst) begin
      above_winner_q <= '0;
    end
    else begin
      above_winner_q <= below;
    end
  end

  // serve stage: the head is taken and the writeback address is read
  logic [6:0] lookup_queue;
  logic [15:0] lookup_head;
  logic [15:0] lookup_pending;
  logic [15:4] lookup_mask;
  logic [11:0] lookup_coalesce;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid_q <= 1'b0;
    end
    else begin
      grant_valid_q <= do_grant;
    end
    grant_queue_q <= grant_queue;
  end

  assign lookup_queue = grant_valid_q ? grant_queue_q : cfg_queue_q;
  assign lookup_head = live_q[lookup_queue] ? head_q[lookup_queue] : 16'd0;
  assign lookup_pending = has_pending_q[lookup_queue] ? pending_q[lookup_queue] : 16'd0;
  assign lookup_mask = size_mask[lookup_queue][15:4];
  assign lookup_coalesce = {timeout_q[lookup_queue], threshold_q[lookup_queue]};

  assign ctx_enable = grant_valid_q || wb_addr_access;
  assign ctx_write = !grant_valid_q && cfg_write_q;
  assign ctx_address = lookup_queue;
  assign ctx_write_data = cfg_data_q;

  // a threshold write takes the reached flag of its queue along
  logic cfg_reached;

  assign cfg_reached = lookup_pending >= 16'(cfg_data_q[7:0]);

  logic [6:0] store_queue_q;
  logic [15:0] store_head_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid_q <= 1'b0;
    end
    else begin
      store_valid_q <= grant_valid_q;
    end
    store_queue_q <= grant_queue_q;
    store_head_q <= lookup_head;
  end

  // writeback store and output register
  logic [1:0] store_write_q;
  logic [1:0] store_read_q;
  logic [83:0] store_entry [STORE_DEPTH];
  logic store_pop;
  logic output_taken;

  assign output_taken = hwb_valid && hwb_ready;
  assign store_pop = store_count_q != 3'd0 && (!hwb_valid || hwb_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      store_write_q <= '0;
      store_read_q <= '0;
      store_count_q <= '0;
    end
    else begin
      store_count_q <= store_count_q + 3'(store_valid_q) - 3'(store_pop);
      if (store_valid_q) begin
        store_write_q <= store_write_q + 1'b1;
      end
      if (store_pop) begin
        store_read_q <= store_read_q + 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_store
    logic entry_enable;
    logic entry_clk;
    logic [83:0] entry_q;

    assign entry_enable = rst || (store_valid_q && store_write_q == entry);

    tdc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {ctx_read_data[63:3], store_queue_q, store_head_q};
    end

    assign store_entry[entry] = entry_q;
  end

  logic hwb_valid_q;
  logic [60:0] hwb_addr_q;
  logic [6:0] hwb_queue_q;
  logic [15:0] hwb_head_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      hwb_valid_q <= 1'b0;
    end
    else if (store_pop) begin
      hwb_valid_q <= 1'b1;
    end
    else if (hwb_ready) begin
      hwb_valid_q <= 1'b0;
    end
  end

  logic hwb_enable;
  logic hwb_clk;

  assign hwb_enable = rst || store_pop;

  tdc_clock_gate u_hwb_gate (
    .clk(clk),
    .enable(hwb_enable),
    .test_enable(scan_en),
    .gated_clk(hwb_clk)
  );

  always_ff @(posedge hwb_clk) begin
    {hwb_addr_q, hwb_queue_q, hwb_head_q} <= store_entry[store_read_q];
  end

  assign hwb_valid = hwb_valid_q;
  assign hwb_addr = {hwb_addr_q, 3'b000};
  assign hwb_queue = hwb_queue_q;
  assign hwb_head = hwb_head_q;

  // per-queue registers
  for (genvar queue = 0; queue < NUM_QUEUES; queue++) begin : g_queue
    logic update_hit;
    logic serve_hit;
    logic coalesce_hit;
    logic done_hit;
    logic clear_hit;
    logic reached_r;
    logic timeout_met;
    logic read_bit_r;
    logic read_moved;
    logic at_read_r;
    logic head_matches;
    logic state_clk;
    logic age_enable;
    logic age_clk;
    logic coalesce_clk;
    logic [15:0] head_r;
    logic [15:0] pending_r;
    logic [3:0] age_r;
    logic [7:0] threshold_r;
    logic [3:0] timeout_r;

    assign update_hit = select_valid_q && select_queue_q == 7'(queue);
    assign serve_hit = grant_valid_q && grant_queue_q == 7'(queue);
    assign coalesce_hit = coalesce_write && cfg_queue_q == 7'(queue);
    assign done_hit = output_taken && hwb_queue_q == 7'(queue);
    assign clear_hit = rst || clear_queue[queue];

    // head and pending share one gate and take the update stage's values
    tdc_clock_gate u_state_gate (
      .clk(clk),
      .enable(update_hit),
      .test_enable(scan_en),
      .gated_clk(state_clk)
    );

    always_ff @(posedge state_clk) begin
      head_r <= new_head;
      pending_r <= new_pending;
    end

    always_ff @(posedge clk) begin
      if (clear_hit) begin
        live_q[queue] <= 1'b0;
        has_pending_q[queue] <= 1'b0;
      end
      else if (update_hit) begin
        live_q[queue] <= 1'b1;
        has_pending_q[queue] <= new_has_pending;
      end
      else if (serve_hit) begin
        has_pending_q[queue] <= 1'b0;
      end
    end

    // reached stands for pending >= threshold and is only read while has_pending is set
    always_ff @(posedge clk) begin
      if (update_hit) begin
        reached_r <= new_reached;
      end
      else if (coalesce_hit) begin
        reached_r <= cfg_reached;
      end
    end

    assign age_enable = clear_hit || serve_hit || tick_q;

    tdc_clock_gate u_age_gate (
      .clk(clk),
      .enable(age_enable),
      .test_enable(scan_en),
      .gated_clk(age_clk)
    );

    always_ff @(posedge age_clk) begin
      if (clear_hit || serve_hit || !has_pending_q[queue]) begin
        age_r <= '0;
      end
      else if (age_r != 4'hf) begin
        age_r <= age_r + 1'b1;
      end
    end

    // COALESCE is configuration and survives a core reset, so this gate leaves rst out
    tdc_clock_gate u_coalesce_gate (
      .clk(clk),
      .enable(coalesce_hit),
      .test_enable(scan_en),
      .gated_clk(coalesce_clk)
    );

    always_ff @(posedge coalesce_clk) begin
      threshold_r <= cfg_data_q[7:0];
      timeout_r <= cfg_data_q[11:8];
    end

    assign head_q[queue] = head_r;
    assign pending_q[queue] = pending_r;
    assign threshold_q[queue] = threshold_r;
    assign timeout_q[queue] = timeout_r;

    assign timeout_met = timeout_r != 4'd0 && age_r >= timeout_r;
    assign request[queue] = !in_flight_q[queue] && has_pending_q[queue] && (reached_r || timeout_met || !enabled[queue]);
    // Head and read pointer are compared once, in the update stage. The read pointer steps by one
    // (its low bit toggles) or returns to zero with a reset or an enable, and any step leaves it
    // ahead of the head, so at_read is cleared whenever the low bit moves.
    assign read_moved = read_pointer[queue][0] != read_bit_r;
    assign head_matches = at_read_r && !read_moved;

    always_ff @(posedge clk) begin
      if (clear_hit) begin
        read_bit_r <= 1'b0;
        at_read_r <= 1'b1;
      end
      else begin
        read_bit_r <= read_pointer[queue][0];
        at_read_r <= update_hit ? new_at_read && !read_moved : head_matches;
      end
    end

    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      $past(clear_queue[queue]) |-> read_pointer[queue] == 16'd0);
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !$past(clear_queue[queue] || rst) && read_pointer[queue][0] == $past(read_pointer[queue][0])
        |-> read_pointer[queue] == $past(read_pointer[queue]));

    always_ff @(posedge clk) begin
      if (rst) begin
        in_flight_q[queue] <= 1'b0;
        idle_q[queue] <= 1'b0;
      end
      else begin
        in_flight_q[queue] <= grant[queue] || (in_flight_q[queue] && !done_hit);
        idle_q[queue] <= !in_flight_q[queue] && !has_pending_q[queue] && head_matches;
      end
    end
  end

  assign writeback_idle = idle_q;

  // configuration reads, the written-back head is formed in the second cycle
  logic read_pending_q;
  logic [1:0] read_select_q;
  logic [15:0] read_low_q;
  logic [15:0] read_pending_value_q;
  logic [15:4] read_mask_q;
  logic [15:0] written_back;
  logic cfg_read_valid_q;
  logic [63:0] cfg_read_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending_q <= 1'b0;
      cfg_read_valid_q <= 1'b0;
    end
    else begin
      read_pending_q <= cfg_execute && !cfg_write_q;
      cfg_read_valid_q <= read_pending_q;
    end
  end

  logic read_enable;
  logic read_clk;

  assign read_enable = rst || cfg_execute || read_pending_q;

  tdc_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  assign written_back = (read_low_q - read_pending_value_q) & {read_mask_q, 4'hf};

  always_ff @(posedge read_clk) begin
    if (cfg_execute) begin
      read_select_q <= cfg_select_q;
      read_low_q <= cfg_select_q == SELECT_COALESCE ? {4'd0, lookup_coalesce} : lookup_head;
      read_pending_value_q <= lookup_pending;
      read_mask_q <= lookup_mask;
    end
    if (read_pending_q) begin
      case (read_select_q)
        SELECT_COALESCE: cfg_read_data_q <= {48'd0, read_low_q};
        SELECT_WB_ADDR: cfg_read_data_q <= {ctx_read_data[63:3], 3'b000};
        SELECT_HEAD: cfg_read_data_q <= {32'd0, written_back, read_low_q};
        default: cfg_read_data_q <= '0;
      endcase
    end
  end

  assign cfg_read_valid = cfg_read_valid_q;
  assign cfg_read_data = cfg_read_data_q;

endmodule
