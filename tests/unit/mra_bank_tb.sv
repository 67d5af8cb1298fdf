// Unit bench of one counter bank against a reference count per counter

module mra_bank_tb
  import mra_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
);

  localparam int ROWS = 1 << ROW_BITS;
  localparam int LANE_CREDITS = DEPTH - 1;
  localparam int WATCHDOG_CYCLES = 200000;

  // Cycles from a lone update at the bank input to its credit, and from a lone counter request to
  // its result; an entry is written one edge after the input and issues at the next edge.
  localparam int CREDIT_LATENCY = 3;
  localparam int READ_LATENCY = 5;

  // traffic modes
  localparam int UNIFORM = 0;
  localparam int HOT_ROWS = 1;
  localparam int HOT_MACRO = 2;
  localparam int HOT_COUNTER = 3;
  localparam int PAIRS = 4;
  localparam int SPLIT = 5;
  localparam int SWEEP = 6;

  logic                          clk;
  logic                          rst;
  logic [1:0]                    upd_valid;
  logic [1:0][ROW_BITS-1:0]      upd_row;
  logic [1:0][LENGTH_BITS-1:0]   upd_length;
  logic [CREDIT_BITS-1:0]        credit;
  logic                          ctr_req;
  logic                          ctr_accept;
  logic [ROW_BITS-1:0]           ctr_row;
  logic                          ctr_clear;
  logic                          ctr_rvalid;
  logic [COUNTER_BITS-1:0]       ctr_rdata;

  mra_bank #(
    .QUEUE_DEPTH (DEPTH)
  ) dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .upd_valid  (upd_valid),
    .upd_row    (upd_row),
    .upd_length (upd_length),
    .credit     (credit),
    .ctr_req    (ctr_req),
    .ctr_accept (ctr_accept),
    .ctr_row    (ctr_row),
    .ctr_clear  (ctr_clear),
    .ctr_rvalid (ctr_rvalid),
    .ctr_rdata  (ctr_rdata)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // reference model
  logic [PACKET_BITS-1:0] ref_packets [ROWS];
  logic [BYTE_BITS-1:0]   ref_bytes [ROWS];
  logic [COUNTER_BITS-1:0] expected [$];
  logic                    expected_checked [$];
  int                      expected_row [$];
  bit                      expected_clear [$];

  // traffic knobs, set by the sequence below
  int  mode;
  int  update_percent;
  int  read_percent;
  int  clear_percent;
  int  hot_percent;
  bit  port1_only;
  bit  long_lengths;
  bit  reads_checked;
  int  hot_row [2];

  // bench state
  int unsigned random_state;
  int  credits;
  int  credit_delay [2];
  int  errors;
  int  cycle;
  longint updates_sent;
  longint credits_returned;
  longint reads_done;
  longint reads_checked_count;
  longint merged_pairs;
  bit  requesting;
  bit  sweep_pending;
  int  sweep_row;
  bit  sweep_clear;
  bit  in_reset;
  bit  started;
  bit  probe_update;
  int  probe_update_cycle;
  int  probe_read_cycle;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [ROW_BITS-1:0] pick_row();
    int draw;
    draw = next_random() % 100;
    case (mode)
      HOT_ROWS: begin
        if (draw < hot_percent) begin
          return ROW_BITS'(hot_row[next_random() % 2]);
        end
        return ROW_BITS'(next_random());
      end
      HOT_MACRO: begin
        if (draw < hot_percent) begin
          return ROW_BITS'(hot_row[0]);
        end
        return ROW_BITS'((next_random() % 40) * 2);
      end
      HOT_COUNTER: begin
        return ROW_BITS'(hot_row[0]);
      end
      default: begin
        return ROW_BITS'(next_random());
      end
    endcase
  endfunction

  function automatic logic [LENGTH_BITS-1:0] pick_length();
    if (long_lengths && chance(70)) begin
      return {LENGTH_BITS{1'b1}} - LENGTH_BITS'(next_random() % 4);
    end
    return LENGTH_BITS'(next_random());
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  // bench clock process: observe what the bank saw at this edge, then drive the next cycle
  always @(posedge clk) begin
    int    returned;
    int    count;
    bit    [1:0] send;
    logic  [ROW_BITS-1:0] row_draw;
    cycle++;

    if (!rst) begin
      for (int p = 0; p < 2; p++) begin
        if (upd_valid[p]) begin
          ref_packets[upd_row[p]] = ref_packets[upd_row[p]] + 1'b1;
          ref_bytes[upd_row[p]] = ref_bytes[upd_row[p]] + BYTE_BITS'(upd_length[p]);
        end
      end
      if (upd_valid == 2'b11 && upd_row[0] == upd_row[1]) begin
        merged_pairs++;
      end

      // a read enters the queue at the edge after its accept, behind the updates of that cycle
      if (ctr_accept) begin
        if (!requesting) begin
          fail("ctr_accept without a request");
        end
        expected.push_back({ref_bytes[ctr_row], ref_packets[ctr_row]});
        expected_checked.push_back(reads_checked);
        expected_row.push_back(int'(ctr_row));
        expected_clear.push_back(ctr_clear);
        if (ctr_clear) begin
          ref_packets[ctr_row] = '0;
          ref_bytes[ctr_row] = '0;
        end
        requesting = 1'b0;
        ctr_req <= 1'b0;
      end
    end

    // a read in its write stage completes in a reset too, but the first reset starts from nothing
    if (ctr_rvalid && started) begin
      if (expected.size() == 0) begin
        fail("ctr_rvalid without a read");
      end else begin
        if (expected_checked[0] && ctr_rdata !== expected[0]) begin
          fail($sformatf("read returned %h, expected %h", ctr_rdata, expected[0]));
        end
        if (expected_checked[0]) begin
          reads_checked_count++;
        end
        void'(expected.pop_front());
        void'(expected_checked.pop_front());
        void'(expected_row.pop_front());
        void'(expected_clear.pop_front());
        reads_done++;
      end
    end else if (!rst && started && ctr_rdata !== '0) begin
      fail("ctr_rdata not zero without ctr_rvalid");
    end

    // reads that a reset dropped leave their counters as they were
    if (rst) begin
      requesting = 1'b0;
      ctr_req <= 1'b0;
      in_reset = 1'b1;
      probe_read_cycle = -1;
    end else if (in_reset) begin
      started = 1'b1;
      while (expected.size() > 0) begin
        if (expected_clear[0]) begin
          ref_packets[expected_row[0]] = expected[0][PACKET_BITS-1:0];
          ref_bytes[expected_row[0]] = expected[0][COUNTER_BITS-1:PACKET_BITS];
        end
        void'(expected.pop_front());
        void'(expected_checked.pop_front());
        void'(expected_row.pop_front());
        void'(expected_clear.pop_front());
      end
      in_reset = 1'b0;
    end

    if (!rst) begin
      if (ctr_rvalid && probe_read_cycle >= 0) begin
        if (cycle - probe_read_cycle != READ_LATENCY) begin
          fail($sformatf("counter read took %0d cycles", cycle - probe_read_cycle));
        end
        probe_read_cycle = -1;
      end
      if (credit != 0 && probe_update_cycle >= 0) begin
        if (cycle - probe_update_cycle != CREDIT_LATENCY) begin
          fail($sformatf("credit of a lone update took %0d cycles", cycle - probe_update_cycle));
        end
        probe_update_cycle = -1;
      end

      // credits through the middle and walker stages
      returned = credit_delay[1];
      credit_delay[1] = credit_delay[0];
      credit_delay[0] = int'(credit);
      credits += returned;
      credits_returned += longint'(credit);
      if (credit > 4) begin
        fail("more than four credits in one cycle");
      end
      if (credits + credit_delay[0] + credit_delay[1] > LANE_CREDITS) begin
        fail("credits returned exceed the updates sent");
      end
    end

    // updates for the next cycle
    send = '0;
    count = 0;
    for (int p = 0; p < 2; p++) begin
      if (!rst && credits > count && chance(update_percent)) begin
        send[p] = 1'b1;
        count++;
      end
    end
    if (probe_update) begin
      send = 2'b01;
      count = 1;
      probe_update = 1'b0;
      probe_update_cycle = cycle;
    end else if (port1_only && send != 2'b00) begin
      send = 2'b10;
      count = 1;
    end else if (send == 2'b01 && chance(30)) begin
      send = 2'b10;
    end
    credits -= count;
    updates_sent += longint'(count);
    upd_valid <= send;
    row_draw = pick_row();
    for (int p = 0; p < 2; p++) begin
      upd_row[p] <= row_draw;
      upd_length[p] <= pick_length();
      if (mode != PAIRS || chance(50)) begin
        row_draw = pick_row();
      end
    end

    // new entries on port 0 keep the hot entry of port 1 waiting on one macro
    if (mode == SPLIT) begin
      upd_row[0] <= ROW_BITS'((next_random() % 40) * 2);
      upd_row[1] <= ROW_BITS'(hot_row[0]);
    end

    // AHB counter reads; a new request may follow an accept at once, before the result
    if (!rst && !requesting) begin
      if (sweep_pending && expected.size() == 0) begin
        ctr_req <= 1'b1;
        ctr_row <= ROW_BITS'(sweep_row);
        ctr_clear <= sweep_clear;
        requesting = 1'b1;
        sweep_pending = 1'b0;
        probe_read_cycle = cycle;
      end else if (mode != SWEEP && (expected.size() == 0 || chance(40)) && chance(read_percent)) begin
        ctr_req <= 1'b1;
        ctr_row <= (chance(60) && mode != UNIFORM) ? ROW_BITS'(hot_row[next_random() % 2]) : ROW_BITS'(next_random());
        ctr_clear <= chance(clear_percent);
        requesting = 1'b1;
      end
    end
  end

  // knobs change at the falling edge, away from the bench clock process
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // one counter read through the AHB port, result checked against the model
  task automatic read_counter(input int row, input bit clear);
    sweep_row = row;
    sweep_clear = clear;
    sweep_pending = 1'b1;
    @(posedge clk);
    wait (!sweep_pending && !requesting && expected.size() == 0);
  endtask

  // A core reset in any cycle of a read-and-clear on an idle bank either completes it or leaves
  // the counter untouched.
  task automatic reset_during_read(input int delay);
    drain();
    sweep_row = hot_row[0];
    sweep_clear = 1'b1;
    sweep_pending = 1'b1;
    wait (requesting);
    wait_cycles(delay);
    rst <= 1'b1;
    wait_cycles(8);
    rst <= 1'b0;
    wait_cycles(2);
  endtask

  // a lone update and a lone counter read on an idle bank
  task automatic check_latency();
    probe_update = 1'b1;
    wait_cycles(8);
    read_counter(int'(next_random() % ROWS), 1'b0);
  endtask

  task automatic sweep(input bit clear);
    for (int row = 0; row < ROWS; row++) begin
      read_counter(row, clear);
    end
  endtask

  task automatic drain();
    update_percent = 0;
    read_percent = 0;
    wait (!requesting && expected.size() == 0 && credits == LANE_CREDITS && credit_delay[0] == 0 && credit_delay[1] == 0);
    wait_cycles(4);
  endtask

  task automatic phase(input int phase_mode, input int cycles, input int updates, input int reads, input int clears, input int hot);
    mode = phase_mode;
    update_percent = updates;
    read_percent = reads;
    clear_percent = clears;
    hot_percent = hot;
    hot_row[0] = int'(next_random() % ROWS) & ~1;
    hot_row[1] = int'(next_random() % ROWS);
    wait_cycles(cycles);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 1;
    end
    random_state = random_state * 32'h9e3779b9 + 32'h1234567;
    if (random_state == 0) begin
      random_state = 1;
    end
    for (int row = 0; row < ROWS; row++) begin
      ref_packets[row] = '0;
      ref_bytes[row] = '0;
    end
    rst = 1'b1;
    upd_valid = '0;
    upd_row = '0;
    upd_length = '0;
    ctr_req = 1'b0;
    ctr_row = '0;
    ctr_clear = 1'b0;
    credits = LANE_CREDITS;
    credit_delay[0] = 0;
    credit_delay[1] = 0;
    errors = 0;
    cycle = 0;
    requesting = 1'b0;
    sweep_pending = 1'b0;
    in_reset = 1'b0;
    started = 1'b0;
    probe_update = 1'b0;
    probe_update_cycle = -1;
    probe_read_cycle = -1;
    mode = SWEEP;
    update_percent = 0;
    read_percent = 0;
    port1_only = 1'b0;
    long_lengths = 1'b0;
    reads_checked = 1'b0;
    hot_row[0] = 0;
    hot_row[1] = 1;
    wait_cycles(10);
    rst <= 1'b0;
    wait_cycles(2);

    // counters start unknown: clear them all as software does
    sweep(1'b1);
    reads_checked = 1'b1;
    check_latency();

    // random traffic
    phase(UNIFORM, 3000, 80, 5, 50, 0);
    phase(HOT_ROWS, 3000, 90, 30, 50, 80);
    phase(HOT_MACRO, 3000, 100, 10, 50, 50);
    phase(SPLIT, 2000, 100, 10, 50, 0);
    for (int burst = 0; burst < 30; burst++) begin
      phase(HOT_MACRO, 12, 100, 0, 0, 0);
      phase(HOT_COUNTER, 30, 100, 10, 50, 100);
    end
    phase(HOT_COUNTER, 2000, 100, 40, 50, 100);

    // counters are kept through a reset, and a read-and-clear is not lost in one
    for (int delay = 0; delay < 7; delay++) begin
      phase(HOT_COUNTER, 20, 100, 0, 0, 100);
      reset_during_read(delay);
    end
    check_latency();

    phase(PAIRS, 2000, 70, 20, 30, 40);
    port1_only = 1'b1;
    phase(HOT_ROWS, 1500, 60, 20, 50, 70);
    port1_only = 1'b0;
    long_lengths = 1'b1;
    phase(HOT_MACRO, 3000, 100, 20, 50, 60);
    phase(HOT_COUNTER, 1500, 100, 30, 50, 100);
    long_lengths = 1'b0;
    for (int burst = 0; burst < 20; burst++) begin
      phase(HOT_ROWS, 40, 100, 50, 50, 90);
      phase(UNIFORM, 15, 0, 0, 0, 0);
    end

    // every counter exactly
    drain();
    mode = SWEEP;
    sweep(1'b0);
    sweep(1'b1);
    sweep(1'b0);

    if (credits_returned != updates_sent) begin
      fail($sformatf("%0d credits returned for %0d updates", credits_returned, updates_sent));
    end
    if (credits != LANE_CREDITS) begin
      fail($sformatf("%0d credits at the end", credits));
    end
    $display("cycles %0d updates %0d same-row pairs %0d counter reads %0d checked %0d", cycle, updates_sent, merged_pairs, reads_done, reads_checked_count);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL");
    end
  end

  initial begin
    wait_cycles(WATCHDOG_CYCLES);
    $fatal(1, "FAIL: watchdog");
  end

endmodule
