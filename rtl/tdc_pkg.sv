package tdc_pkg;

  // The queue count of the level being built. Each level's design description sets TDC_NUM_QUEUES
  // (96 for tdc, 128 for tdc_q128) for the RTL and the bench alike; there is no default, so a tool
  // that reads the RTL without the level's defines stops here instead of building another count.
  localparam int NUM_QUEUES = `TDC_NUM_QUEUES;

  localparam int QUEUE_BITS = 7;
  localparam int INDEX_BITS = 16;
  localparam int SLOTS = 16;
  localparam int BANKS = 8;
  localparam int MAX_BURST = 8;
  localparam int DESC_BITS = 128;
  localparam int LANES = 4;

  // configuration packet opcodes
  localparam logic [7:0] OP_DOORBELL = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_RESPONSE = 8'h80;

  // command opcodes on the core side of the configuration FIFO
  localparam logic [1:0] CMD_MALFORMED = 2'd0;
  localparam logic [1:0] CMD_DOORBELL = 2'd1;
  localparam logic [1:0] CMD_WRITE = 2'd2;
  localparam logic [1:0] CMD_READ = 2'd3;

  // per-queue registers
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_RING_SIZE = 8'h01;
  localparam logic [7:0] REG_RING_BASE = 8'h02;
  localparam logic [7:0] REG_WB_ADDR = 8'h03;
  localparam logic [7:0] REG_COALESCE = 8'h04;
  localparam logic [7:0] REG_TAIL = 8'h05;
  localparam logic [7:0] REG_FETCH = 8'h06;
  localparam logic [7:0] REG_READ = 8'h07;
  localparam logic [7:0] REG_HEAD = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h09;

  // block registers
  localparam logic [7:0] REG_UNKNOWN_TAG = 8'h10;
  localparam logic [7:0] REG_OUT_OF_RANGE = 8'h11;
  localparam logic [7:0] REG_MALFORMED = 8'h12;
  localparam logic [7:0] REG_PARAMETERS = 8'h13;

  // response status codes
  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_INVALID_QUEUE = 8'h01;
  localparam logic [7:0] STATUS_INVALID_REGISTER = 8'h02;
  localparam logic [7:0] STATUS_ABORTED = 8'h03;

  // STATUS register bits
  localparam int STATUS_ENABLED = 0;
  localparam int STATUS_DRAINING = 1;
  localparam int STATUS_STOPPED = 2;
  localparam int STATUS_READ_ERROR = 3;
  localparam int STATUS_BAD_BEAT = 4;
  localparam int STATUS_HEAD_CLAMP = 5;
  localparam int STATUS_CONFIG_REJECTED = 6;

  // coalescing tick period in core cycles
  localparam int TICK_CYCLES = 64;

  // queue events from the configuration target
  localparam logic [2:0] EVENT_DOORBELL = 3'd0;
  localparam logic [2:0] EVENT_ENABLE = 3'd1;
  localparam logic [2:0] EVENT_DISABLE = 3'd2;
  localparam logic [2:0] EVENT_RING_SIZE = 3'd3;
  localparam logic [2:0] EVENT_CLEAR_FLAGS = 3'd4;
  localparam logic [2:0] EVENT_REJECT = 3'd5;

  // parked completion lanes per bank
  localparam int HOLD_DEPTH = 3;

endpackage
