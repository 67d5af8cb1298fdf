// Clock for the run with the clock gates' latches, one clock phase a solver step
module mra_queue_proof_clock (
  input          land_valid,
  input  [127:0] land_chunk,
  input  [2:0]   land_order,
  input          land_last,
  input  [15:0]  head_length,
  input  [20:0]  other_credit,
  input          ctr_req,
  input  [7:0]   ctr_row,
  input          ctr_clear,
  input          core_reset
);

  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  mra_queue_proof u_proof (
    .clk          (clk),
    .land_valid   (land_valid),
    .land_chunk   (land_chunk),
    .land_order   (land_order),
    .land_last    (land_last),
    .head_length  (head_length),
    .other_credit (other_credit),
    .ctr_req      (ctr_req),
    .ctr_row      (ctr_row),
    .ctr_clear    (ctr_clear),
    .core_reset   (core_reset)
  );

endmodule
