// The top takes the level's name, so that both levels can sit in one chip library. The name is
// written out rather than taken from TDC_TOP, since tools that find modules in the source text
// do not expand macros.
`ifdef TDC_Q128
module tdc_q128 #(
`else
module tdc #(
`endif
  parameter int NUM_QUEUES = tdc_pkg::NUM_QUEUES
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [7:0]   cpl_tag,
  input  logic [511:0] cpl_data,
  input  logic         cpl_last,
  input  logic         cpl_error,

  output logic         rdreq_valid,
  input  logic         rdreq_ready,
  output logic [63:0]  rdreq_addr,
  output logic [3:0]   rdreq_len,
  output logic [7:0]   rdreq_tag,

  output logic         hwb_valid,
  input  logic         hwb_ready,
  output logic [63:0]  hwb_addr,
  output logic [6:0]   hwb_queue,
  output logic [15:0]  hwb_head,

  input  logic         sreq_valid,
  output logic         sreq_ready,
  input  logic [6:0]   sreq_queue,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [127:0] desc_data,
  output logic [6:0]   desc_queue,
  output logic [15:0]  desc_index,
  output logic         desc_empty,

  input  logic         txd_valid,
  output logic         txd_ready,
  input  logic [6:0]   txd_queue,
  input  logic [3:0]   txd_count,

  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  input  logic [63:0]  cfg_in_data,
  input  logic         cfg_in_last,

  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  output logic [63:0]  cfg_out_data,
  output logic         cfg_out_last,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  import tdc_pkg::*;

  // the chains are stitched after placement
  assign scan_out = 12'd0;

  // each reset into both domains
  logic rst;
  logic cfg_rst;
  logic cfg_core_rst;
  logic core_cfg_rst;

  tdc_reset_sync u_core_reset (
    .clk(core_clk),
    .reset_n_in(core_rst_n),
    .reset_out(rst)
  );

  tdc_reset_sync u_core_reset_cfg (
    .clk(cfg_clk),
    .reset_n_in(core_rst_n),
    .reset_out(cfg_core_rst)
  );

  tdc_reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .reset_n_in(cfg_rst_n),
    .reset_out(cfg_rst)
  );

  tdc_reset_sync u_cfg_reset_core (
    .clk(core_clk),
    .reset_n_in(cfg_rst_n),
    .reset_out(core_cfg_rst)
  );

  // configuration ingress and its core-side target
  logic        cmd_valid;
  logic        cmd_ready;
  logic [1:0]  cmd_opcode;
  logic [7:0]  cmd_id;
  logic [7:0]  cmd_register;
  logic [7:0]  cmd_queue;
  logic [63:0] cmd_value;
  logic        rsp_valid;
  logic        rsp_ready;
  logic [7:0]  rsp_id;
  logic [7:0]  rsp_register;
  logic [7:0]  rsp_queue;
  logic [7:0]  rsp_status;
  logic [63:0] rsp_value;

  tdc_cfg_ingress #(
    .NUM_QUEUES(NUM_QUEUES)
  ) u_cfg_ingress (
    .scan_en(scan_en),
    .cfg_clk(cfg_clk),
    .cfg_rst(cfg_rst),
    .cfg_core_rst(cfg_core_rst),
    .clk(core_clk),
    .rst(rst),
    .core_cfg_rst(core_cfg_rst),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_data(cfg_in_data),
    .cfg_in_last(cfg_in_last),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_last(cfg_out_last),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_opcode(cmd_opcode),
    .cmd_id(cmd_id),
    .cmd_register(cmd_register),
    .cmd_queue(cmd_queue),
    .cmd_value(cmd_value),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_id(rsp_id),
    .rsp_register(rsp_register),
    .rsp_queue(rsp_queue),
    .rsp_status(rsp_status),
    .rsp_value(rsp_value)
  );

  logic        config_valid;
  logic [6:0]  config_queue;
  logic [2:0]  config_kind;
  logic [15:0] config_value;
  logic        access_request;
  logic [6:0]  access_queue;
  logic        access_write;
  logic        access_doorbell;
  logic        access_enable;
  logic [63:0] access_write_data;
  logic        access_slot;
  logic        access_done;
  logic        access_written;
  logic [63:0] access_read_data;
  logic [15:0] access_fetch;
  logic [15:0] access_tail;
  logic [15:0] access_read;
  logic [15:4] access_mask;
  logic [3:0]  access_length;
  logic        access_entry;
  logic        access_enabled;
  logic        access_stopped;
  logic        access_drained;
  logic [3:0]  access_flags;
  logic [4:0]  access_valid;
  logic [4:0]  access_used;
  logic [1:0]  access_busy;
  logic        hwb_cfg_valid;
  logic        hwb_cfg_ready;
  logic        hwb_cfg_write;
  logic [1:0]  hwb_cfg_select;
  logic [6:0]  hwb_cfg_queue;
  logic [63:0] hwb_cfg_write_data;
  logic        hwb_cfg_read_valid;
  logic [63:0] hwb_cfg_read_data;
  logic        unknown_tag;
  logic        out_of_range;

  tdc_cfg_target #(
    .NUM_QUEUES(NUM_QUEUES)
  ) u_cfg_target (
    .clk(core_clk),
    .rst(rst),
    .cfg_rst(core_cfg_rst),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_opcode(cmd_opcode),
    .cmd_id(cmd_id),
    .cmd_register(cmd_register),
    .cmd_queue(cmd_queue),
    .cmd_value(cmd_value),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_id(rsp_id),
    .rsp_register(rsp_register),
    .rsp_queue(rsp_queue),
    .rsp_status(rsp_status),
    .rsp_value(rsp_value),
    .config_valid(config_valid),
    .config_queue(config_queue),
    .config_kind(config_kind),
    .config_value(config_value),
    .access_request(access_request),
    .access_queue(access_queue),
    .access_write(access_write),
    .access_doorbell(access_doorbell),
    .access_enable(access_enable),
    .access_write_data(access_write_data),
    .access_slot(access_slot),
    .access_done(access_done),
    .access_written(access_written),
    .access_read_data(access_read_data),
    .access_fetch(access_fetch),
    .access_tail(access_tail),
    .access_read(access_read),
    .access_mask(access_mask),
    .access_enabled(access_enabled),
    .access_stopped(access_stopped),
    .access_drained(access_drained),
    .access_flags(access_flags),
    .access_valid(access_valid),
    .access_used(access_used),
    .access_busy(access_busy),
    .hwb_cfg_valid(hwb_cfg_valid),
    .hwb_cfg_ready(hwb_cfg_ready),
    .hwb_cfg_write(hwb_cfg_write),
    .hwb_cfg_select(hwb_cfg_select),
    .hwb_cfg_queue(hwb_cfg_queue),
    .hwb_cfg_write_data(hwb_cfg_write_data),
    .hwb_cfg_read_valid(hwb_cfg_read_valid),
    .hwb_cfg_read_data(hwb_cfg_read_data),
    .unknown_tag(unknown_tag),
    .out_of_range(out_of_range)
  );

  // queue state and the fetch loop
  logic [NUM_QUEUES-1:0]       request;
  logic [NUM_QUEUES-1:0]       grant;
  logic                        grant_any;
  logic [NUM_QUEUES-1:0]       grant_q;
  logic                        request_room;
  logic [NUM_QUEUES-1:0]       access_select;
  logic [NUM_QUEUES-1:0]       slot_select;
  logic                        sched_valid;
  logic [6:0]                  sched_queue;
  logic                        sched_consume;
  logic [15:0]                 sched_read;
  logic [15:4]                 sched_mask;
  logic                        read_update_valid;
  logic [6:0]                  read_update_queue;
  logic [15:0]                 read_update_value;
  logic [7:0]                  lookup_upper;
  logic [15:0]                 lookup_lower;
  logic [1:0]                  lookup_busy;
  logic [1:0]                  lookup_discarding;
  logic [1:0][3:0]             lookup_start;
  logic [1:0][3:0]             lookup_length;
  logic [1:0][1:0]             lookup_beats;
  logic                        lookup_older;
  logic                        event_valid;
  logic [7:0]                  event_upper;
  logic [15:0]                 event_lower;
  logic                        event_entry;
  logic                        event_retire;
  logic [1:0]                  event_beats;
  logic                        event_stop;
  logic                        event_read_error;
  logic                        event_bad_beat;
  logic [2:0]                  event_landed;
  logic                        event_oldest;
  logic                        event_count;
  logic [NUM_QUEUES-1:0][15:0] read_pointer;
  logic [NUM_QUEUES-1:0][15:0] size_mask;
  logic [NUM_QUEUES-1:0]       enabled;
  logic [NUM_QUEUES-1:0]       clear_queue;
  logic [NUM_QUEUES-1:0]       writeback_idle;
  logic                        clamp_valid;
  logic [6:0]                  clamp_queue;

  tdc_queue_state #(
    .NUM_QUEUES(NUM_QUEUES)
  ) u_queue_state (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .request(request),
    .grant(grant),
    .grant_q(grant_q),
    .request_room(request_room),
    .access_select(access_select),
    .slot_select(slot_select),
    .access_slot(access_slot),
    .access_doorbell(access_doorbell),
    .access_enable(access_enable),
    .access_doorbell_tail(access_write_data[15:0]),
    .access_fetch(access_fetch),
    .access_tail(access_tail),
    .access_read(access_read),
    .access_mask(access_mask),
    .access_length(access_length),
    .access_entry(access_entry),
    .access_enabled(access_enabled),
    .access_stopped(access_stopped),
    .access_drained(access_drained),
    .access_flags(access_flags),
    .access_valid(access_valid),
    .access_used(access_used),
    .access_busy(access_busy),
    .sched_valid(sched_valid),
    .sched_queue(sched_queue),
    .sched_consume(sched_consume),
    .sched_read(sched_read),
    .sched_mask(sched_mask),
    .read_update_valid(read_update_valid),
    .read_update_queue(read_update_queue),
    .read_update_value(read_update_value),
    .lookup_upper(lookup_upper),
    .lookup_lower(lookup_lower),
    .lookup_busy(lookup_busy),
    .lookup_discarding(lookup_discarding),
    .lookup_start(lookup_start),
    .lookup_length(lookup_length),
    .lookup_beats(lookup_beats),
    .lookup_older(lookup_older),
    .event_valid(event_valid),
    .event_upper(event_upper),
    .event_lower(event_lower),
    .event_entry(event_entry),
    .event_retire(event_retire),
    .event_beats(event_beats),
    .event_stop(event_stop),
    .event_read_error(event_read_error),
    .event_bad_beat(event_bad_beat),
    .event_landed(event_landed),
    .event_oldest(event_oldest),
    .event_count(event_count),
    .config_valid(config_valid),
    .config_queue(config_queue),
    .config_kind(config_kind),
    .config_value(config_value),
    .read_pointer(read_pointer),
    .size_mask(size_mask),
    .enabled(enabled),
    .clear_queue(clear_queue),
    .writeback_idle(writeback_idle),
    .clamp_valid(clamp_valid),
    .clamp_queue(clamp_queue)
  );

  tdc_fetch_arbiter #(
    .NUM_QUEUES(NUM_QUEUES)
  ) u_fetch_arbiter (
    .clk(core_clk),
    .rst(rst),
    .request(request),
    .grant(grant),
    .grant_any(grant_any),
    .grant_q(grant_q)
  );

  // read requests with the ring base from context RAM 0
  logic        ctx0_enable;
  logic        ctx0_write;
  logic [6:0]  ctx0_address;
  logic [63:0] ctx0_write_data;
  logic [63:0] ctx0_read_data;

  tdc_read_request #(
    .NUM_QUEUES(NUM_QUEUES)
  ) u_read_request (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .grant_any(grant_any),
    .grant_q(grant_q),
    .request_room(request_room),
    .access_select(access_select),
    .slot_select(slot_select),
    .access_fetch(access_fetch),
    .access_mask(access_mask),
    .access_length(access_length),
    .access_entry(access_entry),
    .access_enabled(access_enabled),
    .access_drained(access_drained),
    .access_request(access_request),
    .access_queue(access_queue),
    .access_write(access_write),
    .access_write_data(access_write_data),
    .access_slot(access_slot),
    .access_done(access_done),
    .access_written(access_written),
    .access_read_data(access_read_data),
    .ctx_enable(ctx0_enable),
    .ctx_write(ctx0_write),
    .ctx_address(ctx0_address),
    .ctx_write_data(ctx0_write_data),
    .ctx_read_data(ctx0_read_data),
    .rdreq_valid(rdreq_valid),
    .rdreq_ready(rdreq_ready),
    .rdreq_addr(rdreq_addr),
    .rdreq_len(rdreq_len),
    .rdreq_tag(rdreq_tag)
  );

  tdc_ctx_ram u_ctx0 (
    .clk(core_clk),
    .scan_en(scan_en),
    .enable(ctx0_enable),
    .write(ctx0_write),
    .address(ctx0_address),
    .write_data(ctx0_write_data),
    .read_data(ctx0_read_data)
  );

  // completion steering into the banks
  logic [BANKS-1:0]                        bank_read;
  logic [7:0]                              bank_read_word;
  logic [BANKS-1:0][127:0]                 bank_read_data;
  logic [BANKS-1:0]                        bank_write;
  logic [BANKS-1:0][7:0]                   bank_write_word;
  logic [BANKS-1:0][127:0]                 bank_write_data;
  logic [BANKS-1:0][HOLD_DEPTH-1:0]        hold_valid;
  logic [BANKS-1:0][HOLD_DEPTH-1:0][7:0]   hold_word;
  logic [BANKS-1:0][HOLD_DEPTH-1:0][127:0] hold_data;

  tdc_completion #(
    .NUM_QUEUES(NUM_QUEUES)
  ) u_completion (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_tag(cpl_tag),
    .cpl_data(cpl_data),
    .cpl_last(cpl_last),
    .cpl_error(cpl_error),
    .lookup_upper(lookup_upper),
    .lookup_lower(lookup_lower),
    .lookup_busy(lookup_busy),
    .lookup_discarding(lookup_discarding),
    .lookup_start(lookup_start),
    .lookup_length(lookup_length),
    .lookup_beats(lookup_beats),
    .lookup_older(lookup_older),
    .event_valid(event_valid),
    .event_upper(event_upper),
    .event_lower(event_lower),
    .event_entry(event_entry),
    .event_retire(event_retire),
    .event_beats(event_beats),
    .event_stop(event_stop),
    .event_read_error(event_read_error),
    .event_bad_beat(event_bad_beat),
    .event_landed(event_landed),
    .event_oldest(event_oldest),
    .event_count(event_count),
    .unknown_tag(unknown_tag),
    .bank_read(bank_read),
    .bank_write(bank_write),
    .bank_write_word(bank_write_word),
    .bank_write_data(bank_write_data),
    .hold_valid(hold_valid),
    .hold_word(hold_word),
    .hold_data(hold_data)
  );

  // descriptor banks
  tdc_desc_ram u_bank0 (
    .clk(core_clk),
    .scan_en(scan_en),
    .read_enable(bank_read[0]),
    .read_word(bank_read_word),
    .write_enable(bank_write[0]),
    .write_word(bank_write_word[0]),
    .write_data(bank_write_data[0]),
    .read_data(bank_read_data[0])
  );

  tdc_desc_ram u_bank1 (
    .clk(core_clk),
    .scan_en(scan_en),
    .read_enable(bank_read[1]),
    .read_word(bank_read_word),
    .write_enable(bank_write[1]),
    .write_word(bank_write_word[1]),
    .write_data(bank_write_data[1]),
    .read_data(bank_read_data[1])
  );

  tdc_desc_ram u_bank2 (
    .clk(core_clk),
    .scan_en(scan_en),
    .read_enable(bank_read[2]),
    .read_word(bank_read_word),
    .write_enable(bank_write[2]),
    .write_word(bank_write_word[2]),
    .write_data(bank_write_data[2]),
    .read_data(bank_read_data[2])
  );

  tdc_desc_ram u_bank3 (
    .clk(core_clk),
    .scan_en(scan_en),
    .read_enable(bank_read[3]),
    .read_word(bank_read_word),
    .write_enable(bank_write[3]),
    .write_word(bank_write_word[3]),
    .write_data(bank_write_data[3]),
    .read_data(bank_read_data[3])
  );

  tdc_desc_ram u_bank4 (
    .clk(core_clk),
    .scan_en(scan_en),
    .read_enable(bank_read[4]),
    .read_word(bank_read_word),
    .write_enable(bank_write[4]),
    .write_word(bank_write_word[4]),
    .write_data(bank_write_data[4]),
    .read_data(bank_read_data[4])
  );

  tdc_desc_ram u_bank5 (
    .clk(core_clk),
    .scan_en(scan_en),
    .read_enable(bank_read[5]),
    .read_word(bank_read_word),
    .write_enable(bank_write[5]),
    .write_word(bank_write_word[5]),
    .write_data(bank_write_data[5]),
    .read_data(bank_read_data[5])
  );

  tdc_desc_ram u_bank6 (
    .clk(core_clk),
    .scan_en(scan_en),
    .read_enable(bank_read[6]),
    .read_word(bank_read_word),
    .write_enable(bank_write[6]),
    .write_word(bank_write_word[6]),
    .write_data(bank_write_data[6]),
    .read_data(bank_read_data[6])
  );

  tdc_desc_ram u_bank7 (
    .clk(core_clk),
    .scan_en(scan_en),
    .read_enable(bank_read[7]),
    .read_word(bank_read_word),
    .write_enable(bank_write[7]),
    .write_word(bank_write_word[7]),
    .write_data(bank_write_data[7]),
    .read_data(bank_read_data[7])
  );

  // scheduler read port
  tdc_sched_port #(
    .NUM_QUEUES(NUM_QUEUES)
  ) u_sched_port (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .sreq_valid(sreq_valid),
    .sreq_ready(sreq_ready),
    .sreq_queue(sreq_queue),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .desc_queue(desc_queue),
    .desc_index(desc_index),
    .desc_empty(desc_empty),
    .sched_valid(sched_valid),
    .sched_queue(sched_queue),
    .sched_consume(sched_consume),
    .sched_read(sched_read),
    .sched_mask(sched_mask),
    .read_update_valid(read_update_valid),
    .read_update_queue(read_update_queue),
    .read_update_value(read_update_value),
    .bank_read(bank_read),
    .bank_read_word(bank_read_word),
    .bank_read_data(bank_read_data),
    .hold_valid(hold_valid),
    .hold_word(hold_word),
    .hold_data(hold_data)
  );

  // transmit-done and head writeback with context RAM 1
  logic        ctx1_enable;
  logic        ctx1_write;
  logic [6:0]  ctx1_address;
  logic [63:0] ctx1_write_data;
  logic [63:0] ctx1_read_data;

  tdc_head_writeback #(
    .NUM_QUEUES(NUM_QUEUES)
  ) u_head_writeback (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .txd_valid(txd_valid),
    .txd_ready(txd_ready),
    .txd_queue(txd_queue),
    .txd_count(txd_count),
    .hwb_valid(hwb_valid),
    .hwb_ready(hwb_ready),
    .hwb_addr(hwb_addr),
    .hwb_queue(hwb_queue),
    .hwb_head(hwb_head),
    .read_pointer(read_pointer),
    .size_mask(size_mask),
    .enabled(enabled),
    .clear_queue(clear_queue),
    .writeback_idle(writeback_idle),
    .clamp_valid(clamp_valid),
    .clamp_queue(clamp_queue),
    .out_of_range(out_of_range),
    .cfg_valid(hwb_cfg_valid),
    .cfg_ready(hwb_cfg_ready),
    .cfg_write(hwb_cfg_write),
    .cfg_select(hwb_cfg_select),
    .cfg_queue(hwb_cfg_queue),
    .cfg_write_data(hwb_cfg_write_data),
    .cfg_read_valid(hwb_cfg_read_valid),
    .cfg_read_data(hwb_cfg_read_data),
    .ctx_enable(ctx1_enable),
    .ctx_write(ctx1_write),
    .ctx_address(ctx1_address),
    .ctx_write_data(ctx1_write_data),
    .ctx_read_data(ctx1_read_data)
  );

  tdc_ctx_ram u_ctx1 (
    .clk(core_clk),
    .scan_en(scan_en),
    .enable(ctx1_enable),
    .write(ctx1_write),
    .address(ctx1_address),
    .write_data(ctx1_write_data),
    .read_data(ctx1_read_data)
  );

endmodule
