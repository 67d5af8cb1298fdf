// Simulation model of the fakeregfile_128x64 two-port register file
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic        wclk
);

  logic [63:0] memory [128];

  // read port
  logic [63:0] read_data;
  logic        read_enabled;
  logic [6:0]  read_address;
  realtime     read_time;

  // write port
  logic        write_enabled;
  logic [6:0]  write_address;
  realtime     write_time;

  initial begin
    read_enabled = 1'b0;
    read_time = 0;
    write_enabled = 1'b0;
    write_time = 0;
  end

  always @(posedge rclk) begin
    read_data <= memory[raddr_in];
    read_enabled <= ren_in;
    read_address <= raddr_in;
    read_time <= $realtime;
  end

  // An unknown enable or address corrupts the whole array.
  always @(posedge wclk) begin
    write_enabled <= wen_in;
    write_address <= waddr_in;
    write_time <= $realtime;
    if ((^{wen_in, waddr_in}) === 1'bx) begin
      for (int row = 0; row < 128; row++) begin
        memory[row] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Data is unknown after a disabled read, and after a read of the row written at the same edge.
  assign rdata_out = (read_enabled !== 1'b1 || (write_enabled === 1'b1 && write_time == read_time && write_address == read_address)) ? 'x : read_data;

endmodule
