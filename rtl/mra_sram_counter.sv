// Counter macro with gated read and write clocks
module mra_sram_counter
  import mra_pkg::ROW_BITS, mra_pkg::COUNTER_BITS;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    read_enable,
  input  logic [ROW_BITS-2:0]     read_address,
  output logic [COUNTER_BITS-1:0] read_data,
  input  logic                    write_enable,
  input  logic [ROW_BITS-2:0]     write_address,
  input  logic [COUNTER_BITS-1:0] write_data
);

  logic read_clk;
  logic write_clk;

  mra_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  mra_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (read_clk),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  ({COUNTER_BITS{1'b1}}),
    .wclk      (write_clk)
  );

endmodule
