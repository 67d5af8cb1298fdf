// Clock for the run with the clock gates' latches, one clock phase a solver step
module mra_queue_proof_clock (
  input          land_valid,
  input  [127:0] land_chunk,
  input  [2:0]   land_order,
  input          land_last,
  input  [15:0]  head_length,
  input  [23:0]  other_credit,
  input          read_request,
  input  [7:0]   read_row,
  input          read_clear,
  input          req_sync,
  input  [15:0]  req_addr,
  input          req_write,
  input  [31:0]  req_wdata,
  input          outcome,
  input          core_echo_sync,
  input          grp_lookup,
  input          walk_done,
  input          mbr_saturated,
  input          mbr_at_zero,
  input          tbl_answer,
  input          chk_answer,
  input          mbr_answer,
  input  [7:0]   other_accept,
  input  [7:0]   other_rvalid,
  input          core_reset
);

  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  mra_queue_proof u_proof (
    .clk               (clk),
    .land_valid        (land_valid),
    .land_chunk        (land_chunk),
    .land_order        (land_order),
    .land_last         (land_last),
    .head_length       (head_length),
    .other_credit      (other_credit),
    .read_request      (read_request),
    .read_row          (read_row),
    .read_clear        (read_clear),
    .req_sync          (req_sync),
    .req_addr          (req_addr),
    .req_write         (req_write),
    .req_wdata         (req_wdata),
    .outcome           (outcome),
    .core_echo_sync    (core_echo_sync),
    .grp_lookup        (grp_lookup),
    .walk_done         (walk_done),
    .mbr_saturated     (mbr_saturated),
    .mbr_at_zero       (mbr_at_zero),
    .tbl_answer        (tbl_answer),
    .chk_answer        (chk_answer),
    .mbr_answer        (mbr_answer),
    .other_accept      (other_accept),
    .other_rvalid      (other_rvalid),
    .core_reset        (core_reset)
  );

endmodule
