// Group table on four 256x32 macros
//
// A descriptor reads its group entry from macro group[9:8] at the edge it is
// taken, and the entry is captured at the next edge into a two-entry output
// buffer for the walker. A descriptor is taken only when the buffer will have
// room for its entry. AHB accesses use the macros the descriptor leaves free.
module mra_group_table
  import mra_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [GROUP_BITS-1:0]  in_group,
  input  logic [LENGTH_BITS-1:0] in_length,
  input  logic [TAG_BITS-1:0]    in_tag,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [LENGTH_BITS-1:0] out_length,
  output logic [TAG_BITS-1:0]    out_tag,
  output logic [31:0]            out_entry,
  output logic                   lookup,

  input  logic                   tbl_req,
  input  logic                   tbl_write,
  input  logic [GROUP_BITS-1:0]  tbl_addr,
  input  logic [31:0]            tbl_wdata,
  output logic                   tbl_ack,
  output logic [31:0]            tbl_rdata
);

  localparam int MACROS = 4;
  localparam int WORD_BITS = 32 + LENGTH_BITS + TAG_BITS;

  // descriptor read
  logic                   read_request;
  logic                   pop;
  logic                   landing;
  logic [1:0]             landing_macro;
  logic [LENGTH_BITS-1:0] landing_length;
  logic [TAG_BITS-1:0]    landing_tag;
  logic [WORD_BITS-1:0]   landing_word;
  logic                   skid_valid;
  logic [WORD_BITS-1:0]   skid_word;

  // table access
  logic                   table_idle;
  logic                   table_busy;
  logic                   table_grant;
  logic [4:0]             table_wait;
  logic                   table_urgent;

  // macros
  logic [MACROS-1:0]            table_select;
  logic [MACROS-1:0]            macro_enable;
  logic [MACROS-1:0]            macro_write;
  logic [MACROS-1:0][7:0]       macro_address;
  logic [MACROS-1:0][31:0]      macro_rdata;

  assign pop = out_valid & out_ready;
  assign table_urgent = table_wait[4];

  // The entry read now lands at the next edge, in a free buffer place or one
  // that the walker empties now. An entry still landing never meets a full
  // buffer.
  assign in_ready = ~table_urgent & (~out_valid | pop | ~(skid_valid | landing));
  assign read_request = in_valid & in_ready;

  // AHB takes a macro the descriptor leaves free
  assign table_idle = ~table_busy & ~tbl_ack;
  assign table_grant = tbl_req & table_idle & ~(read_request & (in_group[9:8] == tbl_addr[9:8]));

  for (genvar m = 0; m < MACROS; m++) begin : macro
    assign table_select[m] = table_grant & (tbl_addr[9:8] == m);
    assign macro_enable[m] = table_select[m] | (read_request & (in_group[9:8] == m));
    assign macro_write[m] = table_select[m] & tbl_write;
    assign macro_address[m] = table_select[m] ? tbl_addr[7:0] : in_group[7:0];

    mra_sram_word u_sram (
      .clk      (clk),
      .scan_en  (scan_en),
      .ce       (macro_enable[m]),
      .we       (macro_write[m]),
      .addr     (macro_address[m]),
      .wdata    (tbl_wdata),
      .rdata    (macro_rdata[m])
    );
  end

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      landing <= 1'b0;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      table_busy <= 1'b0;
      tbl_ack <= 1'b0;
      table_wait <= '0;
    end else begin
      landing <= read_request;
      out_valid <= landing | skid_valid | (out_valid & ~pop);
      skid_valid <= out_valid & ~pop & (skid_valid | landing);
      table_busy <= table_grant;
      tbl_ack <= table_busy;
      if (table_grant) begin
        table_wait <= '0;
      end else if (tbl_req & table_idle) begin
        table_wait <= table_wait + 1'b1;
      end
    end
  end

  assign lookup = landing;

  // depths: landing and output buffer, busy and ack, the urgent wait bit
  if (LOOKUP_DEPTH != 2 || TABLE_ACCESS_DEPTH != 2 || TABLE_WAIT_LIMIT != 16) begin : depth_check
    $error("mra_pkg group table depths differ from the registers built here");
  end

  // read in flight
  // Loaded only with a read, because the fields are used only while landing
  // is high.
  logic landing_clk;

  mra_clock_gate u_landing_gate (
    .clk         (clk),
    .enable      (read_request),
    .test_enable (scan_en),
    .gated_clk   (landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    landing_macro <= in_group[9:8];
    landing_length <= in_length;
    landing_tag <= in_tag;
  end

  // output buffer
  // The output word loads only when out_valid will be high, and the skid word
  // only with an entry landing in an empty skid, because neither is read
  // otherwise.
  logic output_load;
  logic output_clk;
  logic skid_load;
  logic skid_clk;

  assign landing_word = {macro_rdata[landing_macro], landing_length, landing_tag};
  assign output_load = (pop | ~out_valid) & (landing | skid_valid);
  assign skid_load = landing & ~skid_valid;

  mra_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {out_entry, out_length, out_tag} <= skid_valid ? skid_word : landing_word;
  end

  mra_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= landing_word;
  end

  // AHB read data, captured at the edge after the macro read
  logic ahb_read_load;
  logic ahb_read_clk;

  assign ahb_read_load = table_busy & ~tbl_write;

  mra_clock_gate u_ahb_read_gate (
    .clk         (clk),
    .enable      (ahb_read_load),
    .test_enable (scan_en),
    .gated_clk   (ahb_read_clk)
  );

  always_ff @(posedge ahb_read_clk) begin
    tbl_rdata <= macro_rdata[tbl_addr[9:8]];
  end

endmodule
