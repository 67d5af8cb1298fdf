// Idle activity: clocks running, no traffic, after reset and the table writes
`timescale 1ns/1ps
module idle_tb;

  localparam realtime CLK_PERIOD = 1.0ns;
  localparam realtime HCLK_PERIOD = 2.5ns;
  localparam int GROUPS = 16;
  localparam int SETTLE_CYCLES = 200;
  localparam int IDLE_CYCLES = 2000;

  logic        clk;
  logic        hclk;
  logic        rst_n;
  logic        hresetn;

  logic        ahb_hsel;
  logic [19:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        desc_ready;
  logic        cmpl_valid;
  logic        memb_ready;

  iocaste_mra dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .desc_valid    (1'b0),
    .desc_data     ('0),
    .desc_ready    (desc_ready),
    .cmpl_valid    (cmpl_valid),
    .cmpl_data     (),
    .cmpl_ready    (1'b1),
    .memb_valid    (1'b0),
    .memb_data     ('0),
    .memb_ready    (memb_ready),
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

  // AHB-Lite master, one single write at a time
  task automatic ahb_write(input logic [19:0] address, input logic [31:0] data);
    @(posedge hclk);
    #0.1ns;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b1;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    #0.1ns;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    if (ahb_hresp !== 1'b0) begin
      $fatal(1, "IDLE FAIL: the write of 0x%05h ended with ERROR", address);
    end
  endtask

  // tables as software sets them up: one chunk of six copies and one group entry per group
  task automatic set_up_tables;
    logic [127:0] chunk;

    for (int g = 0; g < GROUPS; g++) begin
      chunk = '0;
      for (int k = 0; k < 6; k++) begin
        chunk[16 * k +: 16] = {5'(k), 11'(97 * (6 * g + k))};
      end
      chunk[98:96] = 3'd6;
      for (int w = 0; w < 4; w++) begin
        ahb_write(20'h10000 + 20'(16 * g + 4 * w), chunk[32 * w +: 32]);
      end
      ahb_write(20'h00000 + 20'(4 * g), {1'b1, 5'b0, 10'd1, 7'b0, 9'(g)});
    end
  endtask

  initial begin
    realtime idle_start;
    string   dump_path;

    rst_n = 1'b0;
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = '0;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    repeat (20) @(posedge hclk);

    set_up_tables();
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = '0;
    repeat (SETTLE_CYCLES) @(posedge clk);

    // The dump covers the idle window alone.
    if (!$value$plusargs("dump=%s", dump_path)) begin
      $fatal(1, "IDLE FAIL: no +dump= path for the activity dump");
    end
    idle_start = $realtime;
    $dumpfile(dump_path);
    $dumpvars(0, dut);
    repeat (IDLE_CYCLES) @(posedge clk);
    $dumpflush;
    if (desc_ready !== 1'b1 || cmpl_valid !== 1'b0 || memb_ready !== 1'b1 || ahb_hreadyout !== 1'b1) begin
      $fatal(1, "IDLE FAIL: the block is not idle at the end of the window");
    end
    $display("IDLE WINDOW %0.3f %0.3f ns", idle_start, $realtime);
    $display("IDLE PASS: %0d idle clk cycles dumped", IDLE_CYCLES);
    $finish;
  end

  initial begin
    #(100us);
    $fatal(1, "IDLE FAIL: the bench did not finish");
  end

endmodule
