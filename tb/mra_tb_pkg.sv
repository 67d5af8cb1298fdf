`timescale 1ns/1ps

// Formats and address map of Iocaste-MRA as the testbench sees them
package mra_tb_pkg;

  localparam int GROUPS = 1024;
  localparam int CHUNKS = 512;
  localparam int COUNTERS = 2048;
  localparam int MEMBERSHIP_WORDS = 512;
  localparam int ENTRIES = 2048;
  localparam int PACKET_BITS = 28;
  localparam int BYTE_BITS = 36;
  localparam int COPY_COUNT_MAX = 4095;

  // completion status
  localparam int STATUS_OK = 0;
  localparam int STATUS_INVALID_GROUP = 1;
  localparam int STATUS_EMPTY_LIST = 2;

  // address map
  localparam logic [19:0] GROUP_BASE = 20'h00000;
  localparam logic [19:0] CHUNK_BASE = 20'h10000;
  localparam logic [19:0] COUNTER_BASE = 20'h20000;
  localparam logic [19:0] CLEAR_BASE = 20'h24000;
  localparam logic [19:0] MEMBERSHIP_BASE = 20'h30000;
  localparam logic [19:0] STATUS_ADDRESS = 20'h40000;
  localparam logic [19:0] SNAPSHOT_LOW_ADDRESS = 20'h40004;
  localparam logic [19:0] SNAPSHOT_HIGH_ADDRESS = 20'h40008;
  localparam logic [19:0] SNAPSHOT_INDEX_ADDRESS = 20'h4000C;

  // STATUS bits
  localparam int GROUP_PENDING = 0;
  localparam int SNAPSHOT_HELD = 1;
  localparam int JOIN_SATURATED = 2;
  localparam int LEAVE_AT_ZERO = 3;

  // AHB-Lite
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] WORD = 3'b010;
  localparam int OKAY = 0;
  localparam int ERROR = 1;

  // membership operations
  localparam int JOIN = 1;
  localparam int LEAVE = 2;

  typedef enum int {
    KIND_NONE,
    KIND_GROUP,
    KIND_CHUNK,
    KIND_COUNTER,
    KIND_CLEAR,
    KIND_MEMBERSHIP,
    KIND_STATUS,
    KIND_SNAPSHOT_LOW,
    KIND_SNAPSHOT_HIGH,
    KIND_SNAPSHOT_INDEX
  } kind_t;

  // register decode of an aligned word address
  function automatic kind_t decode(logic [19:0] address, output int index, output int word);
    index = 0;
    word = 0;
    if (address < GROUP_BASE + 20'h01000) begin
      index = int'(address[11:2]);
      return KIND_GROUP;
    end
    if (address >= CHUNK_BASE && address < CHUNK_BASE + 20'h02000) begin
      index = int'(address[12:4]);
      word = int'(address[3:2]);
      return KIND_CHUNK;
    end
    if (address >= COUNTER_BASE && address < COUNTER_BASE + 20'h04000) begin
      index = int'(address[13:3]);
      word = int'(address[2]);
      return KIND_COUNTER;
    end
    if (address >= CLEAR_BASE && address < CLEAR_BASE + 20'h04000) begin
      index = int'(address[13:3]);
      word = int'(address[2]);
      return KIND_CLEAR;
    end
    if (address >= MEMBERSHIP_BASE && address < MEMBERSHIP_BASE + 20'h00800) begin
      index = int'(address[10:2]);
      return KIND_MEMBERSHIP;
    end
    case (address)
      STATUS_ADDRESS: return KIND_STATUS;
      SNAPSHOT_LOW_ADDRESS: return KIND_SNAPSHOT_LOW;
      SNAPSHOT_HIGH_ADDRESS: return KIND_SNAPSHOT_HIGH;
      SNAPSHOT_INDEX_ADDRESS: return KIND_SNAPSHOT_INDEX;
      default: return KIND_NONE;
    endcase
  endfunction

  // A user access (ahb_hprot[1] low) may not change state: every write, and every counter low-word read,
  // which replaces the snapshot even when it does not clear.
  function automatic bit changes_state(logic [19:0] address, bit write);
    int index;
    int word;
    kind_t kind;
    kind = decode(address, index, word);
    return write || ((kind == KIND_COUNTER || kind == KIND_CLEAR) && word == 0);
  endfunction

  // ERROR whatever the core's state
  function automatic bit access_is_error(logic [19:0] address, bit write, logic [2:0] size, bit privileged);
    int index;
    int word;
    kind_t kind;
    if (size != WORD || address[1:0] != 2'b00) begin
      return 1'b1;
    end
    kind = decode(address, index, word);
    if (kind == KIND_NONE) begin
      return 1'b1;
    end
    if (write && kind inside {KIND_COUNTER, KIND_CLEAR, KIND_SNAPSHOT_LOW, KIND_SNAPSHOT_HIGH, KIND_SNAPSHOT_INDEX}) begin
      return 1'b1;
    end
    if (!privileged && changes_state(address, write)) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] group_entry(int head, int count, bit valid);
    logic [31:0] entry;
    entry = '0;
    entry[8:0] = head[8:0];
    entry[25:16] = count[9:0];
    entry[31] = valid;
    return entry;
  endfunction

  function automatic logic [15:0] copy_field(int index, int port);
    return {port[4:0], index[10:0]};
  endfunction

  function automatic logic [63:0] descriptor_word(int group, int length, int tag);
    logic [63:0] word;
    word = '0;
    word[9:0] = group[9:0];
    word[31:16] = length[15:0];
    word[47:32] = tag[15:0];
    return word;
  endfunction

  function automatic logic [31:0] membership_word(int entry, int operation);
    logic [31:0] word;
    word = '0;
    word[10:0] = entry[10:0];
    word[17:16] = operation[1:0];
    return word;
  endfunction

  function automatic logic [63:0] completion_word(int tag, logic [31:0] mask, int count, int status);
    logic [63:0] word;
    int saturated;
    saturated = count > COPY_COUNT_MAX ? COPY_COUNT_MAX : count;
    word = '0;
    word[15:0] = tag[15:0];
    word[47:16] = mask;
    word[59:48] = saturated[11:0];
    word[61:60] = status[1:0];
    return word;
  endfunction

  function automatic int membership_apply(int count, int operation);
    if (operation == JOIN && count < 255) begin
      return count + 1;
    end
    if (operation == LEAVE && count > 0) begin
      return count - 1;
    end
    return count;
  endfunction

endpackage
