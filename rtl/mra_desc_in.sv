// Descriptor input skid register
module mra_desc_in
  import mra_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   desc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]            desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   desc_ready,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [GROUP_BITS-1:0]  out_group,
  output logic [LENGTH_BITS-1:0] out_length,
  output logic [TAG_BITS-1:0]    out_tag
);

  localparam int FIELD_BITS = TAG_BITS + LENGTH_BITS + GROUP_BITS;

  logic                  accept;
  logic                  pop;
  logic                  skid_valid;
  logic                  skid_next;
  logic [FIELD_BITS-1:0] in_fields;
  logic [FIELD_BITS-1:0] skid_fields;
  logic                  ready_q;

  assign in_fields = {desc_data[47:32], desc_data[31:16], desc_data[9:0]};
  assign accept = desc_valid & desc_ready;
  assign pop = out_valid & out_ready;
  assign skid_next = (skid_valid | accept) & out_valid & ~pop;

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      out_valid <= skid_valid | accept | (out_valid & ~pop);
      skid_valid <= skid_next;
      ready_q <= ~skid_next;
    end
  end

  // The register falls only at the edge where the reset takes effect, so the
  // port is also low while the synchronized reset is high, and no descriptor
  // is taken at that edge.
  assign desc_ready = ready_q & ~rst;

  // depth: desc_ready
  if (READY_DEPTH != 1) begin : depth_check
    $error("mra_pkg::READY_DEPTH differs from the desc_ready register");
  end

  // output fields
  // They load only when out_valid will be high, and the skid fields only with
  // a descriptor taken into an empty skid, because neither is read otherwise.
  logic output_load;
  logic output_clk;
  logic skid_load;
  logic skid_clk;

  assign output_load = (~out_valid | pop) & (skid_valid | accept);
  assign skid_load = accept & ~skid_valid;

  mra_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {out_tag, out_length, out_group} <= skid_valid ? skid_fields : in_fields;
  end

  // skid fields
  mra_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_fields <= in_fields;
  end

endmodule
