`timescale 1ns / 1ps

module tdc_tb;

  import tdc_tb_pkg::*;

  // clocks and resets

  real core_period = 1.12;
  real cfg_period = 2.0;
  real cfg_phase = 0.731;
  real core_reset_ns;
  real core_edge_time = 0.0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // ports

  logic cpl_valid = 1'b0;
  logic cpl_ready;
  logic [7:0] cpl_tag = '0;
  logic [511:0] cpl_data = '0;
  logic cpl_last = 1'b0;
  logic cpl_error = 1'b0;
  logic rdreq_valid;
  logic rdreq_ready = 1'b0;
  logic [63:0] rdreq_addr;
  logic [3:0] rdreq_len;
  logic [7:0] rdreq_tag;
  logic hwb_valid;
  logic hwb_ready = 1'b0;
  logic [63:0] hwb_addr;
  logic [6:0] hwb_queue;
  logic [15:0] hwb_head;
  logic sreq_valid = 1'b0;
  logic sreq_ready;
  logic [6:0] sreq_queue = '0;
  logic desc_valid;
  logic desc_ready = 1'b0;
  logic [127:0] desc_data;
  logic [6:0] desc_queue;
  logic [15:0] desc_index;
  logic desc_empty;
  logic txd_valid = 1'b0;
  logic txd_ready;
  logic [6:0] txd_queue = '0;
  logic [3:0] txd_count = '0;
  logic cfg_in_valid = 1'b0;
  logic cfg_in_ready;
  logic [63:0] cfg_in_data = '0;
  logic cfg_in_last = 1'b0;
  logic cfg_out_valid;
  logic cfg_out_ready = 1'b0;
  logic [63:0] cfg_out_data;
  logic cfg_out_last;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  `TDC_TOP dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_tag(cpl_tag),
    .cpl_data(cpl_data),
    .cpl_last(cpl_last),
    .cpl_error(cpl_error),
    .rdreq_valid(rdreq_valid),
    .rdreq_ready(rdreq_ready),
    .rdreq_addr(rdreq_addr),
    .rdreq_len(rdreq_len),
    .rdreq_tag(rdreq_tag),
    .hwb_valid(hwb_valid),
    .hwb_ready(hwb_ready),
    .hwb_addr(hwb_addr),
    .hwb_queue(hwb_queue),
    .hwb_head(hwb_head),
    .sreq_valid(sreq_valid),
    .sreq_ready(sreq_ready),
    .sreq_queue(sreq_queue),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .desc_queue(desc_queue),
    .desc_index(desc_index),
    .desc_empty(desc_empty),
    .txd_valid(txd_valid),
    .txd_ready(txd_ready),
    .txd_queue(txd_queue),
    .txd_count(txd_count),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_data(cfg_in_data),
    .cfg_in_last(cfg_in_last),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_last(cfg_out_last),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control

  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  longint cfg_cycle = 0;
  longint watchdog_cycles = 200000;
  int errors = 0;
  int trace_queue = -1;
  int aborted_count = 0;
  longint force_since = 0;
  int lost_count = 0;
  longint unsigned rng_state = 64'h2545_f491_4f6c_dd1d;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
  endfunction

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic int between(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic longint minimum(longint a, longint b);
    return a < b ? a : b;
  endfunction

  function automatic logic [127:0] junk();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // knobs

  int rdreq_percent = 100;
  int hwb_percent = 100;
  int desc_percent = 100;
  int cfg_out_percent = 100;
  int cfg_in_percent = 100;
  int cpl_gap_percent = 0;
  int force_ready = 0;
  int latency_low = 8;
  int latency_high = 40;
  int out_of_order = 1;
  int fault_percent = 0;
  int fault_queue_low = 0;
  int fault_queue_high = TAG_QUEUES - 1;
  int reset_grace = 4;

  localparam int SCHED_OFF = 0;
  localparam int SCHED_ROUND = 1;
  localparam int SCHED_RANDOM = 2;
  localparam int SCHED_POLL = 3;
  int sched_mode = SCHED_OFF;
  int sched_percent = 100;
  int sched_list [TAG_QUEUES];
  int sched_count = 0;
  int sched_pointer = 0;
  int sched_extra_percent = 0;

  int txd_auto = 0;
  int txd_flood = 0;
  int txd_percent = 100;
  int txd_max = 15;
  int txd_pointer = 0;
  int post_auto = 0;
  int post_pointer = 0;

  // per-queue scoreboard; positions count descriptors since the queue was enabled

  int mode [TAG_QUEUES];
  int mode_target [TAG_QUEUES];
  longint mode_since [TAG_QUEUES];
  int configured [TAG_QUEUES];
  int written_mask [TAG_QUEUES];
  int planned_log2 [TAG_QUEUES];
  int reconfiguring [TAG_QUEUES];
  int pointers_unsure [TAG_QUEUES];
  int size_log2 [TAG_QUEUES];
  int generation [TAG_QUEUES];
  logic [63:0] base [TAG_QUEUES];
  logic [63:0] wb_addr [TAG_QUEUES];
  int threshold [TAG_QUEUES];
  int timeout [TAG_QUEUES];
  longint tail [TAG_QUEUES];
  longint fetch [TAG_QUEUES];
  longint read_pointer [TAG_QUEUES];
  longint head [TAG_QUEUES];
  longint written [TAG_QUEUES];
  longint reported [TAG_QUEUES];
  longint post_until [TAG_QUEUES];
  int post_step [TAG_QUEUES];
  int doorbell_queued [TAG_QUEUES];
  int pending_requests [TAG_QUEUES];
  longint last_doorbell [TAG_QUEUES];
  longint last_request [TAG_QUEUES];
  longint pending_since [TAG_QUEUES];
  int stopped [TAG_QUEUES];
  longint stop_time [TAG_QUEUES];
  int flags [TAG_QUEUES];
  int flags_unsure [TAG_QUEUES];
  int head_unsure [TAG_QUEUES];
  int active [TAG_QUEUES];
  int fault_next [TAG_QUEUES];
  int dma_reverse [TAG_QUEUES];
  int entry_record [TAG_QUEUES][2];
  int chain [TAG_QUEUES][16];
  int chain_count [TAG_QUEUES];
  longint chain_time [TAG_QUEUES];
  int writebacks [TAG_QUEUES];
  longint last_writeback [TAG_QUEUES];

  int slot_state [TAG_QUEUES][WINDOW];
  longint slot_position [TAG_QUEUES][WINDOW];
  longint slot_landed [TAG_QUEUES][WINDOW];
  longint slot_ready [TAG_QUEUES][WINDOW];
  int slot_read [TAG_QUEUES][WINDOW];

  int unknown_tag_count = 0;
  int out_of_range_count = 0;
  int malformed_count = 0;
  int enabled_since_reset = 0;

  // read records, shared by the DMA model and the scoreboard

  localparam int RECORDS = 4096;
  int record_used [RECORDS];
  int record_queue [RECORDS];
  int record_entry [RECORDS];
  int record_index [RECORDS];
  longint record_start [RECORDS];
  int record_length [RECORDS];
  int record_beats [RECORDS];
  int record_total [RECORDS];
  int record_sent [RECORDS];
  int record_taken [RECORDS];
  int record_done [RECORDS];
  int record_retired [RECORDS];
  int record_discarding [RECORDS];
  longint record_last_time [RECORDS];
  longint record_due [RECORDS];
  longint record_serial [RECORDS];
  int record_fault [RECORDS];
  int record_fault_beat [RECORDS];
  int record_generation [RECORDS];
  int record_wait_for [RECORDS];
  int record_listed [RECORDS];
  int record_chained [RECORDS];
  int record_pointer = 0;
  longint serial = 0;

  // every read request taken, for the cases that check order and spacing
  localparam int READ_LOG = 4096;
  longint read_log_cycle [READ_LOG];
  int read_log_queue [READ_LOG];
  longint read_log_start [READ_LOG];
  int read_log_index [READ_LOG];
  int read_log_length [READ_LOG];
  int read_log_count = 0;

  int dma_list [RECORDS];
  int dma_count = 0;

  localparam int BEAT_NONE = -1;
  localparam int BEAT_UNKNOWN = -2;
  localparam int BEAT_STALE = -3;
  int beat_record = BEAT_NONE;
  int beat_number = 0;
  int inject_unknown = 0;
  logic [7:0] inject_tag = 8'h00;

  // scheduler requests taken and not yet answered

  localparam int REQUESTS = 256;
  int request_queue [REQUESTS];
  longint request_time [REQUESTS];
  int request_mode [REQUESTS];
  int request_first = 0;
  int request_count = 0;
  int sched_fifo [REQUESTS];
  int sched_fifo_first = 0;
  int sched_fifo_count = 0;
  int txd_fifo_queue [REQUESTS];
  int txd_fifo_count_value [REQUESTS];
  int txd_fifo_first = 0;
  int txd_fifo_count = 0;

  // configuration packets waiting to be sent, and reads waiting for their response

  logic [63:0] packet_word [PACKETS][3];
  int packet_length [PACKETS];
  int packet_kind [PACKETS];
  int packet_queue [PACKETS];
  longint packet_tail [PACKETS];
  int packet_seq [PACKETS];
  int packet_check [PACKETS];
  logic [63:0] packet_expect [PACKETS];
  logic [63:0] packet_mask [PACKETS];
  int packet_status [PACKETS];
  int packet_first = 0;
  int packet_count = 0;
  int word_index = 0;

  int expect_seq [PACKETS];
  int expect_register [PACKETS];
  int expect_queue [PACKETS];
  int expect_status [PACKETS];
  int expect_check [PACKETS];
  logic [63:0] expect_value [PACKETS];
  logic [63:0] expect_mask [PACKETS];
  int expect_first = 0;
  int expect_count = 0;

  int result_done [PACKETS];
  int result_status [PACKETS];
  logic [63:0] result_value [PACKETS];
  longint result_cycle [PACKETS];
  longint doorbell_word_cycle = 0;
  int read_seq = 0;
  int response_word = 0;
  logic [63:0] response_header;
  logic [63:0] last_silent_header = '1;
  logic [63:0] last_answered_header = '1;
  int last_silent_kind = 0;
  longint last_silent_cycle = 0;

  // status response latency; a read is timed only when nothing but reads was ahead of it and no
  // reset or held response touched it or the reads ahead
  longint expect_taken [PACKETS];
  longint expect_since [PACKETS];
  int expect_ahead [PACKETS];
  int expect_settled [PACKETS];
  longint command_word_cycle = -1;
  int commands_settled = 0;
  longint latency_disturbed = 0;
  int latency_single_max = -1;
  int latency_queued_max = -1;
  int latency_timed = 0;

  localparam int KIND_OTHER = 0;
  localparam int KIND_DOORBELL = 1;
  localparam int KIND_WRITE = 2;
  localparam int KIND_READ = 3;
  localparam int KIND_MALFORMED = 4;
  localparam int STATUS_LOST = -1;

  // figures

  int measure_latency = 0;
  int sched_latency_max = -1;
  int measure_window = 0;
  longint window_cycles = 0;
  longint window_descriptors = 0;
  int measure_beats = 0;
  longint beats_offered = 0;
  longint beats_taken = 0;
  int measure_cpl = 0;
  int cpl_latency_max = -1;
  longint last_poll_time [TAG_QUEUES];
  int last_poll_empty [TAG_QUEUES];
  int print_desc = 0;
  int print_beats = 0;

  // fetch fairness
  localparam int FAIR_HOLD = 8;
  int fairness_watch = 0;
  longint waiting_from [TAG_QUEUES];
  int passed_by [TAG_QUEUES];
  int passed_most = 0;
  longint tail_settled [TAG_QUEUES];
  longint tail_moved [TAG_QUEUES];

  // link history for the hold and ready rules

  logic last_rdreq_valid = 1'b0;
  logic last_rdreq_ready = 1'b0;
  logic [75:0] last_rdreq_payload;
  logic last_hwb_valid = 1'b0;
  logic last_hwb_ready = 1'b0;
  logic [86:0] last_hwb_payload;
  logic last_desc_valid = 1'b0;
  logic last_desc_ready = 1'b0;
  logic [151:0] last_desc_payload;
  logic last_cfg_out_valid = 1'b0;
  bit responses_armed = 1'b0;
  logic last_cfg_out_ready = 1'b0;
  logic [64:0] last_cfg_out_payload;
  longint rdreq_ready_run = 0;
  longint desc_ready_run = 0;
  longint since_request = 1000;
  longint core_low_edges = 0;
  longint core_high_edges = 0;
  longint cfg_low_edges = 0;
  longint cfg_high_edges = 0;
  int cpl_ready_seen = 0;
  int sreq_ready_seen = 0;
  int txd_ready_seen = 0;
  int cfg_in_ready_seen = 0;
  int request_since_release = 0;
  longint rdreq_taken = 0;
  longint hwb_taken = 0;
  longint desc_taken = 0;
  longint beats_accepted = 0;
  longint txd_taken = 0;
  longint last_activity = 0;

  // next values of the driven inputs

  logic n_cpl_valid = 1'b0;
  logic [7:0] n_cpl_tag = '0;
  logic [511:0] n_cpl_data = '0;
  logic n_cpl_last = 1'b0;
  logic n_cpl_error = 1'b0;
  logic n_rdreq_ready = 1'b0;
  logic n_hwb_ready = 1'b0;
  logic n_sreq_valid = 1'b0;
  logic [6:0] n_sreq_queue = '0;
  logic n_desc_ready = 1'b0;
  logic n_txd_valid = 1'b0;
  logic [6:0] n_txd_queue = '0;
  logic [3:0] n_txd_count = '0;
  logic n_cfg_in_valid = 1'b0;
  logic [63:0] n_cfg_in_data = '0;
  logic n_cfg_in_last = 1'b0;
  logic n_cfg_out_ready = 1'b0;

  // queue helpers

  function automatic int ring_size(int queue);
    return configured[queue] ? (1 << size_log2[queue]) : 65536;
  endfunction

  function automatic int ring_index(int queue, longint position);
    return int'(position % ring_size(queue));
  endfunction

  // one of count queues spread evenly over the level, the last of them the last queue
  function automatic int spread(int number, int count);
    return QUEUES - 1 - (count - 1 - number) * (QUEUES / count);
  endfunction

  function automatic int timeout_earliest(int ticks);
    return (ticks - 1) * TICK + TIMEOUT_FIRST;
  endfunction

  function automatic int timeout_latest(int ticks, int served_first);
    return ticks * TICK + TIMEOUT_LAST + served_first;
  endfunction

  function automatic void clear_slots(int queue);
    for (int slot = 0; slot < WINDOW; slot++) begin
      slot_state[queue][slot] = SLOT_FREE;
      slot_position[queue][slot] = -1;
      slot_read[queue][slot] = -1;
    end
    chain_count[queue] = 0;
    chain_time[queue] = 0;
  endfunction

  function automatic void clear_pointers(int queue);
    tail[queue] = 0;
    tail_settled[queue] = 0;
    tail_moved[queue] = -100000;
    fetch[queue] = 0;
    read_pointer[queue] = 0;
    head[queue] = 0;
    written[queue] = 0;
    reported[queue] = 0;
    pending_since[queue] = 0;
    head_unsure[queue] = 0;
    pointers_unsure[queue] = 0;
    stopped[queue] = 0;
    clear_slots(queue);
  endfunction

  function automatic void clear_queue(int queue);
    mode[queue] = MODE_OFF;
    mode_target[queue] = MODE_OFF;
    mode_since[queue] = cycle;
    configured[queue] = 0;
    written_mask[queue] = 0;
    reconfiguring[queue] = 0;
    size_log2[queue] = 16;
    threshold[queue] = 1;
    timeout[queue] = 0;
    base[queue] = '0;
    wb_addr[queue] = '0;
    flags[queue] = 0;
    flags_unsure[queue] = 0;
    active[queue] = 0;
    fault_next[queue] = FAULT_NONE;
    dma_reverse[queue] = 0;
    doorbell_queued[queue] = 0;
    pending_requests[queue] = 0;
    last_doorbell[queue] = -100000;
    last_request[queue] = -100000;
    post_until[queue] = 0;
    post_step[queue] = 1;
    stop_time[queue] = 0;
    entry_record[queue][0] = -1;
    entry_record[queue][1] = -1;
    writebacks[queue] = 0;
    last_writeback[queue] = 0;
    last_poll_time[queue] = -100;
    last_poll_empty[queue] = 0;
    clear_pointers(queue);
  endfunction

  function automatic int busy_entries(int queue);
    return int'(entry_record[queue][0] >= 0) + int'(entry_record[queue][1] >= 0);
  endfunction

  function automatic bit drained(int queue);
    return busy_entries(queue) == 0 && head[queue] == read_pointer[queue] && written[queue] == head[queue];
  endfunction

  function automatic int valid_count(int queue, output bit unsure);
    int count;
    count = 0;
    unsure = 0;
    for (longint position = read_pointer[queue]; position < fetch[queue]; position++) begin
      int slot;
      slot = int'(position % WINDOW);
      if (slot_state[queue][slot] == SLOT_VALID)
        count++;
      if (slot_state[queue][slot] == SLOT_MAYBE)
        unsure = 1;
    end
    return count;
  endfunction

  // core reset clears every queue; the DMA engine forgets its reads with it

  function automatic void core_reset_event();
    for (int queue = 0; queue < TAG_QUEUES; queue++)
      clear_queue(queue);
    for (int record = 0; record < RECORDS; record++)
      record_used[record] = 0;
    dma_count = 0;
    if (beat_record != BEAT_NONE)
      beat_record = BEAT_STALE;
    request_count = 0;
    txd_fifo_count = 0;
    unknown_tag_count = 0;
    out_of_range_count = 0;
    malformed_count = 0;
    enabled_since_reset = 0;
    inject_unknown = 0;
    for (int number = 0; number < expect_count; number++) begin
      int slot;
      slot = (expect_first + number) % PACKETS;
      expect_check[slot] = CHECK_OK_OR_ABORTED;
    end
  endfunction

  // A configuration reset loses a partly sent packet at once. Responses that still leave before it
  // takes hold are checked like any other, and the reads not answered by its end are lost.

  function automatic void cfg_reset_event();
    last_cfg_out_valid = 1'b0;
    if (word_index > 0) begin
      packet_first = (packet_first + 1) % PACKETS;
      packet_count--;
      word_index = 0;
      n_cfg_in_valid = 1'b0;
    end
  endfunction

  function automatic void lose_reads();
    for (int number = 0; number < expect_count; number++) begin
      int slot;
      int result;
      slot = (expect_first + number) % PACKETS;
      result = expect_seq[slot] % PACKETS;
      lost_count++;
      result_status[result] = STATUS_LOST;
      result_done[result] = 1;
    end
    expect_count = 0;
    response_word = 0;
  endfunction

  always @(negedge core_rst_n) core_reset_event();
  always @(negedge cfg_rst_n) cfg_reset_event();
  always @(posedge cfg_rst_n) lose_reads();

  function automatic void release_record(int record);
    if (record_used[record] && record_retired[record] && !record_listed[record] && !record_chained[record]
        && beat_record != record)
      record_used[record] = 0;
  endfunction

  function automatic void unchain(int queue);
    for (int position = 0; position < chain_count[queue]; position++) begin
      record_chained[chain[queue][position]] = 0;
      release_record(chain[queue][position]);
    end
    chain_count[queue] = 0;
  endfunction

  // validity: a descriptor is valid once its beat is in and every earlier read of the queue is back

  function automatic void settle(int queue);
    while (chain_count[queue] > 0) begin
      int record;
      record = chain[queue][0];
      for (int offset = 0; offset < record_length[record]; offset++) begin
        int slot;
        slot = int'((record_start[record] + offset) % WINDOW);
        if (slot_state[queue][slot] == SLOT_WAITING && slot_read[queue][slot] == record) begin
          slot_state[queue][slot] = SLOT_VALID;
          slot_ready[queue][slot] = slot_landed[queue][slot] > chain_time[queue] ? slot_landed[queue][slot] : chain_time[queue];
        end
      end
      if (!record_done[record])
        break;
      if (record_last_time[record] > chain_time[queue])
        chain_time[queue] = record_last_time[record];
      for (int position = 1; position < chain_count[queue]; position++)
        chain[queue][position - 1] = chain[queue][position];
      chain_count[queue]--;
      record_chained[record] = 0;
      release_record(record);
    end
  endfunction

  function automatic void stop_queue(int queue, int record);
    stopped[queue] = 1;
    stop_time[queue] = cycle;
    for (int entry = 0; entry < 2; entry++)
      if (entry_record[queue][entry] >= 0)
        record_discarding[entry_record[queue][entry]] = 1;
    for (longint position = read_pointer[queue]; position < fetch[queue]; position++) begin
      int slot;
      slot = int'(position % WINDOW);
      if (slot_state[queue][slot] == SLOT_VALID && slot_read[queue][slot] == record)
        slot_state[queue][slot] = SLOT_MAYBE;
      else if (slot_state[queue][slot] != SLOT_VALID && slot_state[queue][slot] != SLOT_MAYBE)
        slot_state[queue][slot] = SLOT_DEAD;
    end
    unchain(queue);
  endfunction

  function automatic void retire(int record);
    int queue;
    queue = record_queue[record];
    record_retired[record] = 1;
    record_done[record] = 1;
    if (entry_record[queue][record_entry[record]] == record)
      entry_record[queue][record_entry[record]] = -1;
    release_record(record);
  endfunction

  // requests taken before the confirmation may still be answered from the old cache
  function automatic void confirm_disabled(int queue);
    for (longint position = read_pointer[queue] + pending_requests[queue]; position < fetch[queue]; position++)
      slot_state[queue][int'(position % WINDOW)] = SLOT_DEAD;
    for (int entry = 0; entry < 2; entry++)
      if (entry_record[queue][entry] >= 0)
        record_discarding[entry_record[queue][entry]] = 1;
    unchain(queue);
  endfunction

  // Fetch fairness, from the ports. A queue surely waits for a grant once the bench has seen it
  // enabled and not stopped, with its fetch pointer short of a tail taken at least 64 cycles
  // ago, a free slot and no read outstanding for FAIR_HOLD cycles in a row, and rdreq_ready high
  // for 16. The hold covers the block's registering of a freed slot or a retired read and the
  // grant's way out to rdreq_*, so every read request of another queue that is counted was
  // granted while the queue waited. Its own read request ends the count.
  function automatic void watch_fairness();
    for (int queue = 0; queue < QUEUES; queue++) begin
      longint settled;
      bit waiting;
      settled = cycle - tail_moved[queue] > 64 ? tail[queue] : tail_settled[queue];
      waiting = mode[queue] == MODE_ON && cycle - mode_since[queue] > 200 && !stopped[queue] && settled > fetch[queue]
                && fetch[queue] - read_pointer[queue] < 16 && busy_entries(queue) == 0 && rdreq_ready_run > 16;
      if (!waiting) begin
        waiting_from[queue] = INFINITE;
        passed_by[queue] = 0;
      end
      else if (waiting_from[queue] == INFINITE)
        waiting_from[queue] = cycle;
    end
  endfunction

  function automatic void count_passed(int granted);
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (queue == granted)
        passed_by[queue] = 0;
      else if (cycle - waiting_from[queue] >= FAIR_HOLD) begin
        passed_by[queue]++;
        if (passed_by[queue] > passed_most)
          passed_most = passed_by[queue];
        if (passed_by[queue] == QUEUES + 1)
          fail($sformatf("queue %0d waits for a grant since cycle %0d while %0d read requests of other queues went out, bound %0d",
                         queue, waiting_from[queue], passed_by[queue], QUEUES));
      end
    end
  endfunction

  // read requests

  function automatic int allocate_record();
    for (int attempt = 0; attempt < RECORDS; attempt++) begin
      int record;
      record = record_pointer;
      record_pointer = (record_pointer + 1) % RECORDS;
      if (!record_used[record])
        return record;
    end
    fail("bench ran out of read records");
    return 0;
  endfunction

  function automatic void plan_fault(int record);
    int queue;
    int kind;
    int beats;
    queue = record_queue[record];
    beats = record_beats[record];
    kind = fault_next[queue];
    fault_next[queue] = FAULT_NONE;
    if (kind == FAULT_NONE && fault_percent > 0 && queue >= fault_queue_low && queue <= fault_queue_high
        && chance(fault_percent))
      kind = between(FAULT_ERROR_LAST, FAULT_LATE_LAST);
    if (kind == FAULT_EARLY_LAST && beats < 2)
      kind = FAULT_LATE_LAST;
    record_fault[record] = kind;
    record_total[record] = beats;
    record_fault_beat[record] = 0;
    case (kind)
      FAULT_ERROR_LAST: begin
        record_fault_beat[record] = between(0, beats - 1);
        record_total[record] = record_fault_beat[record] + 1;
      end
      FAULT_ERROR_EARLY: begin
        record_fault_beat[record] = between(0, beats - 1);
        if (record_fault_beat[record] == beats - 1)
          record_total[record] = beats + 1;
      end
      FAULT_EARLY_LAST: begin
        record_fault_beat[record] = between(0, beats - 2);
        record_total[record] = record_fault_beat[record] + 1;
      end
      FAULT_LATE_LAST, FAULT_EXTRA_BEAT: record_total[record] = beats + 1;
      default: ;
    endcase
  endfunction

  function automatic void on_read_request();
    int queue;
    int entry;
    int length;
    int size;
    int index;
    int record;
    longint expected_length;
    logic [63:0] expected_address;
    queue = int'(rdreq_tag[7:1]);
    entry = int'(rdreq_tag[0]);
    length = int'(rdreq_len);
    rdreq_taken++;
    last_activity = cycle;
    if (fairness_watch)
      count_passed(queue);
    if (queue >= QUEUES) begin
      fail($sformatf("read request tag %0h names a queue beyond NUM_QUEUES", rdreq_tag));
      return;
    end
    if (!configured[queue] || !enabled_since_reset) begin
      fail($sformatf("read request for queue %0d, which was never enabled", queue));
      return;
    end
    if (mode[queue] == MODE_CHANGING && mode_target[queue] == MODE_ON) begin
      mode[queue] = MODE_ON;
      mode_since[queue] = cycle;
    end
    if (mode[queue] == MODE_OFF && cycle - mode_since[queue] > 200 && rdreq_ready_run > 64)
      fail($sformatf("read request for disabled queue %0d", queue));
    if (stopped[queue] && cycle - stop_time[queue] > 64 && rdreq_ready_run > 64)
      fail($sformatf("read request for stopped queue %0d", queue));
    size = ring_size(queue);
    index = ring_index(queue, fetch[queue]);
    expected_address = (base[queue] & ~64'h3f) + 64'(16 * index);
    if (rdreq_addr !== expected_address)
      fail($sformatf("queue %0d read address %0h, expected %0h (fetch %0d)", queue, rdreq_addr, expected_address, index));
    if (length < 1 || length > 8) begin
      fail($sformatf("queue %0d read length %0d", queue, length));
      return;
    end
    if (length > size - index)
      fail($sformatf("queue %0d read of %0d at %0d crosses the wrap of %0d", queue, length, index, size));
    if (fetch[queue] + length > tail[queue])
      fail($sformatf("queue %0d read of %0d at %0d passes tail %0d", queue, length, fetch[queue], tail[queue]));
    if (fetch[queue] + length - (read_pointer[queue] + pending_requests[queue]) > 16)
      fail($sformatf("queue %0d read of %0d overfills the cache (fetch %0d read %0d)", queue, length, fetch[queue], read_pointer[queue]));
    if (entry_record[queue][entry] >= 0)
      fail($sformatf("queue %0d tag entry %0d reused while its read is outstanding", queue, entry));
    if (busy_entries(queue) >= 2)
      fail($sformatf("queue %0d has a third read outstanding", queue));
    if (mode[queue] == MODE_ON && !stopped[queue] && cycle - last_doorbell[queue] > 200 && pending_requests[queue] == 0
        && cycle - last_request[queue] > 64 && rdreq_ready_run > 64 && cycle - mode_since[queue] > 200) begin
      expected_length = minimum(minimum(16 - (fetch[queue] - read_pointer[queue]), tail[queue] - fetch[queue]),
                                minimum(8, size - index));
      if (length != expected_length)
        fail($sformatf("queue %0d read length %0d, expected %0d", queue, length, expected_length));
    end
    record = allocate_record();
    record_used[record] = 1;
    record_queue[record] = queue;
    record_entry[record] = entry;
    record_index[record] = index;
    record_start[record] = fetch[queue];
    record_length[record] = length;
    record_beats[record] = beat_count(index, length);
    record_sent[record] = 0;
    record_taken[record] = 0;
    record_done[record] = 0;
    record_retired[record] = 0;
    // a read granted before its queue stopped or was disabled shows up with its tag already discarding
    record_discarding[record] = mode[queue] == MODE_OFF || stopped[queue];
    record_last_time[record] = INFINITE;
    record_due[record] = cycle + between(latency_low, latency_high);
    record_serial[record] = serial++;
    record_generation[record] = generation[queue];
    record_wait_for[record] = -1;
    record_listed[record] = 1;
    record_chained[record] = 0;
    plan_fault(record);
    if (dma_reverse[queue])
      for (int other = 0; other < dma_count; other++)
        if (record_queue[dma_list[other]] == queue && record_sent[dma_list[other]] == 0)
          record_wait_for[dma_list[other]] = record;
    entry_record[queue][entry] = record;
    if (chain_count[queue] < 16) begin
      chain[queue][chain_count[queue]] = record;
      chain_count[queue]++;
      record_chained[record] = 1;
    end
    else
      fail($sformatf("queue %0d has more than 16 reads waiting", queue));
    for (int offset = 0; offset < length; offset++) begin
      int slot;
      slot = int'((fetch[queue] + offset) % WINDOW);
      slot_state[queue][slot] = record_discarding[record] || stopped[queue] ? SLOT_DEAD : SLOT_RESERVED;
      slot_position[queue][slot] = fetch[queue] + offset;
      slot_read[queue][slot] = record;
    end
    if (queue == trace_queue)
      $display("trace %0d: read %0d entry %0d start %0d length %0d fault %0d", cycle, record, entry, fetch[queue], length,
               record_fault[record]);
    read_log_cycle[read_log_count % READ_LOG] = cycle;
    read_log_queue[read_log_count % READ_LOG] = queue;
    read_log_start[read_log_count % READ_LOG] = fetch[queue];
    read_log_index[read_log_count % READ_LOG] = index;
    read_log_length[read_log_count % READ_LOG] = length;
    read_log_count++;
    fetch[queue] += length;
    dma_list[dma_count] = record;
    dma_count++;
  endfunction

  // completion beats

  function automatic void beat_shape(int record, int number, output int aligned, output bit last, output bit error);
    int beats;
    int fault_beat;
    beats = record_beats[record];
    fault_beat = record_fault_beat[record];
    aligned = number < beats ? number : beats;
    last = number == record_total[record] - 1;
    error = 0;
    case (record_fault[record])
      FAULT_ERROR_LAST: error = number == fault_beat;
      FAULT_ERROR_EARLY: error = number == fault_beat;
      FAULT_LATE_LAST: last = number == beats;
      FAULT_EXTRA_BEAT: last = number >= beats - 1;
      default: ;
    endcase
  endfunction

  function automatic logic [511:0] beat_data(int record, int aligned);
    logic [511:0] data;
    int queue;
    queue = record_queue[record];
    for (int lane = 0; lane < 4; lane++) begin
      int index;
      int offset;
      index = 4 * ((record_index[record] >> 2) + aligned) + lane;
      offset = index - record_index[record];
      if (offset >= 0 && offset < record_length[record])
        data[128 * lane +: 128] = descriptor(queue, record_generation[record], int'(record_start[record]) + offset);
      else
        data[128 * lane +: 128] = junk();
    end
    return data;
  endfunction

  function automatic void land(int record, int aligned);
    int queue;
    queue = record_queue[record];
    for (int lane = 0; lane < 4; lane++) begin
      int index;
      int offset;
      int slot;
      index = 4 * ((record_index[record] >> 2) + aligned) + lane;
      offset = index - record_index[record];
      if (offset >= 0 && offset < record_length[record]) begin
        slot = int'((record_start[record] + offset) % WINDOW);
        slot_landed[queue][slot] = cycle;
        if (mode[queue] == MODE_CHANGING && mode_target[queue] == MODE_OFF)
          slot_state[queue][slot] = SLOT_MAYBE;
        else if (chain_count[queue] > 0 && chain[queue][0] == record) begin
          slot_state[queue][slot] = SLOT_VALID;
          slot_ready[queue][slot] = cycle > chain_time[queue] ? cycle : chain_time[queue];
        end
        else
          slot_state[queue][slot] = SLOT_WAITING;
      end
    end
  endfunction

  function automatic void on_beat();
    int record;
    int queue;
    int aligned;
    bit last;
    bit error;
    bit final_beat;
    bit unsure;
    beats_accepted++;
    last_activity = cycle;
    if (beat_record == BEAT_UNKNOWN) begin
      if (unknown_tag_count < 16'hffff)
        unknown_tag_count++;
      return;
    end
    if (beat_record < 0)
      return;
    record = beat_record;
    queue = record_queue[record];
    beat_shape(record, beat_number, aligned, last, error);
    if (queue == trace_queue)
      $display("trace %0d: beat %0d of read %0d last %0d error %0d discarding %0d taken %0d", cycle, beat_number, record,
               last, error, record_discarding[record], record_taken[record]);
    if (record_retired[record]) begin
      if (unknown_tag_count < 16'hffff)
        unknown_tag_count++;
      return;
    end
    unsure = mode[queue] == MODE_CHANGING && mode_target[queue] == MODE_OFF;
    if (record_discarding[record]) begin
      if (last)
        retire(record);
      return;
    end
    if (mode[queue] == MODE_CHANGING && mode_target[queue] == MODE_ON) begin
      mode[queue] = MODE_ON;
      mode_since[queue] = cycle;
    end
    final_beat = record_taken[record] == record_beats[record] - 1;
    if (error) begin
      if (unsure)
        flags_unsure[queue] |= 8;
      else
        flags[queue] |= 8;
      stop_queue(queue, record);
      if (last)
        retire(record);
      else
        record_discarding[record] = 1;
      return;
    end
    if (last != final_beat) begin
      if (unsure)
        flags_unsure[queue] |= 16;
      else
        flags[queue] |= 16;
      stop_queue(queue, record);
      if (last)
        retire(record);
      else
        record_discarding[record] = 1;
      return;
    end
    land(record, aligned);
    record_taken[record]++;
    if (last) begin
      record_last_time[record] = cycle;
      retire(record);
    end
    settle(queue);
  endfunction

  // scheduler responses

  function automatic void on_sched_request();
    int queue;
    int slot;
    queue = int'(sreq_queue);
    if (request_count >= REQUESTS) begin
      fail("bench request list overflow");
      return;
    end
    slot = (request_first + request_count) % REQUESTS;
    request_queue[slot] = queue;
    request_time[slot] = cycle;
    request_mode[slot] = mode[queue];
    request_count++;
    pending_requests[queue]++;
    last_request[queue] = cycle;
    since_request = 0;
    request_since_release = 1;
  endfunction

  function automatic void on_descriptor();
    int queue;
    longint taken_at;
    int taken_mode;
    longint position;
    int slot;
    int state;
    bit must;
    bit may;
    desc_taken++;
    last_activity = cycle;
    if (request_count == 0) begin
      fail("descriptor response with no request outstanding");
      return;
    end
    queue = request_queue[request_first];
    taken_at = request_time[request_first];
    taken_mode = request_mode[request_first];
    request_first = (request_first + 1) % REQUESTS;
    request_count--;
    pending_requests[queue]--;
    if (measure_latency && cycle - taken_at > sched_latency_max)
      sched_latency_max = int'(cycle - taken_at);
    // offered at edge t + 4 means desc_valid rises there and the transfer is seen at edge t + 5
    if (desc_ready_run > 64 && cycle - taken_at != 5)
      fail($sformatf("response to the request of cycle %0d taken %0d edges after it with desc_ready high", taken_at,
                     cycle - taken_at));
    if (int'(desc_queue) != queue)
      fail($sformatf("response queue %0d for a request of queue %0d", desc_queue, queue));
    if (queue >= QUEUES) begin
      if (!desc_empty || desc_index != 0 || desc_data != 0)
        fail($sformatf("response for queue %0d beyond NUM_QUEUES is not empty with index 0", queue));
      return;
    end
    position = read_pointer[queue];
    slot = int'(position % WINDOW);
    if (queue == trace_queue)
      $display("trace %0d: response to %0d empty %0d index %0d, bench read %0d state %0d", cycle, taken_at, desc_empty,
               desc_index, position, slot_state[queue][slot]);
    state = (position < fetch[queue] && slot_position[queue][slot] == position) ? slot_state[queue][slot] : SLOT_FREE;
    must = taken_mode == MODE_ON && state == SLOT_VALID && slot_ready[queue][slot] <= taken_at - 4;
    may = taken_mode != MODE_OFF && ((state == SLOT_VALID && slot_ready[queue][slot] <= taken_at)
                                     || (state == SLOT_MAYBE && slot_landed[queue][slot] <= taken_at));
    if (!desc_empty) begin
      if (!may)
        fail($sformatf("queue %0d returned index %0d, whose descriptor is not valid (state %0d)", queue, desc_index, state));
      if (int'(desc_index) != ring_index(queue, position))
        fail($sformatf("queue %0d response index %0d, expected %0d", queue, desc_index, ring_index(queue, position)));
      if (desc_data !== descriptor(queue, generation[queue], int'(position)))
        fail($sformatf("queue %0d index %0d data %0h, expected %0h", queue, desc_index, desc_data,
                       descriptor(queue, generation[queue], int'(position))));
      if (measure_cpl && last_poll_empty[queue] && last_poll_time[queue] == taken_at - 1 && state == SLOT_VALID
          && taken_at - slot_ready[queue][slot] > cpl_latency_max)
        cpl_latency_max = int'(taken_at - slot_ready[queue][slot]);
      slot_state[queue][slot] = SLOT_FREE;
      read_pointer[queue]++;
      if (measure_window)
        window_descriptors++;
      last_poll_empty[queue] = 0;
    end
    else begin
      if (must)
        fail($sformatf("queue %0d empty response at index %0d, valid since cycle %0d, request at %0d", queue,
                       ring_index(queue, position), slot_ready[queue][slot], taken_at));
      if (desc_data != 0)
        fail($sformatf("queue %0d empty response with nonzero data", queue));
      if (taken_mode != MODE_CHANGING && int'(desc_index) != ring_index(queue, position))
        fail($sformatf("queue %0d empty response index %0d, expected %0d", queue, desc_index, ring_index(queue, position)));
      last_poll_empty[queue] = 1;
    end
    last_poll_time[queue] = taken_at;
  endfunction

  // transmit-done and writeback

  function automatic void on_transmit_done();
    int queue;
    int count;
    longint room;
    longint advance;
    queue = int'(txd_queue);
    count = int'(txd_count);
    txd_taken++;
    if (queue >= QUEUES) begin
      if (out_of_range_count < 16'hffff)
        out_of_range_count++;
      return;
    end
    if (count == 0)
      return;
    room = read_pointer[queue] - head[queue];
    advance = count;
    if (count > room) begin
      if (pending_requests[queue] > 0 && count <= room + pending_requests[queue]) begin
        head_unsure[queue] = 1;
        flags_unsure[queue] |= 32;
      end
      else if (mode[queue] != MODE_ON)
        flags_unsure[queue] |= 32;
      else
        flags[queue] |= 32;
      advance = room;
    end
    if (head[queue] == written[queue] && advance > 0)
      pending_since[queue] = cycle;
    head[queue] += advance;
  endfunction

  function automatic void on_writeback();
    int queue;
    int size;
    longint delta;
    longint position;
    queue = int'(hwb_queue);
    hwb_taken++;
    last_activity = cycle;
    if (queue >= QUEUES || !configured[queue]) begin
      fail($sformatf("writeback for queue %0d, which was never enabled", queue));
      return;
    end
    if (hwb_addr !== (wb_addr[queue] & ~64'h7))
      fail($sformatf("queue %0d writeback address %0h, expected %0h", queue, hwb_addr, wb_addr[queue] & ~64'h7));
    size = ring_size(queue);
    delta = longint'((int'(hwb_head) - ring_index(queue, written[queue]) + size) % size);
    position = written[queue] + delta;
    if (delta == 0)
      fail($sformatf("queue %0d writeback repeats head %0d", queue, hwb_head));
    else if (position > head[queue] && !head_unsure[queue])
      fail($sformatf("queue %0d writeback head %0d passes the consumed head %0d", queue, hwb_head, ring_index(queue, head[queue])));
    else begin
      if (mode[queue] == MODE_ON && timeout[queue] == 0 && delta < (threshold[queue] > 1 ? threshold[queue] : 1))
        fail($sformatf("queue %0d writeback of %0d below threshold %0d", queue, delta, threshold[queue]));
      if (mode[queue] == MODE_ON && timeout[queue] > 0 && delta < threshold[queue]
          && cycle - pending_since[queue] < (timeout[queue] - 1) * 64)
        fail($sformatf("queue %0d writeback after %0d cycles, before timeout %0d", queue, cycle - pending_since[queue], timeout[queue]));
      written[queue] = position;
      if (head[queue] > written[queue])
        pending_since[queue] = cycle;
    end
    writebacks[queue]++;
    last_writeback[queue] = cycle;
  endfunction

  // core clock step: rules, transfers, then the next inputs

  function automatic void check_hold();
    logic [75:0] rdreq_payload;
    logic [86:0] hwb_payload;
    logic [151:0] desc_payload;
    rdreq_payload = {rdreq_addr, rdreq_len, rdreq_tag};
    hwb_payload = {hwb_addr, hwb_queue, hwb_head};
    desc_payload = {desc_data, desc_queue, desc_index, desc_empty};
    if (!core_rst_n || core_high_edges < 2) begin
      last_rdreq_valid = 1'b0;
      last_hwb_valid = 1'b0;
      last_desc_valid = 1'b0;
      return;
    end
    if (last_rdreq_valid && !last_rdreq_ready && (rdreq_valid !== 1'b1 || rdreq_payload !== last_rdreq_payload))
      fail("rdreq changed before it was taken");
    if (last_hwb_valid && !last_hwb_ready && (hwb_valid !== 1'b1 || hwb_payload !== last_hwb_payload))
      fail("hwb changed before it was taken");
    if (last_desc_valid && !last_desc_ready && (desc_valid !== 1'b1 || desc_payload !== last_desc_payload))
      fail("desc changed before it was taken");
    last_rdreq_valid = rdreq_valid === 1'b1;
    last_rdreq_ready = rdreq_ready;
    last_rdreq_payload = rdreq_payload;
    last_hwb_valid = hwb_valid === 1'b1;
    last_hwb_ready = hwb_ready;
    last_hwb_payload = hwb_payload;
    last_desc_valid = desc_valid === 1'b1;
    last_desc_ready = desc_ready;
    last_desc_payload = desc_payload;
  endfunction

  function automatic void core_rules();
    bit in_reset;
    in_reset = !core_rst_n;
    if (in_reset) begin
      core_low_edges++;
      core_high_edges = 0;
    end
    else begin
      core_low_edges = 0;
      core_high_edges++;
    end
    if (core_low_edges > reset_grace) begin
      if (cpl_ready !== 1'b0)
        fail("cpl_ready is not low in core reset");
      if (sreq_ready !== 1'b0)
        fail("sreq_ready is not low in core reset");
      if (txd_ready !== 1'b0)
        fail("txd_ready is not low in core reset");
    end
    if (!core_rst_n || !cfg_rst_n) begin
      cpl_ready_seen = 0;
      sreq_ready_seen = 0;
      txd_ready_seen = 0;
      request_since_release = 0;
      return;
    end
    if (core_high_edges > 1) begin
      if ($isunknown({cpl_ready, sreq_ready, txd_ready, rdreq_valid, hwb_valid, desc_valid}))
        fail("a core-side valid or ready is unknown after reset");
    end
    cpl_ready_seen |= cpl_ready === 1'b1;
    sreq_ready_seen |= sreq_ready === 1'b1;
    txd_ready_seen |= txd_ready === 1'b1;
    if (core_high_edges == 9) begin
      if (!cpl_ready_seen && !request_since_release)
        fail("cpl_ready not high within 8 cycles of reset release");
      if (!sreq_ready_seen)
        fail("sreq_ready not high within 8 cycles of reset release");
      if (!txd_ready_seen)
        fail("txd_ready not high within 8 cycles of reset release");
    end
    if (core_high_edges > 8 && txd_ready !== 1'b1)
      fail("txd_ready low outside reset");
    if (core_high_edges > 8 && desc_ready_run >= 8 && sreq_ready !== 1'b1)
      fail("sreq_ready low while desc_ready has been high");
    if (core_high_edges > 8 && since_request >= 16 && cpl_ready !== 1'b1)
      fail("cpl_ready low while the scheduler reads no bank");
    if (!enabled_since_reset && core_high_edges > 2 && (rdreq_valid === 1'b1 || hwb_valid === 1'b1))
      fail("rdreq or hwb valid after core reset with no queue enabled");
  endfunction

  function automatic void core_transfers();
    bit live;
    live = core_rst_n;
    if (!core_rst_n) begin
      if (core_low_edges > reset_grace && ((cpl_valid && cpl_ready === 1'b1) || (sreq_valid && sreq_ready === 1'b1)
                                           || (txd_valid && txd_ready === 1'b1)))
        fail("a transfer was taken in core reset");
      return;
    end
    if (rdreq_valid === 1'b1 && rdreq_ready)
      on_read_request();
    if (cpl_valid && cpl_ready === 1'b1) begin
      on_beat();
      if (beat_record >= 0) begin
        int record;
        record = beat_record;
        beat_record = BEAT_NONE;
        release_record(record);
      end
      beat_record = BEAT_NONE;
      n_cpl_valid = 1'b0;
      if (measure_beats)
        beats_taken++;
    end
    if (cpl_valid && measure_beats)
      beats_offered++;
    if (sreq_valid && sreq_ready === 1'b1) begin
      on_sched_request();
      n_sreq_valid = 1'b0;
    end
    if (desc_valid === 1'b1 && desc_ready)
      on_descriptor();
    if (txd_valid && txd_ready === 1'b1) begin
      on_transmit_done();
      n_txd_valid = 1'b0;
    end
    if (hwb_valid === 1'b1 && hwb_ready)
      on_writeback();
    if (live && measure_window)
      window_cycles++;
  endfunction

  function automatic void next_beat();
    int chosen;
    int candidates;
    if (beat_record == BEAT_STALE && core_rst_n) begin
      beat_record = BEAT_NONE;
      n_cpl_valid = 1'b0;
    end
    if (beat_record != BEAT_NONE || !core_rst_n)
      return;
    if (cpl_gap_percent > 0 && chance(cpl_gap_percent))
      return;
    if (inject_unknown > 0) begin
      inject_unknown--;
      beat_record = BEAT_UNKNOWN;
      n_cpl_valid = 1'b1;
      n_cpl_tag = inject_tag;
      n_cpl_data = {junk(), junk(), junk(), junk()};
      n_cpl_last = 1'b1;
      n_cpl_error = 1'b0;
      return;
    end
    chosen = -1;
    candidates = 0;
    for (int number = 0; number < dma_count; number++) begin
      int record;
      int waiting;
      record = dma_list[number];
      waiting = record_wait_for[record];
      if (record_due[record] > cycle)
        continue;
      if (waiting >= 0 && record_used[waiting] && record_sent[waiting] < record_total[waiting])
        continue;
      if (out_of_order) begin
        candidates++;
        if (between(1, candidates) == 1)
          chosen = number;
      end
      else if (chosen < 0 || record_serial[record] < record_serial[dma_list[chosen]])
        chosen = number;
    end
    if (chosen < 0)
      return;
    begin
      int record;
      int aligned;
      bit last;
      bit error;
      record = dma_list[chosen];
      if (record_fault[record] == FAULT_EXTRA_BEAT && record_sent[record] == record_beats[record]) begin
        int queue;
        queue = record_queue[record];
        // the extra beat goes out only while its tag cannot have been granted again
        if (mode[queue] == MODE_ON && !stopped[queue] && tail[queue] > fetch[queue]) begin
          dma_list[chosen] = dma_list[dma_count - 1];
          dma_count--;
          record_listed[record] = 0;
          release_record(record);
          return;
        end
      end
      beat_shape(record, record_sent[record], aligned, last, error);
      beat_record = record;
      beat_number = record_sent[record];
      n_cpl_valid = 1'b1;
      n_cpl_tag = {7'(record_queue[record]), 1'(record_entry[record])};
      n_cpl_data = beat_data(record, aligned);
      n_cpl_last = last;
      n_cpl_error = error;
      record_sent[record]++;
      if (record_sent[record] >= record_total[record]) begin
        dma_list[chosen] = dma_list[dma_count - 1];
        dma_count--;
        record_listed[record] = 0;
      end
      else
        record_due[record] = cycle + (chance(30) ? between(0, 3) : 0);
    end
  endfunction

  function automatic int pick_sched_queue(output bit found);
    found = 0;
    if (sched_fifo_count > 0) begin
      int queue;
      queue = sched_fifo[sched_fifo_first];
      sched_fifo_first = (sched_fifo_first + 1) % REQUESTS;
      sched_fifo_count--;
      found = 1;
      return queue;
    end
    if (sched_mode == SCHED_OFF || sched_count == 0 || !chance(sched_percent))
      return 0;
    found = 1;
    if (sched_extra_percent > 0 && chance(sched_extra_percent))
      return between(0, TAG_QUEUES - 1);
    case (sched_mode)
      SCHED_ROUND: begin
        int queue;
        queue = sched_list[sched_pointer];
        sched_pointer = (sched_pointer + 1) % sched_count;
        return queue;
      end
      SCHED_POLL: return sched_list[0];
      default: return sched_list[between(0, sched_count - 1)];
    endcase
  endfunction

  function automatic void next_sched();
    bit found;
    int queue;
    if (n_sreq_valid)
      return;
    queue = pick_sched_queue(found);
    if (found) begin
      n_sreq_valid = 1'b1;
      n_sreq_queue = 7'(queue);
    end
  endfunction

  function automatic void next_txd();
    if (n_txd_valid)
      return;
    if (txd_fifo_count > 0) begin
      n_txd_valid = 1'b1;
      n_txd_queue = 7'(txd_fifo_queue[txd_fifo_first]);
      n_txd_count = 4'(txd_fifo_count_value[txd_fifo_first]);
      txd_fifo_first = (txd_fifo_first + 1) % REQUESTS;
      txd_fifo_count--;
      return;
    end
    if (!txd_auto || !core_rst_n || !chance(txd_percent))
      return;
    for (int step = 0; step < TAG_QUEUES; step++) begin
      int queue;
      longint unreported;
      queue = (txd_pointer + step) % TAG_QUEUES;
      unreported = read_pointer[queue] - reported[queue];
      if (active[queue] && unreported > 0) begin
        int count;
        count = int'(minimum(unreported, between(1, txd_max)));
        reported[queue] += count;
        n_txd_valid = 1'b1;
        n_txd_queue = 7'(queue);
        n_txd_count = 4'(count);
        txd_pointer = (queue + 1) % TAG_QUEUES;
        return;
      end
    end
    if (txd_flood) begin
      n_txd_valid = 1'b1;
      n_txd_queue = 7'(between(0, QUEUES - 1));
      n_txd_count = 4'd0;
    end
  endfunction

  function automatic void core_step();
    cycle++;
    core_edge_time = $realtime;
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog after %0d cycles in test %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
    core_rules();
    check_hold();
    core_transfers();
    rdreq_ready_run = rdreq_ready ? rdreq_ready_run + 1 : 0;
    if (fairness_watch)
      watch_fairness();
    desc_ready_run = desc_ready ? desc_ready_run + 1 : 0;
    since_request++;
    next_beat();
    next_sched();
    next_txd();
    n_rdreq_ready = force_ready || chance(rdreq_percent);
    n_hwb_ready = force_ready || chance(hwb_percent);
    n_desc_ready = force_ready || chance(desc_percent);
  endfunction

  function automatic void core_apply();
    cpl_valid = n_cpl_valid;
    cpl_tag = n_cpl_tag;
    cpl_data = n_cpl_data;
    cpl_last = n_cpl_last;
    cpl_error = n_cpl_error;
    rdreq_ready = n_rdreq_ready;
    hwb_ready = n_hwb_ready;
    sreq_valid = n_sreq_valid;
    sreq_queue = n_sreq_queue;
    desc_ready = n_desc_ready;
    txd_valid = n_txd_valid;
    txd_queue = n_txd_queue;
    txd_count = n_txd_count;
  endfunction

  // configuration side

  function automatic void clear_counter(int register);
    case (register)
      8'h10: unknown_tag_count = 0;
      8'h11: out_of_range_count = 0;
      8'h12: malformed_count = 0;
      default: ;
    endcase
  endfunction

  // requests already taken may be answered before or after a change of mode, pointers or size
  function automatic void unsettle_requests(int queue);
    for (int number = 0; number < request_count; number++)
      if (request_queue[(request_first + number) % REQUESTS] == queue)
        request_mode[(request_first + number) % REQUESTS] = MODE_CHANGING;
  endfunction

  function automatic void start_disable(int queue);
    unsettle_requests(queue);
    mode[queue] = MODE_CHANGING;
    mode_target[queue] = MODE_OFF;
    mode_since[queue] = cycle;
    for (longint position = read_pointer[queue]; position < fetch[queue]; position++) begin
      int slot;
      slot = int'(position % WINDOW);
      if (slot_state[queue][slot] == SLOT_VALID) begin
        slot_state[queue][slot] = SLOT_MAYBE;
        slot_landed[queue][slot] = slot_ready[queue][slot];
      end
    end
  endfunction

  function automatic void start_enable(int queue);
    if (written_mask[queue] != 15)
      fail($sformatf("bench enabled queue %0d before writing its whole configuration", queue));
    unsettle_requests(queue);
    reconfiguring[queue] = 0;
    generation[queue]++;
    configured[queue] = 1;
    enabled_since_reset = 1;
    clear_pointers(queue);
    entry_record[queue][0] = -1;
    entry_record[queue][1] = -1;
    mode[queue] = MODE_CHANGING;
    mode_target[queue] = MODE_ON;
    mode_since[queue] = cycle;
  endfunction

  // packets are applied in the order they are taken, so the scoreboard follows them at the take
  function automatic void apply_packet(int slot);
    int queue;
    int register;
    logic [63:0] value;
    bit allowed;
    queue = int'(packet_word[slot][0][39:32]);
    register = int'(packet_word[slot][0][47:40]);
    value = packet_word[slot][1];
    case (packet_kind[slot])
      KIND_MALFORMED: if (malformed_count < 16'hffff) malformed_count++;
      KIND_DOORBELL: begin
        if (queue >= QUEUES) begin
          if (out_of_range_count < 16'hffff)
            out_of_range_count++;
        end
        else if (mode_target[queue] != MODE_ON)
          flags[queue] |= 64;
        else begin
          if (packet_tail[slot] > tail[queue]) begin
            if (cycle - tail_moved[queue] > 64)
              tail_settled[queue] = tail[queue];
            tail_moved[queue] = cycle;
            tail[queue] = packet_tail[slot];
          end
          last_doorbell[queue] = cycle;
        end
        if (queue < TAG_QUEUES)
          doorbell_queued[queue] = 0;
      end
      KIND_WRITE: begin
        if (register >= 8'h10 && register <= 8'h12)
          clear_counter(register);
        else if (register <= 8'h09 && queue >= QUEUES) begin
          if (out_of_range_count < 16'hffff)
            out_of_range_count++;
        end
        else if (register == 8'h04) begin
          threshold[queue] = int'(value[7:0]);
          timeout[queue] = int'(value[11:8]);
          written_mask[queue] |= 8;
        end
        else if (register == 8'h09) begin
          flags[queue] &= ~int'(value[6:0] & 7'h78);
          flags_unsure[queue] &= ~int'(value[6:0] & 7'h78);
        end
        else if (register == 8'h00 && !value[0]) begin
          if (mode_target[queue] == MODE_ON)
            start_disable(queue);
        end
        else if (register <= 8'h03) begin
          allowed = mode_target[queue] == MODE_OFF && (mode[queue] == MODE_OFF || reconfiguring[queue]) && drained(queue);
          if (mode_target[queue] == MODE_OFF && !allowed)
            flags_unsure[queue] |= 64;
          if (register == 8'h01 && (value[4:0] < 4 || value[4:0] > 16))
            allowed = 0;
          if (!allowed)
            flags[queue] |= 64;
          else begin
            // the queue is between configurations until a later read confirms it
            if (register != 8'h00) begin
              unsettle_requests(queue);
              mode[queue] = MODE_CHANGING;
              mode_target[queue] = MODE_OFF;
              reconfiguring[queue] = 1;
            end
            case (register)
              8'h00: start_enable(queue);
              8'h01: begin
                // the old pointers are not read back against the new size until the next enable
                pointers_unsure[queue] = 1;
                unsettle_requests(queue);
                size_log2[queue] = int'(value[4:0]);
                written_mask[queue] |= 1;
              end
              8'h02: begin
                base[queue] = value & ~64'h3f;
                written_mask[queue] |= 2;
              end
              default: begin
                wb_addr[queue] = value & ~64'h7;
                written_mask[queue] |= 4;
              end
            endcase
          end
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void on_cfg_word();
    int slot;
    slot = packet_first;
    if (packet_count == 0) begin
      fail("bench sent a word with no packet");
      return;
    end
    if (word_index == 0 && packet_kind[slot] == KIND_READ) begin
      int entry;
      entry = (expect_first + expect_count) % PACKETS;
      expect_seq[entry] = packet_seq[slot];
      expect_register[entry] = int'(packet_word[slot][0][47:40]);
      expect_queue[entry] = int'(packet_word[slot][0][39:32]);
      expect_status[entry] = packet_status[slot];
      expect_check[entry] = !cfg_rst_n ? -1 : (!core_rst_n ? CHECK_OK_OR_ABORTED : packet_check[slot]);
      expect_value[entry] = packet_expect[slot];
      expect_mask[entry] = packet_mask[slot];
      expect_taken[entry] = cfg_cycle;
      expect_since[entry] = expect_count > 0 ? expect_taken[expect_first] : cfg_cycle;
      expect_ahead[entry] = expect_count - response_word;
      expect_settled[entry] = commands_settled;
      if (expect_check[entry] == -1) begin
        result_status[packet_seq[slot] % PACKETS] = STATUS_LOST;
        result_done[packet_seq[slot] % PACKETS] = 1;
      end
      else
        expect_count++;
    end
    if (packet_kind[slot] != KIND_READ) begin
      command_word_cycle = cfg_cycle;
      commands_settled = 0;
    end
    if (word_index == 0 && (packet_kind[slot] == KIND_DOORBELL || packet_kind[slot] == KIND_WRITE)) begin
      last_silent_header = packet_word[slot][0];
      last_silent_kind = packet_kind[slot];
      last_silent_cycle = cfg_cycle;
    end
    word_index++;
    if (word_index == packet_length[slot]) begin
      if (packet_kind[slot] == KIND_DOORBELL)
        doorbell_word_cycle = cycle;
      if (core_rst_n && cfg_rst_n)
        apply_packet(slot);
      packet_first = (packet_first + 1) % PACKETS;
      packet_count--;
      word_index = 0;
    end
  endfunction

  function automatic void time_response(int entry);
    longint latency;
    int bound;
    latency = cfg_cycle - expect_taken[entry];
    if (expect_taken[entry] > command_word_cycle)
      commands_settled = 1;
    if (!expect_settled[entry] || expect_since[entry] <= latency_disturbed || response_header[7:0] == 8'h03)
      return;
    latency_timed++;
    if (expect_ahead[entry] == 0) begin
      bound = STATUS_LATENCY_SINGLE;
      if (latency > latency_single_max)
        latency_single_max = int'(latency);
    end
    else begin
      bound = STATUS_LATENCY_QUEUED;
      if (latency > latency_queued_max)
        latency_queued_max = int'(latency);
    end
    if (latency > bound)
      fail($sformatf("status response to read id %0h register %0h queue %0d took %0d cfg_clk cycles with %0d reads ahead, bound %0d",
                     8'(expect_seq[entry]), expect_register[entry], expect_queue[entry], latency, expect_ahead[entry], bound));
  endfunction

  // whose header a wrong response header carries: a later read, or a packet that gets no response
  function automatic string header_owner();
    for (int number = 0; number < expect_count; number++) begin
      int entry;
      logic [63:0] later;
      entry = (expect_first + number) % PACKETS;
      later = header(8'h80, 8'(expect_register[entry]), 8'(expect_queue[entry]), 8'(expect_seq[entry]), 16'h0);
      if (number == 0 && response_header[63:32] === later[63:32])
        return "bits 31 to 8 are not zero";
      if (response_header[63:8] === later[63:8])
        return $sformatf("the header of read id %0h, %0d later in order", 8'(expect_seq[entry]), number);
    end
    if (response_header[63:8] === last_answered_header[63:8])
      return "the header of the read answered last";
    if (response_header[55:32] === last_silent_header[55:32])
      return $sformatf("the id, register and queue of the %s taken at cfg_clk cycle %0d, which gets no response",
                       last_silent_kind == KIND_DOORBELL ? "doorbell" : "write", last_silent_cycle);
    return "a header of no read outstanding";
  endfunction

  function automatic void on_response_word();
    int entry;
    int status;
    int result;
    logic [63:0] value;
    logic [63:0] due;
    // the header is checked as it leaves, since a reset can end the packet before its value
    if (response_word == 0) begin
      response_header = cfg_out_data;
      response_word = 1;
      if (cfg_out_last)
        fail("response header carries cfg_out_last");
      if (expect_count == 0) begin
        fail($sformatf("response %0h with no read outstanding, %s", response_header, header_owner()));
        return;
      end
      entry = expect_first;
      due = header(8'h80, 8'(expect_register[entry]), 8'(expect_queue[entry]), 8'(expect_seq[entry]), 16'h0);
      if (response_header[63:8] !== due[63:8])
        fail($sformatf("response header %0h where read id %0h register %0h queue %0d is due, %s", response_header,
                       8'(expect_seq[entry]), expect_register[entry], expect_queue[entry], header_owner()));
      time_response(entry);
      return;
    end
    response_word = 0;
    value = cfg_out_data;
    if (!cfg_out_last)
      fail("response value word lacks cfg_out_last");
    if (expect_count == 0)
      return;
    entry = expect_first;
    status = int'(response_header[7:0]);
    expect_first = (expect_first + 1) % PACKETS;
    expect_count--;
    last_answered_header = response_header;
    if (status == 3 && !core_rst_n)
      fail($sformatf("read id %0h answered ABORTED before the core reset ended", 8'(expect_seq[entry])));
    if (expect_check[entry] == CHECK_OK_OR_ABORTED) begin
      if (status != 0 && status != 3)
        fail($sformatf("read id %0h status %0d, expected OK or ABORTED", 8'(expect_seq[entry]), status));
    end
    else if (status != expect_status[entry])
      fail($sformatf("read id %0h register %0h queue %0d status %0d, expected %0d", 8'(expect_seq[entry]),
                     expect_register[entry], expect_queue[entry], status, expect_status[entry]));
    if (status != 0 && value != 0)
      fail($sformatf("read id %0h status %0d with nonzero value", 8'(expect_seq[entry]), status));
    if (status == 0 && (expect_check[entry] == CHECK_EXACT || expect_check[entry] == CHECK_OK_OR_ABORTED)
        && (value & expect_mask[entry]) !== (expect_value[entry] & expect_mask[entry]))
      fail($sformatf("read id %0h register %0h queue %0d value %0h, expected %0h under mask %0h", 8'(expect_seq[entry]),
                     expect_register[entry], expect_queue[entry], value, expect_value[entry], expect_mask[entry]));
    result = expect_seq[entry] % PACKETS;
    if (status == 3)
      aborted_count++;
    result_status[result] = status;
    result_value[result] = value;
    result_cycle[result] = cycle;
    result_done[result] = 1;
  endfunction

  function automatic void post_doorbells();
    if (!post_auto || packet_count > 8)
      return;
    for (int step = 0; step < TAG_QUEUES; step++) begin
      int queue;
      longint target;
      queue = (post_pointer + step) % TAG_QUEUES;
      if (!active[queue] || mode[queue] != MODE_ON || doorbell_queued[queue])
        continue;
      target = minimum(written[queue] + ring_size(queue) - 1, post_until[queue]);
      if (target - tail[queue] >= post_step[queue] || (target == post_until[queue] && target > tail[queue])) begin
        push_packet_now(KIND_DOORBELL, queue, header(8'h01, 8'h00, 8'(queue), 8'h00, 16'(ring_index(queue, target))),
                        '0, 1, target);
        doorbell_queued[queue] = 1;
        post_pointer = (queue + 1) % TAG_QUEUES;
        return;
      end
    end
  endfunction

  function automatic void cfg_step();
    cfg_cycle++;
    if (!cfg_rst_n || !core_rst_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
    end
    else begin
      cfg_low_edges = 0;
      cfg_high_edges++;
    end
    if (cfg_low_edges > reset_grace && cfg_in_ready !== 1'b0)
      fail("cfg_in_ready is not low while a reset is active");
    if (last_cfg_out_valid && !last_cfg_out_ready && cfg_rst_n
        && (cfg_out_valid !== 1'b1 || {cfg_out_data, cfg_out_last} !== last_cfg_out_payload))
      fail("cfg_out changed before it was taken");
    last_cfg_out_valid = cfg_out_valid === 1'b1 && cfg_rst_n;
    last_cfg_out_ready = cfg_out_ready;
    last_cfg_out_payload = {cfg_out_data, cfg_out_last};
    if (cfg_high_edges == 0)
      cfg_in_ready_seen = 0;
    else begin
      if (cfg_high_edges > 1 && $isunknown({cfg_in_ready, cfg_out_valid}))
        fail("cfg_in_ready or cfg_out_valid is unknown after reset");
      cfg_in_ready_seen |= cfg_in_ready === 1'b1;
      if (cfg_high_edges == 9 && !cfg_in_ready_seen)
        fail("cfg_in_ready not high within 8 cycles of reset release");
    end
    if (cfg_in_valid && cfg_in_ready === 1'b1) begin
      if (cfg_low_edges > reset_grace)
        fail("a configuration word was taken in reset");
      on_cfg_word();
      n_cfg_in_valid = 1'b0;
    end
    if (!cfg_rst_n || !core_rst_n || (cfg_out_valid === 1'b1 && !cfg_out_ready))
      latency_disturbed = cfg_cycle;
    // Until both resets have ended once, the response port shows the flops' power-up state.
    if (cfg_rst_n && core_rst_n)
      responses_armed = 1'b1;
    if (responses_armed && cfg_out_valid === 1'b1 && cfg_out_ready)
      on_response_word();
    post_doorbells();
    if (!n_cfg_in_valid && packet_count > 0 && (cfg_in_percent >= 100 || chance(cfg_in_percent))) begin
      n_cfg_in_valid = 1'b1;
      n_cfg_in_data = packet_word[packet_first][word_index];
      n_cfg_in_last = word_index == packet_length[packet_first] - 1;
    end
    n_cfg_out_ready = force_ready || chance(cfg_out_percent);
  endfunction

  function automatic void cfg_apply();
    cfg_in_valid = n_cfg_in_valid;
    cfg_in_data = n_cfg_in_data;
    cfg_in_last = n_cfg_in_last;
    cfg_out_ready = n_cfg_out_ready;
  endfunction

  // clock processes

  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      ;
    #0.05;
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #0.02;
    #(cfg_phase);
    forever begin
      #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
    end
  end

  // Inputs change at the falling edge, which the simulator evaluates anyway. A time step of their
  // own costs about as much as a clock edge, because every clock gate is evaluated in it.
  always begin
    @(posedge core_clk);
    core_step();
    @(negedge core_clk);
    core_apply();
  end

  always begin
    @(posedge cfg_clk);
    cfg_step();
    @(negedge cfg_clk);
    cfg_apply();
  end

  // packets

  function automatic void push_packet_now(int kind, int queue, logic [63:0] word0, logic [63:0] word1, int length,
                                          longint tail_position);
    int slot;
    slot = (packet_first + packet_count) % PACKETS;
    packet_word[slot][0] = word0;
    packet_word[slot][1] = word1;
    packet_word[slot][2] = word1 ^ 64'h5a5a;
    packet_length[slot] = length;
    packet_kind[slot] = kind;
    packet_queue[slot] = queue;
    packet_tail[slot] = tail_position;
    packet_seq[slot] = 0;
    packet_check[slot] = CHECK_ANY;
    packet_expect[slot] = '0;
    packet_mask[slot] = '0;
    packet_status[slot] = 0;
    packet_count++;
  endfunction

  task automatic wait_room();
    while (packet_count > PACKETS - 16)
      @(posedge cfg_clk);
  endtask

  task automatic send_write(int queue, logic [7:0] register, logic [63:0] value);
    wait_room();
    push_packet_now(KIND_WRITE, queue, header(8'h02, register, 8'(queue), 8'h00, 16'h0), value, 2, 0);
  endtask

  task automatic send_malformed(logic [63:0] word0, int length);
    wait_room();
    push_packet_now(KIND_MALFORMED, 0, word0, 64'h0123_4567_89ab_cdef, length, 0);
  endtask

  task automatic post(int queue, longint position);
    logic [15:0] low;
    int size;
    wait_room();
    size = 1 << planned_log2[queue];
    low = 16'(position % size);
    // bits above the ring size are ignored by the block
    if (size < 65536)
      low = low | 16'(between(0, 65535 / size) * size);
    push_packet_now(KIND_DOORBELL, queue, header(8'h01, 8'h00, 8'(queue), 8'h00, low), '0, 1, position);
  endtask

  task automatic send_read(int queue, logic [7:0] register, int check, logic [63:0] value, logic [63:0] mask,
                           int status, output int seq);
    int slot;
    wait_room();
    seq = read_seq;
    read_seq++;
    result_done[seq % PACKETS] = 0;
    push_packet_now(KIND_READ, queue, header(8'h03, register, 8'(queue), 8'(seq), 16'h0), '0, 1, 0);
    slot = (packet_first + packet_count - 1) % PACKETS;
    packet_seq[slot] = seq;
    packet_check[slot] = check;
    packet_expect[slot] = value;
    packet_mask[slot] = mask;
    packet_status[slot] = status;
  endtask

  task automatic wait_result(int seq, output int status, output logic [63:0] value);
    longint start;
    start = cycle;
    while (!result_done[seq % PACKETS]) begin
      @(posedge core_clk);
      if (cycle - start > 20000) begin
        fail($sformatf("no response to read id %0h", 8'(seq)));
        status = STATUS_LOST;
        value = '0;
        return;
      end
    end
    status = result_status[seq % PACKETS];
    value = result_value[seq % PACKETS];
  endtask

  task automatic read_register(int queue, logic [7:0] register, output logic [63:0] value);
    int seq;
    int status;
    send_read(queue, register, CHECK_ANY, '0, '0, 0, seq);
    wait_result(seq, status, value);
  endtask

  task automatic expect_register_value(int queue, logic [7:0] register, logic [63:0] value, logic [63:0] mask);
    int seq;
    send_read(queue, register, CHECK_EXACT, value, mask, 0, seq);
  endtask

  task automatic expect_status_code(int queue, logic [7:0] register, int status);
    int seq;
    send_read(queue, register, CHECK_EXACT, '0, '0, status, seq);
  endtask

  // every packet before a read is applied when the read's response returns
  task automatic sync_cfg();
    int seq;
    int status;
    logic [63:0] value;
    send_read(0, 8'h13, CHECK_EXACT, 64'(QUEUES), 64'hff, 0, seq);
    wait_result(seq, status, value);
    for (int queue = 0; queue < TAG_QUEUES; queue++)
      if (mode[queue] == MODE_CHANGING) begin
        mode[queue] = mode_target[queue];
        mode_since[queue] = cycle;
        reconfiguring[queue] = 0;
        if (mode[queue] == MODE_OFF)
          confirm_disabled(queue);
      end
  endtask

  // resumes after the core step of the cycle, at its falling edge
  task automatic to_falling_edge();
    if (core_clk)
      @(negedge core_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
    to_falling_edge();
  endtask

  task automatic wait_packets();
    longint start;
    start = cycle;
    while ((packet_count > 0 || expect_count > 0) && cycle - start < 40000)
      @(posedge core_clk);
    to_falling_edge();
  endtask

  // queue set-up

  task automatic configure(int queue, int log2, int coalesce_threshold, int coalesce_timeout);
    int next_generation;
    next_generation = generation[queue] + 1;
    planned_log2[queue] = log2;
    send_write(queue, 8'h01, 64'(log2));
    send_write(queue, 8'h02, ring_base(queue, next_generation) | 64'h2a);
    send_write(queue, 8'h03, writeback_address(queue, next_generation) | 64'h5);
    send_write(queue, 8'h04, 64'(coalesce_threshold | (coalesce_timeout << 8)));
    send_write(queue, 8'h00, 64'h1);
    post_step[queue] = log2 >= 6 ? (1 << log2) / 16 : 1;
  endtask

  task automatic disable_queue(int queue);
    send_write(queue, 8'h00, 64'h0);
  endtask

  function automatic logic [63:0] expected_status(int queue, output logic [63:0] mask);
    logic [63:0] word;
    bit unsure;
    int valid;
    word = 64'(flags[queue]);
    mask = 64'h7f & ~64'(flags_unsure[queue]);
    valid = valid_count(queue, unsure);
    if (mode[queue] == MODE_ON)
      word |= 64'h1;
    else if (!drained(queue))
      word |= 64'h2;
    if (stopped[queue])
      word |= 64'h4;
    if (mode[queue] == MODE_ON) begin
      word |= 64'(valid) << 8;
      word |= 64'(fetch[queue] - read_pointer[queue]) << 13;
      mask |= unsure ? 64'h3e000 : 64'h3ff00;
    end
    else
      mask |= 64'h1f00;
    word |= 64'(busy_entries(queue)) << 18;
    mask |= 64'hc0000;
    return word;
  endfunction

  // a queue's registers once nothing is moving
  task automatic check_queue(int queue);
    logic [63:0] mask;
    logic [63:0] word;
    int size;
    size = ring_size(queue);
    word = expected_status(queue, mask);
    expect_register_value(queue, 8'h09, word, mask);
    if (!pointers_unsure[queue]) begin
      expect_register_value(queue, 8'h05, 64'(ring_index(queue, tail[queue])), 64'hffff);
      expect_register_value(queue, 8'h06, 64'(ring_index(queue, fetch[queue])), 64'hffff);
      expect_register_value(queue, 8'h07, 64'(ring_index(queue, read_pointer[queue])), 64'hffff);
    end
    if (!head_unsure[queue] && !pointers_unsure[queue])
      expect_register_value(queue, 8'h08, {32'h0, 16'(ring_index(queue, written[queue])), 16'(ring_index(queue, head[queue]))},
                            64'hffff_ffff);
    if (configured[queue]) begin
      expect_register_value(queue, 8'h00, 64'(mode[queue] == MODE_ON), 64'h1);
      expect_register_value(queue, 8'h01, 64'(size_log2[queue]), 64'h1f);
      expect_register_value(queue, 8'h02, base[queue] & ~64'h3f, '1);
      expect_register_value(queue, 8'h03, wb_addr[queue] & ~64'h7, '1);
      expect_register_value(queue, 8'h04, 64'(threshold[queue] | (timeout[queue] << 8)), 64'hfff);
    end
  endtask

  task automatic check_counters();
    expect_register_value(0, 8'h10, 64'(unknown_tag_count), 64'hffff);
    expect_register_value(200, 8'h11, 64'(out_of_range_count), 64'hffff);
    expect_register_value(QUEUES - 1, 8'h12, 64'(malformed_count), 64'hffff);
    expect_register_value(255, 8'h13, 64'(QUEUES), 64'hff);
  endtask

  function automatic bit core_busy();
    return dma_count > 0 || beat_record != BEAT_NONE || request_count > 0 || n_sreq_valid || sched_fifo_count > 0
           || n_txd_valid || txd_fifo_count > 0;
  endfunction

  // waits until nothing is in flight for a while, with every ready held high
  // a writeback is due once the pending count reaches the threshold, after the timeout, or when disabled
  function automatic void check_coalescing();
    for (int queue = 0; queue < QUEUES; queue++) begin
      longint pending;
      longint waited;
      if (!configured[queue] || head_unsure[queue] || mode[queue] == MODE_CHANGING)
        continue;
      pending = head[queue] - written[queue];
      waited = minimum(cycle - pending_since[queue], cycle - force_since);
      if (pending == 0)
        continue;
      if (mode[queue] == MODE_ON && pending >= (threshold[queue] > 1 ? threshold[queue] : 1))
        fail($sformatf("queue %0d holds %0d pending at threshold %0d with no writeback", queue, pending, threshold[queue]));
      else if (mode[queue] == MODE_ON && timeout[queue] > 0 && waited > (timeout[queue] + 1) * 64 + 64)
        fail($sformatf("queue %0d holds %0d pending for %0d cycles past timeout %0d", queue, pending, waited, timeout[queue]));
      else if (mode[queue] == MODE_OFF && cycle - force_since > 200)
        fail($sformatf("disabled queue %0d holds %0d pending with no writeback", queue, pending));
    end
  endfunction

  task automatic quiet(int idle);
    longint start;
    sched_mode = SCHED_OFF;
    if (!force_ready)
      force_since = cycle;
    post_auto = 0;
    force_ready = 1;
    start = cycle;
    while (cycle - start < 60000) begin
      @(posedge core_clk);
      if (core_busy() || packet_count > 0 || expect_count > 0 || rdreq_valid === 1'b1 || hwb_valid === 1'b1
          || desc_valid === 1'b1)
        last_activity = cycle;
      if (cycle - last_activity > idle)
        break;
    end
    if (cycle - start >= 60000)
      fail("the block did not come to rest");
    sync_cfg();
    check_coalescing();
    to_falling_edge();
  endtask

  task automatic check_status(int queue);
    logic [63:0] mask;
    logic [63:0] word;
    word = expected_status(queue, mask);
    expect_register_value(queue, 8'h09, word, mask);
  endtask

  task automatic check_brief(int queue);
    logic [63:0] mask;
    logic [63:0] word;
    word = expected_status(queue, mask);
    expect_register_value(queue, 8'h09, word, mask);
    if (!head_unsure[queue] && !pointers_unsure[queue])
      expect_register_value(queue, 8'h08, {32'h0, 16'(ring_index(queue, written[queue])), 16'(ring_index(queue, head[queue]))},
                            64'hffff_ffff);
    if (configured[queue]) begin
      expect_register_value(queue, 8'h01, 64'(size_log2[queue]), 64'h1f);
      expect_register_value(queue, 8'h04, 64'(threshold[queue] | (timeout[queue] << 8)), 64'hfff);
    end
  endtask

  task automatic check_range(int first, int count, int stride);
    for (int queue = first; queue < first + count * stride && queue < QUEUES; queue += stride)
      if (configured[queue])
        check_queue(queue);
  endtask

  task automatic settle_checks(int idle, int first, int count, int stride);
    quiet(idle);
    force_ready = 1;
    check_range(first, count, stride);
    check_counters();
    wait_packets();
    force_ready = 0;
  endtask

  task automatic wait_drained(int queue, int limit);
    logic [63:0] value;
    longint start;
    start = cycle;
    forever begin
      report_all(queue);
      read_register(queue, 8'h09, value);
      if (value[0])
        fail($sformatf("queue %0d still enabled after disable", queue));
      if (!value[1]) begin
        if (busy_entries(queue) > 0)
          fail($sformatf("queue %0d shows drained with reads outstanding", queue));
        if (head[queue] != written[queue])
          fail($sformatf("queue %0d shows drained with a writeback pending", queue));
        if (pending_requests[queue] == 0 && head[queue] != read_pointer[queue] && !head_unsure[queue])
          fail($sformatf("queue %0d shows drained before every transmit-done", queue));
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("queue %0d not drained after %0d cycles", queue, limit));
        break;
      end
      wait_cycles(20);
    end
    sync_cfg();
  endtask

  task automatic schedule(int queue);
    while (sched_fifo_count >= REQUESTS - 1)
      @(posedge core_clk);
    sched_fifo[(sched_fifo_first + sched_fifo_count) % REQUESTS] = queue;
    sched_fifo_count++;
  endtask

  task automatic report(int queue, int count);
    while (txd_fifo_count >= REQUESTS - 1)
      @(posedge core_clk);
    txd_fifo_queue[(txd_fifo_first + txd_fifo_count) % REQUESTS] = queue;
    txd_fifo_count_value[(txd_fifo_first + txd_fifo_count) % REQUESTS] = count;
    txd_fifo_count++;
    if (queue < TAG_QUEUES)
      reported[queue] += count;
  endtask

  task automatic wait_requests();
    longint start;
    start = cycle;
    while ((sched_fifo_count > 0 || n_sreq_valid || request_count > 0) && cycle - start < 20000)
      @(posedge core_clk);
    to_falling_edge();
  endtask

  task automatic take(int queue, int count);
    repeat (count) schedule(queue);
    wait_requests();
  endtask

  task automatic report_all(int queue);
    longint unreported;
    unreported = read_pointer[queue] - reported[queue];
    while (unreported > 0) begin
      report(queue, int'(minimum(unreported, 15)));
      unreported = read_pointer[queue] - reported[queue];
    end
  endtask

  task automatic set_schedule(int mode_value, int first, int count, int stride);
    sched_mode = mode_value;
    sched_count = count;
    sched_pointer = 0;
    for (int number = 0; number < count; number++)
      sched_list[number] = first + number * stride;
  endtask

  task automatic recover(int queue, int log2, int coalesce_threshold, int coalesce_timeout);
    disable_queue(queue);
    sync_cfg();
    report_all(queue);
    active[queue] = 0;
    wait_drained(queue, 20000);
    configure(queue, log2, coalesce_threshold, coalesce_timeout);
    sync_cfg();
    active[queue] = 1;
  endtask

  // resets

  task automatic pulse_core_reset(real length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(real length);
    cfg_rst_n = 1'b0;
    #(length);
    cfg_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    longint start;
    start = cycle;
    while (cycle - start < 64 && !(cfg_high_edges > 10 && core_high_edges > 10))
      @(posedge core_clk);
    wait_cycles(2);
  endtask

  task automatic reset_all();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_reset_event();
    cfg_reset_event();
    #(40.0);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_ready();
  endtask

  task automatic configure_range(int first, int count, int log2, int coalesce_threshold, int coalesce_timeout,
                                 longint posted);
    for (int queue = first; queue < first + count; queue++) begin
      configure(queue, log2, coalesce_threshold, coalesce_timeout);
      active[queue] = 1;
      if (posted > 0) begin
        post(queue, posted);
        post_until[queue] = posted;
      end
    end
  endtask

  // tests

  task automatic take_valid(int queue, longint count, int limit);
    longint target;
    longint start;
    target = read_pointer[queue] + count;
    start = cycle;
    while (read_pointer[queue] < target) begin
      if (cycle - start > limit) begin
        fail($sformatf("queue %0d handed out %0d of %0d descriptors", queue, read_pointer[queue] - (target - count), count));
        break;
      end
      if (sched_fifo_count == 0 && !n_sreq_valid && pending_requests[queue] == 0)
        schedule(queue);
      wait_cycles(1);
    end
    wait_requests();
  endtask

  task automatic wait_until_fetched(int queue, longint position, int limit);
    longint start;
    start = cycle;
    while (fetch[queue] < position && cycle - start < limit)
      wait_cycles(1);
    if (fetch[queue] < position)
      fail($sformatf("queue %0d fetched %0d of %0d", queue, fetch[queue], position));
  endtask

  task automatic wait_dma_idle(int limit);
    longint start;
    start = cycle;
    while ((dma_count > 0 || beat_record != BEAT_NONE) && cycle - start < limit)
      wait_cycles(1);
  endtask

  task automatic random_readies();
    rdreq_percent = between(40, 100);
    hwb_percent = between(40, 100);
    desc_percent = between(40, 100);
    cfg_out_percent = between(40, 100);
    cfg_in_percent = between(60, 100);
    cpl_gap_percent = between(0, 30);
  endtask

  // burst-limit cases

  // the reads of one queue logged since mark, against up to two expected ones
  function automatic void expect_reads(string name, int queue, int mark, int count, int index0, int length0,
                                       int index1, int length1);
    int found;
    longint first_cycle;
    found = 0;
    first_cycle = 0;
    for (int entry = mark; entry < read_log_count; entry++) begin
      int slot;
      int index;
      int length;
      slot = entry % READ_LOG;
      if (read_log_queue[slot] != queue)
        continue;
      index = found == 0 ? index0 : index1;
      length = found == 0 ? length0 : length1;
      if (found < count && (read_log_index[slot] != index || read_log_length[slot] != length))
        fail($sformatf("%s: read %0d of queue %0d is %0d at %0d, expected %0d at %0d", name, found + 1, queue,
                       read_log_length[slot], read_log_index[slot], length, index));
      if (found == 0)
        first_cycle = read_log_cycle[slot];
      else if (found == 1 && read_log_cycle[slot] - first_cycle < 3)
        fail($sformatf("%s: queue %0d read again %0d cycles after its first, inside the sit-out", name, queue,
                       read_log_cycle[slot] - first_cycle));
      found++;
    end
    if (found != count)
      fail($sformatf("%s: queue %0d gave %0d reads, expected %0d", name, queue, found, count));
  endfunction

  // Completions are held back, so the second tag entry is free and only the sit-out and the
  // refreshed limit keep a second grant from passing the tail.
  task automatic single_post_case();
    int mark;
    int saved_low;
    int saved_high;
    saved_low = latency_low;
    saved_high = latency_high;
    latency_low = 200;
    latency_high = 200;
    configure(0, 4, 4, 0);
    sync_cfg();
    mark = read_log_count;
    post(0, 1);
    wait_cycles(150);
    expect_reads("single post", 0, mark, 1, 0, 1, 0, 0);
    wait_dma_idle(1000);
    take_valid(0, 1, 500);

    reset_all();
    configure(0, 4, 4, 0);
    sync_cfg();
    mark = read_log_count;
    post(0, 9);
    wait_cycles(150);
    expect_reads("post of 9", 0, mark, 2, 0, 8, 8, 1);
    wait_dma_idle(1000);
    take_valid(0, 9, 500);
    latency_low = saved_low;
    latency_high = saved_high;
  endtask

  task automatic burst_limit_cases();
    int mark;
    bit unsure;
    reset_all();

    // limit held to the wrap
    configure(2, 4, 4, 0);
    sync_cfg();
    post(2, 14);
    wait_until_fetched(2, 14, 500);
    take_valid(2, 14, 1000);
    report_all(2);
    wait_cycles(20);
    mark = read_log_count;
    post(2, 18);
    wait_cycles(100);
    expect_reads("wrap limit", 2, mark, 2, 14, 2, 0, 2);
    take_valid(2, 4, 500);
    report_all(2);

    // burst held to the free slots
    configure(3, 5, 4, 0);
    sync_cfg();
    post(3, 24);
    wait_until_fetched(3, 16, 500);
    wait_dma_idle(500);
    wait_cycles(20);
    if (valid_count(3, unsure) != 16)
      fail($sformatf("queue 3 holds %0d descriptors, expected a full cache", valid_count(3, unsure)));
    mark = read_log_count;
    take(3, 1);
    wait_cycles(60);
    expect_reads("free slots", 3, mark, 1, 16, 1, 0, 0);
    take_valid(3, 23, 2000);
    report_all(3);
    settle_checks(100, 2, 2, 1);
  endtask

  // queue 0 is granted every third cycle while doorbells and status reads take the access slot
  task automatic slot_sweep_grants();
    int seqs [16];
    longint pushed [16];
    longint lower [16];
    longint taken [32];
    longint final_grant;
    int reads;
    int doorbells;
    int during_fetch;
    int mark;
    reset_all();
    mark = read_log_count;
    latency_low = 1;
    latency_high = 3;
    out_of_order = 0;
    configure(0, 8, 16, 0);
    configure(1, 4, 4, 0);
    sync_cfg();
    active[0] = 1;
    active[1] = 1;
    txd_auto = 1;
    post(0, 200);
    set_schedule(SCHED_POLL, 0, 1, 1);
    wait_cycles(20);

    // gaps of 0 to 6 cycles move each access against the grant pattern
    reads = 0;
    doorbells = 0;
    for (int number = 0; number < 30; number++) begin
      if (number % 2 == 0) begin
        doorbells++;
        post(1, doorbells);
      end
      else begin
        send_read(0, 8'h06, CHECK_ANY, '0, '0, 0, seqs[reads]);
        pushed[reads] = cycle;
        lower[reads] = fetch[0];
        reads++;
      end
      while (packet_count > 0)
        @(posedge core_clk);
      taken[number] = cycle;
      wait_cycles(number % 7);
    end
    wait_until_fetched(0, 200, 2000);
    wait_until_fetched(1, doorbells, 500);
    final_grant = 0;
    for (int entry = mark; entry < read_log_count; entry++)
      if (read_log_queue[entry % READ_LOG] == 0)
        final_grant = read_log_cycle[entry % READ_LOG];
    during_fetch = 0;
    for (int number = 0; number < 30; number++)
      if (taken[number] < final_grant)
        during_fetch++;
    if (during_fetch < 24)
      fail($sformatf("slot sweep: only %0d accesses while queue 0 was fetching", during_fetch));

    // each fetch pointer read is one that the reads logged around it passed through
    for (int number = 0; number < reads; number++) begin
      int status;
      logic [63:0] value;
      bit seen;
      wait_result(seqs[number], status, value);
      seen = value == 64'(lower[number]);
      for (int entry = mark; entry < read_log_count; entry++) begin
        int slot;
        slot = entry % READ_LOG;
        if (read_log_queue[slot] == 0 && read_log_cycle[slot] >= pushed[number]
            && read_log_cycle[slot] <= result_cycle[seqs[number] % PACKETS] + 8
            && value == 64'(read_log_start[slot] + read_log_length[slot]))
          seen = 1;
      end
      if (status != 0 || !seen)
        fail($sformatf("slot sweep: queue 0 fetch read %0d gave %0d with status %0d, not a pointer of its window",
                       number, value, status));
    end
    while (read_pointer[0] < 200 && cycle - final_grant < 2000)
      wait_cycles(10);
    if (read_pointer[0] < 200)
      fail($sformatf("slot sweep: queue 0 handed out %0d of 200", read_pointer[0]));
    sched_mode = SCHED_OFF;
    take_valid(1, doorbells, 1000);
    settle_checks(100, 0, 2, 1);
    $display("slot sweep: %0d of 30 accesses while queue 0 was fetching", during_fetch);
  endtask

  // a doorbell to a queue with a full cache, and one scheduler request k cycles from its word
  task automatic slot_sweep_doorbells();
    int covered [51];
    int offset;
    int lag;
    int queue;
    int prepared;
    int trials;
    reset_all();
    latency_low = 1;
    latency_high = 3;
    out_of_order = 0;
    txd_auto = 0;
    prepared = QUEUES;
    trials = 0;
    for (int number = 0; number < 51; number++)
      covered[number] = 0;

    // From 4 cycles on, the request is timed from the doorbell's word as seen. Before that it is
    // timed from the push, whose crossing delay varies by a cycle with the clock phase, so each
    // trial aims at the first k not yet covered from the delay that the last such trial showed.
    offset = -4;
    lag = 2;
    for (queue = QUEUES - 1; queue >= 2; queue--) begin
      int target;
      int delay;
      int achieved;
      longint pushed_at;
      longint scheduled_at;
      target = 100;
      for (int number = 50; number >= 0; number--)
        if (!covered[number])
          target = number - 10;
      if (target == 100)
        break;

      // queues with a full cache, sixteen at a time from the top
      if (queue < prepared) begin
        prepared = queue - 15 < 2 ? 2 : queue - 15;
        for (int other = queue; other >= prepared; other--) begin
          configure(other, 5, 4, 0);
          post(other, 17);
        end
        sync_cfg();
        for (int other = queue; other >= prepared; other--)
          wait_until_fetched(other, 16, 3000);
        wait_dma_idle(2000);
        wait_cycles(20);
      end

      trials++;
      delay = target - offset;
      pushed_at = cycle;
      if (target >= 4) begin
        post(queue, 20);
        while (doorbell_word_cycle < pushed_at)
          wait_cycles(1);
        while (cycle < doorbell_word_cycle + target - lag)
          wait_cycles(1);
        scheduled_at = cycle;
        schedule(queue);
      end
      else if (delay >= 0) begin
        post(queue, 20);
        wait_cycles(delay);
        scheduled_at = cycle;
        schedule(queue);
      end
      else begin
        scheduled_at = cycle;
        schedule(queue);
        wait_cycles(-delay);
        post(queue, 20);
      end
      wait_requests();
      wait_packets();
      achieved = int'(last_request[queue] - doorbell_word_cycle);
      lag = int'(last_request[queue] - scheduled_at);
      if (target < 4)
        offset = achieved - delay;
      if (achieved >= -10 && achieved <= 40)
        covered[achieved + 10] = 1;
      take(queue, 3);
      wait_until_fetched(queue, 20, 100);
    end
    for (int number = 0; number < 51; number++)
      if (!covered[number])
        fail($sformatf("slot sweep: no request placed %0d cycles from the doorbell", number - 10));
    $display("slot sweep: k from -10 to 40 in %0d trials", trials);
    settle_checks(100, QUEUES - 4, 4, 1);
  endtask

  // The most status reads that the ingress holds, back to back from rest. A round moves the
  // response FIFO pointers by five, so eight rounds start a burst at each of their positions.
  task automatic status_bursts(int first);
    for (int round = 0; round < 8; round++) begin
      sync_cfg();
      for (int number = 0; number < STATUS_READS_HELD; number++)
        check_status(first + number);
      wait_packets();
    end
  endtask

  task automatic test_workload();
    print_desc = 1;
    watchdog_cycles = 30000;
    latency_low = 20;
    latency_high = 60;
    reset_all();
    for (int queue = 0; queue < QUEUES; queue++) begin
      configure(queue, 4, 4, queue % 2 == 0 ? 0 : 2);
      active[queue] = 1;
      post(queue, 15);
      post_until[queue] = 64'd1 << 40;
    end
    sync_cfg();
    post_auto = 1;
    txd_auto = 1;
    txd_max = 4;
    wait_cycles(400);
    set_schedule(SCHED_ROUND, 0, QUEUES, 1);
    measure_latency = 1;
    wait_cycles(300);
    measure_window = 1;
    wait_cycles(1000);
    measure_window = 0;
    measure_latency = 0;
    settle_checks(300, spread(0, 4), 4, QUEUES / 4);

    // one queue disabled and rewritten leaves every other queue as it was
    disable_queue(0);
    sync_cfg();
    wait_drained(0, 2000);
    send_write(0, 8'h01, 64'd5);
    send_write(0, 8'h04, 64'h103);
    quiet(100);
    force_ready = 1;
    for (int queue = 0; queue < QUEUES; queue++)
      check_brief(queue);
    wait_packets();
    status_bursts(1);
  endtask

  // Timeouts for the burst in fill. The transmit-dones go out one a cycle in queue order, the
  // last two cycles before a tick, so the last queue waits longest for its first tick. The queues
  // that start one or two tick periods earlier take one or two more ticks, and all of them reach
  // their timeout at the same tick.
  function automatic int burst_timeout(int queue);
    int ahead;
    ahead = QUEUES - 1 - queue;
    return ahead == 0 ? 2 : (ahead <= TICK ? 3 : 4);
  endfunction

  // every queue times out at one tick, with hwb_ready high
  task automatic timeout_burst();
    int last;
    int earlier [TAG_QUEUES];
    int closest;
    int closest_delay;
    longint tick;
    longint pushed;
    longint start;
    longint first_writeback;
    longint final_writeback;
    bit waiting;
    last = QUEUES - 1;
    hwb_percent = 100;

    // a lone writeback of the last queue shows where the ticks fall, and the round robin then
    // starts again from queue 0
    earlier[last] = writebacks[last];
    report(last, 1);
    start = cycle;
    while (writebacks[last] == earlier[last] && cycle - start < 400)
      wait_cycles(1);
    if (writebacks[last] == earlier[last]) begin
      fail("no writeback from the tick probe");
      return;
    end
    tick = last_writeback[last] - (burst_timeout(last) - 1) * TICK - WRITEBACK_AFTER_TICK;

    // reports pushed at cycle s are taken from s + 2 on, so the last one is taken at s + 1 + QUEUES
    while (((cycle - (tick - 3 - QUEUES)) % TICK + TICK) % TICK != 0)
      wait_cycles(1);
    pushed = cycle;
    for (int queue = 0; queue < QUEUES; queue++) begin
      earlier[queue] = writebacks[queue];
      report(queue, 1);
    end
    start = cycle;
    do begin
      wait_cycles(1);
      waiting = 0;
      for (int queue = 0; queue < QUEUES; queue++)
        if (writebacks[queue] == earlier[queue])
          waiting = 1;
    end while (waiting && cycle - start < 5 * TICK + QUEUES + 100);

    closest = -1;
    closest_delay = 0;
    first_writeback = INFINITE;
    final_writeback = 0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      int ticks;
      int delay;
      ticks = burst_timeout(queue);
      if (pending_since[queue] != pushed + 2 + queue)
        fail($sformatf("bench: transmit-done of queue %0d taken at cycle %0d, planned for %0d", queue, pending_since[queue],
                       pushed + 2 + queue));
      if (writebacks[queue] != earlier[queue] + 1) begin
        fail($sformatf("queue %0d gave %0d writebacks for one timeout", queue, writebacks[queue] - earlier[queue]));
        continue;
      end
      delay = int'(last_writeback[queue] - pending_since[queue]);
      if (delay < timeout_earliest(ticks) || delay > timeout_latest(ticks, QUEUES - 1))
        fail($sformatf("queue %0d timeout of %0d ticks wrote back after %0d cycles, bound %0d to %0d", queue, ticks, delay,
                       timeout_earliest(ticks), timeout_latest(ticks, QUEUES - 1)));
      if (closest < 0 || timeout_latest(ticks, QUEUES - 1) - delay
                         < timeout_latest(burst_timeout(closest), QUEUES - 1) - closest_delay) begin
        closest = queue;
        closest_delay = delay;
      end
      first_writeback = minimum(first_writeback, last_writeback[queue]);
      if (last_writeback[queue] > final_writeback)
        final_writeback = last_writeback[queue];
    end
    if (final_writeback - first_writeback != QUEUES - 1)
      fail($sformatf("the burst of %0d writebacks spread over %0d cycles, so the queues did not time out at one tick",
                     QUEUES, final_writeback - first_writeback + 1));
    if (closest >= 0)
      $display("writeback timeout: %0d queues timed out at one tick and wrote back on %0d cycles, largest delay %0d cycles at a timeout of %0d ticks (queue %0d, bound %0d)",
               QUEUES, final_writeback - first_writeback + 1, closest_delay, burst_timeout(closest), closest,
               timeout_latest(burst_timeout(closest), QUEUES - 1));
  endtask

  task automatic wait_reported(int limit);
    longint start;
    bit waiting;
    start = cycle;
    do begin
      waiting = 0;
      for (int queue = 0; queue < QUEUES; queue++)
        if (active[queue] && (reported[queue] != read_pointer[queue] || (written[queue] != head[queue] && !head_unsure[queue])))
          waiting = 1;
      if (waiting)
        wait_cycles(1);
    end while (waiting && cycle - start < limit);
    if (waiting)
      fail($sformatf("transmit-dones and writebacks still outstanding after %0d cycles", limit));
  endtask

  // The scheduler takes one descriptor of each queue in turn, so each queue has one free slot a
  // round and the grants follow the round. Every 32 cycles a doorbell of one more descriptor or a
  // read served in the access slot goes to the queue 10 to 21 places after the one whose read
  // request left last, which puts the slot just ahead of the arbiter's turn for it. The doorbells
  // spare the queues that are polled later.
  task automatic access_sweep(int count);
    logic [7:0] registers [7];
    registers = '{8'h00, 8'h01, 8'h02, 8'h05, 8'h06, 8'h07, 8'h09};
    wait_cycles(16);
    for (int trial = 0; trial < count; trial++) begin
      int queue;
      int kind;
      int seq;
      bit polled;
      queue = (read_log_queue[(read_log_count - 1) % READ_LOG] + 10 + trial % 12) % QUEUES;
      kind = (trial + trial / 12) % 8;
      polled = 0;
      for (int number = 0; number < 6; number++)
        polled |= queue == spread(number, 6);
      if (kind == 0 && !polled)
        post(queue, tail[queue] + 1);
      else
        send_read(queue, kind == 0 ? 8'h09 : registers[kind - 1], CHECK_ANY, '0, '0, 0, seq);
      wait_cycles(32);
    end
  endtask

  task automatic test_fill();
    longint start;
    print_beats = 1;
    watchdog_cycles = 30000;
    latency_low = 8;
    latency_high = 40;
    reset_all();
    measure_beats = 1;
    for (int queue = 0; queue < QUEUES; queue++) begin
      configure(queue, 6, 255, burst_timeout(queue));
      active[queue] = 1;
      post(queue, 40);
      post_until[queue] = 40;
    end
    sync_cfg();
    wait_dma_idle(5000);
    wait_cycles(50);
    measure_beats = 0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      bit unsure;
      if (valid_count(queue, unsure) != 16)
        fail($sformatf("queue %0d holds %0d descriptors after the fill", queue, valid_count(queue, unsure)));
    end

    // every cache slot handed out once, round robin, while accesses meet the turns of their queues
    fairness_watch = 1;
    fork
      begin
        for (int round = 0; round < 16; round++)
          for (int queue = 0; queue < QUEUES; queue++)
            schedule(queue);
        wait_requests();
      end
      access_sweep(QUEUES / 2 - 2);
    join
    fairness_watch = 0;
    $display("fairness: at most %0d read requests of other queues while a queue waited, bound %0d", passed_most, QUEUES);
    for (int queue = 0; queue < QUEUES; queue++)
      if (read_pointer[queue] != 16)
        fail($sformatf("queue %0d handed out %0d of its 16 cached descriptors", queue, read_pointer[queue]));

    timeout_burst();

    // six queues polled to 40
    txd_auto = 1;
    measure_cpl = 1;
    for (int number = 0; number < 6; number++) begin
      int queue;
      queue = spread(number, 6);
      set_schedule(SCHED_POLL, queue, 1, 1);
      start = cycle;
      while (read_pointer[queue] < 40 && cycle - start < 1000)
        wait_cycles(1);
      if (read_pointer[queue] != 40)
        fail($sformatf("queue %0d handed out %0d of 40 under the poll", queue, read_pointer[queue]));
    end
    sched_mode = SCHED_OFF;
    measure_cpl = 0;
    for (int number = 0; number < 6; number++) begin
      post(spread(number, 6), 60);
      post_until[spread(number, 6)] = 60;
    end
    wait_reported(4000);
    wait_dma_idle(2000);

    // Neighbours carry different sticky flags, so that a status read that shows another queue's
    // flags fails. HEAD_CLAMP goes to the odd queues now and CONFIG_REJECTED to the even ones, and
    // both change sides between the two status sweeps below.
    txd_auto = 0;
    for (int queue = 1; queue < QUEUES; queue += 2)
      report(queue, 1);
    while (txd_fifo_count > 0 || n_txd_valid)
      wait_cycles(1);

    // Every queue hands out two more descriptors, which stay unreported, and stops on a fault in
    // the read that refills them. Two keep the read pointer's low bit where it was at the last
    // transmit-done.
    for (int queue = 0; queue < QUEUES; queue++)
      fault_next[queue] = FAULT_ERROR_LAST + queue % 4;
    for (int round = 0; round < 2; round++)
      for (int queue = 0; queue < QUEUES; queue++)
        schedule(queue);
    wait_requests();
    wait_dma_idle(4000);
    for (int queue = 0; queue < QUEUES; queue++)
      if (!stopped[queue])
        fail($sformatf("queue %0d did not stop on its fault", queue));

    for (int queue = 0; queue < QUEUES; queue += 2)
      send_write(queue, 8'h01, 64'd6);

    // disabled, every queue drains only with its last transmit-done
    for (int queue = 0; queue < QUEUES; queue++) begin
      active[queue] = 0;
      disable_queue(queue);
    end
    sync_cfg();
    for (int queue = 0; queue < QUEUES; queue++)
      check_status(queue);
    wait_packets();
    for (int queue = 0; queue < QUEUES; queue++)
      send_write(queue, 8'h09, 64'h60);
    for (int queue = 1; queue < QUEUES; queue += 2)
      send_write(queue, 8'h01, 64'd6);
    sync_cfg();
    for (int queue = 0; queue < QUEUES; queue++)
      report(queue, int'(read_pointer[queue] - head[queue]) + 1 - queue % 2);
    quiet(100);
    force_ready = 1;
    for (int queue = 0; queue < QUEUES; queue++)
      check_status(queue);
    wait_packets();
    force_ready = 0;
    settle_checks(100, spread(0, 6), 6, QUEUES / 6);
  endtask

  // A lane parks when its bank is read at the edge where it lands, and it stays parked while the
  // bank is read again. Two queues with cached descriptors at the same bank are requested just
  // ahead of the queue whose descriptor is counted at the edge of its own request, so that request
  // can only take the descriptor from the parked lane. The three queues lie a multiple of 8 apart
  // and share a bank at every index. The trials walk that bank through all eight twice, once for
  // each word of the last queue, so that in the second round the word parked in a bank differs
  // from the one that the next bank last parked.
  task automatic parked_bypass(int first, int stride);
    int latency;
    int last;
    latency = 12;
    last = first + 7 * stride;
    reset_all();
    force_ready = 1;
    txd_auto = 0;
    out_of_order = 0;
    latency_low = latency;
    latency_high = latency;
    configure(first, 5, 16, 0);
    configure(first + stride, 5, 16, 0);
    configure(last, 5, 16, 0);
    active[first] = 1;
    active[first + stride] = 1;
    active[last] = 1;
    post(first, 16);
    post(first + stride, 16);
    sync_cfg();
    wait_until_fetched(first, 16, 500);
    wait_until_fetched(first + stride, 16, 500);
    wait_dma_idle(500);

    for (int index = 0; index < 16; index++) begin
      longint requested;
      longint counted;
      post(last, index + 1);
      wait_until_fetched(last, index + 1, 500);
      if (read_log_queue[(read_log_count - 1) % READ_LOG] != last) begin
        fail($sformatf("parked bypass: the last read request is not that of queue %0d", last));
        break;
      end

      // the beat is taken one edge after it is due and counted two edges later
      requested = read_log_cycle[(read_log_count - 1) % READ_LOG];
      counted = requested + latency + 3;
      wait_cycles(int'(counted - 4 - cycle));
      schedule(first);
      schedule(first + stride);
      schedule(last);
      wait_requests();
      if (last_request[first] != counted - 2 || last_request[first + stride] != counted - 1
          || last_request[last] != counted || slot_landed[last][index] != counted - 2)
        fail($sformatf("parked bypass: requests at %0d, %0d and %0d and the beat at %0d, planned for %0d to %0d",
                       last_request[first], last_request[first + stride], last_request[last],
                       slot_landed[last][index], counted - 2, counted));
      if (read_pointer[last] != index + 1)
        fail($sformatf("parked bypass: queue %0d did not hand out index %0d at the edge where it was counted", last,
                       index));
    end
    force_ready = 0;
  endtask

  task automatic test_bank_hammer();
    int stride;
    int first;
    watchdog_cycles = 40000;
    latency_low = 1;
    latency_high = 3;
    out_of_order = 0;
    reset_all();

    // queues a multiple of 8 apart put every index in the same bank
    stride = 8 * (QUEUES / 64);
    first = QUEUES - 1 - 7 * stride;
    for (int number = 0; number < 8; number++) begin
      int queue;
      queue = first + number * stride;
      configure(queue, 4, 2, 1);
      active[queue] = 1;
      post(queue, 15);
      post_until[queue] = 64'd1 << 40;
    end
    sync_cfg();
    post_auto = 1;
    txd_auto = 1;
    txd_max = 3;
    set_schedule(SCHED_ROUND, first, 8, stride);
    wait_cycles(2500);
    out_of_order = 1;
    latency_high = 6;
    desc_percent = 70;
    sched_mode = SCHED_RANDOM;
    wait_cycles(1500);
    desc_percent = 100;
    settle_checks(100, first, 8, stride);

    parked_bypass(first, stride);
    slot_sweep_grants();
    slot_sweep_doorbells();
  endtask

  task automatic test_txd_flood();
    longint start;
    longint delay;
    int timed;
    int zero;
    watchdog_cycles = 30000;
    reset_all();
    for (int number = 0; number < 8; number++) begin
      int queue;
      queue = spread(number, 8);
      configure(queue, 5, 1, 0);
      active[queue] = 1;
      post(queue, 31);
      post_until[queue] = 64'd1 << 40;
    end
    sync_cfg();
    post_auto = 1;
    txd_auto = 1;
    txd_flood = 1;
    txd_max = 1;
    set_schedule(SCHED_ROUND, spread(0, 8), 8, QUEUES / 8);
    wait_cycles(2000);
    hwb_percent = 15;
    wait_cycles(600);
    hwb_percent = 100;
    wait_cycles(200);
    sched_mode = SCHED_OFF;
    wait_cycles(100);
    txd_flood = 0;
    txd_auto = 0;

    // timeout of three ticks with the threshold out of reach, no other writeback waiting
    timed = QUEUES - 2;
    configure(timed, 6, 200, 3);
    post(timed, 5);
    sync_cfg();
    take_valid(timed, 2, 2000);
    wait_cycles(37);
    report(timed, 1);
    start = cycle;
    while (writebacks[timed] == 0 && cycle - start < 1000)
      wait_cycles(1);
    delay = last_writeback[timed] - pending_since[timed];
    if (writebacks[timed] == 0)
      fail("no writeback after the coalescing timeout");
    else if (delay < timeout_earliest(3) || delay > timeout_latest(3, 0))
      fail($sformatf("timeout of 3 ticks wrote back after %0d cycles, bound %0d to %0d", delay, timeout_earliest(3),
                     timeout_latest(3, 0)));
    $display("timeout of 3 ticks wrote back after %0d cycles", delay);

    // a threshold of zero acts as one
    zero = QUEUES - 3;
    configure(zero, 5, 0, 0);
    post(zero, 4);
    sync_cfg();
    take_valid(zero, 2, 2000);
    report(zero, 1);
    start = cycle;
    while (writebacks[zero] == 0 && cycle - start < 200)
      wait_cycles(1);
    if (writebacks[zero] == 0)
      fail("threshold 0 gave no writeback");
    report(zero, 1);
    quiet(100);
    force_ready = 1;
    check_range(spread(0, 8), 8, QUEUES / 8);
    check_range(zero, 2, 1);
    check_counters();
    wait_packets();
    force_ready = 0;
  endtask

  task automatic test_bad_beats();
    watchdog_cycles = 40000;
    reset_all();

    // read A covers 0 to 2 and returns after read B, which covers 3 to 10
    latency_low = 120;
    latency_high = 130;
    configure(1, 6, 1, 0);
    sync_cfg();
    dma_reverse[1] = 1;
    post(1, 3);
    wait_until_fetched(1, 3, 2000);
    post(1, 11);
    wait_until_fetched(1, 11, 2000);
    take_valid(1, 11, 3000);
    dma_reverse[1] = 0;

    // one fault a queue
    latency_low = 8;
    latency_high = 20;
    for (int queue = 2; queue <= 6; queue++) begin
      configure(queue, 6, 1, 0);
      fault_next[queue] = queue - 1;
      post(queue, queue == 6 ? 8 : 16);
    end
    sync_cfg();
    if (QUEUES < TAG_QUEUES)
      inject_tag = {7'(QUEUES + 4), 1'b1};
    else begin
      inject_tag = {7'(QUEUES - 1), 1'b1};
      $display("bad beats: no tag names a queue beyond NUM_QUEUES at %0d queues, so the unknown tags name queue %0d, which has no read outstanding",
               QUEUES, QUEUES - 1);
    end
    inject_unknown = 3;
    wait_cycles(400);
    settle_checks(100, 1, 6, 1);

    // what stayed valid is still handed out, then each queue comes back
    for (int queue = 2; queue <= 6; queue++) begin
      take(queue, 17);
      report_all(queue);
    end
    for (int queue = 2; queue <= 6; queue++) begin
      send_write(queue, 8'h09, 64'h78);
      recover(queue, 5, 2, 0);
      active[queue] = 0;
      post(queue, 20);
      take_valid(queue, 20, 3000);
      report_all(queue);
    end
    settle_checks(100, 1, 6, 1);

    // random faults with recovery
    for (int number = 0; number < 8; number++) begin
      int queue;
      queue = spread(number, 8);
      configure(queue, 5, 4, 1);
      active[queue] = 1;
      post(queue, 20);
      post_until[queue] = 64'd1 << 40;
    end
    sync_cfg();
    fault_percent = 20;
    fault_queue_low = spread(0, 8);
    fault_queue_high = QUEUES - 1;
    latency_low = 2;
    latency_high = 30;
    post_auto = 1;
    txd_auto = 1;
    set_schedule(SCHED_RANDOM, spread(0, 8), 8, QUEUES / 8);
    rdreq_percent = 80;
    desc_percent = 80;
    for (int round = 0; round < 2; round++) begin
      wait_cycles(400);
      for (int number = 0; number < 8; number++)
        if (stopped[spread(number, 8)])
          recover(spread(number, 8), 5, 4, 1);
    end
    fault_percent = 0;
    for (int number = 0; number < 8; number++)
      if (stopped[spread(number, 8)])
        recover(spread(number, 8), 5, 4, 1);
    settle_checks(100, spread(0, 8), 8, QUEUES / 8);
  endtask

  task automatic follow_up(logic [63:0] value, output int seq);
    send_read(2, 8'h12, CHECK_EXACT, value, 64'hffff, 0, seq);
    schedule(1);
    report(1, 0);
  endtask

  // a read crossing when one or both resets start, and an access waiting at every port when they end
  task automatic probe_reset(int core, int cfg, int delay, int overlap);
    int first;
    int second;
    int status;
    logic [63:0] value;
    logic [63:0] after;
    send_malformed(header(8'h07, 8'h00, 8'h00, 8'h00, 16'h0), 1);
    sync_cfg();
    send_read(1, 8'h12, CHECK_EXACT, 64'(malformed_count), 64'hffff, 0, first);
    while (packet_count > 0)
      @(posedge cfg_clk);
    repeat (delay) @(posedge core_clk);
    #(core_period * 0.37);
    after = core ? 64'h0 : 64'(malformed_count);
    if (core && cfg && overlap > 0) begin
      core_rst_n = 1'b0;
      repeat (overlap) @(posedge cfg_clk);
      #0.3;
      cfg_rst_n = 1'b0;
      #(10.0);
      follow_up(after, second);
      #(core_reset_ns - 10.0 + 0.01);
      core_rst_n = 1'b1;
      #(0.7);
      cfg_rst_n = 1'b1;
    end
    else begin
      if (core)
        core_rst_n = 1'b0;
      if (cfg)
        cfg_rst_n = 1'b0;
      #(10.0);
      follow_up(after, second);
      #(core_reset_ns - 10.0 + 0.01);
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end
    wait_result(first, status, value);
    wait_result(second, status, value);
    if (status != 0)
      fail($sformatf("read in the first cycle after reset answered with status %0d", status));
    wait_requests();
  endtask

  // Status reads at consecutive cfg_clk edges, or one read and then a doorbell, with one reset
  // alone at its minimum length. Its pin falls a given number of cfg_clk edges after the last
  // word, from before the first response can leave until the last has left. Every read must be
  // answered once, in order, under its own header and with its own value or ABORTED, or be lost
  // to a configuration reset, and the doorbell never.
  //
  // Queues 1 to 3 give each read of a burst another value. Before a core reset they are as the
  // last one left them, so RING_SIZE reads 4 and COALESCE keeps what was written. Before a
  // configuration reset they are enabled, with fetch pointers and heads of their own.
  localparam logic [63:0] SWEEP_COALESCE [4] = '{64'h0, 64'h1a5, 64'h2b6, 64'h3c7};

  function automatic logic [63:0] sweep_value(int queue, logic [7:0] register, output logic [63:0] mask);
    case (register)
      8'h01: begin
        mask = 64'h1f;
        return 64'd4;
      end
      8'h04: begin
        mask = 64'hfff;
        return SWEEP_COALESCE[queue];
      end
      8'h06: begin
        mask = 64'hffff;
        return 64'(ring_index(queue, fetch[queue]));
      end
      8'h08: begin
        mask = 64'hffff_ffff;
        return {32'h0, 16'(ring_index(queue, written[queue])), 16'(ring_index(queue, head[queue]))};
      end
      default: return expected_status(queue, mask);
    endcase
  endfunction

  // time from at to the next core_clk edge
  function automatic real core_lead(real at);
    real since;
    since = at - core_edge_time;
    return core_period - (since - core_period * $floor(since / core_period));
  endfunction

  task automatic reset_stream(int core, int reads, int doorbell, int fall, inout int answered, inout int aborted,
                              inout int lost);
    int queues [4];
    logic [7:0] registers [4];
    int seqs [4];
    int words;
    longint first_word;
    longint start;
    bit waiting;
    queues = '{3, 1, 2, 3};
    if (core)
      registers = '{8'h01, 8'h04, 8'h09, 8'h04};
    else
      registers = '{8'h06, 8'h08, 8'h06, 8'h08};

    // The pin falls 0.02 ns after a cfg_clk edge and about 0.3 ns before a core_clk edge. The
    // core domain then takes the reset as early as it can against the configuration domain, which
    // leaves the longest time in which one side of a FIFO is in reset and the other is not. The
    // burst starts at the cfg_clk edge that gives this phase, and one of any 14 edges in a row does.
    words = reads + doorbell;
    for (int delay = 0; delay < 14; delay++) begin
      real lead;
      @(negedge cfg_clk);
      lead = core_lead($realtime + cfg_period * (1.5 + words - 1 + fall) + 0.02);
      if (lead >= 0.24 && lead < 0.34)
        break;
    end

    for (int number = 0; number < reads; number++) begin
      logic [63:0] mask;
      logic [63:0] value;
      value = sweep_value(queues[number], registers[number], mask);
      send_read(queues[number], registers[number], CHECK_EXACT, value, mask, 0, seqs[number]);
    end
    // an id far from those of the reads, for a doorbell that changes nothing or is lost
    if (doorbell)
      push_packet_now(KIND_DOORBELL, 1, header(8'h01, 8'h00, 8'd1, 8'(read_seq + 128), 16'(ring_index(1, tail[1]))), '0, 1,
                      tail[1]);
    first_word = -1;
    while (packet_count > 0) begin
      @(negedge cfg_clk);
      if (first_word < 0 && packet_count < words)
        first_word = cfg_cycle;
    end
    if (cfg_cycle - first_word != words - 1)
      fail($sformatf("reset sweep: %0d words back to back took %0d cfg_clk edges", words, cfg_cycle - first_word + 1));

    repeat (fall) @(posedge cfg_clk);
    #(0.02);
    if (core)
      core_rst_n = 1'b0;
    else
      cfg_rst_n = 1'b0;
    #(core_reset_ns + 0.01);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    start = cfg_cycle;
    do begin
      @(posedge cfg_clk);
      waiting = 0;
      for (int number = 0; number < reads; number++)
        waiting |= !result_done[seqs[number] % PACKETS];
    end while (waiting && cfg_cycle - start < 40);
    for (int number = 0; number < reads; number++) begin
      int result;
      result = seqs[number] % PACKETS;
      if (!result_done[result])
        fail($sformatf("reset sweep: read id %0h of %0d got no response after a %s reset falling %0d cfg_clk edges after the last word",
                       8'(seqs[number]), reads, core ? "core" : "configuration", fall));
      else if (result_status[result] == 3)
        aborted++;
      else if (result_status[result] == STATUS_LOST)
        lost++;
      else
        answered++;
    end
    // reads still expected would only repeat the failure in the next burst
    if (waiting) begin
      expect_count = 0;
      response_word = 0;
    end
    wait_ready();
  endtask

  task automatic reset_sweep();
    int answered;
    int aborted;
    int lost;
    int bursts;
    answered = 0;
    aborted = 0;
    lost = 0;
    bursts = 0;
    cfg_out_percent = 100;
    send_write(1, 8'h04, SWEEP_COALESCE[1]);
    send_write(3, 8'h04, SWEEP_COALESCE[3]);
    sync_cfg();

    // a read and a doorbell, then two to four reads, against a core reset
    for (int reads = 1; reads <= 4; reads++)
      for (int fall = 4; fall <= 4 * reads + 4; fall++) begin
        reset_stream(1, reads, reads == 1, fall, answered, aborted, lost);
        bursts++;
      end

    for (int queue = 1; queue <= 3; queue++) begin
      configure(queue, 6, 1, 0);
      post(queue, 4 * queue + 1);
    end
    sync_cfg();
    wait_until_fetched(3, 13, 500);
    wait_dma_idle(500);
    take(1, 2);
    take(3, 3);
    report(1, 2);
    report(3, 3);
    wait_cycles(40);

    // the same against a configuration reset, whose reads leave later
    for (int reads = 1; reads <= 4; reads++)
      for (int fall = 4; fall <= 4 * reads + 8; fall++) begin
        reset_stream(0, reads, reads == 1, fall, answered, aborted, lost);
        bursts++;
      end
    $display("reset sweep: %0d bursts, %0d reads answered OK, %0d ABORTED, %0d lost to a configuration reset", bursts,
             answered, aborted, lost);
    settle_checks(100, 1, 3, 1);
  endtask

  task automatic test_status_reset();
    watchdog_cycles = 40000;
    cfg_out_percent = 100;
    reset_all();
    for (int delay = 0; delay < 16; delay++)
      probe_reset(1, 0, delay, 0);
    configure(1, 5, 4, 0);
    post(1, 9);
    sync_cfg();
    for (int delay = 0; delay < 16; delay++)
      probe_reset(0, 1, delay, 0);
    settle_checks(100, 1, 1, 1);
    cfg_out_percent = 50;
    for (int delay = 0; delay < 8; delay++)
      probe_reset(1, 0, delay * 2 + 1, 0);
    settle_checks(100, 1, 1, 1);
    reset_sweep();
  endtask

  task automatic check_cleared(int queue);
    expect_register_value(queue, 8'h09, 64'h0, 64'hfffff & ~64'(flags_unsure[queue]));
    expect_register_value(queue, 8'h06, 64'h0, 64'hffff);
    expect_register_value(queue, 8'h08, 64'h0, 64'hffff_ffff);
  endtask

  task automatic test_core_reset();
    int stride;
    int rejected;
    watchdog_cycles = 40000;
    reset_all();
    stride = QUEUES / 16;
    rejected = QUEUES - 2;
    for (int number = 0; number < 16; number++) begin
      configure(spread(number, 16), 6, 4, 0);
      active[spread(number, 16)] = 1;
    end
    fault_next[spread(12, 16)] = FAULT_ERROR_LAST;
    sync_cfg();
    for (int number = 0; number < 8; number++) begin
      post(spread(number, 16), 30);
      post_until[spread(number, 16)] = 64'd1 << 40;
    end
    for (int number = 8; number < 16; number++) begin
      active[spread(number, 16)] = 0;
      post(spread(number, 16), 20);
    end
    post(rejected, 5);
    sync_cfg();
    for (int number = 8; number < 16; number++)
      if (number != 12) begin
        take_valid(spread(number, 16), 3, 2000);
        report(spread(number, 16), 1);
      end
    random_readies();
    post_auto = 1;
    txd_auto = 1;
    set_schedule(SCHED_RANDOM, spread(0, 16), 8, stride);
    sched_percent = 80;
    wait_cycles(500);
    post_auto = 0;
    wait_packets();
    wait_cycles(between(0, 40));
    begin
      int seq;
      send_read(spread(9, 16), 8'h05, CHECK_EXACT, 64'h0, 64'hffff, 0, seq);
    end
    schedule(spread(9, 16));
    report(spread(9, 16), 0);
    pulse_core_reset(core_reset_ns + 2.0 + real'(between(0, 1000)) / 100.0);
    wait_cycles(200);
    sched_mode = SCHED_OFF;
    quiet(100);
    force_ready = 1;

    // the queues in use before the reset, and every eighth of the others
    for (int queue = 0; queue < QUEUES; queue++)
      if (queue % 8 == 0 || queue == rejected || (queue >= spread(0, 16) && (queue - spread(0, 16)) % stride == 0))
        check_cleared(queue);
    for (int number = 0; number < 16; number++)
      check_queue(spread(number, 16));
    check_queue(rejected);
    check_counters();
    wait_packets();
    force_ready = 0;
    for (int number = 12; number < 16; number++) begin
      configure(spread(number, 16), 6, 4, 0);
      active[spread(number, 16)] = 1;
      post(spread(number, 16), 40);
      post_until[spread(number, 16)] = 64'd1 << 40;
    end
    sync_cfg();
    post_auto = 1;
    set_schedule(SCHED_RANDOM, spread(12, 16), 4, stride);
    wait_cycles(600);
    settle_checks(100, spread(12, 16), 4, stride);
  endtask

  task automatic test_reconfigure();
    logic [63:0] value;
    watchdog_cycles = 40000;
    reset_all();
    latency_low = 150;
    latency_high = 250;
    for (int queue = 0; queue < 4; queue++)
      configure(queue, 6, queue < 2 ? 8 : 1, 0);
    sync_cfg();
    for (int queue = 2; queue < 4; queue++) begin
      active[queue] = 1;
      post(queue, 40);
      post_until[queue] = 64'd1 << 40;
    end
    post_auto = 1;
    txd_auto = 1;
    set_schedule(SCHED_RANDOM, 2, 2, 1);
    sched_percent = 30;

    // disable with reads outstanding and descriptors not yet reported
    post(0, 30);
    take_valid(0, 5, 2000);
    wait_until_fetched(0, 21, 2000);
    disable_queue(0);
    send_write(0, 8'h02, ring_base(0, 9));
    send_write(0, 8'h01, 64'd7);
    send_write(0, 8'h03, writeback_address(0, 9));
    send_write(0, 8'h00, 64'h1);
    post(0, 31);
    sync_cfg();
    if (busy_entries(0) == 0)
      fail("no read was outstanding at the disable");
    else begin
      flags[0] |= 64;
      flags_unsure[0] &= ~64;
    end
    read_register(0, 8'h09, value);
    if (value[1:0] != 2'b10)
      fail($sformatf("queue 0 status %0h after disable, expected draining", value));
    expect_register_value(0, 8'h02, ring_base(0, 1), '1);
    expect_register_value(0, 8'h01, 64'd6, 64'h1f);
    take(0, 3);
    wait_dma_idle(2000);
    wait_cycles(20);
    read_register(0, 8'h09, value);
    if (!value[1])
      fail("queue 0 drained before its transmit-dones");
    hwb_percent = 0;
    report(0, 5);
    wait_cycles(100);
    read_register(0, 8'h09, value);
    if (!value[1])
      fail("queue 0 drained before its last writeback was taken");
    if (hwb_valid !== 1'b1)
      fail("no writeback offered for a disabled queue with a pending count");
    hwb_percent = 100;
    wait_drained(0, 3000);
    send_write(0, 8'h09, 64'h40);
    disable_queue(0);
    configure(0, 7, 4, 0);
    sync_cfg();
    active[0] = 1;
    post(0, 40);
    take_valid(0, 40, 4000);
    report_all(0);

    // an error completion, then the same recovery
    latency_low = 20;
    latency_high = 60;
    fault_next[1] = FAULT_ERROR_EARLY;
    post(1, 16);
    wait_dma_idle(2000);
    take(1, 16);
    if (!stopped[1])
      fail("queue 1 did not stop on its error");
    recover(1, 6, 8, 0);
    active[1] = 0;
    disable_queue(1);
    sync_cfg();
    wait_drained(1, 2000);
    configure(1, 6, 8, 0);
    sync_cfg();
    post(1, 10);
    take_valid(1, 10, 2000);
    report_all(1);
    settle_checks(100, 0, 4, 1);

    // sixteen queues up to the last from enable to drained, on a ring of 65536
    for (int queue = spread(0, 16); queue < QUEUES; queue += QUEUES / 16) begin
      configure(queue, 16, 200, 2);
      post(queue, 16'h5555);
    end

    // each tail bit set and clear
    for (int queue = spread(0, 16); queue < QUEUES; queue += QUEUES / 16)
      expect_register_value(queue, 8'h05, 64'h5555, 64'hffff);
    for (int queue = spread(0, 16); queue < QUEUES; queue += QUEUES / 16)
      post(queue, 16'haaaa);
    for (int queue = spread(0, 16); queue < QUEUES; queue += QUEUES / 16)
      expect_register_value(queue, 8'h05, 64'haaaa, 64'hffff);
    wait_packets();
    wait_dma_idle(4000);

    // a timeout of two ticks with the threshold out of reach
    for (int queue = spread(0, 16); queue < QUEUES; queue += QUEUES / 16)
      schedule(queue);
    wait_requests();
    // four cycles apart, so that all sixteen time out at one tick or two
    for (int queue = spread(0, 16); queue < QUEUES; queue += QUEUES / 16) begin
      report(queue, 1);
      wait_cycles(4);
    end
    wait_cycles(4 * 64);
    for (int queue = spread(0, 16); queue < QUEUES; queue += QUEUES / 16) begin
      longint delay;
      delay = last_writeback[queue] - pending_since[queue];
      if (writebacks[queue] != 1)
        fail($sformatf("queue %0d gave %0d writebacks for one timeout", queue, writebacks[queue]));
      else if (delay < timeout_earliest(timeout[queue]) || delay > timeout_latest(timeout[queue], 15))
        fail($sformatf("queue %0d timeout of %0d ticks wrote back after %0d cycles, bound %0d to %0d", queue, timeout[queue],
                       delay, timeout_earliest(timeout[queue]), timeout_latest(timeout[queue], 15)));
    end

    // taken past the head and disabled, drained only after the last transmit-done
    for (int queue = spread(0, 16); queue < QUEUES; queue += QUEUES / 16)
      repeat (1 + queue / (QUEUES / 16) % 4) schedule(queue);
    wait_requests();
    wait_dma_idle(4000);
    for (int queue = spread(0, 16); queue < QUEUES; queue += QUEUES / 16)
      disable_queue(queue);
    sync_cfg();
    for (int queue = spread(0, 16); queue < QUEUES; queue += QUEUES / 16)
      check_status(queue);
    wait_packets();
    for (int queue = spread(0, 16); queue < QUEUES; queue += QUEUES / 16)
      if (read_pointer[queue] - reported[queue] > 1)
        report(queue, int'(read_pointer[queue] - reported[queue]) - 1);
    wait_cycles(200);
    for (int queue = spread(0, 16); queue < QUEUES; queue += QUEUES / 16)
      check_status(queue);
    wait_packets();
    for (int queue = spread(0, 16); queue < QUEUES; queue += QUEUES / 16)
      report_all(queue);
    quiet(100);
    force_ready = 1;
    for (int queue = spread(0, 16); queue < QUEUES; queue += QUEUES / 16) begin
      check_status(queue);
      expect_register_value(queue, 8'h08, {32'h0, 16'(ring_index(queue, written[queue])), 16'(ring_index(queue, head[queue]))},
                            64'hffff_ffff);
    end
    wait_packets();
  endtask

  task automatic test_out_of_range();
    watchdog_cycles = 30000;
    reset_all();
    configure(3, 6, 1, 0);
    sync_cfg();
    post(3, 10);

    // configuration queue numbers beyond NUM_QUEUES
    for (int queue = QUEUES; queue < 256; queue += 61) begin
      push_packet_now(KIND_DOORBELL, queue, header(8'h01, 8'h00, 8'(queue), 8'h00, 16'd5), '0, 1, 5);
      send_write(queue, 8'h04, 64'h3);
      send_write(queue, 8'h05, 64'h3);
      send_write(queue, 8'h00, 64'h1);
      expect_status_code(queue, 8'h05, 1);
      expect_status_code(queue, 8'h09, 1);
      expect_register_value(queue, 8'h13, 64'(QUEUES), 64'hff);
    end
    push_packet_now(KIND_DOORBELL, 255, header(8'h01, 8'h00, 8'd255, 8'h00, 16'd5), '0, 1, 5);
    for (int register = 10; register < 256; register++)
      if (register < 8'h10 || register > 8'h13)
        if (register < 8'h20 || register > 8'hf0)
          expect_status_code(3, 8'(register), 2);

    // packets of the wrong length or opcode
    send_malformed(header(8'h01, 8'h00, 8'd3, 8'h00, 16'd9), 2);
    send_malformed(header(8'h02, 8'h04, 8'd3, 8'h00, 16'd0), 1);
    send_malformed(header(8'h02, 8'h04, 8'd3, 8'h00, 16'd0), 3);
    send_malformed(header(8'h03, 8'h05, 8'd3, 8'h00, 16'd0), 2);
    send_malformed(header(8'h00, 8'h05, 8'd3, 8'h00, 16'd0), 1);
    send_malformed(header(8'h04, 8'h05, 8'd3, 8'h00, 16'd0), 1);
    send_malformed(header(8'h80, 8'h05, 8'd3, 8'h00, 16'd0), 2);
    send_malformed(header(8'hff, 8'h05, 8'd3, 8'h00, 16'd0), 1);

    // read-only and unknown registers ignore writes
    for (int register = 5; register <= 8; register++)
      send_write(3, 8'(register), 64'hffff);
    send_write(3, 8'h0c, 64'hffff);
    send_write(3, 8'h13, 64'h5);
    send_write(3, 8'h04, 64'h001);
    sync_cfg();

    // scheduler, transmit-done and tags beyond NUM_QUEUES
    if (QUEUES < TAG_QUEUES) begin
      for (int queue = QUEUES; queue < TAG_QUEUES; queue++) begin
        schedule(queue);
        report(queue, 3);
      end
      inject_tag = {7'(QUEUES), 1'b0};
      inject_unknown = 2;
    end
    else
      $display("out of range: sreq_queue, txd_queue and cpl_tag are 7 bits and name no queue beyond NUM_QUEUES at %0d queues, so their cases are not run",
               QUEUES);

    // status reads pile up while cfg_out is held off
    cfg_out_percent = 0;
    for (int number = 0; number < 40; number++)
      expect_register_value(number, number % 2 == 0 ? 8'h13 : 8'h01, number % 2 == 0 ? 64'(QUEUES) : 64'd6,
                            number % 2 == 0 ? 64'hff : (number == 3 ? 64'h1f : 64'h0));
    wait_cycles(600);
    cfg_out_percent = 100;
    wait_packets();

    // transmit-done past the read pointer
    take_valid(3, 4, 2000);
    report(3, 15);
    wait_cycles(40);
    take_valid(3, 2, 2000);
    report(3, 2);
    report(3, 9);
    settle_checks(100, 3, 1, 1);

    for (int register = 8'h10; register <= 8'h12; register++)
      send_write(7, 8'(register), 64'h0);
    send_write(3, 8'h09, 64'h20);
    settle_checks(100, 3, 1, 1);
  endtask

  task automatic test_reset_min();
    watchdog_cycles = 40000;
    reset_all();
    for (int phase = 0; phase < 6; phase++) begin
      configure(1, 5, 4, 0);
      post(1, 9);
      sync_cfg();
      probe_reset(0, 1, phase * 3, 0);
      check_queue(1);
      probe_reset(1, 0, phase * 3 + 1, 0);
      check_queue(1);
      configure(1, 5, 4, 0);
      post(1, 9);
      sync_cfg();
      probe_reset(1, 1, phase * 3 + 2, 0);
      probe_reset(1, 1, phase, phase + 1);
      wait_packets();
      check_queue(1);
    end
    settle_checks(100, 1, 1, 1);
  endtask

  task automatic test_wrap();
    longint start;
    int last;
    watchdog_cycles = 400000;
    latency_low = 1;
    latency_high = 2;
    out_of_order = 0;
    reset_all();
    single_post_case();
    burst_limit_cases();

    reset_all();
    last = QUEUES - 1;
    configure(last, 4, 4, 0);
    active[last] = 1;
    post(last, 15);
    post_until[last] = 300;
    sync_cfg();
    post_auto = 1;
    txd_auto = 1;
    set_schedule(SCHED_POLL, last, 1, 1);
    start = cycle;
    while (read_pointer[last] < 300 && cycle - start < 20000)
      wait_cycles(10);
    if (read_pointer[last] < 300)
      fail("ring of 16 stalled");
    settle_checks(100, last, 1, 1);

    // The ring of 65536 takes about 79,000 cycles, half of the twelve runs' time at 128 queues. A
    // level whose runs would then pass 40 s gives +skip_ring_65536 and runs it on its own.
    if (!$test$plusargs("skip_ring_65536"))
      ring_65536(last);
  endtask

  // Queue 0 takes the ring of 65536. The scheduler port merges the ring masks of the queues from
  // queue 0 up, and only queue 0's bit 15 passes every stage of that merge.
  task automatic ring_65536(int last);
    longint start;
    configure(0, 16, 64, 1);
    active[0] = 1;
    post(0, 60000);
    post_until[0] = 65536 + 40;
    sync_cfg();
    post_auto = 1;
    txd_auto = 1;
    txd_max = 15;
    set_schedule(SCHED_POLL, 0, 1, 1);
    start = cycle;
    while (read_pointer[0] < 65536 + 40 && cycle - start < 300000)
      wait_cycles(100);
    if (read_pointer[0] < 65536 + 40)
      fail($sformatf("ring of 65536 stalled at %0d", read_pointer[0]));
    settle_checks(100, 0, 2, last);
  endtask

  task automatic test_ring_65536();
    watchdog_cycles = 400000;
    latency_low = 1;
    latency_high = 2;
    out_of_order = 0;
    reset_all();
    ring_65536(QUEUES - 1);
  endtask

  task automatic test_random();
    int queues [16];
    int count;
    watchdog_cycles = 60000;
    random_readies();
    latency_low = between(1, 20);
    latency_high = latency_low + between(0, 100);
    out_of_order = between(0, 1);
    reset_all();
    count = 12;
    for (int number = 0; number < count; number++) begin
      queues[number] = number == 0 ? QUEUES - 1 : between(0, QUEUES - 2);
      for (int other = 0; other < number; other++)
        if (queues[other] == queues[number])
          queues[number] = (queues[number] + 37) % (QUEUES - 1);
    end
    for (int number = 0; number < count; number++) begin
      int queue;
      queue = queues[number];
      sched_list[number] = queue;
      if (active[queue])
        continue;
      configure(queue, between(4, 9), between(0, 12), between(0, 3));
      active[queue] = 1;
      post_until[queue] = 64'd1 << 40;
    end
    sched_count = count;
    sync_cfg();
    post_auto = 1;
    txd_auto = 1;
    txd_max = between(1, 15);
    sched_mode = SCHED_RANDOM;
    sched_percent = between(50, 100);
    sched_extra_percent = 5;
    fault_percent = 3;
    fault_queue_low = 0;
    fault_queue_high = TAG_QUEUES - 1;
    for (int round = 0; round < 3; round++) begin
      for (int step = 0; step < 20; step++) begin
        int queue;
        int register;
        int seq;
        queue = queues[between(0, count - 1)];
        register = between(0, 19);
        if (register == 1 || register == 2 || register == 3 || register == 4)
          send_read(queue, 8'(register), mode[queue] == MODE_ON ? CHECK_EXACT : CHECK_ANY,
                    register == 1 ? 64'(size_log2[queue]) : register == 2 ? base[queue] :
                    register == 3 ? wb_addr[queue] : 64'(threshold[queue] | (timeout[queue] << 8)),
                    register == 1 ? 64'h1f : register == 4 ? 64'hfff : '1, 0, seq);
        else if (register == 13)
          send_read(queue, 8'h13, CHECK_EXACT, 64'(QUEUES), 64'hff, 0, seq);
        else if (register < 10)
          send_read(queue, 8'(register), CHECK_ANY, '0, '0, 0, seq);
        else
          send_read(queue, 8'(register + 8), CHECK_ANY, '0, '0, register + 8 > 8'h13 ? 2 : 0, seq);
        wait_cycles(between(5, 40));
      end
      if (chance(50)) begin
        int queue;
        queue = queues[between(0, count - 1)];
        recover(queue, between(4, 9), between(0, 12), between(0, 3));
        post_until[queue] = 64'd1 << 40;
      end
      for (int number = 0; number < count; number++)
        if (stopped[queues[number]])
          recover(queues[number], between(4, 9), between(0, 12), between(0, 3));
    end
    fault_percent = 0;
    wait_cycles(200);
    for (int number = 0; number < count; number++)
      if (stopped[queues[number]])
        recover(queues[number], between(4, 9), between(0, 12), between(0, 3));
    sched_extra_percent = 0;
    quiet(100);
    force_ready = 1;
    for (int number = 0; number < count; number++)
      check_queue(queues[number]);
    check_counters();
    wait_packets();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "fill": test_fill();
      "bank_hammer": test_bank_hammer();
      "txd_flood": test_txd_flood();
      "bad_beats": test_bad_beats();
      "status_reset": test_status_reset();
      "core_reset": test_core_reset();
      "reconfigure": test_reconfigure();
      "out_of_range": test_out_of_range();
      "reset_min": test_reset_min();
      "wrap": test_wrap();
      "ring_65536": test_ring_65536();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    real offset;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("trace_queue=%d", trace_queue))
      ;
    if ($value$plusargs("reset_grace=%d", reset_grace))
      ;
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    for (int number = 0; number < 8; number++)
      void'(random32());
    for (int record = 0; record < RECORDS; record++) begin
      record_used[record] = 0;
      record_wait_for[record] = -1;
    end
    for (int slot = 0; slot < PACKETS; slot++)
      result_done[slot] = 0;
    for (int queue = 0; queue < TAG_QUEUES; queue++) begin
      generation[queue] = 0;
      planned_log2[queue] = 16;
      waiting_from[queue] = INFINITE;
      passed_by[queue] = 0;
    end
    core_reset_event();
    offset = real'(between(0, 1000)) / 1000.0;
    cfg_phase = 0.3 + offset * 1.4;
    core_reset_ns = 16.0 * core_period > 8.0 * cfg_period ? 16.0 * core_period : 8.0 * cfg_period;
    run_test();
    if (print_desc) begin
      $display("FIGURE desc_per_kcycle %0d", window_cycles > 0 ? window_descriptors * 1000 / window_cycles : 0);
      $display("FIGURE sched_latency_max %0d", sched_latency_max);
    end
    if (print_beats) begin
      $display("FIGURE beats_per_kcycle %0d", beats_offered > 0 ? beats_taken * 1000 / beats_offered : 0);
      $display("FIGURE cpl_latency_max %0d", cpl_latency_max);
    end
    if (read_seq > 0 && latency_timed == 0)
      fail("no status response was timed against its bound");
    if (QUEUES >= TAG_QUEUES)
      $display("queue numbers: at %0d queues no 7-bit queue field (sreq_queue, txd_queue, cpl_tag, rdreq_tag, hwb_queue, desc_queue) can name a queue beyond NUM_QUEUES, so those checks had no case",
               QUEUES);
    $display("status latency: worst %0d cfg_clk cycles with no read ahead (bound %0d), %0d with reads ahead (bound %0d), %0d responses timed",
             latency_single_max, STATUS_LATENCY_SINGLE, latency_queued_max, STATUS_LATENCY_QUEUED, latency_timed);
    $display("test %s: %0d cycles, %0d read requests, %0d beats, %0d descriptors, %0d transmit-dones, %0d writebacks, %0d reads (%0d aborted, %0d lost)",
             test_name, cycle, rdreq_taken, beats_accepted, desc_taken, txd_taken, hwb_taken, read_seq, aborted_count,
             lost_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
