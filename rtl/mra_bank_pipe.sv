// Read-modify-write pipeline of one counter macro.
// An issued entry reads its row at the issue edge and writes the new value at the next edge.
// When the issued row is the row written at that same edge, the macro read data is unusable,
// so the sum takes the write register instead (bypass); add and bypass form a one-cycle loop.
// The entry's deltas come from its queue slot during the write cycle; a counter read has none.
module mra_bank_pipe
  import mra_pkg::ROW_BITS, mra_pkg::PACKET_BITS, mra_pkg::BYTE_BITS, mra_pkg::COUNTER_BITS;
#(
  parameter int PACKET_DELTA_BITS = 3,
  parameter int BYTE_DELTA_BITS = 19
)(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         issue_valid,
  input  logic [ROW_BITS-2:0]          issue_address,
  input  logic                         issue_read,
  input  logic                         issue_clear,
  input  logic [PACKET_DELTA_BITS-1:0] entry_packets,
  input  logic [BYTE_DELTA_BITS-1:0]   entry_bytes,
  output logic                         read_valid,
  output logic [COUNTER_BITS-1:0]      read_value
);

  // write stage
  logic                         write_valid_q;
  logic [ROW_BITS-2:0]          write_address_q;
  logic                         read_q;
  logic                         clear_q;
  logic                         bypass_q;
  logic [COUNTER_BITS-1:0]      write_data_q;

  logic                         bypass;
  logic [PACKET_DELTA_BITS-1:0] delta_packets;
  logic [BYTE_DELTA_BITS-1:0]   delta_bytes;
  logic [COUNTER_BITS-1:0]      macro_data;
  logic [COUNTER_BITS-1:0]      old_value;
  logic [COUNTER_BITS-1:0]      base_value;
  logic [PACKET_BITS-1:0]       new_packets;
  logic [BYTE_BITS-1:0]         new_bytes;
  logic [COUNTER_BITS-1:0]      new_value;

  assign bypass = write_valid_q & (issue_address == write_address_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= issue_valid;
    end
  end

  // Address and flags matter only while write_valid_q is set, that is after an edge at which they
  // loaded, so they need no hold multiplexer behind the issue gate.
  logic issue_clk;

  mra_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    write_address_q <= issue_address;
    read_q <= issue_read;
    clear_q <= issue_clear;
    bypass_q <= bypass;
  end

  // The bypass reads write_data_q only in the cycle after a write, so its gate needs no hold
  // multiplexer and adds nothing to the add and bypass loop.
  logic data_clk;

  mra_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (issue_valid | write_valid_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data_q <= new_value;
  end

  // bypass and add
  assign delta_packets = entry_packets & {PACKET_DELTA_BITS{~read_q}};
  assign delta_bytes = entry_bytes & {BYTE_DELTA_BITS{~read_q}};
  assign old_value = bypass_q ? write_data_q : macro_data;
  assign base_value = clear_q ? '0 : old_value;
  assign new_packets = base_value[PACKET_BITS-1:0] + PACKET_BITS'(delta_packets);
  assign new_bytes = base_value[COUNTER_BITS-1:PACKET_BITS] + BYTE_BITS'(delta_bytes);
  assign new_value = {new_bytes, new_packets};

  // counter read result
  assign read_valid = write_valid_q & read_q;
  assign read_value = old_value & {COUNTER_BITS{read_valid}};

  mra_sram_counter u_sram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (issue_valid),
    .read_address  (issue_address),
    .read_data     (macro_data),
    .write_enable  (write_valid_q),
    .write_address (write_address_q),
    .write_data    (new_value)
  );

endmodule
