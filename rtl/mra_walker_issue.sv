// Chunk buffer and lane issue
//
// Chunks land from the macros into a three-entry buffer, with the same-bank
// relation of every pair of copies worked out on the way in. The head chunk's
// copies go on the lanes, at most two a bank and one credit a copy, and the
// rest of the chunk waits for the next cycle. Per-bank credits stand for queue
// entries that the lanes may still fill, and come back from the banks as counts.
module mra_walker_issue
  import mra_pkg::*;
#(
  parameter int ORDER_BITS = 3
) (
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic                                          scan_en,

  // chunk from the macros
  input  logic                                          land_valid,
  input  logic [127:0]                                  land_chunk,
  input  logic [ORDER_BITS-1:0]                         land_order,
  input  logic                                          land_last,
  output logic                                          pop,

  // walk of the head chunk
  output logic [ORDER_BITS-1:0]                         head_order,
  input  logic [LENGTH_BITS-1:0]                        head_length,

  input  logic [BANKS-1:0][CREDIT_BITS-1:0]             credit_in,

  // lanes
  output logic [COPIES_PER_CHUNK-1:0]                   lane_valid,
  output logic [COPIES_PER_CHUNK-1:0][INDEX_BITS-1:0]   lane_index,
  output logic [COPIES_PER_CHUNK-1:0][LENGTH_BITS-1:0]  lane_length,

  // copies issued, for the completion
  output logic [COPIES_PER_CHUNK-1:0][PORT_BITS-1:0]    issue_port,
  output logic [ORDER_BITS-1:0]                         issue_order,
  output logic                                          issue_done
);

  localparam int COPIES = COPIES_PER_CHUNK;
  localparam int PAIRS = COPIES * (COPIES - 1) / 2;
  localparam int ENTRIES = 3;
  localparam int CREDIT_WIDTH = $clog2(LANE_CREDITS + 1);
  localparam int COPY_BITS = PORT_BITS + INDEX_BITS;

  // pair (j, k) with j < k
  function automatic int pair(input int j, input int k);
    return k * (k - 1) / 2 + j;
  endfunction

  // landing chunk
  logic [COPIES-1:0][COPY_BITS-1:0]  land_copy;
  logic [COPIES-1:0]                 land_copy_valid;
  logic [PAIRS-1:0]                  land_same;

  // buffer
  logic [ENTRIES-1:0]                               entry_valid;
  logic [ENTRIES-1:0][COPIES-1:0][COPY_BITS-1:0]    entry_copy;
  logic [ENTRIES-1:0][COPIES-1:0]                   entry_copy_valid;
  logic [ENTRIES-1:0][PAIRS-1:0]                    entry_same;
  logic [ENTRIES-1:0][ORDER_BITS-1:0]               entry_order;
  logic [ENTRIES-1:0]                               entry_last;
  logic [ENTRIES-1:0]                               head;
  logic [ENTRIES-1:0]                               head_lane;
  logic [ENTRIES-1:0]                               tail;

  // head chunk
  logic                              head_valid;
  logic [COPIES-1:0][COPY_BITS-1:0]  head_copy;
  logic [COPIES-1:0][2:0]            head_bank;
  logic [COPIES-1:0]                 head_copy_valid;
  logic [PAIRS-1:0]                  head_same;
  logic                              head_last;
  logic [COPIES-1:0]                 issued;
  logic [COPIES-1:0]                 remaining;
  logic [COPIES-1:0]                 none_before;
  logic [COPIES-1:0]                 one_before;
  logic [COPIES-1:0]                 allowed;

  // credits
  // The four low bits of each counter keep their register names from the 11-credit release, and the
  // fifth bit is a register of its own, so that a layout ECO can add it beside them.
  logic [BANKS-1:0][3:0]               credit;
  logic [BANKS-1:0]                    credit_high;
  logic [BANKS-1:0][CREDIT_WIDTH-1:0]  credit_count;
  logic [BANKS-1:0][CREDIT_WIDTH-1:0]  credit_sum;
  logic [BANKS-1:0][CREDIT_WIDTH-1:0]  credit_next;
  logic [BANKS-1:0]                    credit_one;
  logic [BANKS-1:0]                    credit_two;
  logic [BANKS-1:0]                    take_one;
  logic [BANKS-1:0]                    take_two;

  logic [LENGTH_BITS-1:0]              length;
  logic                                lane_clk;
  logic                                shared_clk;

  // copies and bank pairs of the landing chunk
  always_comb begin
    for (int k = 0; k < COPIES; k++) begin
      land_copy[k] = land_chunk[16 * k +: COPY_BITS];
      land_copy_valid[k] = land_chunk[98:96] > 3'(k);
    end
    for (int k = 0; k < COPIES; k++) begin
      for (int j = 0; j < COPIES; j++) begin
        if (j < k) begin
          land_same[pair(j, k)] = land_copy[j][2:0] == land_copy[k][2:0];
        end
      end
    end
  end

  // Buffer control, with one-hot pointers. The head pointer is kept twice, one
  // copy selecting the fields of the credit check and the other the lane data,
  // so that the credit check does not wait for a select of every bit.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      head <= ENTRIES'(1);
      head_lane <= ENTRIES'(1);
      tail <= ENTRIES'(1);
    end else begin
      entry_valid <= (entry_valid | ({ENTRIES{land_valid}} & tail)) & ~({ENTRIES{pop}} & head);
      if (land_valid) begin
        tail <= {tail[ENTRIES-2:0], tail[ENTRIES-1]};
      end
      if (pop) begin
        head <= {head[ENTRIES-2:0], head[ENTRIES-1]};
        head_lane <= {head_lane[ENTRIES-2:0], head_lane[ENTRIES-1]};
      end
    end
  end

  // buffer data, on the entry's landing
  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    logic land_here;
    logic copy_clk;
    logic flag_clk;

    assign land_here = land_valid & tail[e];

    mra_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (land_here),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      entry_copy[e] <= land_copy;
    end

    mra_clock_gate u_flag_gate (
      .clk         (clk),
      .enable      (land_here),
      .test_enable (scan_en),
      .gated_clk   (flag_clk)
    );

    always_ff @(posedge flag_clk) begin
      entry_copy_valid[e] <= land_copy_valid;
      entry_same[e] <= land_same;
      entry_order[e] <= land_order;
      entry_last[e] <= land_last;
    end
  end

  // head entry
  always_comb begin
    head_bank = '0;
    head_copy_valid = '0;
    head_same = '0;
    head_last = 1'b0;
    head_copy = '0;
    head_order = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int k = 0; k < COPIES; k++) begin
        head_bank[k] = head_bank[k] | ({3{head[e]}} & entry_copy[e][k][2:0]);
      end
      head_copy_valid = head_copy_valid | ({COPIES{head[e]}} & entry_copy_valid[e]);
      head_same = head_same | ({PAIRS{head[e]}} & entry_same[e]);
      head_last = head_last | (head[e] & entry_last[e]);
      head_copy = head_copy | ({COPIES * COPY_BITS{head_lane[e]}} & entry_copy[e]);
      head_order = head_order | ({ORDER_BITS{head_lane[e]}} & entry_order[e]);
    end
  end

  assign head_valid = |(entry_valid & head);
  assign remaining = {COPIES{head_valid}} & head_copy_valid & ~issued;

  // rank of each remaining copy within its bank
  always_comb begin
    none_before = '1;
    one_before = '0;
    for (int k = 0; k < COPIES; k++) begin
      for (int j = 0; j < COPIES; j++) begin
        if ((j < k) && head_same[pair(j, k)] && remaining[j]) begin
          one_before[k] = none_before[k];
          none_before[k] = 1'b0;
        end
      end
    end
  end

  // A copy goes with no earlier remaining copy of its bank and one credit, or
  // with one such copy and two credits.
  if (CREDIT_WIDTH != 5) begin : credit_width_check
    $error("the credit counters are built for 16 to 31 credits");
  end

  for (genvar b = 0; b < BANKS; b++) begin : bank_credit
    assign credit_count[b] = {credit_high[b], credit[b]};
    assign credit_one[b] = credit_count[b] != '0;
    assign credit_two[b] = credit_count[b][CREDIT_WIDTH-1:1] != '0;
  end

  always_comb begin
    for (int k = 0; k < COPIES; k++) begin
      allowed[k] = remaining[k]
                 & ((none_before[k] & credit_one[head_bank[k]])
                 | (one_before[k] & credit_two[head_bank[k]]));
    end
  end

  assign pop = head_valid & ((remaining & ~allowed) == '0);

  // depth: buffer entry and lanes
  if (LANE_ISSUE_DEPTH != 2) begin : depth_check
    $error("mra_pkg::LANE_ISSUE_DEPTH differs from the registers built here");
  end

  // Credits taken and returned. The returned counts go straight into the
  // counters, which are the third register of the credit return, so a credit
  // that a bank frees at edge 9 serves the lanes of edge 12.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      take_one[b] = 1'b0;
      take_two[b] = 1'b0;
      for (int k = 0; k < COPIES; k++) begin
        if (allowed[k] & (head_bank[k] == 3'(b))) begin
          take_one[b] = 1'b1;
          take_two[b] = take_two[b] | one_before[k];
        end
      end
      credit_sum[b] = credit_count[b] + CREDIT_WIDTH'(credit_in[b]);
      if (take_two[b]) begin
        credit_next[b] = credit_sum[b] - CREDIT_WIDTH'(2);
      end else if (take_one[b]) begin
        credit_next[b] = credit_sum[b] - CREDIT_WIDTH'(1);
      end else begin
        credit_next[b] = credit_sum[b];
      end
    end
  end

  // issue state and credits
  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= '0;
      for (int b = 0; b < BANKS; b++) begin
        {credit_high[b], credit[b]} <= CREDIT_WIDTH'(LANE_CREDITS);
      end
      lane_valid <= '0;
      issue_done <= 1'b0;
    end else begin
      issued <= pop ? '0 : (issued | allowed);
      for (int b = 0; b < BANKS; b++) begin
        {credit_high[b], credit[b]} <= credit_next[b];
      end
      lane_valid <= allowed;
      issue_done <= pop & head_last;
    end
  end

  // Lane data, whenever there is a head chunk. The issue choice comes too late
  // for a gate enable, and a pop with no copies left still needs the issue
  // order. Per-lane enables would leave the port of a lane that never issues
  // unknown, and the completion's mask decode spreads it in four-state runs.
  mra_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    for (int k = 0; k < COPIES; k++) begin
      lane_index[k] <= head_copy[k][INDEX_BITS-1:0];
      issue_port[k] <= head_copy[k][COPY_BITS-1:INDEX_BITS];
    end
  end

  // length and order shared by all lanes
  mra_clock_gate u_shared_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (shared_clk)
  );

  always_ff @(posedge shared_clk) begin
    length <= head_length;
    issue_order <= head_order;
  end

  // every lane of a cycle carries copies of one descriptor
  for (genvar k = 0; k < COPIES; k++) begin : lane
    assign lane_length[k] = length;
  end

endmodule
