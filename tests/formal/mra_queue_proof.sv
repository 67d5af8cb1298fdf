// Demand on the coalescing queue of bank BANK, on the walker's issue stage, the lanes, that bank
// and the AHB-Lite core
//
// The harness closes one bank's credit loop with the real RTL and leaves every other input free,
// so it can do all that the block does and more, and a bound proved here holds in the block. The
// proof runs once for each bank, on that bank's credit counter in the walker, its lane stage and
// its request line of the core. With READS_FROM_CORE the AHB-Lite core makes the counter reads.
// Without it, the read request, row and clear are free, and a step that bounds the queue assumes
// instead the read spacing that a step with the core proves.
module mra_queue_proof
  import mra_pkg::*;
#(
  parameter int BANK = 0,
  parameter int CREDITS = QUEUE_DEPTH - 1,
  parameter int DEMAND_BOUND = QUEUE_DEPTH,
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
  // The bit of bank BANK is not used.
  input  logic [BANKS-1:0][CREDIT_BITS-1:0]     other_credit,

  // Counter read of the bank without the core. With FREE_BANK_REQUEST the request also reaches the
  // bank beside the core's, a bad input on which the flag group must fail.
  input  logic                                  read_request,
  input  logic [ROW_BITS-1:0]                   read_row,
  input  logic                                  read_clear,

  // The fabric side of the core is free, request fields, outcome and echo included, so it
  // covers every fabric, fabric resets that orphan a request among them.
  input  logic                                  req_sync,
  input  logic [15:0]                           req_addr,
  input  logic                                  req_write,
  input  logic [31:0]                           req_wdata,
  input  logic                                  outcome,
  input  logic                                  core_echo_sync,

  // The descriptor count and the sticky flags only feed the status word.
  input  logic                                  grp_lookup,
  input  logic                                  walk_done,
  input  logic                                  mbr_saturated,
  input  logic                                  mbr_at_zero,

  // Acks of the group table, the chunk table and the membership come at any cycle in which the
  // core holds their request. Each of them acks only a request that it took, and the core holds a
  // request until its ack, both under the core reset, so no real ack comes without its request.
  input  logic                                  tbl_answer,
  input  logic                                  chk_answer,
  input  logic                                  mbr_answer,

  // The other banks accept a read only while the core asks them, and answer it at any cycle from
  // the accept on, or in a reset cycle or the cycle after, in which a read that had reached its
  // write stage still reports. A bank answers a read at most once and no other way.
  input  logic [BANKS-1:0]                      other_accept,
  input  logic [BANKS-1:0]                      other_rvalid,

  // The core reset may come at any cycle after the first, for any number of cycles.
  input  logic                                  core_reset
);

  // Registers start in any state. The first cycle is always in reset, and the properties hold from
  // the edge that ends it.
  logic reset_seen = 1'b0;
  logic rst;
  logic rst_before;

  always_ff @(posedge clk) begin
    reset_seen <= 1'b1;
    rst_before <= rst;
  end

  assign rst = ~reset_seen | core_reset;

  // elaborated bank
  // The run names its bank twice, so that a BANK left at its default stops the elaboration.
