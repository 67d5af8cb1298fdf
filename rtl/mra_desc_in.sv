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

  assign in_fields = {desc_data[47:32], desc_data[31:16], desc_data[9:0]};
  assign accept = desc_valid & desc_ready;
  assign pop = out_valid & out_ready;
  assign skid_next = (skid_valid | accept) & out_valid & ~pop;

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      out_valid <= skid_valid | accept | (out_valid & ~pop);
      skid_valid <= skid_next;
      desc_ready <= ~skid_next;
    end
  end

  // fields
  always_ff @(posedge clk) begin
    if (~out_valid | pop) begin
      {out_tag, out_length, out_group} <= skid_valid ? skid_fields : in_fields;
    end
    if (~skid_valid) begin
      skid_fields <= in_fields;
    end
  end

endmodule
