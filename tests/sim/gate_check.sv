// Clock gate enables against their load conditions, bound into the bench for the debug build only

// One gate: its pins against the enable restated from the signals of its unit
module mra_gate_watch (
  input logic clock,
  input bit   on,
  input logic scan_en,
  input logic enable,
  input logic test_enable,
  input logic expected
);

  longint open_cycles = 0;
  longint shut_cycles = 0;
  longint unknown_cycles = 0;
  int misses = 0;
  int known_misses = 0;
  bit known;

  initial begin
    iocaste_mra_tb.u_gate_check.gates++;
    iocaste_mra_tb.u_gate_check.add_checked($sformatf("%m"));
  end

  always @(posedge clock) begin
    if (on) begin
      if (enable !== expected || test_enable !== scan_en) begin
        // The first miss in known values is also reported, since an unknown one during reset often comes first.
        known = !$isunknown({enable, test_enable, expected});
        if (misses == 0 || (known && known_misses == 0)) begin
          iocaste_mra_tb.error($sformatf("clock gate %m: enable %b and test enable %b, where its load condition gives %b and %b",
                                         enable, test_enable, expected, scan_en));
        end
        misses++;
        iocaste_mra_tb.u_gate_check.mismatches++;
        if (known) begin
          known_misses++;
          iocaste_mra_tb.u_gate_check.known_mismatches++;
        end
      end
      if (enable === 1'b1) begin
        if (open_cycles == 0) begin
          iocaste_mra_tb.u_gate_check.opened++;
        end
        open_cycles++;
      end else if (enable === 1'b0) begin
        if (shut_cycles == 0) begin
          iocaste_mra_tb.u_gate_check.shut++;
        end
        shut_cycles++;
      end else begin
        unknown_cycles++;
        iocaste_mra_tb.u_gate_check.unknown++;
      end
    end
  end

  final begin
    $display("GATE %m open %0d shut %0d unknown %0d mismatches %0d", open_cycles, shut_cycles, unknown_cycles, misses);
  end

endmodule

// Bound into every clock gate of the design, to list them as elaborated
module mra_gate_seen;

  initial begin
    iocaste_mra_tb.u_gate_check.add_design($sformatf("%m"));
  end

endmodule

// Every clock gate of the design, in its hierarchy
// Each enable is written again from the registers, ports and named results that its unit feeds it with,
// with the same operators, so that unknown bits also agree. Wires that exist only for a gate (a load
// condition) are written out in full. Where a gate's enable is itself such a signal, it is written from
// the unit that drives it, or from a register of our own one edge behind, so that no enable is compared
// with its own net. A macro's gate follows the macro's chip enable.
module mra_gate_check
  import mra_pkg::*;
(
  input logic clk,
  input logic hclk,
  input bit   checks_on,
  input logic scan_en
);

`define GATE_DUT iocaste_mra_tb.dut

  int gates = 0;
  int opened = 0;
  int shut = 0;
  longint unknown = 0;
  longint mismatches = 0;
  longint known_mismatches = 0;
  longint clk_cycles = 0;
  longint hclk_cycles = 0;

  // gates by their path under the design
  localparam string DESIGN_SCOPE = "iocaste_mra_tb.dut.";
  localparam string CHECK_SCOPE = "iocaste_mra_tb.u_gate_check.";
  localparam string SEEN_NAME = ".u_gate_seen";
  bit design_gates[string];
  bit checked_gates[string];

  function automatic string below(string path, string scope, string tail);
    int length;
    length = path.len() - scope.len() - tail.len();
    if (length <= 0 || path.substr(0, scope.len() - 1) != scope
        || path.substr(path.len() - tail.len(), path.len() - 1) != tail) begin
      return path;
    end
    return path.substr(scope.len(), scope.len() + length - 1);
  endfunction

  function automatic void add_design(string path);
    design_gates[below(path, DESIGN_SCOPE, SEEN_NAME)] = 1'b1;
  endfunction

  function automatic void add_checked(string path);
    checked_gates[below(path, CHECK_SCOPE, "")] = 1'b1;
  endfunction

  always @(posedge clk) begin
    if (checks_on) begin
      clk_cycles++;
    end
  end

  always @(posedge hclk) begin
    if (checks_on) begin
      hclk_cycles++;
    end
  end

  // descriptor input
  if (1) begin : u_desc_in
    mra_gate_watch u_output_gate (
      .clock (clk), .on (checks_on), .scan_en (scan_en),
      .enable      (`GATE_DUT.u_desc_in.u_output_gate.enable),
      .test_enable (`GATE_DUT.u_desc_in.u_output_gate.test_enable),
      .expected    ((~`GATE_DUT.u_desc_in.out_valid | (`GATE_DUT.u_desc_in.out_valid & `GATE_DUT.u_desc_in.out_ready))
                    & (`GATE_DUT.u_desc_in.skid_valid | (`GATE_DUT.u_desc_in.desc_valid & `GATE_DUT.u_desc_in.desc_ready)))
    );

    mra_gate_watch u_skid_gate (
      .clock (clk), .on (checks_on), .scan_en (scan_en),
      .enable      (`GATE_DUT.u_desc_in.u_skid_gate.enable),
      .test_enable (`GATE_DUT.u_desc_in.u_skid_gate.test_enable),
      .expected    ((`GATE_DUT.u_desc_in.desc_valid & `GATE_DUT.u_desc_in.desc_ready) & ~`GATE_DUT.u_desc_in.skid_valid)
    );
  end

  // group table
  if (1) begin : u_group_table
    logic read_request;
    logic table_grant;

    assign read_request = `GATE_DUT.u_group_table.in_valid & `GATE_DUT.u_group_table.in_ready;
    assign table_grant = `GATE_DUT.u_group_table.tbl_req
                         & (~`GATE_DUT.u_group_table.table_busy & ~`GATE_DUT.u_group_table.tbl_ack)
                         & ~(read_request & (`GATE_DUT.u_group_table.in_group[9:8] == `GATE_DUT.u_group_table.tbl_addr[9:8]));

    mra_gate_watch u_landing_gate (
      .clock (clk), .on (checks_on), .scan_en (scan_en),
      .enable      (`GATE_DUT.u_group_table.u_landing_gate.enable),
      .test_enable (`GATE_DUT.u_group_table.u_landing_gate.test_enable),
      .expected    (read_request)
    );

    mra_gate_watch u_output_gate (
      .clock (clk), .on (checks_on), .scan_en (scan_en),
      .enable      (`GATE_DUT.u_group_table.u_output_gate.enable),
      .test_enable (`GATE_DUT.u_group_table.u_output_gate.test_enable),
      .expected    (((`GATE_DUT.u_group_table.out_valid & `GATE_DUT.u_group_table.out_ready) | ~`GATE_DUT.u_group_table.out_valid)
                    & (`GATE_DUT.u_group_table.landing | `GATE_DUT.u_group_table.skid_valid))
    );

    mra_gate_watch u_skid_gate (
      .clock (clk), .on (checks_on), .scan_en (scan_en),
      .enable      (`GATE_DUT.u_group_table.u_skid_gate.enable),
      .test_enable (`GATE_DUT.u_group_table.u_skid_gate.test_enable),
      .expected    (`GATE_DUT.u_group_table.landing & ~`GATE_DUT.u_group_table.skid_valid)
    );

    mra_gate_watch u_ahb_read_gate (
      .clock (clk), .on (checks_on), .scan_en (scan_en),
      .enable      (`GATE_DUT.u_group_table.u_ahb_read_gate.enable),
      .test_enable (`GATE_DUT.u_group_table.u_ahb_read_gate.test_enable),
      .expected    (`GATE_DUT.u_group_table.table_busy & ~`GATE_DUT.u_group_table.tbl_write)
    );

    for (genvar m = 0; m < 4; m++) begin : macro
      if (1) begin : u_sram
        mra_gate_watch u_clock_gate (
          .clock (clk), .on (checks_on), .scan_en (scan_en),
          .enable      (`GATE_DUT.u_group_table.macro[m].u_sram.u_clock_gate.enable),
          .test_enable (`GATE_DUT.u_group_table.macro[m].u_sram.u_clock_gate.test_enable),
          .expected    ((table_grant & (`GATE_DUT.u_group_table.tbl_addr[9:8] == m))
                        | (read_request & (`GATE_DUT.u_group_table.in_group[9:8] == m)))
        );
      end
    end
  end

  // walker
  if (1) begin : u_walker
    logic allocate_slot;

    assign allocate_slot = `GATE_DUT.u_walker.walk_start & ~(`GATE_DUT.u_walker.head_read & `GATE_DUT.u_walker.entry_single);

    for (genvar s = 0; s < 4; s++) begin : slot
      logic allocate_here;
      logic land_here;

      assign allocate_here = allocate_slot & `GATE_DUT.u_walker.allocate[s];
      assign land_here = `GATE_DUT.u_walker.inflight_valid & (`GATE_DUT.u_walker.inflight_slot == 2'(s));

      mra_gate_watch u_chunk_gate (
        .clock (clk), .on (checks_on), .scan_en (scan_en),
        .enable      (`GATE_DUT.u_walker.slot[s].u_chunk_gate.enable),
        .test_enable (`GATE_DUT.u_walker.slot[s].u_chunk_gate.test_enable),
        .expected    (allocate_here | (land_here & ~`GATE_DUT.u_walker.slot_read[s]))
      );

      mra_gate_watch u_remaining_gate (
        .clock (clk), .on (checks_on), .scan_en (scan_en),
        .enable      (`GATE_DUT.u_walker.slot[s].u_remaining_gate.enable),
        .test_enable (`GATE_DUT.u_walker.slot[s].u_remaining_gate.test_enable),
        .expected    (allocate_here | `GATE_DUT.u_walker.slot_read[s])
      );
    end

    mra_gate_watch u_allocation_gate (
      .clock (clk), .on (checks_on), .scan_en (scan_en),
      .enable      (`GATE_DUT.u_walker.u_allocation_gate.enable),
      .test_enable (`GATE_DUT.u_walker.u_allocation_gate.test_enable),
      .expected    (allocate_slot)
    );

    for (genvar h = 0; h < 2; h++) begin : rdata
      mra_gate_watch u_rdata_gate (
        .clock (clk), .on (checks_on), .scan_en (scan_en),
        .enable      (`GATE_DUT.u_walker.rdata[h].u_rdata_gate.enable),
        .test_enable (`GATE_DUT.u_walker.rdata[h].u_rdata_gate.test_enable),
        .expected    (`GATE_DUT.u_walker.chunk_busy & ~`GATE_DUT.u_walker.chk_write)
      );
    end

    for (genvar m = 0; m < 2; m++) begin : macro
      if (1) begin : u_sram
        mra_gate_watch u_clock_gate (
          .clock (clk), .on (checks_on), .scan_en (scan_en),
          .enable      (`GATE_DUT.u_walker.macro[m].u_sram.u_clock_gate.enable),
          .test_enable (`GATE_DUT.u_walker.macro[m].u_sram.u_clock_gate.test_enable),
          .expected    ((`GATE_DUT.u_walker.chunk_grant & (`GATE_DUT.u_walker.chk_addr[CHUNK_BITS-1] == m))
                        | (`GATE_DUT.u_walker.read_launch & (`GATE_DUT.u_walker.read_chunk[CHUNK_BITS-1] == m)))
        );
      end
    end

    // chunk buffer and lane issue
    if (1) begin : u_issue
      logic head_valid;

      assign head_valid = |(`GATE_DUT.u_walker.u_issue.entry_valid & `GATE_DUT.u_walker.u_issue.head);

      for (genvar e = 0; e < 3; e++) begin : entry
        mra_gate_watch u_copy_gate (
          .clock (clk), .on (checks_on), .scan_en (scan_en),
          .enable      (`GATE_DUT.u_walker.u_issue.entry[e].u_copy_gate.enable),
          .test_enable (`GATE_DUT.u_walker.u_issue.entry[e].u_copy_gate.test_enable),
          .expected    (`GATE_DUT.u_walker.u_issue.land_valid & `GATE_DUT.u_walker.u_issue.tail[e])
        );

        mra_gate_watch u_flag_gate (
          .clock (clk), .on (checks_on), .scan_en (scan_en),
          .enable      (`GATE_DUT.u_walker.u_issue.entry[e].u_flag_gate.enable),
          .test_enable (`GATE_DUT.u_walker.u_issue.entry[e].u_flag_gate.test_enable),
          .expected    (`GATE_DUT.u_walker.u_issue.land_valid & `GATE_DUT.u_walker.u_issue.tail[e])
        );
      end

      mra_gate_watch u_lane_gate (
        .clock (clk), .on (checks_on), .scan_en (scan_en),
        .enable      (`GATE_DUT.u_walker.u_issue.u_lane_gate.enable),
        .test_enable (`GATE_DUT.u_walker.u_issue.u_lane_gate.test_enable),
        .expected    (head_valid)
      );

      mra_gate_watch u_shared_gate (
        .clock (clk), .on (checks_on), .scan_en (scan_en),
        .enable      (`GATE_DUT.u_walker.u_issue.u_shared_gate.enable),
        .test_enable (`GATE_DUT.u_walker.u_issue.u_shared_gate.test_enable),
        .expected    (head_valid)
      );
    end

    // walks in order
    if (1) begin : u_order
      logic update;

      assign update = (|`GATE_DUT.u_walker.u_order.issue_valid) | `GATE_DUT.u_walker.u_order.issue_done;

      for (genvar i = 0; i < 8; i++) begin : entry
        logic push_here;

        assign push_here = `GATE_DUT.u_walker.u_order.push & (`GATE_DUT.u_walker.u_order.tail == 3'(i));

        mra_gate_watch u_push_gate (
          .clock (clk), .on (checks_on), .scan_en (scan_en),
          .enable      (`GATE_DUT.u_walker.u_order.entry[i].u_push_gate.enable),
          .test_enable (`GATE_DUT.u_walker.u_order.entry[i].u_push_gate.test_enable),
          .expected    (push_here)
        );

        mra_gate_watch u_count_gate (
          .clock (clk), .on (checks_on), .scan_en (scan_en),
          .enable      (`GATE_DUT.u_walker.u_order.entry[i].u_count_gate.enable),
          .test_enable (`GATE_DUT.u_walker.u_order.entry[i].u_count_gate.test_enable),
          .expected    (push_here | (update & (`GATE_DUT.u_walker.u_order.issue_position == 3'(i))))
        );
      end

      mra_gate_watch u_completion_gate (
        .clock (clk), .on (checks_on), .scan_en (scan_en),
        .enable      (`GATE_DUT.u_walker.u_order.u_completion_gate.enable),
        .test_enable (`GATE_DUT.u_walker.u_order.u_completion_gate.test_enable),
        .expected    ((`GATE_DUT.u_walker.u_order.filled != '0)
                      & `GATE_DUT.u_walker.u_order.entry_done[`GATE_DUT.u_walker.u_order.head]
                      & (`GATE_DUT.u_walker.u_order.credits != '0))
      );
    end
  end

  // update lanes
  if (1) begin : u_lanes
    mra_gate_watch u_middle_gate (
      .clock (clk), .on (checks_on), .scan_en (scan_en),
      .enable      (`GATE_DUT.u_lanes.u_middle_gate.enable),
      .test_enable (`GATE_DUT.u_lanes.u_middle_gate.test_enable),
      .expected    (|`GATE_DUT.u_lanes.lane_valid)
    );

    for (genvar b = 0; b < BANKS; b++) begin : bank
      logic [COPIES_PER_CHUNK-1:0] match;

      always_comb begin
        for (int k = 0; k < COPIES_PER_CHUNK; k++) begin
          match[k] = `GATE_DUT.u_lanes.middle_valid[k] & (`GATE_DUT.u_lanes.middle_index[k][2:0] == b);
        end
      end

      mra_gate_watch u_stage_gate (
        .clock (clk), .on (checks_on), .scan_en (scan_en),
        .enable      (`GATE_DUT.u_lanes.bank[b].u_stage_gate.enable),
        .test_enable (`GATE_DUT.u_lanes.bank[b].u_stage_gate.test_enable),
        .expected    (|match)
      );
    end
  end

  // counter banks
  for (genvar b = 0; b < BANKS; b++) begin : bank
    if (1) begin : u_bank
      // coalescing queue
      if (1) begin : u_queue
        for (genvar m = 0; m < 2; m++) begin : macro
          mra_gate_watch u_issued_gate (
            .clock (clk), .on (checks_on), .scan_en (scan_en),
            .enable      (`GATE_DUT.bank[b].u_bank.u_queue.macro[m].u_issued_gate.enable),
            .test_enable (`GATE_DUT.bank[b].u_bank.u_queue.macro[m].u_issued_gate.test_enable),
            .expected    (|`GATE_DUT.bank[b].u_bank.u_queue.candidate[m])
          );
        end

        mra_gate_watch u_age_gate (
          .clock (clk), .on (checks_on), .scan_en (scan_en),
          .enable      (`GATE_DUT.bank[b].u_bank.u_queue.u_age_gate.enable),
          .test_enable (`GATE_DUT.bank[b].u_bank.u_queue.u_age_gate.test_enable),
          .expected    (|`GATE_DUT.bank[b].u_bank.u_queue.upd_valid | `GATE_DUT.bank[b].u_bank.u_queue.ctr_accept_q)
        );

        for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : slot
          mra_gate_watch u_fill_gate (
            .clock (clk), .on (checks_on), .scan_en (scan_en),
            .enable      (`GATE_DUT.bank[b].u_bank.u_queue.slot[i].u_fill_gate.enable),
            .test_enable (`GATE_DUT.bank[b].u_bank.u_queue.slot[i].u_fill_gate.test_enable),
            .expected    ((`GATE_DUT.bank[b].u_bank.u_queue.free_lowest[i] & `GATE_DUT.bank[b].u_bank.u_queue.ctr_accept_q)
                          | (`GATE_DUT.bank[b].u_bank.u_queue.port_slot[0][i] & `GATE_DUT.bank[b].u_bank.u_queue.upd_valid[0])
                          | (`GATE_DUT.bank[b].u_bank.u_queue.port_slot[1][i] & `GATE_DUT.bank[b].u_bank.u_queue.upd_valid[1]))
          );

          mra_gate_watch u_delta_gate (
            .clock (clk), .on (checks_on), .scan_en (scan_en),
            .enable      (`GATE_DUT.bank[b].u_bank.u_queue.slot[i].u_delta_gate.enable),
            .test_enable (`GATE_DUT.bank[b].u_bank.u_queue.slot[i].u_delta_gate.test_enable),
            .expected    (`GATE_DUT.bank[b].u_bank.u_queue.target_q[0][i] | `GATE_DUT.bank[b].u_bank.u_queue.target_q[1][i])
          );
        end

        for (genvar p = 0; p < 2; p++) begin : port
          mra_gate_watch u_add_gate (
            .clock (clk), .on (checks_on), .scan_en (scan_en),
            .enable      (`GATE_DUT.bank[b].u_bank.u_queue.port[p].u_add_gate.enable),
            .test_enable (`GATE_DUT.bank[b].u_bank.u_queue.port[p].u_add_gate.test_enable),
            .expected    (`GATE_DUT.bank[b].u_bank.u_queue.upd_valid[p] | (|`GATE_DUT.bank[b].u_bank.u_queue.target_q[p])
                          | `GATE_DUT.bank[b].u_bank.u_queue.rst)
          );
        end

        mra_gate_watch u_read_gate (
          .clock (clk), .on (checks_on), .scan_en (scan_en),
          .enable      (`GATE_DUT.bank[b].u_bank.u_queue.u_read_gate.enable),
          .test_enable (`GATE_DUT.bank[b].u_bank.u_queue.u_read_gate.test_enable),
          .expected    (`GATE_DUT.bank[b].u_bank.u_queue.ctr_req & ~`GATE_DUT.bank[b].u_bank.u_queue.read_queued_q)
        );
      end

      // read-modify-write pipelines and their counter macros
      if (1) begin : u_pipe_0
        logic issue;
        logic issued_q;

        assign issue = |`GATE_DUT.bank[b].u_bank.u_queue.candidate[0];

        always @(posedge clk) begin
          issued_q <= `GATE_DUT.bank[b].u_bank.rst ? 1'b0 : issue;
        end

        mra_gate_watch u_issue_gate (
          .clock (clk), .on (checks_on), .scan_en (scan_en),
          .enable      (`GATE_DUT.bank[b].u_bank.u_pipe_0.u_issue_gate.enable),
          .test_enable (`GATE_DUT.bank[b].u_bank.u_pipe_0.u_issue_gate.test_enable),
          .expected    (issue)
        );

        mra_gate_watch u_data_gate (
          .clock (clk), .on (checks_on), .scan_en (scan_en),
          .enable      (`GATE_DUT.bank[b].u_bank.u_pipe_0.u_data_gate.enable),
          .test_enable (`GATE_DUT.bank[b].u_bank.u_pipe_0.u_data_gate.test_enable),
          .expected    (issue | issued_q)
        );

        if (1) begin : u_sram
          mra_gate_watch u_read_gate (
            .clock (clk), .on (checks_on), .scan_en (scan_en),
            .enable      (`GATE_DUT.bank[b].u_bank.u_pipe_0.u_sram.u_read_gate.enable),
            .test_enable (`GATE_DUT.bank[b].u_bank.u_pipe_0.u_sram.u_read_gate.test_enable),
            .expected    (issue)
          );

          mra_gate_watch u_write_gate (
            .clock (clk), .on (checks_on), .scan_en (scan_en),
            .enable      (`GATE_DUT.bank[b].u_bank.u_pipe_0.u_sram.u_write_gate.enable),
            .test_enable (`GATE_DUT.bank[b].u_bank.u_pipe_0.u_sram.u_write_gate.test_enable),
            .expected    (issued_q)
          );
        end
      end

      if (1) begin : u_pipe_1
        logic issue;
        logic issued_q;

        assign issue = |`GATE_DUT.bank[b].u_bank.u_queue.candidate[1];

        always @(posedge clk) begin
          issued_q <= `GATE_DUT.bank[b].u_bank.rst ? 1'b0 : issue;
        end

        mra_gate_watch u_issue_gate (
          .clock (clk), .on (checks_on), .scan_en (scan_en),
          .enable      (`GATE_DUT.bank[b].u_bank.u_pipe_1.u_issue_gate.enable),
          .test_enable (`GATE_DUT.bank[b].u_bank.u_pipe_1.u_issue_gate.test_enable),
          .expected    (issue)
        );

        mra_gate_watch u_data_gate (
          .clock (clk), .on (checks_on), .scan_en (scan_en),
          .enable      (`GATE_DUT.bank[b].u_bank.u_pipe_1.u_data_gate.enable),
          .test_enable (`GATE_DUT.bank[b].u_bank.u_pipe_1.u_data_gate.test_enable),
          .expected    (issue | issued_q)
        );

        if (1) begin : u_sram
          mra_gate_watch u_read_gate (
            .clock (clk), .on (checks_on), .scan_en (scan_en),
            .enable      (`GATE_DUT.bank[b].u_bank.u_pipe_1.u_sram.u_read_gate.enable),
            .test_enable (`GATE_DUT.bank[b].u_bank.u_pipe_1.u_sram.u_read_gate.test_enable),
            .expected    (issue)
          );

          mra_gate_watch u_write_gate (
            .clock (clk), .on (checks_on), .scan_en (scan_en),
            .enable      (`GATE_DUT.bank[b].u_bank.u_pipe_1.u_sram.u_write_gate.enable),
            .test_enable (`GATE_DUT.bank[b].u_bank.u_pipe_1.u_sram.u_write_gate.test_enable),
            .expected    (issued_q)
          );
        end
      end

      // read-back word
      mra_gate_watch u_rdata_gate (
        .clock (clk), .on (checks_on), .scan_en (scan_en),
        .enable      (`GATE_DUT.bank[b].u_bank.u_rdata_gate.enable),
        .test_enable (`GATE_DUT.bank[b].u_bank.u_rdata_gate.test_enable),
        .expected    ((`GATE_DUT.bank[b].u_bank.u_pipe_0.write_valid_q & `GATE_DUT.bank[b].u_bank.u_pipe_0.read_q)
                      | (`GATE_DUT.bank[b].u_bank.u_pipe_1.write_valid_q & `GATE_DUT.bank[b].u_bank.u_pipe_1.read_q)
                      | `GATE_DUT.bank[b].u_bank.ctr_rvalid_q | `GATE_DUT.bank[b].u_bank.rst)
      );
    end
  end

  // completion output
  if (1) begin : u_cmpl_out
    logic load;
    logic store_empty;
    logic store_write;
    logic completed_q;

    always @(posedge clk) begin
      completed_q <= `GATE_DUT.u_walker.u_order.rst ? 1'b0
                     : (`GATE_DUT.u_walker.u_order.filled != '0)
                       & `GATE_DUT.u_walker.u_order.entry_done[`GATE_DUT.u_walker.u_order.head]
                       & (`GATE_DUT.u_walker.u_order.credits != '0);
    end

    assign load = ~`GATE_DUT.u_cmpl_out.cmpl_valid | (`GATE_DUT.u_cmpl_out.cmpl_valid & `GATE_DUT.u_cmpl_out.cmpl_ready);
    assign store_empty = `GATE_DUT.u_cmpl_out.stored == '0;
    assign store_write = `GATE_DUT.u_cmpl_out.middle_valid & ~(load & store_empty);

    mra_gate_watch u_middle_gate (
      .clock (clk), .on (checks_on), .scan_en (scan_en),
      .enable      (`GATE_DUT.u_cmpl_out.u_middle_gate.enable),
      .test_enable (`GATE_DUT.u_cmpl_out.u_middle_gate.test_enable),
      .expected    (completed_q)
    );

    for (genvar e = 0; e < CMPL_FIFO_DEPTH - 1; e++) begin : entry
      mra_gate_watch u_entry_gate (
        .clock (clk), .on (checks_on), .scan_en (scan_en),
        .enable      (`GATE_DUT.u_cmpl_out.entry[e].u_entry_gate.enable),
        .test_enable (`GATE_DUT.u_cmpl_out.entry[e].u_entry_gate.test_enable),
        .expected    (store_write & `GATE_DUT.u_cmpl_out.write_pointer[e])
      );
    end

    mra_gate_watch u_output_gate (
      .clock (clk), .on (checks_on), .scan_en (scan_en),
      .enable      (`GATE_DUT.u_cmpl_out.u_output_gate.enable),
      .test_enable (`GATE_DUT.u_cmpl_out.u_output_gate.test_enable),
      .expected    (load & (`GATE_DUT.u_cmpl_out.middle_valid | ~store_empty))
    );
  end

  // membership
  if (1) begin : u_membership
    logic stream_update;
    logic ahb_accept;
    logic advance;
    logic write_writes;
    logic advanced_q;

    assign stream_update = `GATE_DUT.u_membership.memb_valid & `GATE_DUT.u_membership.memb_ready
                           & (`GATE_DUT.u_membership.memb_data[16] ^ `GATE_DUT.u_membership.memb_data[17]);
    assign ahb_accept = `GATE_DUT.u_membership.mbr_req & ~`GATE_DUT.u_membership.taken & ~`GATE_DUT.u_membership.stall
                        & ~stream_update;
    assign advance = `GATE_DUT.u_membership.issue_valid & ~`GATE_DUT.u_membership.stall;
    assign write_writes = `GATE_DUT.u_membership.write_valid & (`GATE_DUT.u_membership.write_kind != 2'b10);

    always @(posedge clk) begin
      advanced_q <= `GATE_DUT.u_membership.rst ? 1'b0 : advance;
    end

    mra_gate_watch u_issue_gate (
      .clock (clk), .on (checks_on), .scan_en (scan_en),
      .enable      (`GATE_DUT.u_membership.u_issue_gate.enable),
      .test_enable (`GATE_DUT.u_membership.u_issue_gate.test_enable),
      .expected    (stream_update | ahb_accept)
    );

    mra_gate_watch u_write_gate (
      .clock (clk), .on (checks_on), .scan_en (scan_en),
      .enable      (`GATE_DUT.u_membership.u_write_gate.enable),
      .test_enable (`GATE_DUT.u_membership.u_write_gate.test_enable),
      .expected    (advance)
    );

    mra_gate_watch u_last_word_gate (
      .clock (clk), .on (checks_on), .scan_en (scan_en),
      .enable      (`GATE_DUT.u_membership.u_last_word_gate.enable),
      .test_enable (`GATE_DUT.u_membership.u_last_word_gate.test_enable),
      .expected    (advanced_q)
    );

    for (genvar m = 0; m < 2; m++) begin : macro
      if (1) begin : u_sram
        mra_gate_watch u_clock_gate (
          .clock (clk), .on (checks_on), .scan_en (scan_en),
          .enable      (`GATE_DUT.u_membership.macro[m].u_sram.u_clock_gate.enable),
          .test_enable (`GATE_DUT.u_membership.macro[m].u_sram.u_clock_gate.test_enable),
          .expected    ((write_writes & (`GATE_DUT.u_membership.write_word[8] == m[0]))
                        | (`GATE_DUT.u_membership.issue_read & (`GATE_DUT.u_membership.issue_word[8] == m[0])))
        );
      end
    end
  end

  // AHB-Lite slave
  if (1) begin : u_ahb
    // core, on clk
    if (1) begin : u_core
      logic [BANKS-1:0] bank_read;

      for (genvar b = 0; b < BANKS; b++) begin : bank
        assign bank_read[b] = `GATE_DUT.bank[b].u_bank.ctr_rvalid_q;
      end

      mra_gate_watch u_operation_gate (
        .clock (clk), .on (checks_on), .scan_en (scan_en),
        .enable      (`GATE_DUT.u_ahb.u_core.u_operation_gate.enable),
        .test_enable (`GATE_DUT.u_ahb.u_core.u_operation_gate.test_enable),
        .expected    (`GATE_DUT.u_ahb.u_core.armed & `GATE_DUT.u_ahb.u_core.req_sync & ~`GATE_DUT.u_ahb.u_core.busy)
      );

      for (genvar k = 0; k < 3; k++) begin : staging_word
        mra_gate_watch u_staging_gate (
          .clock (clk), .on (checks_on), .scan_en (scan_en),
          .enable      (`GATE_DUT.u_ahb.u_core.staging_word[k].u_staging_gate.enable),
          .test_enable (`GATE_DUT.u_ahb.u_core.staging_word[k].u_staging_gate.test_enable),
          .expected    (`GATE_DUT.u_ahb.u_core.dispatch & (`GATE_DUT.u_ahb.u_core.op_addr[14:13] == 2'b01)
                        & `GATE_DUT.u_ahb.u_core.op_write & (`GATE_DUT.u_ahb.u_core.op_addr[1:0] == 2'(k)))
        );
      end

      mra_gate_watch u_snapshot_gate (
        .clock (clk), .on (checks_on), .scan_en (scan_en),
        .enable      (`GATE_DUT.u_ahb.u_core.u_snapshot_gate.enable),
        .test_enable (`GATE_DUT.u_ahb.u_core.u_snapshot_gate.test_enable),
        .expected    (|bank_read)
      );

      mra_gate_watch u_response_gate (
        .clock (clk), .on (checks_on), .scan_en (scan_en),
        .enable      (`GATE_DUT.u_ahb.u_core.u_response_gate.enable),
        .test_enable (`GATE_DUT.u_ahb.u_core.u_response_gate.test_enable),
        .expected    ((`GATE_DUT.u_ahb.u_core.dispatch
                       & (((`GATE_DUT.u_ahb.u_core.op_addr[14:13] == 2'b01)
                           & ~(~`GATE_DUT.u_ahb.u_core.op_write | (`GATE_DUT.u_ahb.u_core.op_addr[1:0] == 2'd3)))
                          | ((`GATE_DUT.u_ahb.u_core.op_addr[14:13] == 2'b10) & `GATE_DUT.u_ahb.u_core.op_addr[0])
                          | `GATE_DUT.u_ahb.u_core.op_addr[15]))
                      | `GATE_DUT.u_ahb.u_core.tbl_ack | `GATE_DUT.u_ahb.u_core.chk_ack | `GATE_DUT.u_ahb.u_core.mbr_ack
                      | `GATE_DUT.u_ahb.u_core.counter_done)
      );
    end

    // fabric, on hclk
    if (1) begin : u_fabric
      mra_gate_watch u_phase_gate (
        .clock (hclk), .on (checks_on), .scan_en (scan_en),
        .enable      (`GATE_DUT.u_ahb.u_fabric.u_phase_gate.enable),
        .test_enable (`GATE_DUT.u_ahb.u_fabric.u_phase_gate.test_enable),
        .expected    (`GATE_DUT.u_ahb.u_fabric.ahb_hsel & `GATE_DUT.u_ahb.u_fabric.ahb_hready & `GATE_DUT.u_ahb.u_fabric.ahb_htrans[1])
      );

      mra_gate_watch u_request_gate (
        .clock (hclk), .on (checks_on), .scan_en (scan_en),
        .enable      (`GATE_DUT.u_ahb.u_fabric.u_request_gate.enable),
        .test_enable (`GATE_DUT.u_ahb.u_fabric.u_request_gate.test_enable),
        .expected    ((`GATE_DUT.u_ahb.u_fabric.state == 4'b0010) & ~`GATE_DUT.u_ahb.u_fabric.core_reset_sync
                      & (~`GATE_DUT.u_ahb.u_fabric.fabric_reset_state & ~`GATE_DUT.u_ahb.u_fabric.fabric_echo_sync)
                      & ~`GATE_DUT.u_ahb.u_fabric.ack_sync & ~`GATE_DUT.u_ahb.u_fabric.req)
      );

      mra_gate_watch u_read_data_gate (
        .clock (hclk), .on (checks_on), .scan_en (scan_en),
        .enable      (`GATE_DUT.u_ahb.u_fabric.u_read_data_gate.enable),
        .test_enable (`GATE_DUT.u_ahb.u_fabric.u_read_data_gate.test_enable),
        .expected    ((`GATE_DUT.u_ahb.u_fabric.state == 4'b0110) & `GATE_DUT.u_ahb.u_fabric.ack_sync)
      );
    end
  end

`undef GATE_DUT

  // A mismatch has already failed the bench through its error count, and also ends the run with an
  // error status here.
  final begin
    int unchecked;
    unchecked = 0;
    foreach (design_gates[name]) begin
      if (!checked_gates.exists(name)) begin
        $display("GATE %s is not checked", name);
        unchecked++;
      end
    end
    foreach (checked_gates[name]) begin
      if (!design_gates.exists(name)) begin
        $display("GATE %s is checked but not in the design", name);
        unchecked++;
      end
    end
    $display("GATES %0d clock gates in the design, %0d checked over %0d clk and %0d hclk cycles: %0d seen open, %0d seen shut, %0d unknown gate cycles, %0d mismatches (%0d with no unknown bit)",
             design_gates.num(), gates, clk_cycles, hclk_cycles, opened, shut, unknown, mismatches, known_mismatches);
    if (unchecked > 0 || design_gates.num() == 0) begin
      $error("GATE FAIL, unpaired gates: %0d clock gates of the design and the check do not pair up", unchecked);
    end
    if (known_mismatches > 0) begin
      $error("GATE FAIL: %0d gate cycles whose enable differs from its load condition, %0d of them in known values",
             mismatches, known_mismatches);
    end else if (mismatches > 0) begin
      $error("GATE FAIL on unknown values only: %0d gate cycles whose enable differs from its load condition", mismatches);
    end
  end

endmodule

bind mra_clock_gate mra_gate_seen u_gate_seen ();

bind iocaste_mra_tb mra_gate_check u_gate_check (
  .clk       (clk),
  .hclk      (hclk),
  .checks_on (checks_on),
  .scan_en   (scan_en)
);