`ifdef PROOF_BANK
  if (BANK != `PROOF_BANK) begin : bank_check
    $error("harness elaborated for bank %0d, the run is for bank %0d", BANK, `PROOF_BANK);
  end
`endif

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

  always_comb begin
    bank_credit = other_credit;
    bank_credit[BANK] = queue_credit;
  end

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

  // the bank, with a free model of its counter macros
  localparam logic [BANKS-1:0] OTHERS = ~(BANKS'(1) << BANK);

  logic [BANKS-1:0]    ctr_req;
  logic [BANKS-1:0]    ctr_accept;
  logic [BANKS-1:0]    ctr_rvalid;
  logic [ROW_BITS-1:0] ctr_row;
  logic                ctr_clear;
  logic                bank_request;
  logic                bank_accept;
  logic                bank_rvalid;

`ifdef FREE_BANK_REQUEST
  assign bank_request = ctr_req[BANK] | read_request;
`else
  assign bank_request = ctr_req[BANK];
`endif

  mra_bank #(
    .QUEUE_DEPTH  (QUEUE_DEPTH)
  ) u_bank (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .upd_valid  (bank_valid[BANK]),
    .upd_row    (bank_row[BANK]),
    .upd_length (bank_length[BANK]),
    .credit     (queue_credit),
    .ctr_req    (bank_request),
    .ctr_accept (bank_accept),
    .ctr_row    (ctr_row),
    .ctr_clear  (ctr_clear),
    .ctr_rvalid (bank_rvalid),
    .ctr_rdata  ()
  );

`ifdef READS_FROM_CORE
  // other banks' reads
  logic [BANKS-1:0] other_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      other_open <= '0;
    end else begin
      other_open <= (other_open | ctr_accept) & ~ctr_rvalid & OTHERS;
    end
  end

  assign ctr_accept = (other_accept & ctr_req & OTHERS) | (BANKS'(bank_accept) << BANK);
  assign ctr_rvalid = (other_rvalid & (other_open | {BANKS{rst | rst_before}}) & OTHERS) | (BANKS'(bank_rvalid) << BANK);

  // AHB-Lite core
  // The fabric raises a request only for an address of its map, and the register page of the map
  // has zeros in the bits that select the unit, so these two bits are cleared with bit 15. Any
  // other address is free.
  logic [15:0] request_address;
  logic        tbl_req;
  logic        chk_req;
  logic        mbr_req;

  assign request_address = {req_addr[15], req_addr[14:13] & ~{2{req_addr[15]}}, req_addr[12:0]};

  mra_ahb_core u_core (
    .clk               (clk),
    .core_rst          (rst),
    .scan_en           (1'b0),
    .outcome           (outcome),
    .core_echo_sync    (core_echo_sync),
    .core_reset_state  (),
    .req_sync          (req_sync),
    .req_addr          (request_address),
    .req_write         (req_write),
    .req_wdata         (req_wdata),
    .ack               (),
    .response_data     (),
    .grp_lookup        (grp_lookup),
    .walk_done         (walk_done),
    .tbl_req           (tbl_req),
    .tbl_write         (),
    .tbl_addr          (),
    .tbl_wdata         (),
    .tbl_ack           (tbl_req & tbl_answer),
    .tbl_rdata         ('0),
    .chk_req           (chk_req),
    .chk_write         (),
    .chk_addr          (),
    .chk_wdata         (),
    .chk_ack           (chk_req & chk_answer),
    .chk_rdata         ('0),
    .mbr_req           (mbr_req),
    .mbr_write         (),
    .mbr_addr          (),
    .mbr_wdata         (),
    .mbr_ack           (mbr_req & mbr_answer),
    .mbr_rdata         ('0),
    .mbr_saturated     (mbr_saturated),
    .mbr_at_zero       (mbr_at_zero),
    .ctr_req           (ctr_req),
    .ctr_accept        (ctr_accept),
    .ctr_row           (ctr_row),
    .ctr_clear         (ctr_clear),
    .ctr_rvalid        (ctr_rvalid),
    .ctr_rdata         ('0)
  );
`else
  assign ctr_accept = BANKS'(bank_accept) << BANK;
  assign ctr_rvalid = BANKS'(bank_rvalid) << BANK;
  assign ctr_req = BANKS'(read_request) << BANK;
  assign ctr_row = read_row;
  assign ctr_clear = read_clear;
`endif

  // queue state
  logic [QUEUE_DEPTH-1:0] entries;
  logic [QUEUE_DEPTH-1:0] lane_entries;
  logic [QUEUE_DEPTH-1:0] read_entries;

  assign entries = u_bank.u_queue.valid_q;
  assign lane_entries = entries & ~u_bank.u_queue.from_ahb_q;
  assign read_entries = entries & u_bank.u_queue.from_ahb_q;

  // Proof steps. Each step proves its own groups of properties and assumes only groups that other
  // steps prove without them, so no step rests on itself. A group that is neither proved nor
  // assumed is left out.
`define QUEUE_GROUP(group, label, property) \
  `ifdef PROVE_``group label: assert (property); `elsif ASSUME_``group label: assume (property); `endif

  localparam int COPIES = COPIES_PER_CHUNK;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 4);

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
            if (reset_seen && entries[a] && entries[b] && entries[c]
                && u_bank.u_queue.older[a][b] && u_bank.u_queue.older[b][c]) begin
              `QUEUE_GROUP(AGE, age_order, u_bank.u_queue.older[a][c])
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
        `QUEUE_GROUP(ISSUE, issue_some, |u_bank.u_queue.issue[m] == |u_bank.u_queue.candidate[m])
        `QUEUE_GROUP(ISSUE, issue_one, (u_bank.u_queue.issue[m] & (u_bank.u_queue.issue[m] - 1'b1)) == '0)
      end
    end
  end

  // at most two copies a bank on each lane stage
  logic [2:0] lane_copies;
  logic [2:0] middle_copies;

  always_comb begin
    lane_copies = '0;
    middle_copies = '0;
    for (int k = 0; k < COPIES; k++) begin
      lane_copies = lane_copies + 3'(lane_valid[k] && lane_index[k][2:0] == 3'(BANK));
      middle_copies = middle_copies + 3'(u_lanes.middle_valid[k] && u_lanes.middle_index[k][2:0] == 3'(BANK));
    end
  end

  always_comb begin
    if (reset_seen) begin
      `QUEUE_GROUP(PAIR, lane_pair, lane_copies <= 3'd2)
      `QUEUE_GROUP(PAIR, middle_pair, middle_copies <= 3'd2)
    end
  end

  // Read issues of the bank in the last five cycles since the last reset. The core sees a read done
  // three cycles after its issue and asks for the next read three cycles after that at the
  // earliest, so a take needs none of them. That, and one read at a time in the queue, is all that
  // the steps which bound the queue know of the core. A read dropped for want of a slot would leave
  // the queue with fewer reads than it counts, so the count holds without the demand bound.
  logic       rst_before_two;
  logic [5:1] read_issued;

  always_ff @(posedge clk) begin
    rst_before_two <= rst_before;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= '0;
    end else begin
      read_issued <= {read_issued[4:1], |u_bank.u_queue.issue_read};
    end
  end

  always_comb begin
    if (reset_seen) begin
      `QUEUE_GROUP(SPACING, read_held, count_slots(read_entries) + COUNT_BITS'(u_bank.u_queue.ctr_accept_q)
                                       <= COUNT_BITS'(u_bank.u_queue.read_queued_q))
      `QUEUE_GROUP(SPACING, read_spacing, !u_bank.u_queue.take || !(|u_bank.u_queue.issue_read || |read_issued))
    end
  end

`ifdef READS_FROM_CORE
  // A counter read is one operation of the core, which starts no other operation until it is done.
  // It is asked for from the dispatch until a bank takes it. The bank then holds it in its read
  // registers and queue until it issues, in the macro's write stage and in its result register, and
  // the core sees it done one cycle later. A core reset clears all but the result register, so a
  // stale result can still be seen one cycle after a reset and be done one more cycle later, while
  // the core is idle.
  logic       counter_read;
  logic [3:0] read_steps;

  assign counter_read = u_core.is_counter & ~u_core.counter_high;

  always_comb begin
    read_steps = 4'(u_core.dispatch & counter_read) + 4'(u_core.ctr_pending & ~|ctr_accept)
               + 4'(u_bank.u_queue.read_queued_q) + 4'(u_bank.u_pipe_0.read_valid) + 4'(u_bank.u_pipe_1.read_valid)
               + 4'(u_bank.ctr_rvalid_q) + 4'(u_core.counter_done);
    for (int b = 0; b < BANKS; b++) begin
      read_steps = read_steps + 4'(other_open[b]);
    end
  end

  always_comb begin
    if (reset_seen) begin
      `QUEUE_GROUP(READ, read_alone, read_steps <= 4'd1)
      `QUEUE_GROUP(READ, reset_idle, !rst_before || !(u_core.busy || u_core.dispatch || u_core.armed || u_core.counter_done))
      `QUEUE_GROUP(READ, reset_unarmed, !rst_before_two || !(u_core.busy || u_core.dispatch))
      `QUEUE_GROUP(READ, operation_legal, !u_core.busy || !(u_core.op_addr[15] && u_core.op_addr[14:13] != 2'b00))
      `QUEUE_GROUP(READ, dispatch_busy, !u_core.dispatch || u_core.busy)
      `QUEUE_GROUP(READ, asked_busy, !u_core.ctr_pending || (u_core.busy && !u_core.dispatch && counter_read))
      `QUEUE_GROUP(READ, table_busy, !tbl_req || (u_core.busy && !u_core.dispatch && u_core.is_group))
      `QUEUE_GROUP(READ, chunk_busy, !chk_req || (u_core.busy && !u_core.dispatch && u_core.is_chunk && u_core.chunk_commit))
      `QUEUE_GROUP(READ, member_busy, !mbr_req || (u_core.busy && !u_core.dispatch && u_core.is_member))
      `QUEUE_GROUP(READ, queued_busy, !(u_bank.u_queue.read_queued_q || u_bank.u_pipe_0.read_valid || u_bank.u_pipe_1.read_valid)
                                      || (u_core.busy && !u_core.dispatch && counter_read && u_core.op_addr[3:1] == 3'(BANK)))
      `QUEUE_GROUP(READ, result_busy, !u_bank.ctr_rvalid_q || rst_before
                                      || (u_core.busy && counter_read && u_core.op_addr[3:1] == 3'(BANK)))
      `QUEUE_GROUP(READ, done_busy, !u_core.counter_done || rst_before_two
                                    || (u_core.busy && !u_core.dispatch && counter_read))
      `QUEUE_GROUP(READ, issued_reset, !(rst_before || rst_before_two) || read_issued == '0)
      `QUEUE_GROUP(READ, issued_write, !read_issued[1] || u_bank.u_pipe_0.read_valid || u_bank.u_pipe_1.read_valid)
      `QUEUE_GROUP(READ, issued_result, !read_issued[2] || u_bank.ctr_rvalid_q)
      `QUEUE_GROUP(READ, issued_done, !read_issued[3] || u_core.counter_done)
      `QUEUE_GROUP(READ, issued_idle, !read_issued[4] || !u_core.busy)
      `QUEUE_GROUP(READ, issued_unasked, !read_issued[5] || !u_core.ctr_pending)
    end
  end

  // Mutant 27's flag, rebuilt from the same request and read issues: it drops a queued read one
  // cycle after the take unless a read issues. The flag only gates the take, so if it agrees with
  // the design's whenever the bank is asked, the mutant takes the same reads in every cycle, all
  // its other state follows the design's and its ports can't tell them apart. The core asks only
  // in the take and accept cycles, and the next dispatch waits for the read to issue.
  logic short_queued_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      short_queued_q <= 1'b0;
    end else begin
      short_queued_q <= (bank_request & ~short_queued_q) | (short_queued_q & |u_bank.u_queue.issue_read);
    end
  end

  always_comb begin
    if (reset_seen) begin
      `QUEUE_GROUP(FLAG, request_held, !bank_request || u_bank.u_queue.take || u_bank.u_queue.ctr_accept_q)
      `QUEUE_GROUP(FLAG, short_accept, short_queued_q == u_bank.u_queue.ctr_accept_q)
      `QUEUE_GROUP(FLAG, short_agrees, !bank_request || short_queued_q == u_bank.u_queue.read_queued_q)
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : other
    always_comb begin
      if (reset_seen && b != BANK) begin
        `QUEUE_GROUP(READ, open_busy, !other_open[b] || (u_core.busy && !u_core.dispatch && !u_core.ctr_pending
                                                          && counter_read && u_core.op_addr[3:1] == 3'(b)))
      end
    end
  end
`endif

  // The walker's count of the bank's credits is read back from its sum with the returned count, at the
  // width that the credits need, because releases keep the count's register in one piece or in two.
  // The difference gives the register exactly.
  localparam int WALKER_BITS = $clog2(CREDITS + 1);

  logic [WALKER_BITS-1:0] walker_register;
  logic [5:0]             walker_count;

  assign walker_register = WALKER_BITS'(u_issue.credit_sum[BANK]) - WALKER_BITS'(walker_credit[BANK]);
  assign walker_count = 6'(walker_register);

  // credits of the bank: every one is in the walker, on the way to the queue, in the queue or on
  // the way back
  logic [5:0] credit_sum;

  always_comb begin
    credit_sum = walker_count + 6'(lane_copies) + 6'(middle_copies) + 6'(bank_valid[BANK][0]) + 6'(bank_valid[BANK][1])
               + 6'(count_slots(lane_entries)) + 6'(u_bank.u_queue.credit_q) + 6'(walker_credit[BANK]);
  end

  always_comb begin
    if (reset_seen) begin
      `QUEUE_GROUP(CREDIT, credit_loop, credit_sum == 6'(CREDITS))
    end
  end

  // Credits of the bank that came back three to six cycles ago are still in the walker or on the
  // lanes, because a returned credit takes that long to become an update again.
  logic [CREDIT_BITS-1:0] returned [3:6];
  logic [5:0] walker_side [3:6];
  logic [5:0] returned_sum [3:6];

  always_ff @(posedge clk) begin
    if (rst) begin
      returned <= '{default: '0};
    end else begin
      returned[3] <= walker_credit[BANK];
      for (int age = 4; age <= 6; age++) begin
        returned[age] <= returned[age - 1];
      end
    end
  end

  always_comb begin
    walker_side[3] = walker_count;
    walker_side[4] = walker_side[3] + 6'(lane_copies);
    walker_side[5] = walker_side[4] + 6'(middle_copies);
    walker_side[6] = walker_side[5] + 6'(bank_valid[BANK][0]) + 6'(bank_valid[BANK][1]);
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

  // Demand: the entries held, a slot issuing in this cycle among them, and the entries that this
  // cycle's updates and read allocate. Within the queue depth, every allocation finds a slot of its
  // own. The fill group states that again as the queue's own fill assertions do, and a step of its
  // own proves it from the demand bound.
  logic [COUNT_BITS-1:0] demand;

  assign demand = count_slots(entries) + COUNT_BITS'(u_bank.u_queue.allocate[0])
                + COUNT_BITS'(u_bank.u_queue.allocate[1]) + COUNT_BITS'(u_bank.u_queue.ctr_accept_q);

  always_comb begin
    if (reset_seen) begin
      `QUEUE_GROUP(DEMAND, demand_bound, demand <= COUNT_BITS'(DEMAND_BOUND))
      `QUEUE_GROUP(DEMAND, lane_bound, count_slots(lane_entries) <= COUNT_BITS'(LANE_BOUND))
    end
    if (reset_seen && !rst) begin
      `QUEUE_GROUP(FILL, port0_fills, !u_bank.u_queue.allocate[0] || |u_bank.u_queue.fill[0])
      `QUEUE_GROUP(FILL, port1_fills, !u_bank.u_queue.allocate[1] || |u_bank.u_queue.fill[1])
      `QUEUE_GROUP(FILL, read_fills, !u_bank.u_queue.ctr_accept_q || |u_bank.u_queue.fill_ahb)
      `QUEUE_GROUP(FILL, fills_apart, ((u_bank.u_queue.fill[0] & u_bank.u_queue.fill[1])
                                         | (u_bank.u_queue.fill_lane & u_bank.u_queue.fill_ahb)) == '0)
    end
  end

  // Joint facts of the cycle before. The credit and demand steps each prove their own part and
  // assume all of them one cycle back, which is sound: in the first cycle that breaks a fact, all
  // of them held in the cycle before, so the step that proves that fact fails.
  logic [6:0] joint_facts;
  logic [6:0] joint_before;

  always_comb begin
    joint_facts = {credit_sum == 6'(CREDITS), walker_side[3] >= returned_sum[3], walker_side[4] >= returned_sum[4],
                   walker_side[5] >= returned_sum[5], walker_side[6] >= returned_sum[6],
                   demand <= COUNT_BITS'(DEMAND_BOUND), count_slots(lane_entries) <= COUNT_BITS'(LANE_BOUND)}
                | {7{~reset_seen}};
  end

  always_ff @(posedge clk) begin
    joint_before <= joint_facts;
  end

  always_comb begin
    `QUEUE_GROUP(BEFORE, joint_held, &joint_before)
  end

  // peaks: searches for the bounds themselves, which show that they are reached
  always_comb begin
    if (reset_seen) begin
`ifdef PROVE_PEAK
      demand_reached: cover (demand == COUNT_BITS'(DEMAND_BOUND));
      lane_reached: cover (count_slots(lane_entries) == COUNT_BITS'(LANE_BOUND));
`endif
    end
  end

  // Slot facts, each of which says that something never happens, so a counterexample is a trace
  // in which it does. A fill is seen in the low clock phase, whose inputs the next edge takes.
  logic fill_cycle;
  logic [QUEUE_DEPTH-1:0] same_row_update;

  assign fill_cycle = reset_seen & ~rst & ~clk;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : slot
    assign same_row_update[i] = lane_entries[i] & (u_bank.u_queue.row_q[i] == u_bank.u_queue.read_row_q);

    always_comb begin
      if (reset_seen) begin
        `QUEUE_GROUP(SLOT, never_hold, !entries[i])
        `QUEUE_GROUP(SLOT, never_read_hold, !read_entries[i])
      end
      if (fill_cycle) begin
        `QUEUE_GROUP(SLOT, never_read_fill, !u_bank.u_queue.fill_ahb[i])
        `QUEUE_GROUP(SLOT, never_port0_fill, !u_bank.u_queue.fill[0][i])
        `QUEUE_GROUP(SLOT, never_port1_fill, !u_bank.u_queue.fill[1][i])
      end
    end
  end

  // a read entering slot 4 beside a lane entry of its row in a higher slot
  always_comb begin
    if (fill_cycle) begin
      `QUEUE_GROUP(SLOT, never_read_beside_row, !(u_bank.u_queue.fill_ahb[4] & |same_row_update[QUEUE_DEPTH-1:5]))
      `QUEUE_GROUP(SLOT, never_read_beside_waiting_row,
                   !(u_bank.u_queue.fill_ahb[4] & |(same_row_update[QUEUE_DEPTH-1:5] & ~u_bank.u_queue.issuing[QUEUE_DEPTH-1:5])))
    end
  end

endmodule
