// Clock gate cell of the kit, for the proofs
// The enable passes a latch that is open while the clock is low, and the clock passes an AND with
// the latched enable. The proofs run with one clock phase a solver step, so the latch holds the
// enable of the low phase through the high one, as the cell does.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic latched;

  always_latch begin
    if (!CLK) begin
      latched = ENA | SE;
    end
  end

  assign GCLK = CLK & latched;

endmodule
