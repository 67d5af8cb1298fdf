// AHB-Lite slave, core clock side
//
// Takes one request at a time from the fabric over the four-phase handshake,
// copies its fields, runs it against the group table, chunk table, membership,
// counter banks or the local registers, and raises ack with the read data. A
// request the fabric drops before ack is still finished but never
// acknowledged. Our reset state is held toward the fabric until the fabric
// echoes it, and a request is taken only after that and after the request
// line has been seen low, so a request the fabric raised before it saw our
// reset is never taken. A counter read marks its snapshot held when it takes
// it, and the mark goes only when the request falls with the outcome that the
// master took the data, so a result cut off by either reset can be recovered.
module mra_ahb_core
  import mra_pkg::*;
(
  input  logic                                clk,
  input  logic                                core_rst,
  input  logic                                scan_en,

  // reset states, ours held until the fabric echoes it
  input  logic                                core_echo_sync,
  output logic                                core_reset_state,

  // handshake, request fields stable while req_sync is high
  input  logic                                req_sync,
  input  logic [15:0]                         req_addr,
  input  logic                                req_write,
  input  logic [31:0]                         req_wdata,
  // stable while req_sync is low after an acknowledged request
  input  logic                                outcome,
  output logic                                ack,
  output logic [31:0]                         response_data,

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

  // The group table and walker hold far fewer descriptors than this counts.
  localparam int OUTSTANDING_BITS = 5;

  // Depths of the port timing. A register access takes start and ack, any other the start
  // edge, a unit request and, after the unit, ack. A counter result adds the snapshot edge.
  if (REGISTER_ACK_DEPTH != 2 || UNIT_REQUEST_DEPTH != 2 || CORE_ACK_DEPTH != 1 || SNAPSHOT_DEPTH != 1
      || ACK_RELEASE_DEPTH != 1 || RESET_STATE_DEPTH != 1 || STICKY_DEPTH != 1
      || HELD_CLEAR_DEPTH != 1) begin : depth_check
    $error("mra_pkg core depths differ from the registers built here");
  end

  // handshake
  logic armed;
  logic busy;
  logic orphan;
  logic start;
  logic done;

  assign start = armed & req_sync & ~busy;

  // An ack already raised is kept through our reset until the request falls.
  // Whether the fabric ends that transfer with OKAY or, having seen our reset
  // state first, with ERROR, the outcome tells us.
  always_ff @(posedge clk) begin
    ack <= req_sync & (ack | (done & ~orphan));
  end

  // one reset state for each reset, from the reset until the echo after it
  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_reset_state <= 1'b1;
    end else if (core_echo_sync) begin
      core_reset_state <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      armed <= 1'b0;
      busy <= 1'b0;
    end else begin
      armed <= ~core_reset_state & (~req_sync | (armed & ~start));
      busy <= start | (busy & ~done);
    end
  end

  // A request dropped before ack was abandoned by a fabric reset. Its
  // operation still finishes, but a request raised meanwhile must not take
  // this ack.
  always_ff @(posedge clk) begin
    orphan <= (orphan & ~start) | ~req_sync;
  end

  // operation registers
  logic [15:0] op_addr;
  logic        op_write;
  logic [31:0] op_wdata;
  logic        operation_clk;

  mra_clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    op_addr <= req_addr;
    op_write <= req_write;
    op_wdata <= req_wdata;
  end

  // decode: op_addr holds haddr[18:16] and haddr[14:2]
  logic       is_group;
  logic       is_chunk;
  logic       is_counter;
  logic       is_member;
  logic       is_register;
  logic [1:0] word;
  logic       counter_high;
  logic       chunk_commit;
  logic       local_op;

  assign is_register = op_addr[15];
  assign is_group = ~op_addr[15] & (op_addr[14:13] == 2'b00);
  assign is_chunk = (op_addr[14:13] == 2'b01);
  assign is_counter = (op_addr[14:13] == 2'b10);
  assign is_member = (op_addr[14:13] == 2'b11);
  assign word = op_addr[1:0];
  assign counter_high = op_addr[0];
  assign chunk_commit = ~op_write | (word == 2'd3);
  assign local_op = (is_chunk & ~chunk_commit) | (is_counter & counter_high) | is_register;

  // dispatch one cycle after the fields are copied
  logic dispatch;
  logic ctr_pending;
  logic counter_done;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      dispatch <= 1'b0;
      tbl_req <= 1'b0;
      chk_req <= 1'b0;
      mbr_req <= 1'b0;
      ctr_pending <= 1'b0;
      counter_done <= 1'b0;
    end else begin
      dispatch <= start;
      tbl_req <= (dispatch & is_group) | (tbl_req & ~tbl_ack);
      chk_req <= (dispatch & is_chunk & chunk_commit) | (chk_req & ~chk_ack);
      mbr_req <= (dispatch & is_member) | (mbr_req & ~mbr_ack);
      ctr_pending <= (dispatch & is_counter & ~counter_high) | (ctr_pending & ~(|ctr_accept));
      counter_done <= |ctr_rvalid;
    end
  end

  assign done = (dispatch & local_op) | tbl_ack | chk_ack | mbr_ack | counter_done;

  assign tbl_write = op_write;
  assign tbl_addr = op_addr[9:0];
  assign tbl_wdata = op_wdata;

  assign chk_write = op_write;
  assign chk_addr = op_addr[10:2];

  assign mbr_write = op_write;
  assign mbr_addr = op_addr[8:0];
  assign mbr_wdata = op_wdata;

  assign ctr_req = {BANKS{ctr_pending}} & (BANKS'(1) << op_addr[3:1]);
  assign ctr_row = op_addr[11:4];
  assign ctr_clear = op_addr[12];

  // chunk staging, committed by the fourth word
  logic [2:0][31:0] staging;

  for (genvar k = 0; k < 3; k++) begin : staging_word
    logic        staging_clk;
    logic [31:0] value;

    mra_clock_gate u_staging_gate (
      .clk         (clk),
      .enable      (dispatch & is_chunk & op_write & (word == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      value <= op_wdata;
    end

    assign staging[k] = value;
  end

  assign chk_wdata = {op_wdata, staging[2], staging[1], staging[0]};

  // counter snapshot, the banks drive zero unless valid
  logic [COUNTER_BITS-1:0] counter_value;
  logic [COUNTER_BITS-1:0] snapshot;
  logic [INDEX_BITS-1:0]   snapshot_index;
  logic                    snapshot_clear;

  always_comb begin
    counter_value = '0;
    for (int b = 0; b < BANKS; b++) begin
      counter_value = counter_value | ctr_rdata[b];
    end
  end

  // The snapshot gate has no reset term, so the snapshot is held through both
  // resets.
  logic snapshot_clk;

  mra_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (|ctr_rvalid),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= counter_value;
    snapshot_index <= op_addr[11:1];
    snapshot_clear <= op_addr[12];
  end

  // descriptors between group lookup and completion
  logic [OUTSTANDING_BITS-1:0] outstanding;
  logic [OUTSTANDING_BITS-1:0] outstanding_next;
  logic [OUTSTANDING_BITS-1:0] pending_walks;

  assign outstanding_next = outstanding + OUTSTANDING_BITS'(grp_lookup) - OUTSTANDING_BITS'(walk_done);

  // A group write waits for every descriptor looked up at or before its ack.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      outstanding <= '0;
      pending_walks <= '0;
    end else begin
      outstanding <= outstanding_next;
      if (tbl_ack & tbl_write) begin
        pending_walks <= outstanding_next;
      end else if (walk_done & (pending_walks != '0)) begin
        pending_walks <= pending_walks - 1'b1;
      end
    end
  end

  // counter read delivery
  //
  // The fabric drops the request with the outcome of the transfer beside it,
  // which says whether the master took the data with OKAY. It is loaded when
  // the request is seen low after our ack, and a counter low-word read whose
  // data the master took clears SNAPSHOT_HELD. Any other end, an ERROR or a
  // fabric reset, leaves it set. These registers have no reset, because a core
  // reset must not undo a delivery that has happened.
  logic ending;
  logic ended;
  logic outcome_seen;
  logic delivered;

  assign ending = ack & ~req_sync;

  always_ff @(posedge clk) begin
    if (ending) begin
      outcome_seen <= outcome;
    end
  end

  always_ff @(posedge clk) begin
    ended <= ending & is_counter & ~counter_high;
  end

  assign delivered = ended & outcome_seen;

  // SNAPSHOT_HELD is set in the cycle the snapshot is taken, which is the
  // cycle after the counter's clear, and both resets keep it.
  logic status_write;
  logic snapshot_held;
  logic join_saturated;
  logic leave_at_zero;

  assign status_write = dispatch & is_register & op_write;

  always_ff @(posedge clk) begin
    if (|ctr_rvalid) begin
      snapshot_held <= 1'b1;
    end else if (delivered | (status_write & op_wdata[1])) begin
      snapshot_held <= 1'b0;
    end
  end

  // sticky status
  always_ff @(posedge clk) begin
    if (core_rst) begin
      join_saturated <= 1'b0;
      leave_at_zero <= 1'b0;
    end else begin
      if (mbr_saturated) begin
        join_saturated <= 1'b1;
      end else if (status_write & op_wdata[2]) begin
        join_saturated <= 1'b0;
      end
      if (mbr_at_zero) begin
        leave_at_zero <= 1'b1;
      end else if (status_write & op_wdata[3]) begin
        leave_at_zero <= 1'b0;
      end
    end
  end

  // read data
  logic [31:0] status;
  logic [31:0] index_word;
  logic [31:0] read_data;

  assign status = {28'd0, leave_at_zero, join_saturated, snapshot_held, pending_walks != '0};
  assign index_word = {15'd0, snapshot_clear, 5'd0, snapshot_index};

  always_comb begin
    if (is_register) begin
      case (word)
        2'd0: read_data = status;
        2'd1: read_data = snapshot[31:0];
        2'd2: read_data = snapshot[63:32];
        default: read_data = index_word;
      endcase
    end else begin
      case (op_addr[14:13])
        2'b00: read_data = tbl_rdata;
        2'b01: read_data = chk_rdata[32*word +: 32];
        2'b10: read_data = counter_high ? snapshot[63:32] : snapshot[31:0];
        default: read_data = mbr_rdata;
      endcase
    end
  end

  // response word
  // Its gate opens on done alone, because the fabric reads this word across
  // the clock boundary and relies on it changing only then.
  logic response_clk;

  mra_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (done),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= read_data;
  end

endmodule
