`timescale 1ns/1ps

// Group macros and their arbitration between the walker and AHB, at the ports of Iocaste-MRA
module mra_table_arbitration_tb;

  // hclk starts 0.37 ns late, so that no edge of it comes within 0.1 ns of a clk edge
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_PHASE_NS = 0.37;
  localparam int COUNTERS = 2048;
  localparam int AHB_TIMEOUT_EDGES = 400;
  localparam int MAX_ERRORS = 10;

  localparam logic [19:0] GROUP_BASE = 20'h00000;
  localparam logic [19:0] CHUNK_BASE = 20'h10000;
  localparam logic [19:0] CLEAR_BASE = 20'h24000;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'b010;

  // clocks and resets
  real  clk_period_ns;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  longint cycle;

  // ports
  logic        desc_valid;
  logic [63:0] desc_data;
  logic        desc_ready;
  logic        cmpl_valid;
  logic [63:0] cmpl_data;
  logic        cmpl_ready;
  logic        memb_valid;
  logic [31:0] memb_data;
  logic        memb_ready;
  logic        ahb_hsel;
  logic [19:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  iocaste_mra dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .cmpl_valid    (cmpl_valid),
    .cmpl_data     (cmpl_data),
    .cmpl_ready    (cmpl_ready),
    .memb_valid    (memb_valid),
    .memb_data     (memb_data),
    .memb_ready    (memb_ready),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // the only slave on the bus
  assign ahb_hready = ahb_hreadyout;

  always @(posedge clk) begin : cycle_count
    cycle <= cycle + 1;
  end

  // reporting and random numbers

  string test_name;
  int errors;
  bit failed;
  longint unsigned random_state;

  function automatic void bench_fail(string reason);
    if (!failed) begin
      $display("BENCH FAIL %s: %s", test_name, reason);
    end
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void error(string message);
    if (failed) begin
      return;
    end
    errors++;
    $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (errors >= MAX_ERRORS) begin
      bench_fail($sformatf("%0d errors", errors));
    end
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // lists and the counts they make

  typedef struct {
    bit valid;
    int copies[$];
    int ports[$];
  } list_t;

  list_t  lists[1024];
  longint sent_packets[COUNTERS];
  longint sent_bytes[COUNTERS];
  bit     counter_used[COUNTERS];

  // descriptor stream

  typedef struct {
    int group;
    int length;
    logic [15:0] tag;
  } descriptor_t;

  descriptor_t outstanding[$];
  int          stream_groups[$];
  bit          stream_on;
  int          stream_percent;
  int          ready_percent;
  logic [15:0] next_tag;
  longint      accepted_count;
  longint      completed_count;

  function automatic void descriptor_accepted(logic [63:0] word);
    descriptor_t entry;
    entry.group = int'(word[9:0]);
    entry.length = int'(word[31:16]);
    entry.tag = word[47:32];
    outstanding.push_back(entry);
    if (lists[entry.group].valid) begin
      foreach (lists[entry.group].copies[k]) begin
        sent_packets[lists[entry.group].copies[k]] += 1;
        sent_bytes[lists[entry.group].copies[k]] += entry.length;
      end
    end
    accepted_count++;
  endfunction

  always @(posedge clk) begin : descriptor_source
    if (desc_valid && desc_ready) begin
      descriptor_accepted(desc_data);
    end
    if (!desc_valid || desc_ready) begin
      desc_valid <= 1'b0;
      if (stream_on && stream_groups.size() > 0 && chance(stream_percent)) begin
        desc_valid <= 1'b1;
        desc_data <= {16'(random32()), next_tag, 16'(1 + random_below(9000)), 6'(random32()),
                      10'(stream_groups[random_below(stream_groups.size())])};
        next_tag <= next_tag + 1'b1;
      end
    end
  end

  // completion stream

  function automatic logic [63:0] expected_completion(descriptor_t entry);
    logic [31:0] mask;
    int copies;
    if (!lists[entry.group].valid) begin
      return {2'b00, 2'd1, 12'd0, 32'd0, entry.tag};
    end
    mask = '0;
    foreach (lists[entry.group].ports[k]) begin
      mask[lists[entry.group].ports[k]] = 1'b1;
    end
    copies = lists[entry.group].copies.size();
    return {2'b00, 2'd0, 12'(copies > 4095 ? 4095 : copies), mask, entry.tag};
  endfunction

  always @(posedge clk) begin : completion_sink
    descriptor_t entry;
    if (rst_n && cmpl_valid === 1'b1 && cmpl_ready) begin
      if (outstanding.size() == 0) begin
        error($sformatf("completion %h with no descriptor outstanding", cmpl_data));
      end else begin
        entry = outstanding.pop_front();
        if (cmpl_data !== expected_completion(entry)) begin
          error($sformatf("completion of group %0d tag %h: expected %h, seen %h", entry.group, entry.tag,
                          expected_completion(entry), cmpl_data));
        end
        completed_count++;
      end
    end
    cmpl_ready <= chance(ready_percent);
  end

  // AHB-Lite master, one transfer at a time

  task automatic ahb_transfer(input logic [19:0] address, input bit write, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit okay, output int edges);
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= NONSEQ;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= IDLE;
    ahb_hwdata <= wdata;
    edges = 0;
    okay = 1'b0;
    rdata = '0;
    forever begin
      @(posedge hclk);
      edges++;
      if (ahb_hreadyout === 1'b1) begin
        rdata = ahb_hrdata;
        okay = ahb_hresp === 1'b0;
        break;
      end
      if (edges >= AHB_TIMEOUT_EDGES) begin
        bench_fail($sformatf("no response to the transfer at %h after %0d hclk edges", address, edges));
      end
    end
  endtask

  task automatic write_word(input logic [19:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit okay;
    int edges;
    ahb_transfer(address, 1'b1, data, unused, okay, edges);
    if (!okay) begin
      error($sformatf("write of %h to %h ended with ERROR", data, address));
    end
  endtask

  task automatic read_word(input logic [19:0] address, output logic [31:0] data, output int edges);
    bit okay;
    ahb_transfer(address, 1'b0, '0, data, okay, edges);
    if (!okay) begin
      error($sformatf("read of %h ended with ERROR", address));
    end
  endtask

  // counters, read and cleared

  task automatic clear_counter(input int index, output longint packets, output longint bytes);
    logic [31:0] low;
    logic [31:0] high;
    int edges;
    read_word(CLEAR_BASE + 20'(8 * index), low, edges);
    read_word(CLEAR_BASE + 20'(8 * index + 4), high, edges);
    packets = longint'(low[27:0]);
    bytes = longint'({high, low[31:28]});
  endtask

  task automatic start_counter(input int index);
    longint packets;
    longint bytes;
    clear_counter(index, packets, bytes);
    counter_used[index] = 1'b1;
  endtask

  // with the streams quiet
  task automatic check_counters();
    longint packets;
    longint bytes;
    for (int i = 0; i < COUNTERS; i++) begin
      if (counter_used[i]) begin
        clear_counter(i, packets, bytes);
        if (packets != sent_packets[i] || bytes != sent_bytes[i]) begin
          error($sformatf("counter %0d holds %0d packets and %0d bytes, expected %0d and %0d", i, packets, bytes,
                          sent_packets[i], sent_bytes[i]));
        end
        sent_packets[i] = 0;
        sent_bytes[i] = 0;
      end
    end
  endtask

  // tables

  int chunk_next;

  task automatic put_chunk(input int chunk, input logic [127:0] value);
    for (int w = 0; w < 4; w++) begin
      write_word(CHUNK_BASE + 20'(16 * chunk + 4 * w), value[32 * w +: 32]);
    end
  endtask

  // a packed list in fresh chunks, and the group entry that points to it
  task automatic put_list(input int group, input int copies[$], input int ports[$]);
    logic [127:0] chunk;
    int count;
    int head;
    int n;
    count = (copies.size() + 5) / 6;
    head = chunk_next;
    for (int c = 0; c < count; c++) begin
      chunk = '0;
      n = 0;
      for (int k = 0; k < 6 && 6 * c + k < copies.size(); k++) begin
        chunk[16 * k +: 16] = {5'(ports[6 * c + k]), 11'(copies[6 * c + k])};
        n++;
      end
      chunk[98:96] = 3'(n);
      chunk[120:112] = 9'(head + c + 1);
      put_chunk(head + c, chunk);
    end
    chunk_next = head + count;
    write_word(GROUP_BASE + 20'(4 * group), {1'b1, 5'(random32()), 10'(count), 7'(random32()), 9'(head)});
    lists[group].valid = 1'b1;
    lists[group].copies = copies;
    lists[group].ports = ports;
  endtask

  task automatic put_invalid(input int group);
    write_word(GROUP_BASE + 20'(4 * group), random32() & 32'h7FFF_FFFF);
    lists[group].valid = 1'b0;
  endtask

  // streams

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    longint started;
    stream_on = 1'b0;
    ready_percent = 100;
    started = cycle;
    while (outstanding.size() > 0 || desc_valid) begin
      @(posedge clk);
      if (cycle - started > 20000) begin
        bench_fail($sformatf("%0d completions missing", outstanding.size()));
      end
    end
    wait_cycles(100);
  endtask

  // The walker has priority on a group macro, but an AHB access takes any cycle its own macro is
  // free, and wins after 16 cycles of waiting.
  task automatic test_tables();
    logic [31:0] value[int];
    logic [31:0] data;
    int group;
    int edges;
    int idle_edges;
    int accepted;
    int offsets[6] = '{0, 1, 77, 128, 254, 255};
    int copies[$];
    int ports[$];

    // every group macro
    for (int m = 0; m < 4; m++) begin
      foreach (offsets[k]) begin
        group = 256 * m + offsets[k];
        value[group] = random32();
        write_word(GROUP_BASE + 20'(4 * group), value[group]);
      end
    end
    foreach (value[g]) begin
      read_word(GROUP_BASE + 20'(4 * g), data, edges);
      if (data !== value[g]) begin
        error($sformatf("group %0d: wrote %h, read %h", g, value[g], data));
      end
    end

    // a list behind every group macro
    for (int m = 0; m < 4; m++) begin
      copies.delete();
      ports.delete();
      for (int k = 0; k < 6 * m + 3; k++) begin
        copies.push_back(random_below(COUNTERS));
        ports.push_back(random_below(32));
      end
      foreach (copies[k]) begin
        if (!counter_used[copies[k]]) begin
          start_counter(copies[k]);
        end
      end
      put_list(256 * m + 200, copies, ports);
      stream_groups.push_back(256 * m + 200);
    end
    stream_percent = 60;
    ready_percent = 80;
    stream_on = 1'b1;
    wait_cycles(400);
    drain();
    check_counters();
    stream_groups.delete();

    // invalid groups keep the stream at one descriptor a cycle
    for (int g = 300; g < 308; g++) begin
      put_invalid(g);
    end
    put_invalid(600);
    put_invalid(1000);
    idle_edges = 0;
    for (int n = 0; n < 8; n++) begin
      read_word(GROUP_BASE + 20'(4 * 600), data, edges);
      idle_edges = edges > idle_edges ? edges : idle_edges;
    end
    for (int g = 300; g < 308; g++) begin
      stream_groups.push_back(g);
    end
    stream_percent = 100;
    ready_percent = 100;
    stream_on = 1'b1;
    wait_cycles(50);
    accepted = int'(accepted_count);
    wait_cycles(200);
    $display("%0d descriptors taken in 200 cycles of a full stream", int'(accepted_count) - accepted);

    // another macro is free every cycle
    for (int n = 0; n < 8; n++) begin
      read_word(GROUP_BASE + 20'(4 * (n % 2 ? 1000 : 600)), data, edges);
      if (edges > idle_edges + 1) begin
        error($sformatf("group read on a free macro took %0d hclk cycles under the stream, %0d without it", edges,
                        idle_edges));
      end
    end

    // the streamed macro, after 16 cycles of waiting
    for (int n = 0; n < 8; n++) begin
      read_word(GROUP_BASE + 20'(4 * (300 + n)), data, edges);
      if (edges > idle_edges + 10) begin
        error($sformatf("group read on the streamed macro took %0d hclk cycles, %0d without the stream", edges,
                        idle_edges));
      end
    end
    write_word(GROUP_BASE + 20'(4 * 310), 32'h0123_4567);
    read_word(GROUP_BASE + 20'(4 * 310), data, edges);
    if (data !== 32'h0123_4567) begin
      error($sformatf("group 310 under the stream: wrote 01234567, read %h", data));
    end
    drain();
    check_counters();
  endtask

  // main

  initial begin
    int seed;
    longint limit_ns;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "tables";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.0;
    end
    random_state = 64'h2545_F491_4F6C_DD1D ^ (longint'(seed) << 24) ^ longint'(test_name.len());
    void'(random32());
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);

    // ports at rest, both resets asserted
    rst_n = 1'b0;
    hresetn = 1'b0;
    clk = 1'b0;
    hclk = 1'b0;
    cycle = 0;
    desc_valid = 1'b0;
    desc_data = '0;
    cmpl_ready = 1'b0;
    memb_valid = 1'b0;
    memb_data = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = WORD;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    next_tag = '0;
    ready_percent = 100;

    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(HCLK_PHASE_NS);
        forever begin
          #(HCLK_PERIOD_NS / 2.0);
          hclk = ~hclk;
        end
      end
    join_none

    // watchdog
    limit_ns = 400000;
    fork
      begin
        #(limit_ns * 1.0);
        bench_fail("watchdog");
      end
    join_none

    // resets, the fabric's released on an hclk edge
    #(40.0 * clk_period_ns);
    rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    hresetn <= 1'b1;
    repeat (20) @(posedge hclk);

    case (test_name)
      "tables": test_tables();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d descriptors, %0d completions", test_name, accepted_count, completed_count);
    if (errors > 0 || failed) begin
      bench_fail($sformatf("%0d errors", errors));
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
