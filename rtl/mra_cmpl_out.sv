// Completion path to the south edge
//
// Completions cross the block through a middle register stage into a FIFO at
// the south edge, whose head is the output register. Each entry that leaves
// returns one credit to the walker through two registers, and the walker
// pushes only with a credit, so the FIFO never overflows.
module mra_cmpl_out
  import mra_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        credit,

  output logic        cmpl_valid,
  output logic [63:0] cmpl_data,
  input  logic        cmpl_ready
);

  // the output register holds one entry, the store the others
  localparam int STORE_DEPTH = CMPL_FIFO_DEPTH - 1;
  localparam int COUNT_BITS = $clog2(STORE_DEPTH + 1);

  logic                               middle_valid;
  logic [63:0]                        middle_data;
  logic [STORE_DEPTH-1:0][63:0]       store;
  logic [STORE_DEPTH-1:0]             write_pointer;
  logic [STORE_DEPTH-1:0]             read_pointer;
  logic [63:0]                        store_head;
  logic [COUNT_BITS-1:0]              stored;
  logic                               store_empty;
  logic                               pop;
  logic                               load;
  logic                               store_write;
  logic                               store_read;
  logic                               popped;

  assign pop = cmpl_valid & cmpl_ready;
  assign load = ~cmpl_valid | pop;
  assign store_empty = stored == '0;
  assign store_read = load & ~store_empty;
  assign store_write = middle_valid & ~(load & store_empty);

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      middle_valid <= 1'b0;
      write_pointer <= STORE_DEPTH'(1);
      read_pointer <= STORE_DEPTH'(1);
      stored <= '0;
      cmpl_valid <= 1'b0;
      popped <= 1'b0;
      credit <= 1'b0;
    end else begin
      middle_valid <= in_valid;
      if (store_write) begin
        write_pointer <= {write_pointer[STORE_DEPTH-2:0], write_pointer[STORE_DEPTH-1]};
      end
      if (store_read) begin
        read_pointer <= {read_pointer[STORE_DEPTH-2:0], read_pointer[STORE_DEPTH-1]};
      end
      stored <= stored + store_write - store_read;
      if (load) begin
        cmpl_valid <= middle_valid | ~store_empty;
      end
      popped <= pop;
      credit <= popped;
    end
  end

  // data, with one-hot pointers
  always_comb begin
    store_head = '0;
    for (int e = 0; e < STORE_DEPTH; e++) begin
      store_head = store_head | ({64{read_pointer[e]}} & store[e]);
    end
  end

  // middle word
  // It loads only with a completion, because it is read only while
  // middle_valid is high.
  logic middle_clk;

  mra_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_data <= in_data;
  end

  // store entries, each on its write
  for (genvar e = 0; e < STORE_DEPTH; e++) begin : entry
    logic        entry_clk;
    logic [63:0] word;

    mra_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store_write & write_pointer[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= middle_data;
    end

    assign store[e] = word;
  end

  // output word
  // It loads only when cmpl_valid will be high, because cmpl_data carries no
  // meaning while cmpl_valid is low.
  logic output_load;
  logic output_clk;

  assign output_load = load & (middle_valid | ~store_empty);

  mra_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    cmpl_data <= store_empty ? middle_data : store_head;
  end

endmodule
