// Occupancy of bank 0's coalescing queue, on the walker's issue stage, the lanes and the queue
//
// The harness closes the credit loop of one bank with the real RTL and leaves every other input
// free, so that it can do all the real block does and more. A bound proved here therefore holds
// in the block. Bank 0 stands for every bank, since the walker and the lanes treat all banks alike
// and the queue is the same module in each.
module mra_queue_proof
  import mra_pkg::*;
#(
  parameter int TOTAL_BOUND = QUEUE_DEPTH,
  parameter int LANE_BOUND = QUEUE_DEPTH
) (
  input  logic                                  clk,

  // The landing chunk, its order and last flag are free at every cycle. The real walker lands at
  // most one chunk a cycle, only into a free buffer place and only from the chunk macros, so free
  // landings cover every real chunk list and also landings that the real one never makes.
  input  logic                                  land_valid,
  input  logic [127:0]                          land_chunk,
  input  logic [2:0]                            land_order,
  input  logic                                  land_last,

  // The length comes from the walker's order queue and only rides along with the copies.
  input  logic [LENGTH_BITS-1:0]                head_length,

  // The other banks return any count at any cycle, which covers every real return and lets the
  // head chunk wait on another bank's credits for any time.
  input  logic [BANKS-1:1][CREDIT_BITS-1:0]     other_credit,

  // The AHB-Lite core may raise a counter read of any row, with or without clear, at any cycle.
  // The real core holds a request until its accept and asks one bank at a time.
  input  logic                                  ctr_req,
  input  logic [ROW_BITS-1:0]                   ctr_row,
  input  logic                                  ctr_clear,

  // The core reset may come at any cycle after the first, for any number of cycles.
  input  logic                                  core_reset
);

  // Registers start in any state. The first cycle is always in reset, and the properties hold from
  // the edge that ends it.
  logic reset_seen = 1'b0;
  logic rst;

  always_ff @(posedge clk) begin
    reset_seen <= 1'b1;
  end

  assign rst = ~reset_seen | core_reset;

  // walker issue stage
  logic [COPIES_PER_CHUNK-1:0]                   lane_valid;
  logic [COPIES_PER_CHUNK-1:0][INDEX_BITS-1:0]   lane_index;
  logic [COPIES_PER_CHUNK-1:0][LENGTH_BITS-1:0]  lane_length;
  logic [BANKS-1:0][CREDIT_BITS-1:0]             walker_credit;

  mra_walker_issue #(
    .ORDER_BITS   (3)
  ) u_issue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .land_valid   (land_valid),
    .land_chunk   (land_chunk),
    .land_order   (land_order),
    .land_last    (land_last),
    .pop          (),
    .head_order   (),
    .head_length  (head_length),
    .credit_in    (walker_credit),
    .lane_valid   (lane_valid),
    .lane_index   (lane_index),
    .lane_length  (lane_length),
    .issue_port   (),
    .issue_order  (),
    .issue_done   ()
  );

  // lanes
  logic [BANKS-1:0][1:0]                         bank_valid;
  logic [BANKS-1:0][1:0][ROW_BITS-1:0]           bank_row;
  logic [BANKS-1:0][1:0][LENGTH_BITS-1:0]        bank_length;
  logic [BANKS-1:0][CREDIT_BITS-1:0]             bank_credit;
  logic [CREDIT_BITS-1:0]                        queue_credit;

  assign bank_credit = {other_credit, queue_credit};

  mra_lanes u_lanes (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .lane_valid    (lane_valid),
    .lane_index    (lane_index),
    .lane_length   (lane_length),
    .bank_valid    (bank_valid),
    .bank_row      (bank_row),
    .bank_length   (bank_length),
    .bank_credit   (bank_credit),
    .walker_credit (walker_credit)
  );

  // bank 0 queue
  // Nothing in the bank's pipelines holds the queue back, so its issue outputs are left open.
  mra_bank_queue #(
    .QUEUE_DEPTH       (QUEUE_DEPTH),
    .PACKET_DELTA_BITS (3),
    .BYTE_DELTA_BITS   (3 + LENGTH_BITS)
  ) u_queue (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .upd_valid     (bank_valid[0]),
    .upd_row       (bank_row[0]),
    .upd_length    (bank_length[0]),
    .credit        (queue_credit),
    .ctr_req       (ctr_req),
    .ctr_accept    (),
    .ctr_row       (ctr_row),
    .ctr_clear     (ctr_clear),
    .issue_valid   (),
    .issue_address (),
    .issue_read    (),
    .issue_clear   (),
    .entry_packets (),
    .entry_bytes   ()
  );

  // occupancy
  logic [QUEUE_DEPTH-1:0] entries;
  logic [QUEUE_DEPTH-1:0] lane_entries;

  assign entries = u_queue.valid_q;
  assign lane_entries = u_queue.valid_q & ~u_queue.from_ahb_q;

  // Proof steps. Each step proves its own group of properties and assumes the groups of the
  // steps before it, which are proved without it, so no step rests on itself. A group that is
  // neither proved nor assumed is left out.
