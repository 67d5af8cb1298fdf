// AHB-Lite slave, fabric clock side
//
// Decodes each address phase, answers IDLE and BUSY with zero wait and illegal
// accesses with a two-cycle ERROR, and passes every legal access to the core
// over a four-phase request and acknowledge, holding the data phase with
// hreadyout low. The request falls with the transfer's outcome beside it, so
// the core learns whether the master took the data. Our reset state is held
// toward the core until the core echoes it, and no request is raised until
// that echo has fallen again, so no acknowledge from before the reset can be
// taken for a new request. An address phase seen in the last cycles of the
// synchronized reset is held and processed once the link is up.
module mra_ahb_fabric
  import mra_pkg::*;
(
  input  logic        hclk,
  input  logic        fabric_rst,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [19:0] ahb_haddr,
  // bit 0 only tells BUSY from IDLE and SEQ from NONSEQ
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  // ahb_hprot[1]: 1 for a privileged access, 0 for a user access
  input  logic        ahb_hprivileged,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // request to the core, fields without reset
  output logic        req,
  output logic [15:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  // how the transfer ended, written as the request falls: 1 if the master
  // took the data with OKAY
  output logic        outcome,

  // reset states, ours held until the core echoes it
  output logic        fabric_reset_state,
  output logic        core_reset_echo,

  // from the core, synchronized to hclk
  input  logic        ack_sync,
  input  logic        core_reset_sync,
  input  logic        fabric_echo_sync,
  input  logic [31:0] response_data
);

  // state bits: [0] hresp, [1] wait (hreadyout low), [2] request acknowledged
  // or awaited, [3] held over reset
  typedef enum logic [3:0] {
    READY       = 4'b0000,
    ERROR_LAST  = 4'b0001,
    ERROR_FIRST = 4'b0011,
    ISSUE       = 4'b0010,
    WAIT        = 4'b0110,
    RESPOND     = 4'b0100,
    HOLD        = 4'b1010
  } state_t;

  state_t state;
  state_t state_next;

  // address phase decode
  logic take;
  logic word_access;
  logic in_group;
  logic in_chunk;
  logic in_counter;
  logic in_member;
  logic in_register;
  logic changes_state;
  logic legal;

  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];

  assign word_access = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  assign in_group = (ahb_haddr[19:12] == 8'h00);
  assign in_chunk = (ahb_haddr[19:13] == 7'b0001000);
  assign in_counter = (ahb_haddr[19:15] == 5'b00100);
  assign in_member = (ahb_haddr[19:11] == 9'b001100000);
  assign in_register = (ahb_haddr[19:4] == 16'h4000);

  assign legal = word_access
               & (in_group
                | in_chunk
                | in_member
                | (in_counter & ~ahb_hwrite)
                | (in_register & (~ahb_hwrite | (ahb_haddr[3:2] == 2'b00))))
               & (ahb_hprivileged | ~changes_state);

  // A user access may not change state: no write, and no counter low-word
  // read (COUNTER_LOW or CLEAR_LOW), which replaces the snapshot even when it
  // does not clear. Among the legal addresses above, counter space is
  // haddr[17] & ~haddr[16], and a low word has haddr[2] clear.
  assign changes_state = ahb_hwrite | (ahb_haddr[17] & ~ahb_haddr[16] & ~ahb_haddr[2]);

  // captured address phase
  logic [15:0] phase_addr;
  logic        phase_write;
  logic        phase_legal;
  logic        phase_clk;

  mra_clock_gate u_phase_gate (
    .clk         (hclk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_addr <= {ahb_haddr[18:16], ahb_haddr[14:2]};
    phase_write <= ahb_hwrite;
    phase_legal <= legal;
  end

  // reset handshake with the core
  logic link_up;

  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      fabric_reset_state <= 1'b1;
    end else if (fabric_echo_sync) begin
      fabric_reset_state <= 1'b0;
    end
  end

  assign link_up = ~fabric_reset_state & ~fabric_echo_sync;

  // The echo leaves together with the abort it causes, so the core cannot see
  // the echo before a request raised just ahead of the abort.
  always_ff @(posedge hclk) begin
    core_reset_echo <= core_reset_sync;
  end

  // transfer state
  logic raise;

  assign raise = (state == ISSUE) & ~core_reset_sync & link_up & ~ack_sync & ~req;

  always_comb begin
    state_next = state;
    case (state)
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      HOLD: begin
        state_next = phase_legal ? ISSUE : ERROR_FIRST;
      end
      ISSUE: begin
        if (core_reset_sync) begin
          state_next = ERROR_FIRST;
        end else if (raise) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (ack_sync) begin
          state_next = RESPOND;
        end else if (core_reset_sync) begin
          state_next = ERROR_FIRST;
        end
      end
      default: begin
        if (take) begin
          state_next = legal ? ISSUE : ERROR_FIRST;
        end else begin
          state_next = READY;
        end
      end
    endcase
  end

  // The master drives IDLE while hresetn is low, so an address phase taken
  // during the synchronized reset came after hresetn rose. It is held for the
  // at most two further reset cycles the synchronizer adds, and no longer, so
  // that a random start state can never hold a phantom transfer.
  logic [1:0] reset_take;

  always_ff @(posedge hclk) begin
    reset_take <= {reset_take[0], take & fabric_rst};
  end

  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      if (take | (reset_take != 2'b00)) begin
        state <= HOLD;
      end else begin
        state <= READY;
      end
    end else begin
      state <= state_next;
    end
  end

  assign ahb_hreadyout = ~state[1];
  assign ahb_hresp = state[0];

  // request and outcome
  //
  // The data phase of an acknowledged transfer ends at the edge that leaves
  // RESPOND. The master takes the data there unless hresetn is low at that
  // edge, which the synchronized reset shows OUTCOME_DEPTH edges later. The
  // request stays high until then and falls with outcome 1, or with 0 when our
  // reset comes first. A transfer that the core's reset ends with ERROR drops
  // the request at once with outcome 0. The outcome changes only at a fall,
  // so it is stable while the core looks at it.
  logic [OUTCOME_DEPTH-1:0] closing;
  logic                     abort;
  logic                     request_end;

  always_ff @(posedge hclk) begin
    closing <= {closing[OUTCOME_DEPTH-2:0], state == RESPOND};
  end

  assign abort = (state == WAIT) & ~ack_sync & core_reset_sync;
  assign request_end = req & (fabric_rst | abort | closing[OUTCOME_DEPTH-1]);

  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      req <= 1'b0;
    end else if (raise) begin
      req <= 1'b1;
    end else if (abort | closing[OUTCOME_DEPTH-1]) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (request_end) begin
      outcome <= closing[OUTCOME_DEPTH-1] & ~fabric_rst;
    end
  end

  // depths of the port timing: ISSUE to WAIT, WAIT to RESPOND, the reset state and the echo, and the
  // outcome, which must wait for hresetn at the data phase's last edge through its synchronizer
  if (FABRIC_ISSUE_DEPTH != 1 || FABRIC_RESPONSE_DEPTH != 1
      || RESET_STATE_DEPTH != 1 || RESET_ECHO_DEPTH != 1 || OUTCOME_DEPTH != SYNC_STAGES) begin : depth_check
    $error("mra_pkg fabric depths differ from the registers built here");
  end

  // request fields change only when req rises
  logic request_clk;

  mra_clock_gate u_request_gate (
    .clk         (hclk),
    .enable      (raise),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_addr <= phase_addr;
    req_write <= phase_write;
    req_wdata <= ahb_hwdata;
  end

  // read data
  logic [31:0] read_data;
  logic        read_data_load;
  logic        read_data_clk;

  assign read_data_load = (state == WAIT) & ack_sync;

  mra_clock_gate u_read_data_gate (
    .clk         (hclk),
    .enable      (read_data_load),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= response_data;
  end

  assign ahb_hrdata = read_data;

endmodule
