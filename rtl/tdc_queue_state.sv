module tdc_queue_state #(
  parameter int NUM_QUEUES = tdc_pkg::NUM_QUEUES
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  output logic [NUM_QUEUES-1:0]        request,
  input  logic [NUM_QUEUES-1:0]        grant,
  input  logic [NUM_QUEUES-1:0]        grant_q,
  input  logic                         request_room,

  input  logic [NUM_QUEUES-1:0]        access_select,
  input  logic [NUM_QUEUES-1:0]        slot_select,
  input  logic                         access_slot,
  input  logic                         access_doorbell,
  input  logic                         access_enable,
  input  logic [15:0]                  access_doorbell_tail,
  output logic [15:0]                  access_fetch,
  output logic [15:0]                  access_tail,
  output logic [15:0]                  access_read,
  output logic [15:4]                  access_mask,
  output logic [3:0]                   access_length,
  output logic                         access_entry,
  output logic                         access_enabled,
  output logic                         access_stopped,
  output logic                         access_drained,
  output logic [3:0]                   access_flags,
  output logic [4:0]                   access_valid,
  output logic [4:0]                   access_used,
  output logic [1:0]                   access_busy,

  input  logic                         sched_valid,
  input  logic [6:0]                   sched_queue,
  output logic                         sched_consume,
  output logic [15:0]                  sched_read,
  output logic [15:4]                  sched_mask,
  input  logic                         read_update_valid,
  input  logic [6:0]                   read_update_queue,
  input  logic [15:0]                  read_update_value,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                   lookup_upper,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]                  lookup_lower,
  output logic [1:0]                   lookup_busy,
  output logic [1:0]                   lookup_discarding,
  output logic [1:0][3:0]              lookup_start,
  output logic [1:0][3:0]              lookup_length,
  output logic [1:0][1:0]              lookup_beats,
  output logic                         lookup_older,

  input  logic                         event_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                   event_upper,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]                  event_lower,
  input  logic                         event_entry,
  input  logic                         event_retire,
  input  logic [1:0]                   event_beats,
  input  logic                         event_stop,
  input  logic                         event_read_error,
  input  logic                         event_bad_beat,
  input  logic [2:0]                   event_landed,
  input  logic                         event_oldest,
  input  logic                         event_count,

  input  logic                         config_valid,
  input  logic [6:0]                   config_queue,
  input  logic [2:0]                   config_kind,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                  config_value,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [NUM_QUEUES-1:0][15:0]  read_pointer,
  output logic [NUM_QUEUES-1:0][15:0]  size_mask,
  output logic [NUM_QUEUES-1:0]        enabled,
  output logic [NUM_QUEUES-1:0]        clear_queue,
  input  logic [NUM_QUEUES-1:0]        writeback_idle,
  input  logic                         clamp_valid,
  input  logic [6:0]                   clamp_queue
);

  import tdc_pkg::*;

  // flag bits, in STATUS order from READ_ERROR up
  localparam int FLAG_READ_ERROR = 0;
  localparam int FLAG_BAD_BEAT = 1;
  localparam int FLAG_HEAD_CLAMP = 2;
  localparam int FLAG_CONFIG_REJECTED = 3;

  // per-queue fields seen by the muxes
  logic [NUM_QUEUES-1:0][15:0]     fetch_all;
  logic [NUM_QUEUES-1:0][15:0]     tail_all;
  logic [NUM_QUEUES-1:0][15:0]     read_all;
  logic [NUM_QUEUES-1:0][15:4]     mask_all;
  logic [NUM_QUEUES-1:0][3:0]      young_length_all;
  logic [NUM_QUEUES-1:0]           young_entry_all;
  logic [NUM_QUEUES-1:0]           stopped_all;
  logic [NUM_QUEUES-1:0][3:0]      flags_all;
  logic [NUM_QUEUES-1:0][4:0]      valid_all;
  logic [NUM_QUEUES-1:0][4:0]      free_all;
  logic [NUM_QUEUES-1:0][1:0]      busy_all;
  logic [NUM_QUEUES-1:0][1:0]      discarding_all;
  logic [NUM_QUEUES-1:0][1:0][3:0] start_all;
  logic [NUM_QUEUES-1:0][1:0][3:0] length_all;
  logic [NUM_QUEUES-1:0][1:0][1:0] beats_all;
  logic [NUM_QUEUES-1:0]           older_all;
  logic [NUM_QUEUES-1:0]           consume_all;

  logic [4:0]                      access_free;
  logic                            access_idle;

  function automatic logic [3:0] smaller(input logic [3:0] left, input logic [3:0] right);
    return (left < right) ? left : right;
  endfunction

  // one-hot queue selects, decoded once for all queues
  function automatic logic [NUM_QUEUES-1:0] decode(input logic [6:0] queue);
    logic [7:0]            upper;
    logic [15:0]           lower;
    logic [NUM_QUEUES-1:0] select;
    for (int index = 0; index < 8; index++) begin
      upper[index] = queue[6:4] == 3'(index);
    end
    for (int index = 0; index < 16; index++) begin
      lower[index] = queue[3:0] == 4'(index);
    end
    for (int index = 0; index < NUM_QUEUES; index++) begin
      select[index] = upper[index / 16] && lower[index % 16];
    end
    return select;
  endfunction

  logic [NUM_QUEUES-1:0] config_select;
  logic [NUM_QUEUES-1:0] event_select;
  logic [NUM_QUEUES-1:0] clamp_select;
  logic [NUM_QUEUES-1:0] sched_select;
  logic [NUM_QUEUES-1:0] sched_lookup;
  logic [NUM_QUEUES-1:0] read_select;
  logic [NUM_QUEUES-1:0] lookup_select;

  assign config_select = config_valid ? decode(config_queue) : '0;
  assign clamp_select = clamp_valid ? decode(clamp_queue) : '0;
  assign sched_lookup = decode(sched_queue);
  assign sched_select = sched_valid ? sched_lookup : '0;
  assign read_select = read_update_valid ? decode(read_update_queue) : '0;
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_lookup
    assign lookup_select[q] = lookup_upper[q / 16] && lookup_lower[q % 16];
    assign event_select[q] = event_valid && event_upper[q / 16] && event_lower[q % 16];
  end

  // configuration kinds
  logic config_enable;
  logic config_disable;
  logic config_doorbell;
  logic config_size;
  logic config_clear;
  logic config_reject;

  assign config_enable = config_kind == EVENT_ENABLE;
  assign config_disable = config_kind == EVENT_DISABLE;
  assign config_doorbell = config_kind == EVENT_DOORBELL;
  assign config_size = config_kind == EVENT_RING_SIZE;
  assign config_clear = config_kind == EVENT_CLEAR_FLAGS;
  assign config_reject = config_kind == EVENT_REJECT;

  // burst limit refresh, shared by all queues
  // The limit is computed from the winner's fields, muxed the cycle after its grant, or from a
  // doorbell's or enable's fields in its access slot (no grant is taken in the slot or the cycles
  // before and after it), and written back one cycle later. A granted queue therefore sits out the
  // two cycles after its grant, which costs no throughput with at most two reads outstanding per
  // queue, and the slot's queue sits out the cycle after the slot.
  logic                  doorbell_slot;
  logic                  enable_slot;
  logic                  refresh_load;
  logic                  refresh_clk;
  logic                  refresh_valid_q;
  logic                  refresh_tail_write_q;
  logic [NUM_QUEUES-1:0] refresh_select_q;
  logic [15:0]           refresh_tail_q;
  logic [3:0]            refresh_fetchable_q;
  logic                  refresh_nonzero_q;

  // an enable that the configuration target will apply clears the tail and the limit here
  assign doorbell_slot = access_slot && access_doorbell && access_enabled;
  assign enable_slot = access_slot && access_enable && !access_enabled && access_drained;
  assign refresh_load = (|grant_q) || doorbell_slot || enable_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_valid_q <= 1'b0;
      refresh_tail_write_q <= 1'b0;
      refresh_select_q <= '0;
    end
    else begin
      refresh_valid_q <= refresh_load;
      refresh_tail_write_q <= doorbell_slot || enable_slot;
      refresh_select_q <= access_select;
    end
  end

  logic [15:0] refresh_tail;
  logic [15:0] full_mask_now;
  logic [15:0] posted;
  logic [15:0] to_wrap_less_one;
  logic [3:0]  posted_limit;
  logic [3:0]  wrap_limit;

  assign refresh_tail = doorbell_slot ? access_doorbell_tail : access_tail;
  assign full_mask_now = {access_mask, 4'hf};
  assign posted = (refresh_tail - access_fetch) & full_mask_now;
  assign to_wrap_less_one = ~access_fetch & full_mask_now;
  assign posted_limit = (posted > 16'd8) ? 4'd8 : posted[3:0];
  assign wrap_limit = (to_wrap_less_one > 16'd7) ? 4'd8 : {1'b0, to_wrap_less_one[2:0]} + 4'd1;

  tdc_clock_gate u_refresh_gate (
    .clk(clk),
    .enable(refresh_load || rst),
    .test_enable(scan_en),
    .gated_clk(refresh_clk)
  );

  // these registers drive every queue's tail and limit inputs directly
  // The limit is never zero while anything is posted, because the wrap limit is at least one.
  always_ff @(posedge refresh_clk) begin
    if (rst || enable_slot) begin
      refresh_tail_q <= 16'd0;
      refresh_fetchable_q <= 4'd0;
      refresh_nonzero_q <= 1'b0;
    end
    else begin
      refresh_tail_q <= refresh_tail;
      refresh_fetchable_q <= smaller(posted_limit, wrap_limit);
      refresh_nonzero_q <= posted != 16'd0;
    end
  end

  logic [15:4] mask_bus;
  logic [15:0] read_bus;

  assign mask_bus = rst ? 12'd0 : config_value[15:4];
  assign read_bus = rst ? 16'd0 : read_update_value;


  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    logic            enabled_q;
    logic            stopped_q;
    logic [15:4]     mask_q;
    logic [15:0]     tail_q;
    logic [15:0]     fetch_q;
    logic [15:0]     read_q;
    logic [4:0]      free_q;
    logic            free_nonzero_q;
    logic [4:0]      valid_q;
    logic [4:0]      pending_q;
    logic [1:0]      busy_q;
    logic [1:0]      discarding_q;
    logic [1:0][3:0] start_q;
    logic [1:0][3:0] length_q;
    logic [1:0][1:0] beats_q;
    logic            older_q;
    logic [3:0]      flags_q;
    logic [3:0]      fetchable_q;
    logic            fetchable_nonzero_q;

    // events for this queue
    logic config_hit;
    logic enable_event;
    logic disable_event;
    logic doorbell_event;
    logic size_event;
    logic clear_event;
    logic reject_event;
    logic event_hit;
    logic stop_event;
    logic clamp_hit;
    logic consume;
    logic read_hit;
    logic refresh_hit;

    assign config_hit = config_select[q];
    assign enable_event = config_hit && config_enable;
    assign disable_event = config_hit && config_disable;
    assign doorbell_event = config_hit && config_doorbell;
    assign size_event = config_hit && config_size;
    assign clear_event = config_hit && config_clear;
    assign reject_event = config_hit && config_reject;
    assign event_hit = event_select[q];
    assign stop_event = event_hit && event_stop;
    assign clamp_hit = clamp_select[q];
    assign consume = sched_select[q] && valid_q != 5'd0;
    assign read_hit = read_select[q];
    assign refresh_hit = refresh_valid_q && refresh_select_q[q];

    // eligibility from the queue's own registers; refresh_select_q covers the second sit-out cycle
    assign request[q] = enabled_q && !stopped_q && fetchable_nonzero_q && free_nonzero_q && !(&busy_q) && !grant_q[q] && !refresh_select_q[q] && request_room;

    // granted outcome
    logic [3:0]  grant_length;
    logic [15:0] full_mask;
    logic [15:0] fetch_granted;
    logic        new_entry;

    assign grant_length = (free_q < {1'b0, fetchable_q}) ? free_q[3:0] : fetchable_q;
    assign full_mask = {mask_q, 4'hf};
    // the upper bits only increment, which keeps them off the length compare
    logic [4:0]  fetch_low_sum;
    logic [15:4] fetch_upper_next;

    assign fetch_low_sum = {1'b0, fetch_q[3:0]} + {1'b0, grant_length};
    assign fetch_upper_next = fetch_q[15:4] + 12'd1;
    assign fetch_granted = {({12{fetch_low_sum[4]}} & fetch_upper_next) | ({12{!fetch_low_sum[4]}} & fetch_q[15:4]), fetch_low_sum[3:0]} & full_mask;
    assign new_entry = busy_q[0];

    // control and counts
    logic            enabled_next;
    logic            stopped_next;
    logic [15:0]     fetch_next;
    logic [4:0]      free_next;
    logic            free_nonzero_next;
    logic [4:0]      free_held;
    logic [4:0]      free_granted;
    logic [4:0]      valid_next;
    logic [4:0]      pending_next;
    logic [1:0]      busy_next;
    logic [1:0]      discarding_next;
    logic [1:0][1:0] beats_next;
    logic            older_next;
    logic [3:0]      flags_next;
    logic            counts;
    logic [4:0]      added;

    always_comb begin
      enabled_next = enabled_q;
      if (enable_event) begin
        enabled_next = 1'b1;
      end
      if (disable_event) begin
        enabled_next = 1'b0;
      end

      stopped_next = stopped_q;
      if (stop_event) begin
        stopped_next = 1'b1;
      end
      if (enable_event) begin
        stopped_next = 1'b0;
      end

      // Both outcomes come from registers alone and the grant picks one through an and-or, so
      // that synthesis cannot move the grant in front of the adders.
      free_held = free_q + {4'd0, consume};
      free_granted = free_held - {1'b0, grant_length};
      fetch_next = ({16{grant[q]}} & fetch_granted) | ({16{!grant[q]}} & fetch_q);
      free_next = ({5{grant[q]}} & free_granted) | ({5{!grant[q]}} & free_held);
      free_nonzero_next = (grant[q] && free_granted != 5'd0) || (!grant[q] && free_held != 5'd0);

      // landings count at once for the oldest read and wait in pending otherwise
      counts = event_hit && event_count && enabled_q && !stopped_q;
      added = 5'd0;
      if (counts && event_oldest) begin
        added = {2'd0, event_landed} + (event_retire ? pending_q : 5'd0);
      end
      valid_next = valid_q - {4'd0, consume} + added;
      pending_next = pending_q;
      if (counts) begin
        if (event_oldest) begin
          pending_next = event_retire ? 5'd0 : pending_q;
        end
        else begin
          pending_next = pending_q + {2'd0, event_landed};
        end
      end
      if (stop_event || disable_event) begin
        pending_next = 5'd0;
      end
      if (disable_event) begin
        valid_next = 5'd0;
      end

      // tag entries; start and length are taken whenever the queue requests, see below
      for (int entry = 0; entry < 2; entry++) begin
        busy_next[entry] = busy_q[entry];
        discarding_next[entry] = discarding_q[entry];
        beats_next[entry] = beats_q[entry];
        if (event_hit && event_entry == entry[0]) begin
          beats_next[entry] = event_beats;
          if (event_retire) begin
            busy_next[entry] = 1'b0;
          end
        end
        if (disable_event || stop_event) begin
          discarding_next[entry] = 1'b1;
        end
        if (grant[q] && new_entry == entry[0]) begin
          busy_next[entry] = 1'b1;
          discarding_next[entry] = disable_event || stop_event;
          beats_next[entry] = 2'd0;
        end
      end
      older_next = older_q;
      if (grant[q]) begin
        older_next = busy_q[!new_entry] ? !new_entry : new_entry;
      end

      // sticky flags, a set wins over a clear in the same cycle
      flags_next = flags_q;
      if (clear_event) begin
        flags_next = flags_q & ~config_value[6:3];
      end
      if (event_hit && event_read_error) begin
        flags_next[FLAG_READ_ERROR] = 1'b1;
      end
      if (event_hit && event_bad_beat) begin
        flags_next[FLAG_BAD_BEAT] = 1'b1;
      end
      if (clamp_hit) begin
        flags_next[FLAG_HEAD_CLAMP] = 1'b1;
      end
      if (reject_event || (doorbell_event && !enabled_q)) begin
        flags_next[FLAG_CONFIG_REJECTED] = 1'b1;
      end

      // enabling starts the ring from index zero
      if (enable_event) begin
        fetch_next = 16'd0;
        free_next = 5'd16;
        free_nonzero_next = 1'b1;
        valid_next = 5'd0;
        pending_next = 5'd0;
        busy_next = 2'b00;
      end
    end

    logic control_clk;

    tdc_clock_gate u_queue_gate (
      .clk(clk),
      .enable(request[q] || config_hit || event_hit || clamp_hit || consume || rst),
      .test_enable(scan_en),
      .gated_clk(control_clk)
    );

    always_ff @(posedge control_clk) begin
      if (rst) begin
        enabled_q <= 1'b0;
        stopped_q <= 1'b0;
        fetch_q <= 16'd0;
        free_q <= 5'd16;
        free_nonzero_q <= 1'b1;
        valid_q <= 5'd0;
        pending_q <= 5'd0;
        busy_q <= 2'b00;
        discarding_q <= 2'b00;
        flags_q <= 4'd0;
      end
      else begin
        enabled_q <= enabled_next;
        stopped_q <= stopped_next;
        fetch_q <= fetch_next;
        free_q <= free_next;
        free_nonzero_q <= free_nonzero_next;
        valid_q <= valid_next;
        pending_q <= pending_next;
        busy_q <= busy_next;
        discarding_q <= discarding_next;
        flags_q <= flags_next;
      end
      beats_q <= beats_next;
      older_q <= older_next;
    end

    // The free entry takes the start and length on every request, granted or not, because an
    // entry that is not busy is never read. Their gates then need no hold path.
    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic       entry_clk;
      logic [3:0] entry_start_q;
      logic [3:0] entry_length_q;

      tdc_clock_gate u_entry_gate (
        .clk(clk),
        .enable((request[q] && new_entry == entry[0]) || rst),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_start_q <= fetch_q[3:0];
        entry_length_q <= grant_length;
      end

      assign start_q[entry] = entry_start_q;
      assign length_q[entry] = entry_length_q;
    end

    // groups loaded from a shared bus, whose gate enable is their load condition
    logic mask_clk;
    logic tail_clk;
    logic read_clk;
    logic fetchable_clk;

    tdc_clock_gate u_mask_gate (
      .clk(clk),
      .enable(size_event || rst),
      .test_enable(scan_en),
      .gated_clk(mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      mask_q <= mask_bus;
    end

    tdc_clock_gate u_tail_gate (
      .clk(clk),
      .enable((refresh_hit && refresh_tail_write_q) || rst),
      .test_enable(scan_en),
      .gated_clk(tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail_q <= refresh_tail_q;
    end

    tdc_clock_gate u_read_gate (
      .clk(clk),
      .enable(read_hit || enable_event || rst),
      .test_enable(scan_en),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_q <= enable_event ? 16'd0 : read_bus;
    end

    tdc_clock_gate u_fetchable_gate (
      .clk(clk),
      .enable(refresh_hit || rst),
      .test_enable(scan_en),
      .gated_clk(fetchable_clk)
    );

    always_ff @(posedge fetchable_clk) begin
      fetchable_q <= refresh_fetchable_q;
      fetchable_nonzero_q <= refresh_nonzero_q;
    end

    // the youngest busy entry is the one the last grant took
    logic young_entry;

    assign young_entry = (&busy_q) ? !older_q : busy_q[1];

    assign fetch_all[q] = fetch_q;
    assign tail_all[q] = tail_q;
    assign read_all[q] = read_q;
    assign mask_all[q] = mask_q;
    assign young_length_all[q] = length_q[young_entry];
    assign young_entry_all[q] = young_entry;
    assign stopped_all[q] = stopped_q;
    assign flags_all[q] = flags_q;
    assign valid_all[q] = valid_q;
    assign free_all[q] = free_q;
    assign busy_all[q] = busy_q;
    assign discarding_all[q] = discarding_q;
    assign start_all[q] = start_q;
    assign length_all[q] = length_q;
    assign beats_all[q] = beats_q;
    assign older_all[q] = older_q;
    assign consume_all[q] = consume;

    assign read_pointer[q] = read_q;
    assign size_mask[q] = full_mask;
    assign enabled[q] = enabled_q;
    assign clear_queue[q] = enable_event;
  end

  // access muxes, one-hot selects from the grant, the configuration slot or either
  // Each field group has its own select, to keep the load on any one select low.
  always_comb begin
    access_fetch = '0;
    access_tail = '0;
    access_read = '0;
    access_mask = '0;
    access_length = '0;
    access_entry = '0;
    access_enabled = '0;
    access_stopped = '0;
    access_idle = '0;
    access_flags = '0;
    access_valid = '0;
    access_free = '0;
    access_busy = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      access_fetch = access_fetch | (fetch_all[q] & {16{access_select[q]}});
      access_tail = access_tail | (tail_all[q] & {16{access_select[q]}});
      access_mask = access_mask | (mask_all[q] & {12{access_select[q]}});
      access_length = access_length | (young_length_all[q] & {4{grant_q[q]}});
      access_entry = access_entry | (young_entry_all[q] & grant_q[q]);
      access_read = access_read | (read_all[q] & {16{slot_select[q]}});
      access_enabled = access_enabled | (enabled[q] & slot_select[q]);
      access_stopped = access_stopped | (stopped_all[q] & slot_select[q]);
      access_idle = access_idle | (writeback_idle[q] & slot_select[q]);
      access_flags = access_flags | (flags_all[q] & {4{slot_select[q]}});
      access_valid = access_valid | (valid_all[q] & {5{slot_select[q]}});
      access_free = access_free | (free_all[q] & {5{slot_select[q]}});
      access_busy = access_busy | (busy_all[q] & {2{slot_select[q]}});
    end
  end

  assign access_used = 5'd16 - access_free;
  assign access_drained = !access_busy[0] && !access_busy[1] && access_idle;

  // scheduler lookup
  always_comb begin
    sched_read = '0;
    sched_mask = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      sched_read = sched_read | (read_all[q] & {16{sched_lookup[q]}});
      sched_mask = sched_mask | (mask_all[q] & {12{sched_lookup[q]}});
    end
  end

  assign sched_consume = |consume_all;

  // completion tag lookup
  always_comb begin
    lookup_busy = '0;
    lookup_discarding = '0;
    lookup_start = '0;
    lookup_length = '0;
    lookup_beats = '0;
    lookup_older = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      lookup_busy = lookup_busy | (busy_all[q] & {2{lookup_select[q]}});
      lookup_discarding = lookup_discarding | (discarding_all[q] & {2{lookup_select[q]}});
      lookup_start = lookup_start | (start_all[q] & {8{lookup_select[q]}});
      lookup_length = lookup_length | (length_all[q] & {8{lookup_select[q]}});
      lookup_beats = lookup_beats | (beats_all[q] & {4{lookup_select[q]}});
      lookup_older = lookup_older | (older_all[q] & lookup_select[q]);
    end
  end

endmodule