`define QUEUE_GROUP(group, label, property) \
  `ifdef PROVE_``group label: assert (property); `elsif ASSUME_``group label: assume (property); `endif

  localparam int COPIES = COPIES_PER_CHUNK;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  function automatic int copy_pair(input int j, input int k);
    return k * (k - 1) / 2 + j;
  endfunction

  // Counts and sums are kept a few bits wide, because the installed Yices is not trusted on wide sums.
  function automatic logic [COUNT_BITS-1:0] count_slots(input logic [QUEUE_DEPTH-1:0] slots);
    count_slots = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      count_slots = count_slots + COUNT_BITS'(slots[i]);
    end
  endfunction

  // walker: the credit check and the lane data read the same head entry, whose bank pairs
  // match its copies
  always_comb begin
    if (reset_seen) begin
      `QUEUE_GROUP(WALKER, head_one, u_issue.head == 3'b001 || u_issue.head == 3'b010 || u_issue.head == 3'b100)
      `QUEUE_GROUP(WALKER, head_copy, u_issue.head_lane == u_issue.head)
    end
  end

  for (genvar e = 0; e < 3; e++) begin : buffered
    for (genvar k = 1; k < COPIES; k++) begin : later
      for (genvar j = 0; j < k; j++) begin : earlier
        always_comb begin
          if (reset_seen && u_issue.entry_valid[e]) begin
            `QUEUE_GROUP(WALKER, same_bank, u_issue.entry_same[e][copy_pair(j, k)]
                                            == (u_issue.entry_copy[e][j][2:0] == u_issue.entry_copy[e][k][2:0]))
          end
        end
      end
    end
  end

  // queue: the age order of the entries is transitive
  for (genvar a = 0; a < QUEUE_DEPTH; a++) begin : first
    for (genvar b = 0; b < QUEUE_DEPTH; b++) begin : second
      for (genvar c = 0; c < QUEUE_DEPTH; c++) begin : third
        if (a != b && b != c && a != c) begin : distinct
          always_comb begin
            if (reset_seen && entries[a] && entries[b] && entries[c] && u_queue.older[a][b] && u_queue.older[b][c]) begin
              `QUEUE_GROUP(AGE, age_order, u_queue.older[a][c])
            end
          end
        end
      end
    end
  end

  // so each macro with an entry issues exactly one
  for (genvar m = 0; m < 2; m++) begin : macro
    always_comb begin
      if (reset_seen) begin
        `QUEUE_GROUP(ISSUE, issue_some, |u_queue.issue[m] == |u_queue.candidate[m])
        `QUEUE_GROUP(ISSUE, issue_one, (u_queue.issue[m] & (u_queue.issue[m] - 1'b1)) == '0)
      end
    end
  end

  // credits of bank 0: every one is in the walker, on the way to the queue, in the queue or on
  // the way back
  logic [2:0] lane_copies;
  logic [2:0] middle_copies;
  logic [5:0] credit_sum;

  always_comb begin
    lane_copies = '0;
    middle_copies = '0;
    for (int k = 0; k < COPIES; k++) begin
      lane_copies = lane_copies + 3'(lane_valid[k] && lane_index[k][2:0] == 3'd0);
      middle_copies = middle_copies + 3'(u_lanes.middle_valid[k] && u_lanes.middle_index[k][2:0] == 3'd0);
    end
    credit_sum = 6'(u_issue.credit[0]) + 6'(lane_copies) + 6'(middle_copies) + 6'(bank_valid[0][0]) + 6'(bank_valid[0][1])
               + 6'(count_slots(lane_entries)) + 6'(u_queue.credit_q) + 6'(walker_credit[0]);
  end

  always_comb begin
    if (reset_seen) begin
      `QUEUE_GROUP(CREDIT, credit_loop, credit_sum == 6'(QUEUE_DEPTH - 1))
      `QUEUE_GROUP(CREDIT, lane_pair, lane_copies <= 3'd2)
      `QUEUE_GROUP(CREDIT, middle_pair, middle_copies <= 3'd2)
      // one counter read at a time, from its take until it issues
      `QUEUE_GROUP(CREDIT, read_one, count_slots(entries & u_queue.from_ahb_q) + COUNT_BITS'(u_queue.ctr_accept_q)
                                     == COUNT_BITS'(u_queue.read_queued_q))
    end
  end

  // Credits of bank 0 that came back three to six cycles ago are still in the walker or on the
  // lanes, because a returned credit takes that long to become an update again.
  logic [CREDIT_BITS-1:0] returned [3:6];
  logic [5:0] walker_side [3:6];
  logic [5:0] returned_sum [3:6];

  always_ff @(posedge clk) begin
    if (rst) begin
      returned <= '{default: '0};
    end else begin
      returned[3] <= walker_credit[0];
      for (int age = 4; age <= 6; age++) begin
        returned[age] <= returned[age - 1];
      end
    end
  end

  always_comb begin
    walker_side[3] = 6'(u_issue.credit[0]);
    walker_side[4] = walker_side[3] + 6'(lane_copies);
    walker_side[5] = walker_side[4] + 6'(middle_copies);
    walker_side[6] = walker_side[5] + 6'(bank_valid[0][0]) + 6'(bank_valid[0][1]);
    returned_sum[3] = 6'(returned[3]);
    for (int age = 4; age <= 6; age++) begin
      returned_sum[age] = returned_sum[age - 1] + 6'(returned[age]);
    end
  end

  for (genvar age = 3; age <= 6; age++) begin : chain
    always_comb begin
      if (reset_seen) begin
        `QUEUE_GROUP(CHAIN, returned_waits, walker_side[age] >= returned_sum[age])
      end
    end
  end

  // occupancy
  always_comb begin
    if (reset_seen) begin
      `QUEUE_GROUP(BOUND, total_bound, count_slots(entries) <= COUNT_BITS'(TOTAL_BOUND))
      `QUEUE_GROUP(BOUND, lane_bound, count_slots(lane_entries) <= COUNT_BITS'(LANE_BOUND))
    end
  end

  // Slot facts, each of which says that something never happens, so a counterexample is a trace
  // in which it does. A fill is seen in the low clock phase, whose inputs the next edge takes.
  logic fill_cycle;
  logic [QUEUE_DEPTH-1:0] same_row_update;

  assign fill_cycle = reset_seen & ~rst & ~clk;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : slot
    assign same_row_update[i] = lane_entries[i] & (u_queue.row_q[i] == u_queue.read_row_q);

    always_comb begin
      if (reset_seen) begin
        `QUEUE_GROUP(SLOT, never_hold, !entries[i])
        `QUEUE_GROUP(SLOT, never_read_hold, !(entries[i] & u_queue.from_ahb_q[i]))
      end
      if (fill_cycle) begin
        `QUEUE_GROUP(SLOT, never_read_fill, !u_queue.fill_ahb[i])
        `QUEUE_GROUP(SLOT, never_port0_fill, !u_queue.fill[0][i])
        `QUEUE_GROUP(SLOT, never_port1_fill, !u_queue.fill[1][i])
      end
    end
  end

  // a read entering slot 4 beside a lane entry of its row in a higher slot
  always_comb begin
    if (fill_cycle) begin
      `QUEUE_GROUP(SLOT, never_read_beside_row, !(u_queue.fill_ahb[4] & |same_row_update[QUEUE_DEPTH-1:5]))
      `QUEUE_GROUP(SLOT, never_read_beside_waiting_row,
                   !(u_queue.fill_ahb[4] & |(same_row_update[QUEUE_DEPTH-1:5] & ~u_queue.issuing[QUEUE_DEPTH-1:5])))
    end
  end

endmodule
