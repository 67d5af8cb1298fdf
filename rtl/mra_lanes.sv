// Update lanes from the walker to the banks
//
// The six lanes cross the block in two register stages, one in the middle of
// the block and one at each bank, where the lanes of that bank are packed onto
// its two update ports. The walker never sends more than two copies to a bank
// in one cycle. Credits from the banks go back through the middle stage.
module mra_lanes
  import mra_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst,
  input  logic                                         scan_en,

  input  logic [COPIES_PER_CHUNK-1:0]                  lane_valid,
  input  logic [COPIES_PER_CHUNK-1:0][INDEX_BITS-1:0]  lane_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [COPIES_PER_CHUNK-1:0][LENGTH_BITS-1:0] lane_length,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [BANKS-1:0][1:0]                        bank_valid,
  output logic [BANKS-1:0][1:0][ROW_BITS-1:0]          bank_row,
  output logic [BANKS-1:0][1:0][LENGTH_BITS-1:0]       bank_length,

  input  logic [BANKS-1:0][CREDIT_BITS-1:0]            bank_credit,
  output logic [BANKS-1:0][CREDIT_BITS-1:0]            walker_credit
);

  localparam int LANES = COPIES_PER_CHUNK;

  logic [LANES-1:0]                 middle_valid;
  logic [LANES-1:0][INDEX_BITS-1:0] middle_index;
  logic [LENGTH_BITS-1:0]           middle_length;
  logic                             middle_load;
  logic                             middle_clk;

  // middle stage
  always_ff @(posedge clk) begin
    if (rst) begin
      middle_valid <= '0;
    end else begin
      middle_valid <= lane_valid;
    end
  end

  // All lanes of a cycle carry copies of one descriptor, so lane 0's length
  // stands for every lane. The stage therefore loads on any lane valid, since
  // lane 0 may wait for a credit while the others go.
  assign middle_load = |lane_valid;

  mra_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (middle_load),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_index <= lane_index;
    middle_length <= lane_length[0];
  end

  // bank stages
  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic [LANES-1:0]            match;
    logic [LANES-1:0]            first;
    logic [LANES-1:0]            last;
    logic [ROW_BITS-1:0]         first_row;
    logic [ROW_BITS-1:0]         last_row;
    logic [LENGTH_BITS-1:0]      length;
    logic                        seen;
    logic                        stage_load;
    logic                        stage_clk;

    // lanes of this bank, first and last of them
    always_comb begin
      for (int k = 0; k < LANES; k++) begin
        match[k] = middle_valid[k] & (middle_index[k][2:0] == b);
      end
      seen = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        first[k] = match[k] & ~seen;
        seen = seen | match[k];
      end
      seen = 1'b0;
      for (int k = LANES - 1; k >= 0; k--) begin
        last[k] = match[k] & ~seen;
        seen = seen | match[k];
      end
      first_row = '0;
      last_row = '0;
      for (int k = 0; k < LANES; k++) begin
        first_row = first_row | ({ROW_BITS{first[k]}} & middle_index[k][INDEX_BITS-1:3]);
        last_row = last_row | ({ROW_BITS{last[k]}} & middle_index[k][INDEX_BITS-1:3]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_valid[b] <= '0;
      end else begin
        bank_valid[b][0] <= |match;
        bank_valid[b][1] <= |(match & ~first);
      end
    end

    // row and length on any lane of this bank
    assign stage_load = |match;

    mra_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      bank_row[b][0] <= first_row;
      bank_row[b][1] <= last_row;
      length <= middle_length;
    end

    assign bank_length[b][0] = length;
    assign bank_length[b][1] = length;
  end

  // depth: middle and bank stages
  if (LANE_DEPTH != 2) begin : depth_check
    $error("mra_pkg::LANE_DEPTH differs from the stages built here");
  end

  // credit return
  always_ff @(posedge clk) begin
    if (rst) begin
      walker_credit <= '0;
    end else begin
      walker_credit <= bank_credit;
    end
  end

endmodule
