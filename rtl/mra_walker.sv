// List walker
//
// Each accepted group entry takes a place in descriptor order and, unless its
// list is empty, a walk slot holding the address of its next chunk. One chunk
// is read per cycle, for the oldest slot whose next address has come back from
// its last read, or else straight from the group entry, so two walks in flight
// fill every cycle. Chunks go on the lanes in read order, and a walk completes
// in order once its last chunk is on the lanes.
module mra_walker
  import mra_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic                                          scan_en,

  // group entries
  input  logic                                          grp_valid,
  output logic                                          grp_ready,
  input  logic [LENGTH_BITS-1:0]                        grp_length,
  input  logic [TAG_BITS-1:0]                           grp_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                                   grp_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  // lanes and credits
  output logic [COPIES_PER_CHUNK-1:0]                   lane_valid,
  output logic [COPIES_PER_CHUNK-1:0][INDEX_BITS-1:0]   lane_index,
  output logic [COPIES_PER_CHUNK-1:0][LENGTH_BITS-1:0]  lane_length,
  input  logic [BANKS-1:0][CREDIT_BITS-1:0]             credit_in,

  // completions
  output logic                                          cpl_valid,
  output logic [63:0]                                   cpl_data,
  input  logic                                          cpl_credit,

  // AHB chunk access
  input  logic                                          chk_req,
  input  logic                                          chk_write,
  input  logic [CHUNK_BITS-1:0]                         chk_addr,
  input  logic [127:0]                                  chk_wdata,
  output logic                                          chk_ack,
  output logic [127:0]                                  chk_rdata
);

  localparam int SLOTS = 4;
  localparam int SLOT_BITS = 2;
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;
  localparam int ORDER_DEPTH = 8;
  localparam int ORDER_BITS = 3;
  localparam int BUFFER_DEPTH = 3;
  localparam int MACROS = 2;
  localparam int RESERVE_BITS = $clog2(BUFFER_DEPTH + 1);

  // pair (i, j) with i < j
  function automatic int pair(input int i, input int j);
    return j * (j - 1) / 2 + i;
  endfunction

  // group entry
  logic                          entry_valid;
  logic [CHUNK_COUNT_BITS-1:0]   entry_count;
  logic [CHUNK_BITS-1:0]         entry_head;
  logic                          entry_single;
  logic [1:0]                    entry_status;
  logic                          accept;
  logic                          walk_start;

  // walk slots
  logic [SLOTS-1:0]                          slot_valid;
  logic [SLOTS-1:0]                          slot_ready;
  logic [SLOTS-1:0][CHUNK_BITS-1:0]          slot_chunk;
  logic [SLOTS-1:0][CHUNK_COUNT_BITS-1:0]    slot_remaining;
  logic [SLOTS-1:0][ORDER_BITS-1:0]          slot_order;
  logic [PAIRS-1:0]                          slot_before;
  logic [SLOTS-1:0][SLOTS-1:0]               older_than;
  logic [SLOTS-1:0]                          eligible;
  logic [SLOTS-1:0]                          oldest;
  logic                                      any_eligible;
  logic [SLOTS-1:0]                          free;
  logic [SLOTS-1:0]                          allocate;
  logic                                      allocate_slot;
  logic                                      allocation_clk;

  // chunk read
  logic [RESERVE_BITS-1:0]       reserved;
  logic                          read_open;
  logic                          read_launch;
  logic                          head_read;
  logic [SLOTS-1:0]              slot_read;
  logic [CHUNK_BITS-1:0]         read_chunk;
  logic                          read_last;
  logic [SLOT_BITS-1:0]          read_slot;
  logic [ORDER_BITS-1:0]         read_order;
  logic [CHUNK_BITS-1:0]         oldest_chunk;
  logic [CHUNK_COUNT_BITS-1:0]   oldest_remaining;
  logic [ORDER_BITS-1:0]         oldest_order;
  logic [SLOT_BITS-1:0]          oldest_slot;
  logic [SLOT_BITS-1:0]          free_slot;

  // read in flight
  logic                          inflight_valid;
  logic                          inflight_macro;
  logic [SLOT_BITS-1:0]          inflight_slot;
  logic [ORDER_BITS-1:0]         inflight_order;
  logic                          inflight_last;
  logic [127:0]                  land_chunk;

  // AHB chunk access
  logic                          chunk_idle;
  logic                          chunk_busy;
  logic                          chunk_grant;
  logic [4:0]                    chunk_wait;
  logic                          chunk_urgent;
  logic                          rdata_load;

  // macros
  logic [MACROS-1:0]             ahb_use;
  logic [MACROS-1:0]             macro_enable;
  logic [MACROS-1:0]             macro_write;
  logic [MACROS-1:0][7:0]        macro_address;
  logic [MACROS-1:0][127:0]      macro_rdata;

  // issue and order
  logic                          pop;
  logic [ORDER_BITS-1:0]         order_tail;
  logic                          order_space;
  logic [ORDER_BITS-1:0]         head_order;
  logic [LENGTH_BITS-1:0]        head_length;
  logic [COPIES_PER_CHUNK-1:0][PORT_BITS-1:0]  issue_port;
  logic [ORDER_BITS-1:0]         issue_order;
  logic                          issue_done;

  // group entry fields
  assign entry_valid = grp_entry[31];
  assign entry_count = grp_entry[25:16];
  assign entry_head = grp_entry[CHUNK_BITS-1:0];
  assign entry_single = entry_count == CHUNK_COUNT_BITS'(1);

  always_comb begin
    if (~entry_valid) begin
      entry_status = STATUS_INVALID_GROUP;
    end else if (entry_count == '0) begin
      entry_status = STATUS_EMPTY_LIST;
    end else begin
      entry_status = STATUS_OK;
    end
  end

  assign free = ~slot_valid;
  assign grp_ready = order_space & (|free);
  assign accept = grp_valid & grp_ready;
  assign walk_start = accept & (entry_status == STATUS_OK);

  // slot ages, from one bit a pair
  for (genvar s = 0; s < SLOTS; s++) begin : age
    for (genvar j = 0; j < SLOTS; j++) begin : other
      if (j < s) begin : earlier
        assign older_than[s][j] = slot_before[pair(j, s)];
      end else if (j > s) begin : later
        assign older_than[s][j] = ~slot_before[pair(s, j)];
      end else begin : itself
        assign older_than[s][j] = 1'b0;
      end
    end
  end

  assign eligible = slot_valid & slot_ready;
  assign any_eligible = |eligible;

  for (genvar s = 0; s < SLOTS; s++) begin : pick
    assign oldest[s] = eligible[s] & ((eligible & older_than[s]) == '0);
  end

  always_comb begin
    oldest_chunk = '0;
    oldest_remaining = '0;
    oldest_order = '0;
    oldest_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      oldest_chunk = oldest_chunk | ({CHUNK_BITS{oldest[s]}} & slot_chunk[s]);
      oldest_remaining = oldest_remaining | ({CHUNK_COUNT_BITS{oldest[s]}} & slot_remaining[s]);
      oldest_order = oldest_order | ({ORDER_BITS{oldest[s]}} & slot_order[s]);
      oldest_slot = oldest_slot | ({SLOT_BITS{oldest[s]}} & SLOT_BITS'(s));
    end
  end

  // lowest free slot
  always_comb begin
    allocate = '0;
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (free[s]) begin
        allocate = '0;
        allocate[s] = 1'b1;
        free_slot = SLOT_BITS'(s);
      end
    end
  end

  // chunk read for the oldest ready slot, else for the new walk's head
  assign read_open = (reserved != RESERVE_BITS'(BUFFER_DEPTH)) & ~chunk_urgent;
  assign slot_read = {SLOTS{read_open}} & oldest;
  assign head_read = read_open & ~any_eligible & walk_start;
  assign read_launch = read_open & (any_eligible | walk_start);
  assign read_chunk = any_eligible ? oldest_chunk : entry_head;
  assign read_last = any_eligible ? (oldest_remaining == CHUNK_COUNT_BITS'(1)) : entry_single;
  assign read_slot = any_eligible ? oldest_slot : free_slot;
  assign read_order = any_eligible ? oldest_order : order_tail;

  // a walk whose only chunk is read at once needs no slot
  assign allocate_slot = walk_start & ~(head_read & entry_single);

  // slot control
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_ready <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (allocate_slot & allocate[s]) begin
          slot_valid[s] <= 1'b1;
          slot_ready[s] <= ~head_read;
        end else if (slot_read[s]) begin
          slot_valid[s] <= slot_remaining[s] != CHUNK_COUNT_BITS'(1);
          slot_ready[s] <= 1'b0;
        end else if (inflight_valid & ~inflight_last & (inflight_slot == SLOT_BITS'(s))) begin
          slot_ready[s] <= 1'b1;
        end
      end
    end
  end

  // Slot data, gated by load condition. The chunk loads on allocation or on a
  // landing that no read of the slot overrides, and the count on allocation or
  // a read. A landing must never step the count or touch the order, which
  // stays with the allocation gate below.
  for (genvar s = 0; s < SLOTS; s++) begin : slot
    logic allocate_here;
    logic land_here;
    logic chunk_load;
    logic remaining_load;
    logic chunk_clk;
    logic remaining_clk;

    assign allocate_here = allocate_slot & allocate[s];
    assign land_here = inflight_valid & (inflight_slot == SLOT_BITS'(s));
    assign chunk_load = allocate_here | (land_here & ~slot_read[s]);
    assign remaining_load = allocate_here | slot_read[s];

    mra_clock_gate u_chunk_gate (
      .clk         (clk),
      .enable      (chunk_load),
      .test_enable (scan_en),
      .gated_clk   (chunk_clk)
    );

    always_ff @(posedge chunk_clk) begin
      slot_chunk[s] <= allocate_here ? entry_head : land_chunk[120:112];
    end

    mra_clock_gate u_remaining_gate (
      .clk         (clk),
      .enable      (remaining_load),
      .test_enable (scan_en),
      .gated_clk   (remaining_clk)
    );

    always_ff @(posedge remaining_clk) begin
      if (allocate_here) begin
        slot_remaining[s] <= head_read ? entry_count - 1'b1 : entry_count;
      end else begin
        slot_remaining[s] <= slot_remaining[s] - 1'b1;
      end
    end
  end

  // slot order and ages, on any allocation
  mra_clock_gate u_allocation_gate (
    .clk         (clk),
    .enable      (allocate_slot),
    .test_enable (scan_en),
    .gated_clk   (allocation_clk)
  );

  always_ff @(posedge allocation_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (allocate[s]) begin
        slot_order[s] <= order_tail;
      end
    end
  end

  // A new walk is younger than every other slot.
  always_ff @(posedge allocation_clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      for (int i = 0; i < SLOTS; i++) begin
        if ((i < j) & allocate[j]) begin
          slot_before[pair(i, j)] <= 1'b1;
        end else if ((i < j) & allocate[i]) begin
          slot_before[pair(i, j)] <= 1'b0;
        end
      end
    end
  end

  // read in flight and buffer places
  always_ff @(posedge clk) begin
    if (rst) begin
      inflight_valid <= 1'b0;
      reserved <= '0;
    end else begin
      inflight_valid <= read_launch;
      reserved <= reserved + read_launch - pop;
    end
  end

  always_ff @(posedge clk) begin
    inflight_macro <= read_chunk[CHUNK_BITS-1];
    inflight_slot <= read_slot;
    inflight_order <= read_order;
    inflight_last <= read_last;
  end

  assign land_chunk = macro_rdata[inflight_macro];

  // depths: read in flight, busy and ack, the urgent wait bit
  if (CHUNK_READ_DEPTH != 1 || TABLE_ACCESS_DEPTH != 2 || TABLE_WAIT_LIMIT != 16) begin : depth_check
    $error("mra_pkg walker depths differ from the registers built here");
  end

  // AHB takes a macro the walker leaves free
  assign chunk_idle = ~chunk_busy & ~chk_ack;
  assign chunk_urgent = chunk_wait[4];
  assign chunk_grant = chk_req & chunk_idle
                     & ~(read_launch & (read_chunk[CHUNK_BITS-1] == chk_addr[CHUNK_BITS-1]));

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_busy <= 1'b0;
      chk_ack <= 1'b0;
      chunk_wait <= '0;
    end else begin
      chunk_busy <= chunk_grant;
      chk_ack <= chunk_busy;
      if (chunk_grant) begin
        chunk_wait <= '0;
      end else if (chk_req & chunk_idle) begin
        chunk_wait <= chunk_wait + 1'b1;
      end
    end
  end

  // AHB read data, in two halves
  assign rdata_load = chunk_busy & ~chk_write;

  for (genvar h = 0; h < 2; h++) begin : rdata
    logic rdata_clk;

    mra_clock_gate u_rdata_gate (
      .clk         (clk),
      .enable      (rdata_load),
      .test_enable (scan_en),
      .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
      chk_rdata[64 * h +: 64] <= macro_rdata[chk_addr[CHUNK_BITS-1]][64 * h +: 64];
    end
  end

  // chunk macros
  for (genvar m = 0; m < MACROS; m++) begin : macro
    assign ahb_use[m] = chunk_grant & (chk_addr[CHUNK_BITS-1] == m);
    assign macro_enable[m] = ahb_use[m] | (read_launch & (read_chunk[CHUNK_BITS-1] == m));
    assign macro_write[m] = ahb_use[m] & chk_write;
    assign macro_address[m] = ahb_use[m] ? chk_addr[7:0] : read_chunk[7:0];

    mra_sram_chunk u_sram (
      .clk      (clk),
      .scan_en  (scan_en),
      .ce       (macro_enable[m]),
      .we       (macro_write[m]),
      .addr     (macro_address[m]),
      .wdata    (chk_wdata),
      .rdata    (macro_rdata[m])
    );
  end

  mra_walker_issue #(
    .ORDER_BITS   (ORDER_BITS)
  ) u_issue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .land_valid   (inflight_valid),
    .land_chunk   (land_chunk),
    .land_order   (inflight_order),
    .land_last    (inflight_last),
    .pop          (pop),
    .head_order   (head_order),
    .head_length  (head_length),
    .credit_in    (credit_in),
    .lane_valid   (lane_valid),
    .lane_index   (lane_index),
    .lane_length  (lane_length),
    .issue_port   (issue_port),
    .issue_order  (issue_order),
    .issue_done   (issue_done)
  );

  mra_walker_order #(
    .DEPTH           (ORDER_DEPTH)
  ) u_order (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .push            (accept),
    .push_tag        (grp_tag),
    .push_length     (grp_length),
    .push_status     (entry_status),
    .tail            (order_tail),
    .space           (order_space),
    .length_position (head_order),
    .length          (head_length),
    .issue_valid     (lane_valid),
    .issue_port      (issue_port),
    .issue_position  (issue_order),
    .issue_done      (issue_done),
    .cpl_valid       (cpl_valid),
    .cpl_data        (cpl_data),
    .cpl_credit      (cpl_credit)
  );

endmodule
