// Counter bank: coalescing queue and one read-modify-write pipeline per counter macro.
// Lane updates and AHB counter reads enter the queue as entries; the oldest entry of each macro
// issues every cycle. A counter read returns the value before its own clear, on ctr_rdata for one
// cycle, and ctr_rdata is zero otherwise.
module mra_bank
  import mra_pkg::ROW_BITS, mra_pkg::LENGTH_BITS, mra_pkg::CREDIT_BITS, mra_pkg::COUNTER_BITS;
#(
  parameter int QUEUE_DEPTH = mra_pkg::QUEUE_DEPTH
)(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [1:0]                    upd_valid,
  input  logic [1:0][ROW_BITS-1:0]      upd_row,
  input  logic [1:0][LENGTH_BITS-1:0]   upd_length,
  output logic [CREDIT_BITS-1:0]        credit,
  input  logic                          ctr_req,
  output logic                          ctr_accept,
  input  logic [ROW_BITS-1:0]           ctr_row,
  input  logic                          ctr_clear,
  output logic                          ctr_rvalid,
  output logic [COUNTER_BITS-1:0]       ctr_rdata
);

  // An entry holds at most 7 updates, so its byte delta cannot overflow 19 bits.
  localparam int PACKET_DELTA_BITS = 3;
  localparam int BYTE_DELTA_BITS = PACKET_DELTA_BITS + LENGTH_BITS;

  logic [1:0]                               issue_valid;
  logic [1:0][ROW_BITS-2:0]                 issue_address;
  logic [1:0]                               issue_read;
  logic [1:0]                               issue_clear;
  logic [1:0][PACKET_DELTA_BITS-1:0]        entry_packets;
  logic [1:0][BYTE_DELTA_BITS-1:0]          entry_bytes;
  logic [1:0]                               read_valid;
  logic [1:0][COUNTER_BITS-1:0]             read_value;

  logic                                     ctr_rvalid_q;
  logic [COUNTER_BITS-1:0]                  ctr_rdata_q;

  mra_bank_queue #(
    .QUEUE_DEPTH       (QUEUE_DEPTH),
    .PACKET_DELTA_BITS (PACKET_DELTA_BITS),
    .BYTE_DELTA_BITS   (BYTE_DELTA_BITS)
  ) u_queue (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .upd_valid     (upd_valid),
    .upd_row       (upd_row),
    .upd_length    (upd_length),
    .credit        (credit),
    .ctr_req       (ctr_req),
    .ctr_accept    (ctr_accept),
    .ctr_row       (ctr_row),
    .ctr_clear     (ctr_clear),
    .issue_valid   (issue_valid),
    .issue_address (issue_address),
    .issue_read    (issue_read),
    .issue_clear   (issue_clear),
    .entry_packets (entry_packets),
    .entry_bytes   (entry_bytes)
  );

  // macro 0 holds the even rows
  mra_bank_pipe #(
    .PACKET_DELTA_BITS (PACKET_DELTA_BITS),
    .BYTE_DELTA_BITS   (BYTE_DELTA_BITS)
  ) u_pipe_0 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .issue_valid   (issue_valid[0]),
    .issue_address (issue_address[0]),
    .issue_read    (issue_read[0]),
    .issue_clear   (issue_clear[0]),
    .entry_packets (entry_packets[0]),
    .entry_bytes   (entry_bytes[0]),
    .read_valid    (read_valid[0]),
    .read_value    (read_value[0])
  );

  mra_bank_pipe #(
    .PACKET_DELTA_BITS (PACKET_DELTA_BITS),
    .BYTE_DELTA_BITS   (BYTE_DELTA_BITS)
  ) u_pipe_1 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .issue_valid   (issue_valid[1]),
    .issue_address (issue_address[1]),
    .issue_read    (issue_read[1]),
    .issue_clear   (issue_clear[1]),
    .entry_packets (entry_packets[1]),
    .entry_bytes   (entry_bytes[1]),
    .read_valid    (read_valid[1]),
    .read_value    (read_value[1])
  );

  // A read in its write stage completes during a core reset as well, so its result is reported
  // whenever its clear is written; the valid flag therefore has no reset of its own.
  always_ff @(posedge clk) begin
    ctr_rvalid_q <= |read_valid;
  end

  // The AHB-Lite core ORs the words of all banks, so this word must be zero outside its own read.
  // Its gate stays open for the cycle after a read, to load the zero back, and during reset.
  logic rdata_clk;

  mra_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (|read_valid | ctr_rvalid_q | rst),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    ctr_rdata_q <= read_value[0] | read_value[1];
  end

  assign ctr_rvalid = ctr_rvalid_q;
  assign ctr_rdata = ctr_rdata_q;

  // depth: the pipeline's write stage and the read valid
  if (mra_pkg::BANK_READ_DEPTH != 2) begin : depth_check
    $error("mra_pkg::BANK_READ_DEPTH differs from the registers built here");
  end

endmodule
