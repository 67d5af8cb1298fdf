// Unit bench for mra_ahb with stand-ins for the tables, membership and banks
`timescale 1ps/1ps

module mra_ahb_tb;
  import mra_pkg::*;

  localparam int CLK_PS = 1000;
  localparam int HCLK_PS = 2500;
  // minimum reset lengths under test, hresetn over three of the longest
  // jittered hclk periods
  localparam int RST_N_MIN_PS = 8 * CLK_PS;
  localparam int HRESETN_MIN_PS = 3 * (HCLK_PS + 10);
  // shortest rst_n this unit needs, its reset state being handshaked
  localparam int RST_N_DESIGN_MIN_PS = 2 * CLK_PS;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  localparam logic [19:0] STATUS = 20'h40000;
  localparam logic [19:0] SNAPSHOT_LOW = 20'h40004;
  localparam logic [19:0] SNAPSHOT_HIGH = 20'h40008;
  localparam logic [19:0] SNAPSHOT_INDEX = 20'h4000C;

  // outcome of a transfer
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABANDONED = 2;

  int errors = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 30) begin
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endfunction

  // clocks, hclk with a small random walk of phase against clk
  logic clk = 1'b0;
  logic hclk = 1'b0;
  bit   hclk_jitter = 1'b1;

  always #(CLK_PS / 2) clk = ~clk;

  // Every clock edge falls on an even picosecond, so the master can start an
  // address phase at an odd one without racing an edge.
  initial begin
    forever begin
      #(2 * (HCLK_PS / 4 + (hclk_jitter ? int'($urandom_range(0, 4)) - 2 : 0)));
      hclk = ~hclk;
    end
  end

  // resets and their synchronizers, as in the top level
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic core_rst_n_sync;
  logic fabric_rst_n_sync;
  logic core_rst;
  logic fabric_rst;

  mra_sync #(.WIDTH(1)) u_core_reset_sync (.clk(clk), .d(rst_n), .q(core_rst_n_sync));
  mra_sync #(.WIDTH(1)) u_fabric_reset_sync (.clk(hclk), .d(hresetn), .q(fabric_rst_n_sync));

  assign core_rst = ~core_rst_n_sync;
  assign fabric_rst = ~fabric_rst_n_sync;

  // AHB
  logic        hsel;
  logic [19:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // core side
  logic                               grp_lookup;
  logic                               walk_done;
  logic                               tbl_req;
  logic                               tbl_write;
  logic [GROUP_BITS-1:0]              tbl_addr;
  logic [31:0]                        tbl_wdata;
  logic                               tbl_ack;
  logic [31:0]                        tbl_rdata;
  logic                               chk_req;
  logic                               chk_write;
  logic [CHUNK_BITS-1:0]              chk_addr;
  logic [127:0]                       chk_wdata;
  logic                               chk_ack;
  logic [127:0]                       chk_rdata;
  logic                               mbr_req;
  logic                               mbr_write;
  logic [8:0]                         mbr_addr;
  logic [31:0]                        mbr_wdata;
  logic                               mbr_ack;
  logic [31:0]                        mbr_rdata;
  logic                               mbr_saturated;
  logic                               mbr_at_zero;
  logic [BANKS-1:0]                   ctr_req;
  logic [BANKS-1:0]                   ctr_accept;
  logic [ROW_BITS-1:0]                ctr_row;
  logic                               ctr_clear;
  logic [BANKS-1:0]                   ctr_rvalid;
  logic [BANKS-1:0][COUNTER_BITS-1:0] ctr_rdata;

  mra_ahb dut (
    .clk           (clk),
    .core_rst      (core_rst),
    .hclk          (hclk),
    .fabric_rst    (fabric_rst),
    .scan_en       (1'b0),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hreadyout),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .ahb_hrdata    (hrdata),
    .grp_lookup    (grp_lookup),
    .walk_done     (walk_done),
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

  // ------------------------------------------------------------------
  // stand-ins on clk, each reset by core_rst like the real units

  int delay_min = 1;
  int delay_max = 12;

  function automatic int draw_delay();
    return $urandom_range(delay_min, delay_max);
  endfunction

  // group table
  logic [31:0] table_mem [1024];
  int          table_writes = 0;
  logic [9:0]  table_last_addr;
  logic [31:0] table_last_data;
  bit          tbl_busy = 1'b0;
  int          tbl_count;
  bit          tbl_ack_before = 1'b0;
  logic [9:0]  tbl_addr_held;
  logic        tbl_write_held;
  logic [31:0] tbl_wdata_held;

  always @(posedge clk) begin
    if (tbl_ack_before && tbl_req && !core_rst) fail("tbl_req held after tbl_ack");
    tbl_ack_before = tbl_ack;
    tbl_ack <= 1'b0;
    tbl_rdata <= $urandom();
    if (core_rst) begin
      tbl_busy = 1'b0;
    end else if (tbl_busy) begin
      if (!tbl_req || tbl_addr !== tbl_addr_held || tbl_write !== tbl_write_held
          || (tbl_write_held && tbl_wdata !== tbl_wdata_held)) begin
        fail("table request changed before tbl_ack");
      end
      if (tbl_count == 0) begin
        tbl_ack <= 1'b1;
        if (tbl_write_held) begin
          table_mem[tbl_addr_held] = tbl_wdata_held;
          table_writes++;
          table_last_addr = tbl_addr_held;
          table_last_data = tbl_wdata_held;
        end else begin
          tbl_rdata <= table_mem[tbl_addr_held];
        end
        tbl_busy = 1'b0;
      end else begin
        tbl_count--;
      end
    end else if (tbl_req && !tbl_ack) begin
      tbl_busy = 1'b1;
      tbl_count = draw_delay();
      tbl_addr_held = tbl_addr;
      tbl_write_held = tbl_write;
      tbl_wdata_held = tbl_wdata;
    end
  end

  // chunk table
  logic [127:0] chunk_mem [512];
  int           chunk_writes = 0;
  bit           chk_busy = 1'b0;
  int           chk_count;
  bit           chk_ack_before = 1'b0;
  logic [8:0]   chk_addr_held;
  logic         chk_write_held;
  logic [127:0] chk_wdata_held;

  always @(posedge clk) begin
    if (chk_ack_before && chk_req && !core_rst) fail("chk_req held after chk_ack");
    chk_ack_before = chk_ack;
    chk_ack <= 1'b0;
    chk_rdata <= {$urandom(), $urandom(), $urandom(), $urandom()};
    if (core_rst) begin
      chk_busy = 1'b0;
    end else if (chk_busy) begin
      if (!chk_req || chk_addr !== chk_addr_held || chk_write !== chk_write_held
          || (chk_write_held && chk_wdata !== chk_wdata_held)) begin
        fail("chunk request changed before chk_ack");
      end
      if (chk_count == 0) begin
        chk_ack <= 1'b1;
        if (chk_write_held) begin
          chunk_mem[chk_addr_held] = chk_wdata_held;
          chunk_writes++;
        end else begin
          chk_rdata <= chunk_mem[chk_addr_held];
        end
        chk_busy = 1'b0;
      end else begin
        chk_count--;
      end
    end else if (chk_req && !chk_ack) begin
      chk_busy = 1'b1;
      chk_count = draw_delay();
      chk_addr_held = chk_addr;
      chk_write_held = chk_write;
      chk_wdata_held = chk_wdata;
    end
  end

  // membership
  logic [31:0] member_mem [512];
  int          member_writes = 0;
  bit          mbr_busy = 1'b0;
  int          mbr_count;
  bit          mbr_ack_before = 1'b0;
  logic [8:0]  mbr_addr_held;
  logic        mbr_write_held;
  logic [31:0] mbr_wdata_held;

  always @(posedge clk) begin
    if (mbr_ack_before && mbr_req && !core_rst) fail("mbr_req held after mbr_ack");
    mbr_ack_before = mbr_ack;
    mbr_ack <= 1'b0;
    mbr_rdata <= $urandom();
    if (core_rst) begin
      mbr_busy = 1'b0;
    end else if (mbr_busy) begin
      if (!mbr_req || mbr_addr !== mbr_addr_held || mbr_write !== mbr_write_held
          || (mbr_write_held && mbr_wdata !== mbr_wdata_held)) begin
        fail("membership request changed before mbr_ack");
      end
      if (mbr_count == 0) begin
        mbr_ack <= 1'b1;
        if (mbr_write_held) begin
          member_mem[mbr_addr_held] = mbr_wdata_held;
          member_writes++;
        end else begin
          mbr_rdata <= member_mem[mbr_addr_held];
        end
        mbr_busy = 1'b0;
      end else begin
        mbr_count--;
      end
    end else if (mbr_req && !mbr_ack) begin
      mbr_busy = 1'b1;
      mbr_count = draw_delay();
      mbr_addr_held = mbr_addr;
      mbr_write_held = mbr_write;
      mbr_wdata_held = mbr_wdata;
    end
  end

  // counter banks: accept, then return the value, clearing it for a read-and-clear
  logic [63:0] counters [2048];
  int          counter_reads = 0;
  int          counter_last_index;
  logic [63:0] counter_last_value;
  bit          counter_last_clear;
  time         counter_last_time;
  int          ctr_stage = 0;
  int          ctr_count;
  int          ctr_bank;
  logic [7:0]  ctr_row_held;
  logic        ctr_clear_held;
  logic [7:0]  ctr_accept_before = '0;
  bit          bank_hold = 1'b0;

  always @(posedge clk) begin
    if (((ctr_accept_before & ctr_req) != '0) && !core_rst) fail("ctr_req held after ctr_accept");
    ctr_accept_before = ctr_accept;
    ctr_accept <= '0;
    ctr_rvalid <= '0;
    ctr_rdata <= '0;
    if (core_rst) begin
      ctr_stage = 0;
    end else begin
      case (ctr_stage)
        0: begin
          if (ctr_req != '0 && ctr_accept == '0) begin
            if ($countones(ctr_req) != 1) fail("ctr_req to more than one bank");
            ctr_bank = $clog2(ctr_req);
            ctr_row_held = ctr_row;
            ctr_clear_held = ctr_clear;
            ctr_count = $urandom_range(0, 4);
            ctr_stage = 1;
          end
        end
        1: begin
          if (ctr_req != (8'd1 << ctr_bank) || ctr_row !== ctr_row_held || ctr_clear !== ctr_clear_held) begin
            fail("counter request changed before ctr_accept");
          end
          if (ctr_count == 0 && !bank_hold) begin
            ctr_accept[ctr_bank] <= 1'b1;
            ctr_count = $urandom_range(1, 8);
            ctr_stage = 2;
          end else if (ctr_count != 0) begin
            ctr_count--;
          end
        end
        default: begin
          if (ctr_req != '0 && ctr_accept == '0) fail("counter request while one is queued");
          if (ctr_count == 0) begin
            counter_last_index = {ctr_row_held, 3'(ctr_bank)};
            counter_last_value = counters[counter_last_index];
            counter_last_clear = ctr_clear_held;
            counter_last_time = $time;
            counter_reads++;
            ctr_rvalid[ctr_bank] <= 1'b1;
            ctr_rdata[ctr_bank] <= counter_last_value;
            if (ctr_clear_held) begin
              counters[counter_last_index] = '0;
            end
            ctr_stage = 0;
          end else begin
            ctr_count--;
          end
        end
      endcase
    end
  end

  // descriptors: lookups and in-order completions, numbered
  bit  desc_traffic = 1'b0;
  bit  desc_drain = 1'b0;
  int  looked_up = 0;
  int  completed = 0;
  int  looked_up_at_write = 0;

  always @(posedge clk) begin
    if (core_rst) begin
      looked_up = 0;
      completed = 0;
      looked_up_at_write = 0;
    end else begin
      looked_up += int'(grp_lookup);
      completed += int'(walk_done);
      if (tbl_ack && tbl_write) looked_up_at_write = looked_up;
    end
    grp_lookup <= desc_traffic && !core_rst && ($urandom_range(0, 99) < 35) && (looked_up - completed < 20);
    walk_done <= (desc_traffic || desc_drain) && !core_rst && (looked_up > completed + int'(walk_done))
                 && (desc_drain || $urandom_range(0, 99) < 30);
  end

  function automatic bit group_pending_expected();
    return completed < looked_up_at_write;
  endfunction

  // ------------------------------------------------------------------
  // AHB-Lite master on hclk, pipelined, abandons transfers at hresetn

  typedef struct {
    int          id;
    bit          sel;
    logic [1:0]  trans;
    bit          write;
    logic [19:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
  } transfer_t;

  typedef struct {
    int          outcome;
    logic [31:0] rdata;
    int          cycles;
    time         address_time;
    time         done_time;
    bit          slave_okay;
  } result_t;

  transfer_t queue_out [$];
  transfer_t address_phase;
  transfer_t data_phase;
  bit        address_valid = 1'b0;
  bit        data_valid = 1'b0;
  int        data_cycles;
  time       address_time;
  time       data_address_time;
  result_t   results [int];
  int        next_id = 1;
  int        hang_limit = 400;
  bit        start_on_rise = 1'b0;

  task automatic drive_address();
    if (queue_out.size() > 0 && hresetn) begin
      address_phase = queue_out.pop_front();
      address_valid = 1'b1;
      address_time = $time;
      hsel <= address_phase.sel;
      htrans <= address_phase.trans;
      haddr <= address_phase.addr;
      hwrite <= address_phase.write;
      hsize <= address_phase.size;
    end else begin
      address_valid = 1'b0;
      hsel <= 1'b0;
      htrans <= IDLE;
      haddr <= 20'($urandom());
      hwrite <= 1'($urandom());
      hsize <= 3'($urandom());
    end
  endtask

  function automatic void abandon(int id, bit slave_okay);
    result_t r;
    r.outcome = ABANDONED;
    r.rdata = 'x;
    r.cycles = 0;
    r.address_time = 0;
    r.done_time = $time;
    r.slave_okay = slave_okay;
    results[id] = r;
  endfunction

  always @(negedge hresetn) begin
    hsel <= 1'b0;
    htrans <= IDLE;
  end

  always @(posedge hresetn) begin
    #(($time % 2 == 0) ? 1 : 2);
    if (start_on_rise && !address_valid && hresetn) begin
      drive_address();
    end
  end

  // A data phase cut off by hresetn is followed at the slave until its
  // synchronized reset arrives, since the slave may still end it OKAY.
  bit cut_valid = 1'b0;
  int cut_id;

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (data_valid) begin
        cut_valid = 1'b1;
        cut_id = data_phase.id;
      end
      if (address_valid) abandon(address_phase.id, 1'b0);
      data_valid = 1'b0;
      address_valid = 1'b0;
      hsel <= 1'b0;
      htrans <= IDLE;
    end else begin
      if (data_valid) begin
        data_cycles++;
        if (data_cycles > hang_limit) begin
          fail($sformatf("transfer %0d to %05x hangs", data_phase.id, data_phase.addr));
          abandon(data_phase.id, 1'b0);
          data_valid = 1'b0;
        end
      end
      if (hreadyout) begin
        if (data_valid) begin
          result_t r;
          r.outcome = hresp ? ERROR : OKAY;
          r.rdata = hrdata;
          r.cycles = data_cycles;
          r.address_time = data_address_time;
          r.done_time = $time;
          r.slave_okay = !hresp;
          results[data_phase.id] = r;
          data_valid = 1'b0;
        end
        if (address_valid) begin
          data_phase = address_phase;
          data_valid = address_phase.sel;
          data_cycles = 0;
          data_address_time = address_time;
          hwdata <= address_phase.wdata;
          if (!address_phase.sel) abandon(address_phase.id, 1'b0);
        end
        drive_address();
      end
    end
    if (cut_valid && (fabric_rst || hreadyout)) begin
      abandon(cut_id, !fabric_rst && !hresp);
      cut_valid = 1'b0;
    end
  end

  // response shape: ERROR takes two cycles, reset aside
  int  hresetn_low_edges = 0;
  int  since_fabric_reset = 100;
  bit  error_first_seen = 1'b0;

  always @(posedge hclk) begin
    hresetn_low_edges = hresetn ? 0 : hresetn_low_edges + 1;
    since_fabric_reset = hresetn ? since_fabric_reset + 1 : 0;
    if (hresetn_low_edges >= 5 && !hreadyout) fail("hreadyout low while hresetn is held low");
    if (since_fabric_reset > 5) begin
      if (hresp && hreadyout && !error_first_seen) fail("ERROR without its first cycle");
      if (error_first_seen && !(hresp && hreadyout)) fail("ERROR first cycle not followed by the second");
    end
    error_first_seen = hresp && !hreadyout;
  end

  // control outputs are known once the power-up reset is over
  bit powered_up = 1'b0;

  always @(posedge clk) begin
    if (powered_up && $isunknown({tbl_req, chk_req, mbr_req, ctr_req, dut.ack})) fail("unknown control output on clk");
  end

  always @(posedge hclk) begin
    if (powered_up && $isunknown({hreadyout, hresp, dut.u_fabric.req})) fail("unknown control output on hclk");
  end

  function automatic int push(bit sel, logic [1:0] trans, bit write, logic [19:0] addr,
                              logic [31:0] wdata, logic [2:0] size);
    transfer_t t;
    t.id = next_id++;
    t.sel = sel;
    t.trans = trans;
    t.write = write;
    t.addr = addr;
    t.size = size;
    t.wdata = wdata;
    queue_out.push_back(t);
    return t.id;
  endfunction

  task automatic wait_result(int id, output result_t r);
    while (!results.exists(id)) @(posedge hclk);
    r = results[id];
    results.delete(id);
  endtask

  task automatic access(bit write, logic [19:0] addr, logic [31:0] wdata, output result_t r);
    int id;
    id = push(1'b1, NONSEQ, write, addr, wdata, 3'b010);
    wait_result(id, r);
  endtask

  task automatic read_okay(logic [19:0] addr, output logic [31:0] data);
    result_t r;
    access(1'b0, addr, '0, r);
    if (r.outcome != OKAY) fail($sformatf("read of %05x did not give OKAY (%0d)", addr, r.outcome));
    data = r.rdata;
  endtask

  task automatic write_okay(logic [19:0] addr, logic [31:0] data);
    result_t r;
    access(1'b1, addr, data, r);
    if (r.outcome != OKAY) fail($sformatf("write of %05x did not give OKAY (%0d)", addr, r.outcome));
  endtask

  task automatic expect_read(logic [19:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    read_okay(addr, data);
    if (data !== expected) fail($sformatf("%s: read %05x gave %08x, expected %08x", what, addr, data, expected));
  endtask

  task automatic expect_error(bit write, logic [19:0] addr, logic [2:0] size, string what);
    int id;
    result_t r;
    id = push(1'b1, NONSEQ, write, addr, $urandom(), size);
    wait_result(id, r);
    if (r.outcome != ERROR) fail($sformatf("%s: %05x size %0d did not give ERROR", what, addr, size));
    if (r.cycles != 2) fail($sformatf("%s: ERROR took %0d cycles", what, r.cycles));
  endtask

  task automatic hclk_cycles(int n);
    repeat (n) @(posedge hclk);
  endtask

  // ------------------------------------------------------------------
  // functional checks

  function automatic logic [19:0] group_address(int g);
    return 20'(g * 4);
  endfunction

  function automatic logic [19:0] chunk_address(int c, int w);
    return 20'h10000 + 20'(c * 16 + w * 4);
  endfunction

  function automatic logic [19:0] counter_address(int i, bit clear, bit high);
    return (clear ? 20'h24000 : 20'h20000) + 20'(i * 8 + (high ? 4 : 0));
  endfunction

  function automatic logic [19:0] member_address(int w);
    return 20'h30000 + 20'(w * 4);
  endfunction

  task automatic test_tables();
    int table_writes_before;
    int member_writes_before;
    logic [31:0] data;
    int g;
    int c;
    int w;
    logic [127:0] chunk;
    table_writes_before = table_writes;
    member_writes_before = member_writes;
    for (int n = 0; n < 24; n++) begin
      g = $urandom_range(0, 1023);
      data = $urandom();
      write_okay(group_address(g), data);
      if (table_mem[g] !== data) fail($sformatf("group %0d not written", g));
      expect_read(group_address(g), data, "group");
    end

    // chunk staging, committed by the fourth word
    for (int n = 0; n < 12; n++) begin
      c = $urandom_range(0, 511);
      chunk = {$urandom(), $urandom(), $urandom(), $urandom()};
      w = chunk_writes;
      for (int k = 0; k < 3; k++) begin
        write_okay(chunk_address(c, k), chunk[32*k +: 32]);
      end
      if (chunk_writes != w) fail("chunk written before the fourth word");
      write_okay(chunk_address(c, 3), chunk[127:96]);
      if (chunk_writes != w + 1 || chunk_mem[c] !== chunk) fail($sformatf("chunk %0d not committed whole", c));
      for (int k = 0; k < 4; k++) begin
        expect_read(chunk_address(c, k), chunk[32*k +: 32], "chunk word");
      end
    end

    // staged words are kept until a commit, which may name another chunk
    chunk = {$urandom(), $urandom(), $urandom(), $urandom()};
    write_okay(chunk_address(7, 0), chunk[31:0]);
    write_okay(chunk_address(8, 1), chunk[63:32]);
    write_okay(chunk_address(9, 2), chunk[95:64]);
    expect_read(group_address(3), table_mem[3], "group between staged words");
    write_okay(chunk_address(300, 3), chunk[127:96]);
    if (chunk_mem[300] !== chunk) fail("commit did not take the staged words");

    for (int n = 0; n < 12; n++) begin
      w = $urandom_range(0, 511);
      data = $urandom();
      write_okay(member_address(w), data);
      if (member_mem[w] !== data) fail($sformatf("membership word %0d not written", w));
      expect_read(member_address(w), data, "membership");
    end
    if (table_writes != table_writes_before + 24 || member_writes != member_writes_before + 12) begin
      fail("a write reached the wrong table");
    end
  endtask

  task automatic test_counters();
    int i;
    logic [63:0] value;
    logic [31:0] data;
    for (int n = 0; n < 24; n++) begin
      bit clear;
      i = $urandom_range(0, 2047);
      clear = n % 2;
      value = {$urandom(), $urandom()};
      counters[i] = value;
      expect_read(counter_address(i, clear, 1'b0), value[31:0], "counter low word");
      if (counter_last_index != i) fail("counter read went to the wrong bank or row");
      if (clear && counters[i] !== '0) fail("read-and-clear did not clear");
      if (!clear && counters[i] !== value) fail("plain read changed the counter");
      // the high word comes from the snapshot, whatever index it names
      expect_read(counter_address($urandom_range(0, 2047), $urandom_range(0, 1), 1'b1), value[63:32], "counter high word");
      expect_read(SNAPSHOT_LOW, value[31:0], "SNAPSHOT_LOW");
      expect_read(SNAPSHOT_HIGH, value[63:32], "SNAPSHOT_HIGH");
      expect_read(SNAPSHOT_INDEX, {15'd0, clear, 5'd0, 11'(i)}, "SNAPSHOT_INDEX");
    end
    read_okay(STATUS, data);
    if (data[1]) fail("SNAPSHOT_HELD set without a fabric reset");
  endtask

  task automatic check_status(logic [3:1] sticky, string what);
    logic [31:0] data;
    read_okay(STATUS, data);
    if (data[31:4] !== '0) fail($sformatf("%s: STATUS reserved bits %08x", what, data));
    if (data[3:1] !== sticky) fail($sformatf("%s: STATUS sticky bits %03b, expected %03b", what, data[3:1], sticky));
    if (data[0] !== group_pending_expected()) fail($sformatf("%s: GROUP_PENDING %0d, expected %0d", what, data[0], group_pending_expected()));
  endtask

  task automatic pulse(int which);
    @(posedge clk);
    if (which == 0) mbr_saturated <= 1'b1;
    else mbr_at_zero <= 1'b1;
    @(posedge clk);
    mbr_saturated <= 1'b0;
    mbr_at_zero <= 1'b0;
  endtask

  task automatic test_status();
    result_t r;
    access(1'b0, STATUS, '0, r);
    $display("a STATUS read holds its data phase for %0d hclk cycles", r.cycles);
    check_status(3'b000, "idle");
    pulse(0);
    check_status(3'b010, "after saturation");
    pulse(1);
    check_status(3'b110, "after leave at zero");
    write_okay(STATUS, 32'h0000_0004);
    check_status(3'b100, "JOIN_SATURATED cleared");
    write_okay(STATUS, 32'hFFFF_FFF9);
    check_status(3'b000, "LEAVE_AT_ZERO cleared");
    // a pulse in the same cycle as a clear wins
    fork
      write_okay(STATUS, 32'h0000_000C);
      begin
        @(negedge clk);
        while (!(dut.u_core.status_write)) @(negedge clk);
        mbr_saturated = 1'b1;
        @(negedge clk);
        mbr_saturated = 1'b0;
      end
    join
    check_status(3'b010, "set wins over clear");
    write_okay(STATUS, 32'h0000_0004);

    // GROUP_PENDING under descriptor traffic
    for (int n = 0; n < 30; n++) begin
      desc_traffic = 1'b1;
      hclk_cycles($urandom_range(0, 30));
      if (n % 3 != 2) begin
        write_okay(group_address($urandom_range(0, 1023)), $urandom());
      end
      hclk_cycles($urandom_range(0, 12));
      desc_traffic = 1'b0;
      hclk_cycles(3);
      check_status(3'b000, "GROUP_PENDING");
    end
    // drain and see it clear
    desc_traffic = 1'b0;
    desc_drain = 1'b1;
    repeat (100) @(posedge clk);
    desc_drain = 1'b0;
    if (looked_up != completed) fail("descriptors not drained");
    hclk_cycles(3);
    check_status(3'b000, "GROUP_PENDING drained");
    r.outcome = OKAY;
  endtask

  task automatic test_errors();
    // unmapped
    expect_error(1'b0, 20'h01000, 3'b010, "above the group table");
    expect_error(1'b1, 20'h0FFFC, 3'b010, "between group and chunk");
    expect_error(1'b0, 20'h12000, 3'b010, "above the chunks");
    expect_error(1'b0, 20'h28000, 3'b010, "above the counters");
    expect_error(1'b0, 20'h30800, 3'b010, "above the membership");
    expect_error(1'b0, 20'h40010, 3'b010, "above the registers");
    expect_error(1'b1, 20'h50000, 3'b010, "unmapped");
    expect_error(1'b0, 20'hF0000, 3'b010, "unmapped high");
    expect_error(1'b0, 20'h80000, 3'b010, "unmapped top bit");
    // read only
    expect_error(1'b1, counter_address(5, 1'b0, 1'b0), 3'b010, "counter write");
    expect_error(1'b1, counter_address(9, 1'b1, 1'b1), 3'b010, "read-and-clear write");
    expect_error(1'b1, SNAPSHOT_LOW, 3'b010, "SNAPSHOT_LOW write");
    expect_error(1'b1, SNAPSHOT_HIGH, 3'b010, "SNAPSHOT_HIGH write");
    expect_error(1'b1, SNAPSHOT_INDEX, 3'b010, "SNAPSHOT_INDEX write");
    // size and alignment
    expect_error(1'b0, group_address(4), 3'b000, "byte read");
    expect_error(1'b1, group_address(4), 3'b001, "halfword write");
    expect_error(1'b0, group_address(4), 3'b011, "doubleword read");
    expect_error(1'b1, group_address(4) + 20'h1, 3'b010, "unaligned write");
    expect_error(1'b0, member_address(4) + 20'h2, 3'b010, "unaligned read");
    if (table_mem[4] === 32'hDEAD_BEEF) fail("error write took effect");
  endtask

  task automatic test_pipeline();
    int ids [$];
    result_t r;
    logic [31:0] values [8];
    // back-to-back transfers, IDLE and BUSY between, errors in the middle
    for (int k = 0; k < 8; k++) begin
      values[k] = $urandom();
      ids.push_back(push(1'b1, (k % 2) ? SEQ : NONSEQ, 1'b1, group_address(100 + k), values[k], 3'b010));
      ids.push_back(push(1'b1, (k % 3) ? IDLE : BUSY, 1'b0, 20'h0, '0, 3'b010));
      ids.push_back(push(1'b1, NONSEQ, 1'b0, group_address(100 + k), '0, 3'b010));
      ids.push_back(push(1'b1, NONSEQ, 1'b0, 20'h60000, '0, 3'b010));
      ids.push_back(push(1'b0, NONSEQ, 1'b0, 20'h0, '0, 3'b010));
    end
    for (int k = 0; k < 8; k++) begin
      wait_result(ids.pop_front(), r);
      if (r.outcome != OKAY) fail("pipelined write");
      wait_result(ids.pop_front(), r);
      if (r.outcome != OKAY || r.cycles != 1) fail("IDLE or BUSY not a zero-wait OKAY");
      wait_result(ids.pop_front(), r);
      if (r.outcome != OKAY || r.rdata !== values[k]) fail("pipelined read");
      wait_result(ids.pop_front(), r);
      if (r.outcome != ERROR || r.cycles != 2) fail("pipelined error");
      void'(ids.pop_front());
    end
  endtask

  // ------------------------------------------------------------------
  // resets

  task automatic pulse_core_reset(int length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(int length);
    hresetn = 1'b0;
    #(length);
    hresetn = 1'b1;
  endtask

  // wait until both sides are out of reset and see each other
  task automatic settle();
    hclk_cycles(40);
  endtask

  int first_latency_max = 0;
  int first_latency_min = 1000;
  int sweeps = 0;

  // One transfer, and a reset of the given kind starting a set time after its
  // address phase; then an access queued for the first cycle after the reset.
  task automatic reset_during(int kind, int op, int offset_ps, int core_length, int fabric_length);
    int          g;
    int          g_first;
    int          i;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [63:0] counter_value;
    int          id;
    int          first_id;
    result_t     r;
    result_t     first;
    int          table_writes_before;
    int          counter_reads_before;
    int          skew;
    bit          core_involved;
    logic [31:0] data;
    time         rise;

    core_involved = (kind != 1);
    g = $urandom_range(0, 511);
    g_first = 512 + $urandom_range(0, 511);
    i = $urandom_range(0, 2047);
    old_value = table_mem[g];
    new_value = $urandom();
    counter_value = {$urandom(), $urandom()};
    counters[i] = counter_value;
    table_writes_before = table_writes;
    counter_reads_before = counter_reads;
    skew = (kind == 2) ? $urandom_range(0, 4000) - 2000 : 0;

    @(posedge hclk);
    #1;
    case (op)
      0: id = push(1'b1, NONSEQ, 1'b1, group_address(g), new_value, 3'b010);
      1: id = push(1'b1, NONSEQ, 1'b0, group_address(g), '0, 3'b010);
      2: id = push(1'b1, NONSEQ, 1'b0, counter_address(i, 1'b1, 1'b0), '0, 3'b010);
      default: id = push(1'b1, NONSEQ, 1'b0, STATUS, '0, 3'b010);
    endcase
    // the address phase goes out at the next edge
    #(HCLK_PS + offset_ps);

    // the first access is queued so that it goes out as the reset ends
    start_on_rise = $urandom_range(0, 1);
    fork
      if (kind != 1) begin
        if (skew > 0) #(skew);
        pulse_core_reset(core_length);
        if (kind == 0) begin
          first_id = push(1'b1, NONSEQ, 1'b0, group_address(g_first), '0, 3'b010);
          rise = $time;
        end
      end
      if (kind != 0) begin
        if (skew < 0) #(-skew);
        hresetn = 1'b0;
        first_id = push(1'b1, NONSEQ, 1'b0, group_address(g_first), '0, 3'b010);
        #(fabric_length);
        hresetn = 1'b1;
        rise = $time;
      end
    join
    wait_result(id, r);
    wait_result(first_id, first);
    start_on_rise = 1'b0;

    // outcome of the interrupted transfer
    if (!core_involved && r.outcome == ERROR) fail("ERROR from a fabric reset alone");
    case (op)
      0: begin
        if (table_writes - table_writes_before > 1) fail("group write done twice");
        if (table_writes != table_writes_before && (table_last_addr != 10'(g) || table_last_data !== new_value)) begin
          fail("write to the wrong group or with the wrong data");
        end
        if (r.outcome == OKAY && table_mem[g] !== new_value) fail("OKAY for a group write not done");
        if (table_mem[g] !== old_value && table_mem[g] !== new_value) fail("group entry corrupted");
      end
      1: begin
        if (table_writes != table_writes_before) fail("a read wrote the table");
        if (r.outcome == OKAY && r.rdata !== table_mem[g]) fail("OKAY read with wrong data");
      end
      2: begin
        bit done_clear;
        done_clear = counter_reads != counter_reads_before;
        if (counter_reads - counter_reads_before > 1) fail("counter read done twice");
        if (done_clear && (counter_last_index != i || !counter_last_clear)) fail("wrong counter read");
        if (r.outcome == OKAY && (!done_clear || r.rdata !== counter_value[31:0])) fail("OKAY read-and-clear with wrong data");
        if (!done_clear && counters[i] !== counter_value) fail("counter changed without a read");
        settle();
        read_okay(STATUS, data);
        // Delivered means the slave ended the data phase OKAY, and only then
        // may a fabric reset leave SNAPSHOT_HELD clear.
        if (done_clear && !r.slave_okay && !core_involved && !data[1]) fail("cleared counts lost after a fabric reset");
        if (data[1]) begin
          if (!done_clear) fail("SNAPSHOT_HELD without a counter read");
          expect_read(SNAPSHOT_LOW, counter_value[31:0], "held snapshot low");
          expect_read(SNAPSHOT_HIGH, counter_value[63:32], "held snapshot high");
          expect_read(SNAPSHOT_INDEX, {15'd0, 1'b1, 5'd0, 11'(i)}, "held snapshot index");
          write_okay(STATUS, 32'h2);
          read_okay(STATUS, data);
          if (data[1]) fail("SNAPSHOT_HELD not cleared");
        end
        if (r.slave_okay && data[1]) fail("SNAPSHOT_HELD set for a delivered read");
      end
      default: begin
        if (r.outcome == OKAY && r.rdata[31:1] !== '0) fail("status read with wrong data");
      end
    endcase

    // the access in the first cycle after the reset
    if (first.outcome == OKAY && first.rdata !== table_mem[g_first]) fail("first access after reset gave wrong data");
    if (first.outcome == ERROR && !core_involved) fail("first access after a fabric reset gave ERROR");
    if (first.outcome == ABANDONED) fail("first access after reset was abandoned");
    if (!core_involved && first.outcome == OKAY) begin
      int latency;
      latency = int'((first.address_time - rise) / HCLK_PS) + first.cycles;
      if (latency > first_latency_max) first_latency_max = latency;
      if (latency < first_latency_min) first_latency_min = latency;
    end

    // and everything works after it
    settle();
    new_value = $urandom();
    write_okay(group_address(g_first), new_value);
    expect_read(group_address(g_first), new_value, "after reset");
    sweeps++;
  endtask

  task automatic sweep(string name, int kind, int core_length, int fabric_length);
    for (int op = 0; op < 4; op++) begin
      for (int step = -2; step < 36; step++) begin
        reset_during(kind, op, step * CLK_PS + $urandom_range(0, CLK_PS - 1), core_length, fabric_length);
      end
    end
    $display("%s: %0d cases", name, sweeps);
  endtask

  // accesses while the core is held in reset get ERROR, never OKAY
  task automatic test_long_core_reset();
    result_t r;
    int first_okay;
    time rise;
    fork
      begin
        pulse_core_reset(300 * CLK_PS);
        rise = $time;
      end
      begin
        hclk_cycles(8);
        for (int n = 0; n < 16; n++) begin
          access(1'b1, group_address(n), $urandom(), r);
          if (r.outcome != ERROR) fail("access while the core is in reset not answered with ERROR");
        end
      end
    join
    // count the edges until a core access is taken again
    first_okay = -1;
    for (int n = 0; n < 40 && first_okay < 0; n++) begin
      access(1'b0, STATUS, '0, r);
      if (r.outcome == OKAY) first_okay = int'((r.address_time - rise) / HCLK_PS);
    end
    $display("first core access taken %0d hclk cycles after rst_n rises", first_okay);
    if (first_okay < 0 || first_okay > 8) fail("core access not taken soon after reset");

    // a long fabric reset while the core runs: hreadyout stays high
    pulse_fabric_reset(40 * HCLK_PS);
    settle();
    expect_read(group_address(5), table_mem[5], "after a long fabric reset");
  endtask

  // counter read-and-clear held in a slow bank while the fabric resets
  task automatic test_snapshot_held();
    int id;
    int i;
    logic [63:0] value;
    result_t r;
    logic [31:0] data;
    i = 1234;
    value = {$urandom(), $urandom()};
    counters[i] = value;
    delay_min = 1;
    delay_max = 1;
    // the bank holds the request long enough for the reset to pass
    bank_hold = 1'b1;
    id = push(1'b1, NONSEQ, 1'b0, counter_address(i, 1'b1, 1'b0), '0, 3'b010);
    hclk_cycles(8);
    pulse_fabric_reset(HRESETN_MIN_PS);
    wait_result(id, r);
    if (r.outcome != ABANDONED) fail("held read not abandoned");
    // a new access waits behind the abandoned read and gets its own data
    id = push(1'b1, NONSEQ, 1'b0, group_address(77), '0, 3'b010);
    hclk_cycles(30);
    bank_hold = 1'b0;
    wait_result(id, r);
    if (r.outcome != OKAY || r.rdata !== table_mem[77]) fail("access after an abandoned read took its response");
    settle();
    read_okay(STATUS, data);
    if (!data[1]) fail("SNAPSHOT_HELD not set after a fabric reset");
    expect_read(SNAPSHOT_LOW, value[31:0], "kept snapshot low");
    expect_read(SNAPSHOT_HIGH, value[63:32], "kept snapshot high");
    expect_read(SNAPSHOT_INDEX, {15'd0, 1'b1, 5'd0, 11'(i)}, "kept snapshot index");
    if (counters[i] !== '0) fail("kept read did not clear");
    write_okay(STATUS, 32'h2);
    read_okay(STATUS, data);
    if (data[1]) fail("SNAPSHOT_HELD not cleared by writing 1");
  endtask

  // a fabric reset just after a read-and-clear ended OKAY keeps it delivered
  task automatic test_reset_after_delivery();
    int i;
    logic [63:0] value;
    result_t r;
    logic [31:0] data;
    for (int delay = 0; delay < 8; delay++) begin
      i = 300 + delay;
      value = {$urandom(), $urandom()};
      counters[i] = value;
      access(1'b0, counter_address(i, 1'b1, 1'b0), '0, r);
      if (r.outcome != OKAY || r.rdata !== value[31:0]) fail("read-and-clear before a fabric reset");
      hclk_cycles(delay);
      #1;
      pulse_fabric_reset(HRESETN_MIN_PS);
      settle();
      read_okay(STATUS, data);
      if (data[1]) fail($sformatf("SNAPSHOT_HELD set by a fabric reset %0d hclk cycles after the read ended OKAY", delay));
    end
  endtask

  // ------------------------------------------------------------------

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    hsel = 1'b0;
    htrans = IDLE;
    haddr = '0;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    mbr_saturated = 1'b0;
    mbr_at_zero = 1'b0;
    tbl_ack = 1'b0;
    chk_ack = 1'b0;
    mbr_ack = 1'b0;
    ctr_accept = '0;
    ctr_rvalid = '0;
    ctr_rdata = '0;
    grp_lookup = 1'b0;
    walk_done = 1'b0;
    for (int k = 0; k < 1024; k++) table_mem[k] = $urandom();
    for (int k = 0; k < 512; k++) chunk_mem[k] = {$urandom(), $urandom(), $urandom(), $urandom()};
    for (int k = 0; k < 512; k++) member_mem[k] = $urandom();
    for (int k = 0; k < 2048; k++) counters[k] = {$urandom(), $urandom()};

    // power-up from a random state, both resets at their minimum length
    #($urandom_range(0, 3000));
    fork
      pulse_core_reset(RST_N_MIN_PS);
      pulse_fabric_reset(HRESETN_MIN_PS);
    join
    hclk_cycles(4);
    powered_up = 1'b1;
    settle();

    test_tables();
    test_counters();
    test_status();
    test_errors();
    test_pipeline();
    test_snapshot_held();
    test_reset_after_delivery();
    test_long_core_reset();
    $display("functional checks done");

    delay_min = 2;
    delay_max = 2;
    sweep("core reset, 8 clk", 0, RST_N_MIN_PS, 0);
    sweep("fabric reset, 3 hclk", 1, 0, HRESETN_MIN_PS);
    sweep("both resets", 2, RST_N_MIN_PS, HRESETN_MIN_PS);
    sweep("core reset, 2 clk", 0, RST_N_DESIGN_MIN_PS, 0);
    sweep("both resets, 2 clk and 3 hclk", 2, RST_N_DESIGN_MIN_PS, HRESETN_MIN_PS);
    delay_min = 0;
    delay_max = 9;
    sweep("random latencies", 2, RST_N_MIN_PS, HRESETN_MIN_PS);
    $display("access in the first cycle after a fabric reset finished %0d to %0d hclk cycles after hresetn rose",
             first_latency_min, first_latency_max);

    test_tables();
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #(64'd20_000_000_000);
    $display("FAIL watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
