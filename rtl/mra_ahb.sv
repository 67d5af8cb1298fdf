// AHB-Lite slave with its fabric side on hclk, its core side on clk and the
// crossings between them
//
// The request and acknowledge lines and each side's reset state cross through
// two-flop synchronizers. The request fields, the outcome and the read data
// cross without synchronizers: the request fields and the read data are
// written only while the line that qualifies them is low and read only after
// its synchronized copy is high, and the outcome is written only as the
// request falls and read only after its synchronized copy is low.
module mra_ahb
  import mra_pkg::*;
(
  input  logic                                clk,
  input  logic                                core_rst,
  input  logic                                hclk,
  input  logic                                fabric_rst,
  input  logic                                scan_en,

  // AHB-Lite
  input  logic                                ahb_hsel,
  input  logic [19:0]                         ahb_haddr,
  input  logic [1:0]                          ahb_htrans,
  input  logic                                ahb_hwrite,
  input  logic [2:0]                          ahb_hsize,
  // burst carries no meaning for this slave, and of the protection bits only
  // the privilege bit (1) does
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                          ahb_hburst,
  input  logic [3:0]                          ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                         ahb_hwdata,
  input  logic                                ahb_hready,
  output logic                                ahb_hreadyout,
  output logic                                ahb_hresp,
  output logic [31:0]                         ahb_hrdata,

  // descriptor tracking
  input  logic                                grp_lookup,
  input  logic                                walk_done,

  // group table
  output logic                                tbl_req,
  output logic                                tbl_write,
  output logic [GROUP_BITS-1:0]               tbl_addr,
  output logic [31:0]                         tbl_wdata,
  input  logic                                tbl_ack,
  input  logic [31:0]                         tbl_rdata,

  // chunk table
  output logic                                chk_req,
  output logic                                chk_write,
  output logic [CHUNK_BITS-1:0]               chk_addr,
  output logic [127:0]                        chk_wdata,
  input  logic                                chk_ack,
  input  logic [127:0]                        chk_rdata,

  // membership
  output logic                                mbr_req,
  output logic                                mbr_write,
  output logic [8:0]                          mbr_addr,
  output logic [31:0]                         mbr_wdata,
  input  logic                                mbr_ack,
  input  logic [31:0]                         mbr_rdata,
  input  logic                                mbr_saturated,
  input  logic                                mbr_at_zero,

  // counter banks
  output logic [BANKS-1:0]                    ctr_req,
  input  logic [BANKS-1:0]                    ctr_accept,
  output logic [ROW_BITS-1:0]                 ctr_row,
  output logic                                ctr_clear,
  input  logic [BANKS-1:0]                    ctr_rvalid,
  input  logic [BANKS-1:0][COUNTER_BITS-1:0]  ctr_rdata
);

  // handshake
  logic        req;
  logic        req_sync;
  logic [15:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        outcome;
  logic        ack;
  logic        ack_sync;
  logic [31:0] response_data;

  // reset states and their echoes
  logic        fabric_reset_state;
  logic        fabric_reset_sync;
  logic        core_reset_state;
  logic        core_reset_sync;
  logic        core_reset_echo;
  logic        core_echo_sync;
  logic        fabric_echo_sync;

  mra_sync #(.WIDTH(1)) u_request_to_core (
    .clk  (clk),
    .d    (req),
    .q    (req_sync)
  );

  mra_sync #(.WIDTH(1)) u_acknowledge_to_fabric (
    .clk  (hclk),
    .d    (ack),
    .q    (ack_sync)
  );

  // Each reset state is held until the other side returns it, so neither
  // side can miss a reset of the other, however short.
  mra_sync #(.WIDTH(2)) u_fabric_state_to_core (
    .clk  (clk),
    .d    ({fabric_reset_state, core_reset_echo}),
    .q    ({fabric_reset_sync, core_echo_sync})
  );

  mra_sync #(.WIDTH(2)) u_core_state_to_fabric (
    .clk  (hclk),
    .d    ({core_reset_state, fabric_reset_sync}),
    .q    ({core_reset_sync, fabric_echo_sync})
  );

  mra_ahb_fabric u_fabric (
    .hclk           (hclk),
    .fabric_rst     (fabric_rst),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hprivileged (ahb_hprot[1]),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .req            (req),
    .req_addr       (req_addr),
    .req_write      (req_write),
    .req_wdata      (req_wdata),
    .outcome        (outcome),
    .fabric_reset_state (fabric_reset_state),
    .core_reset_echo    (core_reset_echo),
    .ack_sync           (ack_sync),
    .core_reset_sync    (core_reset_sync),
    .fabric_echo_sync   (fabric_echo_sync),
    .response_data          (response_data)
  );

  mra_ahb_core u_core (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .core_echo_sync   (core_echo_sync),
    .core_reset_state (core_reset_state),
    .req_sync         (req_sync),
    .req_addr         (req_addr),
    .req_write        (req_write),
    .req_wdata        (req_wdata),
    .outcome          (outcome),
    .ack              (ack),
    .response_data        (response_data),
    .grp_lookup       (grp_lookup),
    .walk_done        (walk_done),
    .tbl_req          (tbl_req),
    .tbl_write        (tbl_write),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_ack          (tbl_ack),
    .tbl_rdata        (tbl_rdata),
    .chk_req          (chk_req),
    .chk_write        (chk_write),
    .chk_addr         (chk_addr),
    .chk_wdata        (chk_wdata),
    .chk_ack          (chk_ack),
    .chk_rdata        (chk_rdata),
    .mbr_req          (mbr_req),
    .mbr_write        (mbr_write),
    .mbr_addr         (mbr_addr),
    .mbr_wdata        (mbr_wdata),
    .mbr_ack          (mbr_ack),
    .mbr_rdata        (mbr_rdata),
    .mbr_saturated    (mbr_saturated),
    .mbr_at_zero      (mbr_at_zero),
    .ctr_req          (ctr_req),
    .ctr_accept       (ctr_accept),
    .ctr_row          (ctr_row),
    .ctr_clear        (ctr_clear),
    .ctr_rvalid       (ctr_rvalid),
    .ctr_rdata        (ctr_rdata)
  );

endmodule
