// Coalescing queue of one counter bank, taking two updates and issuing two entries per cycle.
// Entries stay in their slots, an age matrix orders them, and the oldest entry of each macro issues.
// An update merges into the one entry of its row that is an update, not full, not issuing and not
// older than a queued read of that row, which is then the youngest of the row; else it takes a slot.
// The amount of a new or merged update is added into its slot one cycle later by its port's adder.
module mra_bank_queue
  import mra_pkg::ROW_BITS, mra_pkg::LENGTH_BITS, mra_pkg::CREDIT_BITS;
#(
  parameter int QUEUE_DEPTH = mra_pkg::QUEUE_DEPTH,
  parameter int PACKET_DELTA_BITS = 3,
  parameter int BYTE_DELTA_BITS = 19
)(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic [1:0]                          upd_valid,
  input  logic [1:0][ROW_BITS-1:0]            upd_row,
  input  logic [1:0][LENGTH_BITS-1:0]         upd_length,
  output logic [CREDIT_BITS-1:0]              credit,
  input  logic                                ctr_req,
  output logic                                ctr_accept,
  input  logic [ROW_BITS-1:0]                 ctr_row,
  input  logic                                ctr_clear,
  output logic [1:0]                          issue_valid,
  output logic [1:0][ROW_BITS-2:0]            issue_address,
  output logic [1:0]                          issue_read,
  output logic [1:0]                          issue_clear,
  output logic [1:0][PACKET_DELTA_BITS-1:0]   entry_packets,
  output logic [1:0][BYTE_DELTA_BITS-1:0]     entry_bytes
);

  localparam int SLOTS = QUEUE_DEPTH;
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;
  localparam int ADD_BITS = LENGTH_BITS + 1;

  // bit of the age matrix for slots a < b
  function automatic int pair_index(input int a, input int b);
    pair_index = a * SLOTS - (a * (a + 1)) / 2 + b - a - 1;
  endfunction

  function automatic logic [SLOTS-1:0] lowest_one(input logic [SLOTS-1:0] vector);
    logic below;
    below = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      lowest_one[i] = vector[i] & ~below;
      below = below | vector[i];
    end
  endfunction

  function automatic logic [SLOTS-1:0] highest_one(input logic [SLOTS-1:0] vector);
    logic above;
    above = 1'b0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      highest_one[i] = vector[i] & ~above;
      above = above | vector[i];
    end
  endfunction

  // slot state
  logic [SLOTS-1:0]                         valid_q;
  logic [SLOTS-1:0]                         before_read_q;
  logic [SLOTS-1:0]                         from_ahb_q;
  logic [SLOTS-1:0]                         clear_q;
  logic [SLOTS-1:0][ROW_BITS-1:0]           row_q;
  logic [SLOTS-1:0][PACKET_DELTA_BITS-1:0]  packets_q;
  logic [SLOTS-1:0][BYTE_DELTA_BITS-1:0]    bytes_q;
  logic [PAIRS-1:0]                         age_q;

  // pending adds, one per port
  logic [1:0][SLOTS-1:0]                    target_q;
  logic [1:0]                               fresh_q;
  logic                                     pending_pair_q;
  logic [ADD_BITS-1:0]                      pending_sum_q;
  logic [LENGTH_BITS-1:0]                   pending_length_q;

  // counter read
  logic                                     read_queued_q;
  logic [ROW_BITS-1:0]                      read_row_q;
  logic                                     read_clear_q;
  logic                                     ctr_accept_q;
  logic [CREDIT_BITS-1:0]                   credit_q;

  logic [SLOTS-1:0][SLOTS-1:0]              older;
  logic [SLOTS-1:0]                         macro_of;
  logic [1:0][SLOTS-1:0]                    candidate;
  logic [SLOTS-1:0]                         blocked;
  logic [1:0][SLOTS-1:0]                    issue;
  logic [1:0][SLOTS-1:0]                    issued_q;
  logic [SLOTS-1:0]                         issuing;

  logic [1:0][PACKET_DELTA_BITS-1:0]        target_packets;
  logic [1:0][BYTE_DELTA_BITS-1:0]          target_bytes;
  logic [1:0][PACKET_DELTA_BITS-1:0]        merged_packets;
  logic [1:0][BYTE_DELTA_BITS-1:0]          merged_bytes;
  logic [SLOTS-1:0]                         fresh_slot;
  logic [SLOTS-1:0]                         room;

  logic                                     same_row;
  logic [1:0]                               port_valid;
  logic [ADD_BITS-1:0]                      pair_sum;
  logic [1:0][1:0]                          pending_packets;
  logic [1:0][ADD_BITS-1:0]                 pending_bytes;
  logic [1:0]                               read_row_match;
  logic [1:0][SLOTS-1:0]                    row_match;
  logic [1:0][SLOTS-1:0]                    hit;
  logic [1:0]                               merge;
  logic [1:0]                               allocate;

  logic                                     take;
  logic [SLOTS-1:0]                         free;
  logic [SLOTS-1:0]                         free_lowest;
  logic [SLOTS-1:0]                         free_second;
  logic [SLOTS-1:0]                         free_highest;
  logic [1:0][SLOTS-1:0]                    port_slot;
  logic [1:0][SLOTS-1:0]                    fill;
  logic [SLOTS-1:0]                         fill_ahb;
  logic [SLOTS-1:0]                         fill_lane;
  logic [SLOTS-1:0]                         filled;
  logic [SLOTS-1:0]                         may_fill;
  logic [PAIRS-1:0]                         age_d;
  logic [1:0]                               freed_lane;
  logic                                     returned_second;

  // age matrix, older[i][j] when slot j entered before slot i
  for (genvar i = 0; i < SLOTS; i++) begin : age_row
    for (genvar j = 0; j < SLOTS; j++) begin : age_col
      if (j < i) begin : below
        assign older[i][j] = age_q[pair_index(j, i)];
      end else if (j > i) begin : above
        assign older[i][j] = ~age_q[pair_index(i, j)];
      end else begin : self
        assign older[i][j] = 1'b0;
      end
    end
  end

  // oldest entry per macro
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      macro_of[i] = row_q[i][0];
    end
    candidate[0] = valid_q & ~macro_of;
    candidate[1] = valid_q & macro_of;
    for (int i = 0; i < SLOTS; i++) begin
      blocked[i] = |(valid_q & ~(macro_of ^ {SLOTS{macro_of[i]}}) & older[i]);
    end
    issue[0] = candidate[0] & ~blocked;
    issue[1] = candidate[1] & ~blocked;
    issuing = issue[0] | issue[1];
  end

  // A new slot keeps stale deltas until its first add, which starts from zero.
  assign pending_packets[0] = pending_pair_q ? 2'd2 : 2'd1;
  assign pending_packets[1] = 2'd1;
  assign pending_bytes[0] = pending_sum_q;
  assign pending_bytes[1] = ADD_BITS'(pending_length_q);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      target_packets[p] = '0;
      target_bytes[p] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        target_packets[p] = target_packets[p] | (packets_q[i] & {PACKET_DELTA_BITS{target_q[p][i]}});
        target_bytes[p] = target_bytes[p] | (bytes_q[i] & {BYTE_DELTA_BITS{target_q[p][i]}});
      end
      merged_packets[p] = (target_packets[p] & {PACKET_DELTA_BITS{~fresh_q[p]}}) + PACKET_DELTA_BITS'(pending_packets[p]);
      merged_bytes[p] = (target_bytes[p] & {BYTE_DELTA_BITS{~fresh_q[p]}}) + BYTE_DELTA_BITS'(pending_bytes[p]);
    end
  end

  // Room for two pending and two arriving updates keeps an entry within its packet delta.
  always_comb begin
    fresh_slot = (target_q[0] & {SLOTS{fresh_q[0]}}) | (target_q[1] & {SLOTS{fresh_q[1]}});
    for (int i = 0; i < SLOTS; i++) begin
      room[i] = ~&packets_q[i][PACKET_DELTA_BITS-1:2] | fresh_slot[i];
    end
  end

  // issue outputs
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      issue_valid[m] = |candidate[m];
      issue_address[m] = '0;
      issue_read[m] = |(issue[m] & from_ahb_q);
      issue_clear[m] = |(issue[m] & clear_q);
      for (int i = 0; i < SLOTS; i++) begin
        issue_address[m] = issue_address[m] | (row_q[i][ROW_BITS-1:1] & {(ROW_BITS-1){issue[m][i]}});
      end
    end
  end

  // Deltas of the entries in the write stage are read from their slots, which took any pending add
  // at the issue edge. A macro's pipeline uses them only after an issue, so its slot select loads
  // only then and keeps no hold multiplexer.
  for (genvar m = 0; m < 2; m++) begin : macro
    logic issued_clk;

    mra_clock_gate u_issued_gate (
      .clk         (clk),
      .enable      (issue_valid[m]),
      .test_enable (scan_en),
      .gated_clk   (issued_clk)
    );

    always_ff @(posedge issued_clk) begin
      issued_q[m] <= issue[m];
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      entry_packets[m] = '0;
      entry_bytes[m] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        entry_packets[m] = entry_packets[m] | (packets_q[i] & {PACKET_DELTA_BITS{issued_q[m][i]}});
        entry_bytes[m] = entry_bytes[m] | (bytes_q[i] & {BYTE_DELTA_BITS{issued_q[m][i]}});
      end
    end
  end

  // arriving updates; a same-row pair is added together on port 0
  assign same_row = upd_valid[0] & upd_valid[1] & (upd_row[0] == upd_row[1]);
  assign port_valid[0] = upd_valid[0];
  assign port_valid[1] = upd_valid[1] & ~same_row;
  assign pair_sum = ADD_BITS'(upd_length[0]) + (same_row ? ADD_BITS'(upd_length[1]) : '0);

  // merge search
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      read_row_match[p] = upd_row[p] == read_row_q;
      for (int i = 0; i < SLOTS; i++) begin
        row_match[p][i] = row_q[i] == upd_row[p];
        hit[p][i] = valid_q[i] & ~from_ahb_q[i] & row_match[p][i] & room[i] & ~issuing[i] & ~(before_read_q[i] & read_row_match[p]);
      end
      merge[p] = port_valid[p] & |hit[p];
      allocate[p] = port_valid[p] & ~merge[p];
    end
  end

  // A counter read is taken into registers and written into the queue at the next edge, so the
  // long request wires from the AHB unit end at registers. The read is ordered after that cycle's updates.
  assign take = ctr_req & ~read_queued_q;

  // free slots: the AHB entry takes the lowest, port 0 the next, port 1 the highest
  assign free = ~valid_q;
  assign free_lowest = lowest_one(free);
  assign free_second = lowest_one(free & ~free_lowest);
  assign free_highest = highest_one(free);
  assign port_slot[0] = ctr_accept_q ? free_second : free_lowest;
  assign port_slot[1] = free_highest;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      fill[p] = port_slot[p] & {SLOTS{allocate[p]}};
    end
    fill_ahb = free_lowest & {SLOTS{ctr_accept_q}};
    fill_lane = fill[0] | fill[1];
    filled = fill_lane | fill_ahb;
  end

  // slots that a port with an update or read would take, ahead of the merge search
  always_comb begin
    may_fill = fill_ahb;
    for (int p = 0; p < 2; p++) begin
      may_fill = may_fill | (port_slot[p] & {SLOTS{upd_valid[p]}});
    end
  end

  // Existing entries are older than new ones, and of two new ones the lower slot is younger.
  // The AHB entry takes the lowest free slot, so it is younger than the updates of its cycle.
  always_comb begin
    for (int a = 0; a < SLOTS; a++) begin
      for (int b = a + 1; b < SLOTS; b++) begin
        if (filled[b]) begin
          age_d[pair_index(a, b)] = ~filled[a];
        end else if (filled[a]) begin
          age_d[pair_index(a, b)] = 1'b0;
        end else begin
          age_d[pair_index(a, b)] = age_q[pair_index(a, b)];
        end
      end
    end
  end

  // slot control
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      before_read_q <= '0;
    end else begin
      valid_q <= filled | (valid_q & ~issuing);
      before_read_q <= {SLOTS{ctr_accept_q}} | (before_read_q & ~fill_lane);
    end
  end

  // age matrix
  // Any fill comes out of the merge search, too late for a gate enable, so the gate opens on any
  // arriving update or read and age_d holds the pairs that no fill touches.
  logic age_clk;

  mra_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (|upd_valid | ctr_accept_q),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge age_clk) begin
    age_q <= age_d;
  end

  // slot contents
  // The fill also waits for the merge search, so row, source and clear keep their hold multiplexers
  // behind a gate on may_fill.
  for (genvar i = 0; i < SLOTS; i++) begin : slot
    logic fill_clk;
    logic delta_clk;

    mra_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (may_fill[i]),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      if (filled[i]) begin
        from_ahb_q[i] <= fill_ahb[i];
        clear_q[i] <= fill_ahb[i] & read_clear_q;
      end
      if (fill[0][i]) begin
        row_q[i] <= upd_row[0];
      end else if (fill[1][i]) begin
        row_q[i] <= upd_row[1];
      end else if (fill_ahb[i]) begin
        row_q[i] <= read_row_q;
      end
    end

    // deltas, on the slot's pending add
    mra_clock_gate u_delta_gate (
      .clk         (clk),
      .enable      (target_q[0][i] | target_q[1][i]),
      .test_enable (scan_en),
      .gated_clk   (delta_clk)
    );

    always_ff @(posedge delta_clk) begin
      if (target_q[0][i]) begin
        packets_q[i] <= merged_packets[0];
        bytes_q[i] <= merged_bytes[0];
      end else begin
        packets_q[i] <= merged_packets[1];
        bytes_q[i] <= merged_bytes[1];
      end
    end
  end

  // pending adds, into a merged entry or a new one
  // A port's target is zero in every cycle without an update, so its gate also opens for the cycle
  // after an update, to clear it, and in reset. The amounts and the fresh flag are read only under a
  // target, which means they loaded at the edge before.
  for (genvar p = 0; p < 2; p++) begin : port
    logic add_clk;

    mra_clock_gate u_add_gate (
      .clk         (clk),
      .enable      (upd_valid[p] | (|target_q[p]) | rst),
      .test_enable (scan_en),
      .gated_clk   (add_clk)
    );

    always_ff @(posedge add_clk) begin
      target_q[p] <= (hit[p] & {SLOTS{port_valid[p]}}) | fill[p];
      fresh_q[p] <= allocate[p];
    end

    if (p == 0) begin : pair
      always_ff @(posedge add_clk) begin
        pending_pair_q <= same_row;
        pending_sum_q <= pair_sum;
      end
    end else begin : single
      always_ff @(posedge add_clk) begin
        pending_length_q <= upd_length[1];
      end
    end
  end

  // credits: lane entries freed at issue and lane updates that merged
  assign freed_lane = issue_valid & ~issue_read;
  assign returned_second = (upd_valid[1] & same_row) | merge[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= '0;
      read_queued_q <= 1'b0;
      ctr_accept_q <= 1'b0;
    end else begin
      credit_q <= CREDIT_BITS'(freed_lane[0]) + CREDIT_BITS'(freed_lane[1]) + CREDIT_BITS'(merge[0]) + CREDIT_BITS'(returned_second);
      read_queued_q <= take | (read_queued_q & ~|issue_read);
      ctr_accept_q <= take;
    end
  end

  // read row and clear, on the take
  logic read_clk;

  mra_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_row_q <= ctr_row;
    read_clear_q <= ctr_clear;
  end

  assign credit = credit_q;
  assign ctr_accept = ctr_accept_q;

  // depths: read taken, queue slot
  if (mra_pkg::READ_TAKE_DEPTH != 1 || mra_pkg::QUEUE_SLOT_DEPTH != 1) begin : depth_check
    $error("mra_pkg queue depths differ from the registers built here");
  end

  // one merge target per row, and a free slot for every new entry
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (hit[0] & (hit[0] - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (hit[1] & (hit[1] - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !allocate[0] || |fill[0]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !allocate[1] || |fill[1]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !ctr_accept_q || |fill_ahb);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ((fill[0] & fill[1]) | (fill_lane & fill_ahb)) == '0);

endmodule
