// Descriptor path bench: input, group table, walker, lanes and completion
// path, with a bank stand-in at the bank ports
`timescale 1ns/1ps
module mra_front_tb;
  import mra_pkg::*;

  localparam int CHUNKS = 512;
  localparam int LISTS = 120;
  localparam int RANDOM_LISTS = 60;
  localparam int INVALID_LIST = RANDOM_LISTS;
  localparam int EMPTY_LIST = RANDOM_LISTS + 1;
  localparam int LATENCY_LIST = RANDOM_LISTS + 2;
  localparam int HOT_LIST = RANDOM_LISTS + 3;
  localparam int LOAD_FIRST = RANDOM_LISTS + 4;
  localparam int LOAD_LISTS = LISTS - LOAD_FIRST;
  localparam int SPARE_GROUP_FIRST = 900;
  localparam int AHB_LIMIT = 19;
  localparam int LATENCY_EDGES = 7;

  logic clk = 1'b0;
  logic rst;

  // descriptor and completion streams
  logic                     desc_valid;
  logic [63:0]              desc_data;
  logic                     desc_ready;
  logic                     cmpl_valid;
  logic [63:0]              cmpl_data;
  logic                     cmpl_ready;

  // between the units
  logic                     dsc_valid;
  logic                     dsc_ready;
  logic [GROUP_BITS-1:0]    dsc_group;
  logic [LENGTH_BITS-1:0]   dsc_length;
  logic [TAG_BITS-1:0]      dsc_tag;
  logic                     grp_valid;
  logic                     grp_ready;
  logic [LENGTH_BITS-1:0]   grp_length;
  logic [TAG_BITS-1:0]      grp_tag;
  logic [31:0]              grp_entry;
  logic                     grp_lookup;
  logic [COPIES_PER_CHUNK-1:0]                  lane_valid;
  logic [COPIES_PER_CHUNK-1:0][INDEX_BITS-1:0]  lane_index;
  logic [COPIES_PER_CHUNK-1:0][LENGTH_BITS-1:0] lane_length;
  logic [BANKS-1:0][CREDIT_BITS-1:0]            walker_credit;
  logic                                         cpl_valid;
  logic [63:0]                                  cpl_data;
  logic                                         cpl_credit;
  logic [BANKS-1:0][1:0]                        bank_valid;
  logic [BANKS-1:0][1:0][ROW_BITS-1:0]          bank_row;
  logic [BANKS-1:0][1:0][LENGTH_BITS-1:0]       bank_length;
  logic [BANKS-1:0][CREDIT_BITS-1:0]            bank_credit;

  // AHB table and chunk ports
  logic                     tbl_req;
  logic                     tbl_write;
  logic [GROUP_BITS-1:0]    tbl_addr;
  logic [31:0]              tbl_wdata;
  logic                     tbl_ack;
  logic [31:0]              tbl_rdata;
  logic                     chk_req;
  logic                     chk_write;
  logic [CHUNK_BITS-1:0]    chk_addr;
  logic [127:0]             chk_wdata;
  logic                     chk_ack;
  logic [127:0]             chk_rdata;

  mra_desc_in u_desc_in (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready),
    .out_valid  (dsc_valid),
    .out_ready  (dsc_ready),
    .out_group  (dsc_group),
    .out_length (dsc_length),
    .out_tag    (dsc_tag)
  );

  mra_group_table u_group_table (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .in_valid   (dsc_valid),
    .in_ready   (dsc_ready),
    .in_group   (dsc_group),
    .in_length  (dsc_length),
    .in_tag     (dsc_tag),
    .out_valid  (grp_valid),
    .out_ready  (grp_ready),
    .out_length (grp_length),
    .out_tag    (grp_tag),
    .out_entry  (grp_entry),
    .lookup     (grp_lookup),
    .tbl_req    (tbl_req),
    .tbl_write  (tbl_write),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_ack    (tbl_ack),
    .tbl_rdata  (tbl_rdata)
  );

  mra_walker u_walker (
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
    .credit_in   (walker_credit),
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

  mra_lanes u_lanes (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .lane_valid    (lane_valid),
    .lane_index    (lane_index),
    .lane_length   (lane_length),
    .bank_valid    (bank_valid),
    .bank_row      (bank_row),
    .bank_length   (bank_length),
    .bank_credit   (bank_credit),
    .walker_credit (walker_credit)
  );

  mra_cmpl_out u_cmpl_out (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .in_valid   (cpl_valid),
    .in_data    (cpl_data),
    .credit     (cpl_credit),
    .cmpl_valid (cmpl_valid),
    .cmpl_data  (cmpl_data),
    .cmpl_ready (cmpl_ready)
  );

  always #0.5 clk = ~clk;

  // reference tables
  logic [127:0] chunk_memory [CHUNKS];
  logic [31:0]  group_memory [1024];
  int           list_group [LISTS];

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
  int  accepted;
  bit  reset_seen;
  int  lookups;

  // stand-in modes
  bit  offer_enable;
  int  offer_percent;
  int  list_first;
  int  list_span;
  bit  queue_model;
  int  credit_delay_max;
  int  ready_percent;
  bit  ahb_traffic;
  bit  ahb_hot;
  int  ahb_worst;

  // bank stand-in
  int  outstanding [BANKS];
  int  credit_due [BANKS][$];
  int  macro_free [BANKS][2];

  // completion hold check
  bit          held_valid;
  logic [63:0] held_data;

  realtime window_start;
  int      window_copies;

  // latency probe
  bit  latency_request;
  int  latency_length = -1;
  int  latency_accept;
  int  latency_checked;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [127:0] make_chunk(input int count, input int next);
    logic [127:0] chunk;
    chunk = {$urandom, $urandom, $urandom, $urandom};
    chunk[98:96] = 3'(count);
    chunk[120:112] = 9'(next);
    return chunk;
  endfunction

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
    expected.push_back(completion);
  endtask

  // descriptor source
  always @(posedge clk) begin
    int list;
    if (!desc_valid || desc_ready) begin
      if (latency_request) begin
        latency_request = 1'b0;
        sequence_number++;
        latency_length = sequence_number;
        desc_valid <= 1'b1;
        desc_data <= {16'($urandom), 16'h4321, 16'(sequence_number), 6'($urandom), 10'(list_group[LATENCY_LIST])};
      end else if (offer_enable && ($urandom_range(99) < offer_percent)) begin
        list = list_first + $urandom_range(list_span - 1);
        sequence_number++;
        desc_valid <= 1'b1;
        desc_data <= {16'($urandom), 16'($urandom), 16'(sequence_number), 6'($urandom), 10'(list_group[list])};
      end else begin
        desc_valid <= 1'b0;
        desc_data <= {$urandom, $urandom};
      end
    end
    cmpl_ready <= $urandom_range(99) < ready_percent;
  end

  // checks and bank stand-in
  always @(posedge clk) begin
    int per_bank;
    int macro;
    int issue;
    int returned;
    int length;
    logic [INDEX_BITS-1:0] index;
    longint key;
    completion_t completion;
    cycle++;
    if (rst) begin
      if (reset_seen && (desc_ready || cmpl_valid)) begin
        fail("ready or completion valid in reset");
      end
      reset_seen = 1'b1;
      bank_credit <= '0;
      for (int b = 0; b < BANKS; b++) begin
        outstanding[b] = 0;
        credit_due[b].delete();
        macro_free[b][0] = 0;
        macro_free[b][1] = 0;
      end
      expected.delete();
      copies_left.delete();
      copy_expected.delete();
      held_valid = 1'b0;
    end else begin
      reset_seen = 1'b0;

      // reference walk at acceptance; tables do not change under a walk
      if (desc_valid && desc_ready) begin
        accepted++;
        expect_walk(group_memory[desc_data[9:0]], int'(desc_data[31:16]), desc_data[47:32]);
        if (int'(desc_data[31:16]) == latency_length) begin
          latency_accept = cycle;
        end
      end
      if (grp_lookup) begin
        lookups++;
      end

      // completions: held until taken, in order, after their copies
      if (held_valid && (!cmpl_valid || cmpl_data != held_data)) begin
        fail("completion changed before it was taken");
      end
      held_valid = cmpl_valid && !cmpl_ready;
      held_data = cmpl_data;
      if (cmpl_valid && cmpl_ready) begin
        seen_completions++;
        if (expected.size() == 0) begin
          fail("unexpected completion");
        end else begin
          completion = expected.pop_front();
          if (cmpl_data != {2'b00, completion.status, 12'(completion.copies), completion.mask, completion.tag}) begin
            fail($sformatf("completion %h, expected tag %h mask %h copies %0d status %0d",
                           cmpl_data, completion.tag, completion.mask, completion.copies, completion.status));
          end
          if (copies_left[completion.length] != 0) begin
            fail($sformatf("completion of length %0d before its copies", completion.length));
          end
          copies_left.delete(completion.length);
        end
      end

      // bank ports
      for (int b = 0; b < BANKS; b++) begin
        per_bank = 0;
        if (bank_valid[b][1] && !bank_valid[b][0]) begin
          fail("second bank port without the first");
        end
        for (int p = 0; p < 2; p++) begin
          if (bank_valid[b][p]) begin
            per_bank++;
            seen_copies++;
            window_copies++;
            index = {bank_row[b][p], 3'(b)};
            length = int'(bank_length[b][p]);
            macro = int'(bank_row[b][p][0]);
            if (length == latency_length) begin
              if (cycle != latency_accept + LATENCY_EDGES + 1) begin
                fail($sformatf("lone chunk at the bank %0d edges after acceptance", cycle - latency_accept - 1));
              end
              latency_checked++;
            end
            key = {32'(length), 21'b0, index};
            if (!copy_expected.exists(key)) begin
              fail($sformatf("unexpected copy index %0d length %0d", index, length));
            end else begin
              copy_expected[key]--;
              if (copy_expected[key] == 0) begin
                copy_expected.delete(key);
              end
              copies_left[length]--;
            end
            outstanding[b]++;
            // Bank ports at edge 7 are seen at 8, the queue issues at 9 at the
            // earliest and registers the credit at the issue.
            if (queue_model) begin
              issue = (macro_free[b][macro] > cycle + 1) ? macro_free[b][macro] : cycle + 1;
              macro_free[b][macro] = issue + 1;
              credit_due[b].push_back(issue);
            end else begin
              credit_due[b].push_back(cycle + 1 + $urandom_range(credit_delay_max));
            end
          end
        end
        if (outstanding[b] > QUEUE_DEPTH - 1) begin
          fail($sformatf("bank %0d over its credits", b));
        end
      end

      // credits from the banks
      for (int b = 0; b < BANKS; b++) begin
        credit_due[b].sort();
        returned = 0;
        while (credit_due[b].size() > 0 && credit_due[b][0] <= cycle && returned < 4) begin
          void'(credit_due[b].pop_front());
          returned++;
        end
        outstanding[b] -= returned;
        bank_credit[b] <= CREDIT_BITS'(returned);
      end
    end
  end

  // AHB engines: clocked processes drive the ports, so that no input changes
  // in a process resumed at the edge, which races the macro clock gates.
  bit           table_go;
  bit           table_done;
  bit           table_command_write;
  int           table_command_group;
  logic [31:0]  table_command_data;
  logic [31:0]  table_result;
  int           table_cycles;

  always @(posedge clk) begin
    if (rst) begin
      tbl_req <= 1'b0;
    end else if (tbl_req && tbl_ack) begin
      tbl_req <= 1'b0;
      table_result = tbl_rdata;
      if (table_cycles > ahb_worst) begin
        ahb_worst = table_cycles;
      end
      if (table_cycles > AHB_LIMIT) begin
        fail($sformatf("table access took %0d cycles", table_cycles));
      end
      table_done = 1'b1;
    end else if (tbl_req) begin
      table_cycles++;
    end else if (table_go) begin
      table_go = 1'b0;
      table_cycles = 1;
      tbl_req <= 1'b1;
      tbl_write <= table_command_write;
      tbl_addr <= 10'(table_command_group);
      tbl_wdata <= table_command_data;
    end
  end

  task automatic table_access(input bit write, input int group, input logic [31:0] data,
                              output logic [31:0] read_data);
    table_command_write = write;
    table_command_group = group;
    table_command_data = data;
    table_done = 1'b0;
    table_go = 1'b1;
    wait (table_done);
    read_data = table_result;
    @(posedge clk);
  endtask

  task automatic table_write(input int group, input logic [31:0] data);
    logic [31:0] unused;
    table_access(1'b1, group, data, unused);
    group_memory[group] = data;
  endtask

  task automatic table_check(input int group);
    logic [31:0] data;
    table_access(1'b0, group, 'x, data);
    if (data !== group_memory[group]) begin
      fail($sformatf("group %0d read %h, expected %h", group, data, group_memory[group]));
    end
  endtask

  bit           chunk_go;
  bit           chunk_done;
  int           chunk_command;
  int           chunk_cycles;

  always @(posedge clk) begin
    if (rst) begin
      chk_req <= 1'b0;
    end else if (chk_req && chk_ack) begin
      chk_req <= 1'b0;
      if (chunk_cycles > AHB_LIMIT) begin
        fail($sformatf("chunk access took %0d cycles", chunk_cycles));
      end
      chunk_done = 1'b1;
    end else if (chk_req) begin
      chunk_cycles++;
    end else if (chunk_go) begin
      chunk_go = 1'b0;
      chunk_cycles = 1;
      chk_req <= 1'b1;
      chk_write <= 1'b1;
      chk_addr <= 9'(chunk_command);
      chk_wdata <= chunk_memory[chunk_command];
    end
  end

  task automatic chunk_load(input int chunk);
    chunk_command = chunk;
    chunk_done = 1'b0;
    chunk_go = 1'b1;
    wait (chunk_done);
    @(posedge clk);
  endtask

  // AHB table traffic beside the descriptors: reads of every group in use,
  // writes to spare groups
  initial begin
    int group;
    forever begin
      @(posedge clk);
      if (ahb_traffic) begin
        repeat ($urandom_range(10)) @(posedge clk);
        group = list_group[$urandom_range(LISTS - 1)];
        if (ahb_hot) begin
          group = list_group[HOT_LIST];
        end else if ($urandom_range(1) == 1) begin
          group = SPARE_GROUP_FIRST + $urandom_range(1023 - SPARE_GROUP_FIRST);
          table_write(group, $urandom);
        end
        table_check(group);
      end
    end
  end

  function automatic bit drained();
    for (int b = 0; b < BANKS; b++) begin
      if (outstanding[b] != 0) begin
        return 1'b0;
      end
    end
    return expected.size() == 0 && !desc_valid;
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
    if (lookups != accepted) begin
      fail($sformatf("%0d lookups for %0d descriptors", lookups, accepted));
    end
  endtask

  task automatic build_tables();
    int next_chunk;
    int chunks;
    int count;
    for (int i = 0; i < LISTS; i++) begin
      list_group[i] = (i * 13 + 7) % SPARE_GROUP_FIRST;
    end
    for (int c = 0; c < CHUNKS; c++) begin
      chunk_memory[c] = make_chunk(6, $urandom_range(CHUNKS - 1));
    end
    next_chunk = 0;
    for (int i = 0; i < RANDOM_LISTS; i++) begin
      chunks = 1 + $urandom_range(4);
      group_memory[list_group[i]] = {1'b1, 5'($urandom), 10'(chunks), 7'($urandom), 9'(next_chunk)};
      for (int n = 0; n < chunks; n++) begin
        count = ($urandom_range(3) == 0) ? $urandom_range(7) : 6;
        chunk_memory[next_chunk] = make_chunk(count, next_chunk + 1);
        next_chunk++;
      end
    end
    group_memory[list_group[INVALID_LIST]] = {1'b0, 5'd0, 10'd2, 7'd0, 9'd0};
    group_memory[list_group[EMPTY_LIST]] = {1'b1, 5'd0, 10'd0, 7'd0, 9'd0};

    // six copies on six counter macros, two a bank
    chunk_memory[next_chunk] = make_chunk(6, 0);
    for (int k = 0; k < 6; k++) begin
      chunk_memory[next_chunk][16 * k +: 11] = {7'($urandom), 1'(k % 2), 3'(k / 2 + 3)};
    end
    group_memory[list_group[LATENCY_LIST]] = {1'b1, 5'd0, 10'd1, 7'd0, 9'(next_chunk)};
    next_chunk++;

    // six copies in six banks, for a descriptor every cycle without a stall
    chunk_memory[next_chunk] = make_chunk(6, 0);
    for (int k = 0; k < 6; k++) begin
      chunk_memory[next_chunk][16 * k +: 11] = {8'($urandom), 3'(k)};
    end
    group_memory[list_group[HOT_LIST]] = {1'b1, 5'd0, 10'd1, 7'd0, 9'(next_chunk)};
    next_chunk++;

    // groups of 6 to 24 copies in full chunks
    for (int i = LOAD_FIRST; i < LISTS; i++) begin
      chunks = 1 + $urandom_range(3);
      group_memory[list_group[i]] = {1'b1, 5'd0, 10'(chunks), 7'd0, 9'(next_chunk)};
      for (int n = 0; n < chunks; n++) begin
        chunk_memory[next_chunk] = make_chunk(6, next_chunk + 1);
        next_chunk++;
      end
    end
    if (next_chunk > CHUNKS) begin
      fail("chunk tables overflow");
    end
  endtask

  task automatic latency_test();
    int checked;
    checked = latency_checked;
    latency_request = 1'b1;
    repeat (14) @(posedge clk);
    wait_drained(200);
    if (latency_checked != checked + 6) begin
      fail("lone chunk not seen at the banks");
    end
  endtask

  task automatic traffic(input int cycles, input int drain);
    offer_enable = 1'b1;
    repeat (cycles) @(posedge clk);
    offer_enable = 1'b0;
    wait_drained(drain);
  endtask

  initial begin
    int seed;
    real rate;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    rst = 1'b1;
    desc_valid = 1'b0;
    offer_enable = 1'b0;
    ahb_traffic = 1'b0;
    queue_model = 1'b0;
    credit_delay_max = 3;
    ready_percent = 100;
    build_tables();
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // tables through the AHB ports
    for (int c = 0; c < CHUNKS; c++) begin
      chunk_load(c);
    end
    for (int i = 0; i < LISTS; i++) begin
      table_write(list_group[i], group_memory[list_group[i]]);
    end
    for (int i = 0; i < 8; i++) begin
      table_check(list_group[$urandom_range(LISTS - 1)]);
    end

    // latency with nothing ahead
    latency_test();

    // random lists with table traffic, slow credits and completions
    list_first = 0;
    list_span = LATENCY_LIST;
    offer_percent = 70;
    credit_delay_max = 25;
    ready_percent = 40;
    ahb_traffic = 1'b1;
    traffic(3000, 20000);

    // completions held back
    ready_percent = 3;
    traffic(500, 30000);
    ahb_traffic = 1'b0;
    ready_percent = 100;
    repeat (30) @(posedge clk);

    // sustained load at the bank ports
    latency_test();
    list_first = LOAD_FIRST;
    list_span = LOAD_LISTS;
    offer_percent = 100;
    queue_model = 1'b1;
    offer_enable = 1'b1;
    repeat (300) @(posedge clk);
    window_start = $realtime;
    window_copies = 0;
    repeat (4000) @(posedge clk);
    rate = real'(window_copies) / (($realtime - window_start) / 1ns);
    offer_enable = 1'b0;
    wait_drained(2000);
    $display("copies per cycle at the banks under load: %0.3f", rate);
    if (rate < 4.0) begin
      fail("sustained rate below 4.0");
    end

    // one group every cycle, so that table reads of its macro must wait
    list_first = HOT_LIST;
    list_span = 1;
    queue_model = 1'b1;
    ahb_worst = 0;
    ahb_hot = 1'b1;
    ahb_traffic = 1'b1;
    traffic(1500, 2000);
    ahb_traffic = 1'b0;
    ahb_hot = 1'b0;
    if (ahb_worst < 17) begin
      fail($sformatf("table reads never waited for a macro, at most %0d cycles", ahb_worst));
    end

    // reset in the middle of traffic, then traffic again
    queue_model = 1'b0;
    list_first = 0;
    list_span = LATENCY_LIST;
    offer_percent = 80;
    ready_percent = 70;
    offer_enable = 1'b1;
    repeat (200) @(posedge clk);
    rst <= 1'b1;
    offer_enable = 1'b0;
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    accepted = 0;
    lookups = 0;
    repeat (4) @(posedge clk);
    traffic(500, 20000);
    latency_test();

    $display("copies %0d, completions %0d, slowest table access under a hot group %0d cycles",
             seen_copies, seen_completions, ahb_worst);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
