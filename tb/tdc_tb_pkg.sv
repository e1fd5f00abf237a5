`timescale 1ns / 1ps

package tdc_tb_pkg;

  localparam int QUEUES = tdc_pkg::NUM_QUEUES;
  localparam int TAG_QUEUES = 128;
  localparam int WINDOW = 64;
  localparam int MAX_READS = 512;
  localparam int PACKETS = 1024;

  // status response bounds in cfg_clk cycles, from the read's word to its response header
  localparam int STATUS_LATENCY_SINGLE = 12;
  localparam int STATUS_LATENCY_QUEUED = 24;
  localparam int STATUS_READS_HELD = 4;

  // Writeback after a timeout, in core cycles from the transmit-done that made the pending count
  // nonzero to the writeback's transfer, with hwb_ready high. The earliest is (T - 1) ticks plus
  // TIMEOUT_FIRST, the latest T ticks plus TIMEOUT_LAST plus one cycle for each writeback of another
  // queue that the round robin serves first. The transfer comes WRITEBACK_AFTER_TICK cycles after
  // the tick at which the age reaches the timeout.
  localparam int TICK = 64;
  localparam int TIMEOUT_FIRST = 9;
  localparam int TIMEOUT_LAST = 8;
  localparam int WRITEBACK_AFTER_TICK = 6;

  // slot states as the scoreboard sees them
  localparam int SLOT_FREE = 0;
  localparam int SLOT_RESERVED = 1;
  localparam int SLOT_WAITING = 2;
  localparam int SLOT_VALID = 3;
  localparam int SLOT_MAYBE = 4;
  localparam int SLOT_DEAD = 5;

  // queue modes; a change is only known once a later status read returns
  localparam int MODE_OFF = 0;
  localparam int MODE_ON = 1;
  localparam int MODE_CHANGING = 2;

  // read response checks
  localparam int CHECK_EXACT = 0;
  localparam int CHECK_ANY = 1;
  localparam int CHECK_RING = 2;
  localparam int CHECK_OK_OR_ABORTED = 3;

  // completion faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_ERROR_LAST = 1;
  localparam int FAULT_ERROR_EARLY = 2;
  localparam int FAULT_EARLY_LAST = 3;
  localparam int FAULT_LATE_LAST = 4;
  localparam int FAULT_EXTRA_BEAT = 5;

  localparam longint INFINITE = 64'h3fff_ffff_ffff_ffff;

  function automatic logic [127:0] descriptor(int queue, int generation, int position);
    logic [63:0] low;
    logic [63:0] mix;
    low = {8'hd5, 8'(queue), 16'(generation), 32'(position)};
    mix = 64'(position) * 64'h9e37_79b9_7f4a_7c15 + 64'(queue) * 64'hc2b2_ae3d_27d4_eb4f + 64'(generation);
    return {mix, low};
  endfunction

  function automatic int beat_count(int start, int length);
    return ((start + length - 1) >> 2) - (start >> 2) + 1;
  endfunction

  function automatic logic [63:0] header(logic [7:0] opcode, logic [7:0] register, logic [7:0] queue,
                                         logic [7:0] ident, logic [15:0] low);
    return {opcode, ident, register, queue, 16'h0000, low};
  endfunction

  function automatic logic [63:0] ring_base(int queue, int generation);
    return 64'h4000_0000_0000_0000 | (64'(queue) << 32) | (64'(generation & 8'hff) << 24);
  endfunction

  function automatic logic [63:0] writeback_address(int queue, int generation);
    return 64'h8000_0000_0000_0000 | (64'(queue) << 20) | (64'(generation & 8'hff) << 8) | 64'h8;
  endfunction

endpackage
