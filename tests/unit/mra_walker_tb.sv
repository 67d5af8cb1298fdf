// Walker unit bench with a bank and completion stand-in
`timescale 1ns/1ps
module mra_walker_tb;
  import mra_pkg::*;

  localparam int CHUNKS = 512;
  localparam int GROUPS = 1024;
  localparam int RANDOM_GROUPS = 60;
  localparam int INVALID_GROUP = RANDOM_GROUPS;
  localparam int EMPTY_GROUP = RANDOM_GROUPS + 1;
  localparam int LONG_GROUP = RANDOM_GROUPS + 2;
  localparam int LATENCY_GROUP = RANDOM_GROUPS + 3;
  localparam int LOAD_FIRST = RANDOM_GROUPS + 4;
  localparam int LOAD_GROUPS = 100;
  localparam int LONG_CHUNK = 500;
  localparam int SPARE_FIRST = 480;
  localparam int SPARE_LAST = 499;
  localparam int LONG_COUNT = 700;
  localparam int AHB_LIMIT = 19;

  logic clk = 1'b0;
  logic rst;

  logic                                          grp_valid;
  logic                                          grp_ready;
  logic [LENGTH_BITS-1:0]                        grp_length;
  logic [TAG_BITS-1:0]                           grp_tag;
  logic [31:0]                                   grp_entry;
  logic [COPIES_PER_CHUNK-1:0]                   lane_valid;
  logic [COPIES_PER_CHUNK-1:0][INDEX_BITS-1:0]   lane_index;
  logic [COPIES_PER_CHUNK-1:0][LENGTH_BITS-1:0]  lane_length;
  logic [BANKS-1:0][CREDIT_BITS-1:0]             credit_in;
  logic                                          cpl_valid;
  logic [63:0]                                   cpl_data;
  logic                                          cpl_credit;
  logic                                          chk_req;
  logic                                          chk_write;
  logic [CHUNK_BITS-1:0]                         chk_addr;
  logic [127:0]                                  chk_wdata;
  logic                                          chk_ack;
  logic [127:0]                                  chk_rdata;

  mra_walker dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .grp_valid   (grp_valid),
    .grp_ready   (grp_ready),
    .grp_length  (grp_length),
    .grp_tag     (grp_tag),
    .grp_entry   (grp_entry),
    .lane_valid  (lane_valid),
    .lane_index  (lane_index),
    .lane_length (lane_length),
    .credit_in   (credit_in),
    .cpl_valid   (cpl_valid),
    .cpl_data    (cpl_data),
    .cpl_credit  (cpl_credit),
    .chk_req     (chk_req),
    .chk_write   (chk_write),
    .chk_addr    (chk_addr),
    .chk_wdata   (chk_wdata),
    .chk_ack     (chk_ack),
    .chk_rdata   (chk_rdata)
  );

  always #0.5 clk = ~clk;

  // reference tables
  logic [127:0] chunk_memory [CHUNKS];
  logic [31:0]  group_memory [GROUPS];

  // expected completions in order, and copies not yet seen
  typedef struct {
    logic [15:0] tag;
    logic [31:0] mask;
    int          copies;
    logic [1:0]  status;
    int          length;
  } completion_t;

  completion_t expected [$];
  int          copies_left [int];
  int          copy_expected [longint];

  int  cycle;
  int  errors;
  int  sequence_number;
  int  seen_copies;
  int  seen_completions;
  int  short_cycles;

  // stand-in modes
  bit  offer_enable;
  int  offer_percent;
  int  group_first;
  int  group_span;
  bit  queue_model;
  int  credit_delay_max;
  int  cpl_delay_max;
  bit  ahb_traffic;
  bit  ahb_hot;
  int  ahb_worst;

  // bank stand-in
  int  outstanding [BANKS];
  int  credit_due [BANKS][$];
  int  macro_free [BANKS][2];

  // completion credit stand-in
  int  cpl_outstanding;
  int  cpl_due [$];

  // lane copies per cycle in a window
  realtime window_start;
  int  window_copies;

  // latency probe
  bit  latency_request;
  int  latency_length = -1;
  int  latency_handshake;
  int  latency_checked;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // random copies, counter indices uniform over 2,048
  function automatic logic [127:0] make_chunk(input int count, input int next);
    logic [127:0] chunk;
    chunk = {$urandom, $urandom, $urandom, $urandom};
    chunk[98:96] = 3'(count);
    chunk[120:112] = 9'(next);
    return chunk;
  endfunction

  // expected copies and completion of one descriptor
  task automatic expect_walk(input logic [31:0] entry, input int length, input logic [15:0] tag);
    completion_t completion;
    int chunk;
    int count;
    completion.tag = tag;
    completion.mask = '0;
    completion.copies = 0;
    completion.length = length;
    if (!entry[31]) begin
      completion.status = STATUS_INVALID_GROUP;
    end else if (entry[25:16] == 0) begin
      completion.status = STATUS_EMPTY_LIST;
    end else begin
      completion.status = STATUS_OK;
    end
    copies_left[length] = 0;
    if (completion.status == STATUS_OK) begin
      chunk = int'(entry[8:0]);
      for (int i = 0; i < int'(entry[25:16]); i++) begin
        count = int'(chunk_memory[chunk][98:96]);
        if (count > 6) begin
          count = 6;
        end
        for (int k = 0; k < count; k++) begin
          copy_expected[{32'(length), 21'b0, chunk_memory[chunk][16 * k +: 11]}]++;
          completion.mask[chunk_memory[chunk][16 * k + 11 +: 5]] = 1'b1;
          completion.copies++;
          copies_left[length]++;
        end
        chunk = int'(chunk_memory[chunk][120:112]);
      end
    end
    if (completion.copies > 4095) begin
      completion.copies = 4095;
    end
    expected.push_back(completion);
  endtask

  // descriptor source
  always @(posedge clk) begin
    int group;
    if (rst) begin
      grp_valid <= 1'b0;
    end else if (!grp_valid || grp_ready) begin
      if (latency_request) begin
        latency_request = 1'b0;
        sequence_number++;
        latency_length = sequence_number;
        grp_valid <= 1'b1;
        grp_entry <= group_memory[LATENCY_GROUP];
        grp_length <= 16'(sequence_number);
        grp_tag <= 16'h1234;
      end else if (offer_enable && ($urandom_range(99) < offer_percent)) begin
        group = group_first + $urandom_range(group_span - 1);
        sequence_number++;
        grp_valid <= 1'b1;
        grp_entry <= group_memory[group];
        grp_length <= 16'(sequence_number);
        grp_tag <= 16'($urandom);
      end else begin
        grp_valid <= 1'b0;
      end
    end
  end

  // bank stand-in and checks
  always @(posedge clk) begin
    int per_bank [BANKS];
    int bank;
    int macro;
    int issue;
    int returned;
    logic [15:0] length;
    longint key;
    completion_t completion;
    cycle++;
    if (rst) begin
      credit_in <= '0;
      cpl_credit <= 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        outstanding[b] = 0;
        credit_due[b].delete();
        macro_free[b][0] = 0;
        macro_free[b][1] = 0;
      end
      cpl_outstanding = 0;
      cpl_due.delete();
    end else begin
      // Reference walk at the handshake, so that group and chunk contents are
      // those the walker reads.
      if (grp_valid && grp_ready) begin
        expect_walk(grp_entry, int'(grp_length), grp_tag);
        if (int'(grp_length) == latency_length) begin
          latency_handshake = cycle;
        end
      end

      // completions first: every copy must already be on the lanes
      if (cpl_valid) begin
        seen_completions++;
        cpl_outstanding++;
        if (cpl_outstanding > CMPL_FIFO_DEPTH) begin
          fail("completion without a credit");
        end
        cpl_due.push_back(cycle + 1 + $urandom_range(cpl_delay_max));
        if (expected.size() == 0) begin
          fail("unexpected completion");
        end else begin
          completion = expected.pop_front();
          if (cpl_data != {2'b00, completion.status, 12'(completion.copies), completion.mask, completion.tag}) begin
            fail($sformatf("completion %h, expected tag %h mask %h copies %0d status %0d",
                           cpl_data, completion.tag, completion.mask, completion.copies, completion.status));
          end
          if (copies_left[completion.length] != 0) begin
            fail($sformatf("completion of length %0d before its copies", completion.length));
          end
          copies_left.delete(completion.length);
        end
      end

      // lanes
      for (int b = 0; b < BANKS; b++) begin
        per_bank[b] = 0;
      end
      if (lane_valid != '0 && lane_valid != 6'b111111) begin
        short_cycles++;
      end
      // lanes two edges after the handshake for a lone packed chunk
      if (lane_valid != '0 && int'(lane_length[0]) == latency_length) begin
        if (lane_valid != 6'b111111 || cycle != latency_handshake + 3) begin
          fail($sformatf("lone chunk: lanes %b at %0d edges after the handshake",
                         lane_valid, cycle - latency_handshake - 1));
        end
        latency_checked++;
      end
      for (int k = 0; k < COPIES_PER_CHUNK; k++) begin
        if (lane_valid[k]) begin
          seen_copies++;
          window_copies++;
          bank = int'(lane_index[k][2:0]);
          macro = int'(lane_index[k][3]);
          per_bank[bank]++;
          outstanding[bank]++;
          length = lane_length[k];
          for (int j = 0; j < COPIES_PER_CHUNK; j++) begin
            if (lane_length[j] != length) begin
              fail("lanes of one cycle with different lengths");
            end
          end
          key = {32'(length), 21'b0, lane_index[k]};
          if (!copy_expected.exists(key) || copy_expected[key] == 0) begin
            fail($sformatf("unexpected copy index %0d length %0d", lane_index[k], length));
          end else begin
            copy_expected[key]--;
            if (copy_expected[key] == 0) begin
              copy_expected.delete(key);
            end
            copies_left[int'(length)]--;
          end
          // Lanes at edge 5 are seen at 6, the queue issues at 9 at the
          // earliest, and the bank and middle registers give the credit to the
          // walker's input at 10.
          if (queue_model) begin
            issue = (macro_free[bank][macro] > cycle + 3) ? macro_free[bank][macro] : cycle + 3;
            macro_free[bank][macro] = issue + 1;
            credit_due[bank].push_back(issue + 1);
          end else begin
            credit_due[bank].push_back(cycle + 4 + $urandom_range(credit_delay_max));
          end
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        if (per_bank[b] > 2) begin
          fail($sformatf("%0d copies to bank %0d in one cycle", per_bank[b], b));
        end
        if (outstanding[b] > QUEUE_DEPTH - 1) begin
          fail($sformatf("bank %0d over its credits", b));
        end
      end

      // credits back, at most four a bank a cycle
      for (int b = 0; b < BANKS; b++) begin
        credit_due[b].sort();
        returned = 0;
        while (credit_due[b].size() > 0 && credit_due[b][0] <= cycle && returned < 4) begin
          void'(credit_due[b].pop_front());
          returned++;
        end
        outstanding[b] -= returned;
        credit_in[b] <= CREDIT_BITS'(returned);
      end

      // completion credits, one a cycle
      if (cpl_due.size() > 0 && cpl_due[0] <= cycle) begin
        void'(cpl_due.pop_front());
        cpl_outstanding--;
        cpl_credit <= 1'b1;
      end else begin
        cpl_credit <= 1'b0;
      end
    end
  end

  // AHB chunk access. The engine drives the port from a clocked process, since
  // inputs that change in a process resumed at the edge race the macro clock
  // gates in the simulator.
  bit           ahb_go;
  bit           ahb_done;
  bit           ahb_command_write;
  int           ahb_command_chunk;
  logic [127:0] ahb_command_data;
  logic [127:0] ahb_result;
  int           ahb_cycles;

  always @(posedge clk) begin
    if (rst) begin
      chk_req <= 1'b0;
    end else if (chk_req && chk_ack) begin
      chk_req <= 1'b0;
      ahb_result = chk_rdata;
      if (ahb_cycles > ahb_worst) begin
        ahb_worst = ahb_cycles;
      end
      if (ahb_cycles > AHB_LIMIT) begin
        fail($sformatf("chunk access took %0d cycles", ahb_cycles));
      end
      ahb_done = 1'b1;
    end else if (chk_req) begin
      ahb_cycles++;
    end else if (ahb_go) begin
      ahb_go = 1'b0;
      ahb_cycles = 1;
      chk_req <= 1'b1;
      chk_write <= ahb_command_write;
      chk_addr <= 9'(ahb_command_chunk);
      chk_wdata <= ahb_command_data;
    end
  end

  task automatic chunk_access(input bit write, input int chunk, input logic [127:0] data,
                              output logic [127:0] read_data);
    ahb_command_write = write;
    ahb_command_chunk = chunk;
    ahb_command_data = data;
    ahb_done = 1'b0;
    ahb_go = 1'b1;
    wait (ahb_done);
    read_data = ahb_result;
    @(posedge clk);
  endtask

  task automatic chunk_write(input int chunk, input logic [127:0] data);
    logic [127:0] unused;
    chunk_access(1'b1, chunk, data, unused);
    chunk_memory[chunk] = data;
  endtask

  task automatic chunk_check(input int chunk);
    logic [127:0] data;
    chunk_access(1'b0, chunk, 'x, data);
    if (data !== chunk_memory[chunk]) begin
      fail($sformatf("chunk %0d read %h, expected %h", chunk, data, chunk_memory[chunk]));
    end
  endtask

  // AHB traffic beside the walks: reads anywhere, writes to spare chunks
  initial begin
    int chunk;
    forever begin
      @(posedge clk);
      if (ahb_traffic) begin
        repeat ($urandom_range(20)) @(posedge clk);
        chunk = $urandom_range(CHUNKS - 1);
        if (ahb_hot) begin
          chunk = LONG_CHUNK;
        end else if ($urandom_range(1) == 1) begin
          chunk = SPARE_FIRST + $urandom_range(SPARE_LAST - SPARE_FIRST);
          chunk_write(chunk, {$urandom, $urandom, $urandom, $urandom});
        end
        chunk_check(chunk);
      end
    end
  end

  function automatic bit drained();
    for (int b = 0; b < BANKS; b++) begin
      if (outstanding[b] != 0) begin
        return 1'b0;
      end
    end
    return expected.size() == 0 && !grp_valid;
  endfunction

  task automatic wait_drained(input int limit);
    repeat (limit) begin
      if (drained()) begin
        break;
      end
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d completions missing", expected.size()));
    end
    if (copy_expected.size() != 0) begin
      fail($sformatf("%0d copies missing", copy_expected.size()));
    end
    for (int b = 0; b < BANKS; b++) begin
      if (outstanding[b] != 0) begin
        fail("credits still out");
      end
    end
  endtask

  // tables
  task automatic build_tables();
    int next_chunk;
    int chunks;
    int count;
    next_chunk = 0;
    for (int c = 0; c < CHUNKS; c++) begin
      chunk_memory[c] = make_chunk(6, $urandom_range(CHUNKS - 1));
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_memory[g] = {1'b0, 5'($urandom), 10'($urandom), 16'($urandom)};
    end

    // random lists, not always packed, some chunks with 0 or 7 copies
    for (int g = 0; g < RANDOM_GROUPS; g++) begin
      chunks = 1 + $urandom_range(4);
      group_memory[g] = {1'b1, 5'($urandom), 10'(chunks), 7'($urandom), 9'(next_chunk)};
      for (int i = 0; i < chunks; i++) begin
        count = ($urandom_range(3) == 0) ? $urandom_range(7) : 6;
        chunk_memory[next_chunk] = make_chunk(count, next_chunk + 1);
        next_chunk++;
      end
    end

    // a chunk that points to itself, walked LONG_COUNT times
    chunk_memory[LONG_CHUNK] = make_chunk(6, LONG_CHUNK);
    for (int k = 0; k < 6; k++) begin
      chunk_memory[LONG_CHUNK][16 * k +: 3] = 3'(k);
    end
    group_memory[LONG_GROUP] = {1'b1, 5'd0, 10'(LONG_COUNT), 7'd0, 9'(LONG_CHUNK)};
    group_memory[INVALID_GROUP] = {1'b0, 5'd0, 10'd3, 7'd0, 9'd0};
    group_memory[EMPTY_GROUP] = {1'b1, 5'd0, 10'd0, 7'd0, 9'd0};

    // packed chunk of six copies on six counter macros, two a bank
    chunk_memory[next_chunk] = make_chunk(6, 0);
    for (int k = 0; k < 6; k++) begin
      chunk_memory[next_chunk][16 * k +: 11] = {7'($urandom), 1'(k % 2), 3'(k / 2)};
    end
    group_memory[LATENCY_GROUP] = {1'b1, 5'd0, 10'd1, 7'd0, 9'(next_chunk)};
    next_chunk++;

    // load groups of 6 to 24 copies in full chunks
    for (int g = LOAD_FIRST; g < LOAD_FIRST + LOAD_GROUPS; g++) begin
      chunks = 1 + $urandom_range(3);
      group_memory[g] = {1'b1, 5'd0, 10'(chunks), 7'd0, 9'(next_chunk)};
      for (int i = 0; i < chunks; i++) begin
        chunk_memory[next_chunk] = make_chunk(6, next_chunk + 1);
        next_chunk++;
      end
    end
    if (next_chunk > SPARE_FIRST) begin
      $display("FAIL chunk tables overflow");
      errors++;
    end
  endtask

  // a lone packed chunk with nothing ahead
  task automatic latency_test();
    int checked;
    checked = latency_checked;
    latency_request = 1'b1;
    repeat (10) @(posedge clk);
    wait_drained(100);
    if (latency_checked != checked + 1) begin
      fail("lone chunk not seen on the lanes");
    end
  endtask

  initial begin
    int seed;
    int measured;
    real rate;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    rst = 1'b1;
    grp_valid = 1'b0;
    offer_enable = 1'b0;
    ahb_traffic = 1'b0;
    queue_model = 1'b0;
    credit_delay_max = 3;
    cpl_delay_max = 3;
    build_tables();
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // load the chunk macros through the AHB port
    for (int c = 0; c < CHUNKS; c++) begin
      chunk_write(c, chunk_memory[c]);
    end
    for (int c = 0; c < 8; c++) begin
      chunk_check($urandom_range(CHUNKS - 1));
    end

    // latency with nothing ahead
    latency_test();

    // random lists, slow credits and completions, AHB beside
    group_first = 0;
    group_span = LONG_GROUP;
    offer_percent = 60;
    credit_delay_max = 30;
    cpl_delay_max = 20;
    ahb_traffic = 1'b1;
    offer_enable = 1'b1;
    repeat (3000) @(posedge clk);
    offer_enable = 1'b0;
    wait_drained(10000);

    // long list, with short ones behind it
    offer_percent = 100;
    group_first = LONG_GROUP;
    group_span = 1;
    offer_enable = 1'b1;
    @(posedge clk);
    group_first = 0;
    group_span = RANDOM_GROUPS;
    repeat (30) @(posedge clk);
    offer_enable = 1'b0;
    wait_drained(5000);
    ahb_traffic = 1'b0;

    // sustained load: a descriptor every cycle, queue model at the banks
    latency_test();
    group_first = LOAD_FIRST;
    group_span = LOAD_GROUPS;
    offer_percent = 100;
    queue_model = 1'b1;
    cpl_delay_max = 2;
    offer_enable = 1'b1;
    repeat (300) @(posedge clk);
    window_start = $realtime;
    window_copies = 0;
    repeat (4000) @(posedge clk);
    measured = window_copies;
    rate = real'(measured) / (($realtime - window_start) / 1ns);
    offer_enable = 1'b0;
    wait_drained(2000);
    $display("walker copies per cycle under load: %0.3f", rate);
    if (rate < 4.0) begin
      fail("sustained rate below 4.0");
    end

    // two long walks keep one macro busy, so that reads of it must wait
    ahb_worst = 0;
    group_first = LONG_GROUP;
    group_span = 1;
    offer_enable = 1'b1;
    repeat (2) @(posedge clk);
    offer_enable = 1'b0;
    ahb_hot = 1'b1;
    ahb_traffic = 1'b1;
    repeat (1000) @(posedge clk);
    ahb_traffic = 1'b0;
    ahb_hot = 1'b0;
    wait_drained(3000);
    if (ahb_worst < 17) begin
      fail($sformatf("chunk accesses never waited for a macro, at most %0d cycles", ahb_worst));
    end

    // stall completions and credits, then let them go
    queue_model = 1'b0;
    cpl_delay_max = 200;
    credit_delay_max = 200;
    group_first = 0;
    group_span = RANDOM_GROUPS;
    offer_enable = 1'b1;
    repeat (500) @(posedge clk);
    offer_enable = 1'b0;
    wait_drained(30000);

    $display("copies %0d, completions %0d, cycles with fewer than six lanes %0d, slowest chunk access under load %0d cycles",
             seen_copies, seen_completions, short_cycles, ahb_worst);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
