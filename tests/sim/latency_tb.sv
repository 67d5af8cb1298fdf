// Latency from a descriptor's acceptance to its last counter write
`timescale 1ns/1ps
module latency_tb;

  localparam realtime CLK_PERIOD = 1.0ns;
  localparam realtime HCLK_PERIOD = 2.5ns;
  localparam int BOUND = 12;
  localparam int BANKS = 8;
  localparam int COPIES = 6;
  localparam int CASES = 2;
  localparam int GROUP = 5;
  localparam int CHUNK = 16;

  // Each case is one packed six-copy chunk with at most two copies in a bank and one on a counter macro.
  // Case 0 puts each copy in a bank of its own, case 1 two copies in each of three banks.
  localparam logic [10:0] COPY_INDEX [CASES][COPIES] = '{
    '{11'h060, 11'h0C9, 11'h132, 11'h1BB, 11'h234, 11'h2AD},
    '{11'h011, 11'h019, 11'h122, 11'h12A, 11'h235, 11'h23D}
  };

  logic        clk;
  logic        hclk;
  logic        rst_n;
  logic        hresetn;

  logic        desc_valid;
  logic [63:0] desc_data;
  logic        desc_ready;
  logic        cmpl_valid;
  logic [63:0] cmpl_data;

  logic        ahb_hsel;
  logic [19:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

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
    .cmpl_ready    (1'b1),
    .memb_valid    (1'b0),
    .memb_data     ('0),
    .memb_ready    (),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.3ns;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // counter macro write enables
  // Macro 0 of bank b holds the counters whose index has bits 3:0 equal to b, macro 1 those with b + 8.
  logic [BANKS-1:0][1:0]      write_enable;
  logic [BANKS-1:0][1:0][6:0] write_address;

  for (genvar b = 0; b < BANKS; b++) begin : watch
    assign write_enable[b][0] = dut.bank[b].u_bank.u_pipe_0.u_sram.u_macro.wen_in;
    assign write_enable[b][1] = dut.bank[b].u_bank.u_pipe_1.u_sram.u_macro.wen_in;
    assign write_address[b][0] = dut.bank[b].u_bank.u_pipe_0.u_sram.u_macro.waddr_in;
    assign write_address[b][1] = dut.bank[b].u_bank.u_pipe_1.u_sram.u_macro.waddr_in;
  end

  int   cycle;
  int   accepted_cycle;
  int   first_write_cycle;
  int   last_write_cycle;
  int   writes;
  logic watching;
  logic [COPIES-1:0] written;
  logic [10:0] expected_index [COPIES];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
      accepted_cycle = cycle;
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int m = 0; m < 2; m++) begin
        if (watching && $isunknown(write_enable[b][m])) begin
          $error("LATENCY FAIL: the write enable of bank %0d macro %0d is unknown", b, m);
        end
        if (watching && write_enable[b][m] === 1'b1) begin
          writes++;
          if (first_write_cycle < 0) begin
            first_write_cycle = cycle;
          end
          last_write_cycle = cycle;
          for (int k = 0; k < COPIES; k++) begin
            if (expected_index[k] == {write_address[b][m], 1'(m), 3'(b)}) begin
              written[k] = 1'b1;
            end
          end
        end
      end
    end
  end

  // AHB-Lite master, one single transfer at a time
  task automatic ahb_transfer(input logic write, input logic [19:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(posedge hclk);
    #0.1ns;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    #0.1ns;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 'x;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    read_data = ahb_hrdata;
    if (ahb_hresp !== 1'b0) begin
      $fatal(1, "LATENCY FAIL: the %s of 0x%05h ended with ERROR", write ? "write" : "read", address);
    end
  endtask

  task automatic ahb_write(input logic [19:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ahb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic ahb_read(input logic [19:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 'x, data);
  endtask

  // set-up of one case, as software does it
  task automatic set_up(input int case_index);
    logic [127:0] chunk;
    logic [31:0]  ignored;

    chunk = '0;
    for (int k = 0; k < COPIES; k++) begin
      expected_index[k] = COPY_INDEX[case_index][k];
      chunk[16 * k +: 16] = {5'(k + 3 * case_index), COPY_INDEX[case_index][k]};
    end
    chunk[98:96] = 3'(COPIES);
    for (int w = 0; w < 4; w++) begin
      ahb_write(20'h10000 + 20'(16 * CHUNK + 4 * w), chunk[32 * w +: 32]);
    end
    ahb_write(20'h00000 + 20'(4 * GROUP), {1'b1, 5'b0, 10'd1, 7'b0, 9'(CHUNK)});
    for (int k = 0; k < COPIES; k++) begin
      ahb_read(20'h24000 + 20'(8 * COPY_INDEX[case_index][k]), ignored);
      ahb_read(20'h24004 + 20'(8 * COPY_INDEX[case_index][k]), ignored);
    end
  endtask

  // one descriptor into an idle block
  task automatic measure(input int case_index, input logic [15:0] length, output int latency);
    logic [15:0] tag;
    logic [31:0] port_mask;

    tag = 16'hA5C0 + 16'(case_index);
    repeat (40) @(posedge clk);
    written = '0;
    writes = 0;
    accepted_cycle = -1;
    first_write_cycle = -1;
    last_write_cycle = -1;
    watching = 1'b1;

    @(negedge clk);
    desc_valid = 1'b1;
    desc_data = {16'h0, tag, length, 6'h0, 10'(GROUP)};
    do @(posedge clk); while (desc_ready !== 1'b1);
    @(negedge clk);
    desc_valid = 1'b0;
    desc_data = 'x;

    wait (cmpl_valid === 1'b1);
    @(posedge clk);
    port_mask = '0;
    for (int k = 0; k < COPIES; k++) begin
      port_mask[k + 3 * case_index] = 1'b1;
    end
    if (cmpl_data !== {2'b00, 2'b00, 12'(COPIES), port_mask, tag}) begin
      $fatal(1, "LATENCY FAIL: case %0d completed with 0x%016h", case_index, cmpl_data);
    end
    repeat (40) @(posedge clk);
    watching = 1'b0;

    if (writes != COPIES || written != '1) begin
      $fatal(1, "LATENCY FAIL: case %0d wrote the counter macros %0d times, copies written %b", case_index, writes, written);
    end
    latency = last_write_cycle - accepted_cycle;
    $display("case %0d: accepted at cycle %0d, counter writes from cycle %0d to %0d, latency %0d cycles",
             case_index, accepted_cycle, first_write_cycle, last_write_cycle, latency);
  endtask

  // counters read back
  task automatic read_back(input int case_index, input logic [15:0] length);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] expected;

    expected = {36'(length), 28'd1};
    for (int k = 0; k < COPIES; k++) begin
      ahb_read(20'h20000 + 20'(8 * COPY_INDEX[case_index][k]), low);
      ahb_read(20'h20004 + 20'(8 * COPY_INDEX[case_index][k]), high);
      if ({high, low} !== expected) begin
        $fatal(1, "LATENCY FAIL: counter %0d holds 0x%016h, expected 0x%016h", COPY_INDEX[case_index][k], {high, low}, expected);
      end
    end
  endtask

  initial begin
    int latency;
    int worst;
    logic [15:0] length;

    rst_n = 1'b0;
    hresetn = 1'b0;
    desc_valid = 1'b0;
    desc_data = 'x;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = '0;
    watching = 1'b0;
    cycle = 0;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    repeat (20) @(posedge hclk);

    worst = 0;
    for (int c = 0; c < CASES; c++) begin
      length = 16'd1500 + 16'(c);
      set_up(c);
      measure(c, length, latency);
      read_back(c, length);
      if (latency > worst) begin
        worst = latency;
      end
    end

    if (worst > BOUND) begin
      $fatal(1, "LATENCY FAIL: the last counter write came %0d clk cycles after acceptance, above the bound of %0d", worst, BOUND);
    end
    $display("LATENCY PASS: at most %0d clk cycles from acceptance to the last counter write (bound %0d), counters read back", worst, BOUND);
    $finish;
  end

  initial begin
    #(20us);
    $fatal(1, "LATENCY FAIL: the bench did not finish");
  end

endmodule
