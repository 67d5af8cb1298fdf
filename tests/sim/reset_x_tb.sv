// Known control outputs after the shortest resets, from an unknown start
`timescale 1ns/1ps
module reset_x_tb;

  localparam realtime CLK_PERIOD = 1.0ns;
  localparam realtime HCLK_PERIOD = 2.5ns;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int FABRIC_RESET_CYCLES = 3;
  localparam int CORE_CHECK_CYCLES = 400;
  localparam int FABRIC_CHECK_CYCLES = 160;

  logic        clk;
  logic        hclk;
  logic        rst_n;
  logic        hresetn;
  logic        desc_ready;
  logic        cmpl_valid;
  logic        memb_ready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [11:0] scan_out;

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
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // clocks, with hclk's edges off clk's
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.3ns;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // resets at their minimum lengths
  // The core reset spans 8 clk edges, which also covers the 3 hclk edges it needs.
  logic core_out;
  logic fabric_out;

  initial begin
    rst_n = 1'b0;
    core_out = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
    core_out = 1'b1;
  end

  initial begin
    hresetn = 1'b0;
    fabric_out = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    hresetn <= 1'b1;
    fabric_out <= 1'b1;
  end

  // checks at every edge after each reset
  // Registers and memories start unknown, which only a four-state run shows.
  int core_checks;
  int fabric_checks;
  int unknown;
  int unknown_by_name [string];

  task automatic expect_known(input string name, input logic value, input string domain);
    if ($isunknown(value)) begin
      if (unknown < 10) begin
        $display("%t: %s is %b after the %s reset", $realtime, name, value, domain);
      end
      unknown++;
      unknown_by_name[name]++;
    end
  endtask

  always @(negedge clk) begin
    if (core_out && core_checks < CORE_CHECK_CYCLES) begin
      expect_known("desc_ready", desc_ready, "core");
      expect_known("cmpl_valid", cmpl_valid, "core");
      expect_known("memb_ready", memb_ready, "core");
      core_checks++;
    end
  end

  always @(negedge hclk) begin
    if (fabric_out && fabric_checks < FABRIC_CHECK_CYCLES) begin
      expect_known("ahb_hreadyout", ahb_hreadyout, "fabric");
      expect_known("ahb_hresp", ahb_hresp, "fabric");
      fabric_checks++;
    end
  end

  initial begin
    wait (core_checks == CORE_CHECK_CYCLES && fabric_checks == FABRIC_CHECK_CYCLES);
    if (unknown != 0) begin
      foreach (unknown_by_name[name]) begin
        $display("%s unknown in %0d cycles", name, unknown_by_name[name]);
      end
      $fatal(1, "RESET X FAIL: %0d unknown control outputs in %0d clk and %0d hclk cycles after the resets", unknown, core_checks, fabric_checks);
    end
    $display("RESET X PASS: no unknown control output in %0d clk and %0d hclk cycles after the resets", core_checks, fabric_checks);
    $finish;
  end

  initial begin
    #(1us);
    $fatal(1, "RESET X FAIL: the bench did not finish");
  end

endmodule
