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

  // Register depths behind the port timing of the interface specification, in edges of the
  // clock that runs each stage. The modules that build these stages check their own share.

  // clock crossings
  localparam int SYNC_STAGES = 2;             // two-flop synchronizers

  // fabric side, hclk
  localparam int FABRIC_ISSUE_DEPTH = 1;      // address phase to request
  localparam int FABRIC_RESPONSE_DEPTH = 1;   // acknowledge seen to hreadyout
  localparam int RESET_STATE_DEPTH = 1;       // reset state register, either side
  localparam int RESET_ECHO_DEPTH = 1;        // fabric echo of the core reset
  localparam int OUTCOME_DEPTH = SYNC_STAGES; // data phase's last edge to the request's fall, hresetn at
                                              // that edge through its synchronizer

  // core side, clk, from the first edge that sees the request high
  localparam int REGISTER_ACK_DEPTH = 2;      // start, acknowledge
  localparam int UNIT_REQUEST_DEPTH = 2;      // start, request to a unit
  localparam int CORE_ACK_DEPTH = 1;          // acknowledge behind a unit
  localparam int SNAPSHOT_DEPTH = 1;          // counter result taken
  localparam int ACK_RELEASE_DEPTH = 1;       // request low to acknowledge low
  localparam int STICKY_DEPTH = 1;            // sticky STATUS bits
  localparam int HELD_CLEAR_DEPTH = 1;        // outcome taken to SNAPSHOT_HELD clear

  // units behind the core
  localparam int TABLE_ACCESS_DEPTH = 2;      // busy, table acknowledge
  localparam int MEMBER_ACCESS_DEPTH = 3;     // issue, write, membership acknowledge
  localparam int MEMBER_FLAG_DEPTH = 2;       // write, clipped flag
  localparam int READY_DEPTH = 1;             // desc_ready, memb_ready
  localparam int READ_TAKE_DEPTH = 1;         // counter read taken by the bank
  localparam int QUEUE_SLOT_DEPTH = 1;        // queue slot
  localparam int BANK_READ_DEPTH = 2;         // write stage, read valid
  localparam int TABLE_WAIT_LIMIT = 16;       // AHB wait before it wins a table macro

  // descriptor to queue
  localparam int LOOKUP_DEPTH = 2;            // group read, entry buffer
  localparam int CHUNK_READ_DEPTH = 1;        // chunk read
  localparam int LANE_ISSUE_DEPTH = 2;        // chunk buffer, lanes
  localparam int LANE_DEPTH = 2;              // middle and bank stages

  // port timing depths
  localparam int TABLE_ACK_DEPTH = UNIT_REQUEST_DEPTH + TABLE_ACCESS_DEPTH + CORE_ACK_DEPTH;
  localparam int MEMBER_ACK_DEPTH = UNIT_REQUEST_DEPTH + MEMBER_ACCESS_DEPTH + CORE_ACK_DEPTH;
  localparam int READ_ENTRY_DEPTH = UNIT_REQUEST_DEPTH + READ_TAKE_DEPTH + QUEUE_SLOT_DEPTH;
  localparam int COUNTER_ACK_DEPTH = READ_ENTRY_DEPTH + BANK_READ_DEPTH + SNAPSHOT_DEPTH + CORE_ACK_DEPTH;
  localparam int MEMBER_STATUS_DEPTH = MEMBER_FLAG_DEPTH + STICKY_DEPTH;
  localparam int UPDATE_QUEUE_DEPTH = LOOKUP_DEPTH + CHUNK_READ_DEPTH + LANE_ISSUE_DEPTH + LANE_DEPTH + QUEUE_SLOT_DEPTH;

  // Minimum reset lengths, a requirement. Each side holds its reset state until the other side
  // echoes it, so no register stage sets them.
  localparam int RESET_CLK_CYCLES = 8;
  localparam int RESET_HCLK_CYCLES = 3;

endpackage
