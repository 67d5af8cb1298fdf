// Counter macro for the proofs
// Its read data is free in every cycle, because nothing that the proofs count depends on a
// counter value.
module fakeregfile_128x64 (
  output [63:0] rdata_out,
  input  [6:0]  raddr_in,
  input         ren_in,
  input         rclk,
  input  [63:0] wdata_in,
  input  [6:0]  waddr_in,
  input         wen_in,
  input  [63:0] wmask_in,
  input         wclk
);

  (* anyseq *) wire [63:0] value;

  assign rdata_out = value;

endmodule
