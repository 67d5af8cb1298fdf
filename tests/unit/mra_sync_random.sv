// Stand-in for mra_sync in the unit benches, with metastable first flops
`timescale 1ps/1ps

module mra_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  int               window = 100;
  time              last_edge = 0;
  time              changed [WIDTH];
  logic [WIDTH-1:0] seen;
  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;

  initial begin
    void'($value$plusargs("sync_window=%d", window));
    for (int i = 0; i < WIDTH; i++) changed[i] = 0;
  end

  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== seen[i]) begin
        changed[i] = $time;
        seen[i] = d[i];
      end
    end
  end

  // A first flop that samples its input within the window after a change
  // settles to either value. With +sync_window=0 the window reaches back to the
  // previous edge, which is harsher than any real flop.
  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (((window == 0) ? (changed[i] > last_edge) : ($time - changed[i] < window)) && $urandom_range(0, 1) == 1) begin
        first[i] <= ~d[i];
      end else begin
        first[i] <= d[i];
      end
    end
    second <= first;
    last_edge = $time;
  end

  assign q = second;

endmodule
