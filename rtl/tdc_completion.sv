module tdc_completion #(
  parameter int NUM_QUEUES = tdc_pkg::NUM_QUEUES
) (
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        scan_en,

  input  logic                                        cpl_valid,
  output logic                                        cpl_ready,
  input  logic [7:0]                                  cpl_tag,
  input  logic [511:0]                                cpl_data,
  input  logic                                        cpl_last,
  input  logic                                        cpl_error,

  output logic [7:0]                                  lookup_upper,
  output logic [15:0]                                 lookup_lower,
  input  logic [1:0]                                  lookup_busy,
  input  logic [1:0]                                  lookup_discarding,
  input  logic [1:0][3:0]                             lookup_start,
  input  logic [1:0][3:0]                             lookup_length,
  input  logic [1:0][1:0]                             lookup_beats,
  input  logic                                        lookup_older,

  output logic                                        event_valid,
  output logic [7:0]                                  event_upper,
  output logic [15:0]                                 event_lower,
  output logic                                        event_entry,
  output logic                                        event_retire,
  output logic [1:0]                                  event_beats,
  output logic                                        event_stop,
  output logic                                        event_read_error,
  output logic                                        event_bad_beat,
  output logic [2:0]                                  event_landed,
  output logic                                        event_oldest,
  output logic                                        event_count,
  output logic                                        unknown_tag,

  input  logic [tdc_pkg::BANKS-1:0]                            bank_read,
  output logic [tdc_pkg::BANKS-1:0]                            bank_write,
  output logic [tdc_pkg::BANKS-1:0][7:0]                       bank_write_word,
  output logic [tdc_pkg::BANKS-1:0][127:0]                     bank_write_data,

  output logic [tdc_pkg::BANKS-1:0][tdc_pkg::HOLD_DEPTH-1:0]            hold_valid,
  output logic [tdc_pkg::BANKS-1:0][tdc_pkg::HOLD_DEPTH-1:0][7:0]       hold_word,
  output logic [tdc_pkg::BANKS-1:0][tdc_pkg::HOLD_DEPTH-1:0][127:0]     hold_data
);

  import tdc_pkg::*;

  // edge 0: beat taken at the pins
  logic         ready_q;
  logic         c0_valid_q;
  logic [7:0]   c0_tag_q;
  logic         c0_last_q;
  logic         c0_error_q;
  logic [511:0] c0_data_q;
  logic [7:0]   c0_upper_q;
  logic [15:0]  c0_lower_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      c0_valid_q <= 1'b0;
    end
    else begin
      c0_valid_q <= cpl_valid && ready_q;
    end
  end

  // pin registers stay on the free-running clock, because in simulation a gated edge can see
  // an input that the testbench drives at the same edge
  always_ff @(posedge clk) begin
    if (ready_q) begin
      c0_tag_q <= cpl_tag;
      for (int index = 0; index < 8; index++) begin
        c0_upper_q[index] <= cpl_tag[7:5] == 3'(index);
      end
      for (int index = 0; index < 16; index++) begin
        c0_lower_q[index] <= cpl_tag[4:1] == 4'(index);
      end
      c0_last_q <= cpl_last;
      c0_error_q <= cpl_error;
      c0_data_q <= cpl_data;
    end
  end

  assign cpl_ready = ready_q;

  // edge 1: tag lookup with the previous beat's event forwarded
  logic [6:0]  c1_queue_q;
  logic        c1_valid_q;
  logic        c1_entry_q;
  logic        c1_retire_q;
  logic [1:0]  c1_beats_q;
  logic        c1_stop_q;

  logic [6:0]  queue;
  logic        entry;
  logic        in_range;
  logic [1:0]  busy;
  logic [1:0]  discarding;
  logic [1:0]  beats_seen;

  assign queue = c0_tag_q[7:1];
  assign entry = c0_tag_q[0];
  assign in_range = 8'(queue) < 8'(NUM_QUEUES);
  // the queue number is predecoded at the pins, so the lookup select is a single gate
  assign lookup_upper = c0_upper_q;
  assign lookup_lower = c0_lower_q;

  always_comb begin
    busy = lookup_busy;
    discarding = lookup_discarding;
    beats_seen = lookup_beats[entry];
    if (c1_valid_q && c1_queue_q == queue) begin
      if (c1_retire_q) begin
        busy[c1_entry_q] = 1'b0;
      end
      if (c1_stop_q) begin
        discarding = 2'b11;
      end
      if (c1_entry_q == entry) begin
        beats_seen = c1_beats_q;
      end
    end
  end

  logic [3:0] start;
  logic [3:0] length;
  logic       known;
  logic       oldest;
  logic [1:0] final_beat;
  logic       at_final;
  logic [3:0] lanes;

  assign start = lookup_start[entry];
  assign length = lookup_length[entry];
  assign known = c0_valid_q && in_range && busy[entry];
  assign oldest = !busy[!entry] || lookup_older == entry;
  assign final_beat = 2'(({3'd0, start[1:0]} + {1'b0, length} - 5'd1) >> 2);
  assign at_final = beats_seen == final_beat;

  // a lane belongs to the read when its offset from the start lies below the length
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [4:0] position;

    assign position = {1'b0, beats_seen, 2'(lane)};
    assign lanes[lane] = position >= {3'd0, start[1:0]} && position < {3'd0, start[1:0]} + {1'b0, length};
  end

  // beat outcome
  logic good;
  logic stop;
  logic read_error;
  logic bad_beat;
  logic retire;

  always_comb begin
    good = 1'b0;
    stop = 1'b0;
    read_error = 1'b0;
    bad_beat = 1'b0;
    retire = c0_last_q;
    if (!discarding[entry]) begin
      if (c0_error_q) begin
        read_error = 1'b1;
        stop = 1'b1;
      end
      else if (c0_last_q != at_final) begin
        bad_beat = 1'b1;
        stop = 1'b1;
      end
      else begin
        good = 1'b1;
      end
    end
  end

  logic [3:0] c1_lanes_q;
  logic [1:0] c1_group_q;
  logic [2:0] c1_landed_q;
  logic       c1_oldest_q;
  logic       c1_read_error_q;
  logic       c1_bad_beat_q;
  logic       unknown_q;
  logic       c1_count_q;
  logic [7:0]  c1_upper_q;
  logic [15:0] c1_lower_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid_q <= 1'b0;
      c1_count_q <= 1'b0;
      c1_lanes_q <= 4'd0;
      unknown_q <= 1'b0;
    end
    else begin
      c1_valid_q <= known;
      c1_count_q <= known && !stop;
      c1_lanes_q <= (known && good) ? lanes : 4'd0;
      unknown_q <= c0_valid_q && !known;
    end
  end

  logic         c1_clk;
  logic [511:0] c1_data_q;

  tdc_clock_gate u_c1_gate (
    .clk(clk),
    .enable(c0_valid_q || rst),
    .test_enable(scan_en),
    .gated_clk(c1_clk)
  );

  always_ff @(posedge c1_clk) begin
    c1_queue_q <= queue;
    c1_upper_q <= c0_upper_q;
    c1_lower_q <= c0_lower_q;
    c1_entry_q <= entry;
    c1_retire_q <= retire;
    c1_beats_q <= good ? beats_seen + 2'd1 : beats_seen;
    c1_stop_q <= stop;
    c1_read_error_q <= read_error;
    c1_bad_beat_q <= bad_beat;
    c1_group_q <= start[3:2] + beats_seen;
    c1_landed_q <= good ? 3'(lanes[0]) + 3'(lanes[1]) + 3'(lanes[2]) + 3'(lanes[3]) : 3'd0;
    c1_oldest_q <= oldest;
    c1_data_q <= c0_data_q;
  end

  assign event_valid = c1_valid_q;
  assign event_upper = c1_upper_q;
  assign event_lower = c1_lower_q;
  assign event_entry = c1_entry_q;
  assign event_retire = c1_retire_q;
  assign event_beats = c1_beats_q;
  assign event_stop = c1_stop_q;
  assign event_read_error = c1_read_error_q;
  assign event_bad_beat = c1_bad_beat_q;
  assign event_landed = c1_landed_q;
  assign event_oldest = c1_oldest_q;
  assign event_count = c1_count_q;
  assign unknown_tag = unknown_q;

  // edge 2: each bank takes its lane, or parks it behind earlier parked lanes
  logic [BANKS-1:0] empty_next;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [2:0]   lane;
    logic         arrive;
    logic [7:0]   word;
    logic [127:0] data;

    assign lane = 3'(bank) - c1_queue_q[2:0] - {c1_group_q[0], 2'b00};
    assign arrive = !lane[2] && c1_lanes_q[lane[1:0]];
    assign word = {c1_queue_q, c1_group_q[1]};
    assign data = c1_data_q[128 * lane[1:0] +: 128];

    logic [HOLD_DEPTH-1:0]            valid_q;
    logic [HOLD_DEPTH-1:0][7:0]       word_q;
    logic [HOLD_DEPTH-1:0][127:0]     data_q;
    logic                             drain;
    logic                             park;
    logic [HOLD_DEPTH-1:0]            shifted;
    logic [HOLD_DEPTH-1:0]            append;
    logic [HOLD_DEPTH-1:0]            valid_next;

    assign drain = !bank_read[bank] && valid_q[0];
    assign park = arrive && (bank_read[bank] || valid_q[0]);

    assign bank_write[bank] = drain || (arrive && !park);
    assign bank_write_word[bank] = drain ? word_q[0] : word;
    assign bank_write_data[bank] = drain ? data_q[0] : data;

    // entry 0 is the oldest, a drain shifts the rest down
    always_comb begin
      for (int slot = 0; slot < HOLD_DEPTH; slot++) begin
        if (drain) begin
          shifted[slot] = (slot + 1 < HOLD_DEPTH) ? valid_q[(slot + 1) % HOLD_DEPTH] : 1'b0;
        end
        else begin
          shifted[slot] = valid_q[slot];
        end
      end
      for (int slot = 0; slot < HOLD_DEPTH; slot++) begin
        append[slot] = park && !shifted[slot] && (slot == 0 || shifted[(slot + HOLD_DEPTH - 1) % HOLD_DEPTH]);
      end
      valid_next = shifted | append;
    end

    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(park && !drain && (&valid_q)));

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= '0;
      end
      else begin
        valid_q <= valid_next;
      end
    end

    for (genvar slot = 0; slot < HOLD_DEPTH; slot++) begin : g_slot
      logic         slot_clk;
      logic [7:0]   next_word;
      logic [127:0] next_data;
      logic [7:0]   slot_word_q;
      logic [127:0] slot_data_q;

      // A slot that takes a new lane while draining has an empty slot above it, so the shift
      // select needs only the drain and the valid bit above, not the append.
      if (slot + 1 < HOLD_DEPTH) begin : g_shift
        logic shift;

        assign shift = drain && valid_q[(slot + 1) % HOLD_DEPTH];
        assign next_word = shift ? word_q[slot + 1] : word;
        assign next_data = shift ? data_q[slot + 1] : data;
      end
      else begin : g_top
        assign next_word = word;
        assign next_data = data;
      end

      tdc_clock_gate u_slot_gate (
        .clk(clk),
        .enable(drain || append[slot] || rst),
        .test_enable(scan_en),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_word_q <= next_word;
        slot_data_q <= next_data;
      end

      assign word_q[slot] = slot_word_q;
      assign data_q[slot] = slot_data_q;
    end

    assign empty_next[bank] = !valid_next[0];
    assign hold_valid[bank] = valid_q;
    assign hold_word[bank] = word_q;
    assign hold_data[bank] = data_q;
  end

  // ready falls while any lane is parked, which leaves room for the three beats that may follow
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end
    else begin
      ready_q <= &empty_next;
    end
  end

endmodule
