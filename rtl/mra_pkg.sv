// Iocaste-MRA sizes and field positions
package mra_pkg;

  // descriptor
  localparam int GROUP_BITS = 10;
  localparam int LENGTH_BITS = 16;
  localparam int TAG_BITS = 16;

  // group entry
  localparam int CHUNK_BITS = 9;
  localparam int CHUNK_COUNT_BITS = 10;

  // chunk
  localparam int COPIES_PER_CHUNK = 6;
  localparam int PORT_BITS = 5;
  localparam int INDEX_BITS = 11;

  // counters
  localparam int BANKS = 8;
  localparam int ROW_BITS = 8;
  localparam int PACKET_BITS = 28;
  localparam int BYTE_BITS = 36;
  localparam int COUNTER_BITS = PACKET_BITS + BYTE_BITS;

  // coalescing queue
  localparam int QUEUE_DEPTH = 12;
  localparam int CREDIT_BITS = 3;

  // Walker credits per bank. The queue proof bounds a queue's demand (entries held plus the
  // entries that the lanes and the counter read allocate in one cycle) at 12 with 16 credits.
  localparam int LANE_CREDITS = 16;

  // completion
  localparam int COPY_COUNT_BITS = 12;
  localparam int CMPL_FIFO_DEPTH = 8;

  // membership
  localparam int MEMBER_BITS = 8;

  // completion status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_INVALID_GROUP = 2'd1;
  localparam logic [1:0] STATUS_EMPTY_LIST = 2'd2;

endpackage
