// Iocaste-MRA top level
module iocaste_mra
  import mra_pkg::*;
(
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // descriptor stream
  input  logic        desc_valid,
  input  logic [63:0] desc_data,
  output logic        desc_ready,

  // completion stream
  output logic        cmpl_valid,
  output logic [63:0] cmpl_data,
  input  logic        cmpl_ready,

  // membership stream
  input  logic        memb_valid,
  input  logic [31:0] memb_data,
  output logic        memb_ready,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [19:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // scan, stitched by the layout flow
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  assign scan_out = '0;

  // reset synchronizers
  logic core_rst_n_sync;
  logic fabric_rst_n_sync;
  logic core_rst;
  logic fabric_rst;

  mra_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk      (clk),
    .d        (rst_n),
    .q        (core_rst_n_sync)
  );

  mra_sync #(.WIDTH(1)) u_fabric_reset_sync (
    .clk      (hclk),
    .d        (hresetn),
    .q        (fabric_rst_n_sync)
  );

  assign core_rst = ~core_rst_n_sync;
  assign fabric_rst = ~fabric_rst_n_sync;

  // descriptor input to group table
  logic                   dsc_valid;
  logic                   dsc_ready;
  logic [GROUP_BITS-1:0]  dsc_group;
  logic [LENGTH_BITS-1:0] dsc_length;
  logic [TAG_BITS-1:0]    dsc_tag;

  // group table to walker
  logic                   grp_valid;
  logic                   grp_ready;
  logic [LENGTH_BITS-1:0] grp_length;
  logic [TAG_BITS-1:0]    grp_tag;
  logic [31:0]            grp_entry;
  logic                   grp_lookup;

  // walker lanes, credits and completions
  logic [COPIES_PER_CHUNK-1:0]                  lane_valid;
  logic [COPIES_PER_CHUNK-1:0][INDEX_BITS-1:0]  lane_index;
  logic [COPIES_PER_CHUNK-1:0][LENGTH_BITS-1:0] lane_length;
  logic [BANKS-1:0][CREDIT_BITS-1:0]            walker_credit;
  logic                                         cpl_valid;
  logic [63:0]                                  cpl_data;
  logic                                         cpl_credit;

  // lanes at the banks
  logic [BANKS-1:0][1:0]                   bank_upd_valid;
  logic [BANKS-1:0][1:0][ROW_BITS-1:0]     bank_upd_row;
  logic [BANKS-1:0][1:0][LENGTH_BITS-1:0]  bank_upd_length;
  logic [BANKS-1:0][CREDIT_BITS-1:0]       bank_credit;

  // counter access from the AHB unit
  logic [BANKS-1:0]                    ctr_req;
  logic [BANKS-1:0]                    ctr_accept;
  logic [ROW_BITS-1:0]                 ctr_row;
  logic                                ctr_clear;
  logic [BANKS-1:0]                    ctr_rvalid;
  logic [BANKS-1:0][COUNTER_BITS-1:0]  ctr_rdata;

  // table access from the AHB unit
  logic                    tbl_req;
  logic                    tbl_write;
  logic [GROUP_BITS-1:0]   tbl_addr;
  logic [31:0]             tbl_wdata;
  logic                    tbl_ack;
  logic [31:0]             tbl_rdata;

  logic                    chk_req;
  logic                    chk_write;
  logic [CHUNK_BITS-1:0]   chk_addr;
  logic [127:0]            chk_wdata;
  logic                    chk_ack;
  logic [127:0]            chk_rdata;

  logic                    mbr_req;
  logic                    mbr_write;
  logic [8:0]              mbr_addr;
  logic [31:0]             mbr_wdata;
  logic                    mbr_ack;
  logic [31:0]             mbr_rdata;
  logic                    mbr_saturated;
  logic                    mbr_at_zero;

  mra_desc_in u_desc_in (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .desc_ready   (desc_ready),
    .out_valid    (dsc_valid),
    .out_ready    (dsc_ready),
    .out_group    (dsc_group),
    .out_length   (dsc_length),
    .out_tag      (dsc_tag)
  );

  mra_group_table u_group_table (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .in_valid     (dsc_valid),
    .in_ready     (dsc_ready),
    .in_group     (dsc_group),
    .in_length    (dsc_length),
    .in_tag       (dsc_tag),
    .out_valid    (grp_valid),
    .out_ready    (grp_ready),
    .out_length   (grp_length),
    .out_tag      (grp_tag),
    .out_entry    (grp_entry),
    .lookup       (grp_lookup),
    .tbl_req      (tbl_req),
    .tbl_write    (tbl_write),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_ack      (tbl_ack),
    .tbl_rdata    (tbl_rdata)
  );

  mra_walker u_walker (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .grp_valid    (grp_valid),
    .grp_ready    (grp_ready),
    .grp_length   (grp_length),
    .grp_tag      (grp_tag),
    .grp_entry    (grp_entry),
    .lane_valid   (lane_valid),
    .lane_index   (lane_index),
    .lane_length  (lane_length),
    .credit_in    (walker_credit),
    .cpl_valid    (cpl_valid),
    .cpl_data     (cpl_data),
    .cpl_credit   (cpl_credit),
    .chk_req      (chk_req),
    .chk_write    (chk_write),
    .chk_addr     (chk_addr),
    .chk_wdata    (chk_wdata),
    .chk_ack      (chk_ack),
    .chk_rdata    (chk_rdata)
  );

  mra_lanes u_lanes (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .lane_valid   (lane_valid),
    .lane_index   (lane_index),
    .lane_length  (lane_length),
    .bank_valid   (bank_upd_valid),
    .bank_row     (bank_upd_row),
    .bank_length  (bank_upd_length),
    .bank_credit  (bank_credit),
    .walker_credit(walker_credit)
  );

  // counter banks, bank 0 in the north
  for (genvar b = 0; b < BANKS; b++) begin : bank
    mra_bank #(
      .QUEUE_DEPTH  (QUEUE_DEPTH)
    ) u_bank (
      .clk        (clk),
      .rst        (core_rst),
      .scan_en    (scan_en),
      .upd_valid  (bank_upd_valid[b]),
      .upd_row    (bank_upd_row[b]),
      .upd_length (bank_upd_length[b]),
      .credit     (bank_credit[b]),
      .ctr_req    (ctr_req[b]),
      .ctr_accept (ctr_accept[b]),
      .ctr_row    (ctr_row),
      .ctr_clear  (ctr_clear),
      .ctr_rvalid (ctr_rvalid[b]),
      .ctr_rdata  (ctr_rdata[b])
    );
  end

  mra_cmpl_out u_cmpl_out (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .in_valid     (cpl_valid),
    .in_data      (cpl_data),
    .credit       (cpl_credit),
    .cmpl_valid   (cmpl_valid),
    .cmpl_data    (cmpl_data),
    .cmpl_ready   (cmpl_ready)
  );

  mra_membership u_membership (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .memb_valid   (memb_valid),
    .memb_data    (memb_data),
    .memb_ready   (memb_ready),
    .mbr_req      (mbr_req),
    .mbr_write    (mbr_write),
    .mbr_addr     (mbr_addr),
    .mbr_wdata    (mbr_wdata),
    .mbr_ack      (mbr_ack),
    .mbr_rdata    (mbr_rdata),
    .saturated    (mbr_saturated),
    .at_zero      (mbr_at_zero)
  );

  mra_ahb u_ahb (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .hclk          (hclk),
    .fabric_rst    (fabric_rst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .grp_lookup    (grp_lookup),
    .walk_done     (cpl_valid),
    .tbl_req       (tbl_req),
    .tbl_write     (tbl_write),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (tbl_ack),
    .tbl_rdata     (tbl_rdata),
    .chk_req       (chk_req),
    .chk_write     (chk_write),
    .chk_addr      (chk_addr),
    .chk_wdata     (chk_wdata),
    .chk_ack       (chk_ack),
    .chk_rdata     (chk_rdata),
    .mbr_req       (mbr_req),
    .mbr_write     (mbr_write),
    .mbr_addr      (mbr_addr),
    .mbr_wdata     (mbr_wdata),
    .mbr_ack       (mbr_ack),
    .mbr_rdata     (mbr_rdata),
    .mbr_saturated (mbr_saturated),
    .mbr_at_zero   (mbr_at_zero),
    .ctr_req       (ctr_req),
    .ctr_accept    (ctr_accept),
    .ctr_row       (ctr_row),
    .ctr_clear     (ctr_clear),
    .ctr_rvalid    (ctr_rvalid),
    .ctr_rdata     (ctr_rdata)
  );

endmodule
