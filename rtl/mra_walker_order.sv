// Walks in descriptor order, with their completions
//
// Every accepted descriptor takes the next entry, which collects the port mask
// and copy count of the copies issued for it. The oldest entry leaves as a
// completion once its last chunk is on the lanes and the completion FIFO has
// a credit. Invalid groups and empty lists enter already done.
module mra_walker_order
  import mra_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        scan_en,

  // new walks
  input  logic                                        push,
  input  logic [TAG_BITS-1:0]                         push_tag,
  input  logic [LENGTH_BITS-1:0]                      push_length,
  input  logic [1:0]                                  push_status,
  output logic [$clog2(DEPTH)-1:0]                    tail,
  output logic                                        space,

  // length of the chunk at issue
  input  logic [$clog2(DEPTH)-1:0]                    length_position,
  output logic [LENGTH_BITS-1:0]                      length,

  // copies on the lanes
  input  logic [COPIES_PER_CHUNK-1:0]                 issue_valid,
  input  logic [COPIES_PER_CHUNK-1:0][PORT_BITS-1:0]  issue_port,
  input  logic [$clog2(DEPTH)-1:0]                    issue_position,
  input  logic                                        issue_done,

  // completions
  output logic                                        cpl_valid,
  output logic [63:0]                                 cpl_data,
  input  logic                                        cpl_credit
);

  // The positions wrap naturally, so the depth is a power of two.
  localparam int POSITION_BITS = $clog2(DEPTH);
  localparam int CREDIT_COUNT_BITS = $clog2(CMPL_FIFO_DEPTH + 1);

  logic [DEPTH-1:0][TAG_BITS-1:0]         entry_tag;
  logic [DEPTH-1:0][LENGTH_BITS-1:0]      entry_length;
  logic [DEPTH-1:0][1:0]                  entry_status;
  logic [DEPTH-1:0][31:0]                 entry_mask;
  logic [DEPTH-1:0][COPY_COUNT_BITS-1:0]  entry_copies;
  logic [DEPTH-1:0]                       entry_done;

  logic [POSITION_BITS:0]                 filled;
  logic [POSITION_BITS-1:0]               head;
  logic [CREDIT_COUNT_BITS-1:0]           credits;
  logic                                   fire;

  logic                                   update;
  logic [31:0]                            mask_add;
  logic [2:0]                             copies_add;
  logic [COPY_COUNT_BITS:0]               copies_sum;
  logic [COPY_COUNT_BITS-1:0]             copies_next;
  logic                                   completion_clk;

  assign space = filled != (POSITION_BITS + 1)'(DEPTH);
  assign length = entry_length[length_position];
  assign fire = (filled != '0) & entry_done[head] & (credits != '0);

  // ports and copies issued in the last cycle
  always_comb begin
    mask_add = '0;
    copies_add = '0;
    for (int k = 0; k < COPIES_PER_CHUNK; k++) begin
      mask_add = mask_add | ({31'b0, issue_valid[k]} << issue_port[k]);
      copies_add = copies_add + issue_valid[k];
    end
  end

  assign update = (|issue_valid) | issue_done;
  assign copies_sum = entry_copies[issue_position] + (COPY_COUNT_BITS + 1)'(copies_add);

  // copy count saturates
  assign copies_next = copies_sum[COPY_COUNT_BITS] ? '1 : copies_sum[COPY_COUNT_BITS-1:0];

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= '0;
      head <= '0;
      tail <= '0;
      credits <= CREDIT_COUNT_BITS'(CMPL_FIFO_DEPTH);
      cpl_valid <= 1'b0;
    end else begin
      filled <= filled + push - fire;
      head <= head + fire;
      tail <= tail + push;
      credits <= credits + cpl_credit - fire;
      cpl_valid <= fire;
    end
  end

  // entry fields, on the push and, for the counts, on an update
  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic push_here;
    logic update_here;
    logic push_clk;
    logic count_clk;

    assign push_here = push & (tail == POSITION_BITS'(i));
    assign update_here = update & (issue_position == POSITION_BITS'(i));

    mra_clock_gate u_push_gate (
      .clk         (clk),
      .enable      (push_here),
      .test_enable (scan_en),
      .gated_clk   (push_clk)
    );

    always_ff @(posedge push_clk) begin
      entry_tag[i] <= push_tag;
      entry_length[i] <= push_length;
      entry_status[i] <= push_status;
    end

    // An update of the same cycle wins over the push.
    mra_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (push_here | update_here),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (update_here) begin
        entry_mask[i] <= entry_mask[i] | mask_add;
        entry_copies[i] <= copies_next;
      end else begin
        entry_mask[i] <= '0;
        entry_copies[i] <= '0;
      end
    end
  end

  // done flags
  always_ff @(posedge clk) begin
    if (push) begin
      entry_done[tail] <= push_status != STATUS_OK;
    end
    if (issue_done) begin
      entry_done[issue_position] <= 1'b1;
    end
  end

  // Completion word, on the completion. The word is read only with cpl_valid,
  // which follows the same condition.
  mra_clock_gate u_completion_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (completion_clk)
  );

  always_ff @(posedge completion_clk) begin
    cpl_data <= {2'b00, entry_status[head], entry_copies[head], entry_mask[head], entry_tag[head]};
  end

endmodule
