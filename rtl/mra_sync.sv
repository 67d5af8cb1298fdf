// Two-flop synchronizer, also used for the reset synchronizers
module mra_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;

  // No reset here, because the reset synchronizers are built from this module.
  always_ff @(posedge clk) begin
    first <= d;
    second <= first;
  end

  assign q = second;

  if (mra_pkg::SYNC_STAGES != 2) begin : stage_check
    $error("mra_pkg::SYNC_STAGES differs from the two stages built here");
  end

endmodule
