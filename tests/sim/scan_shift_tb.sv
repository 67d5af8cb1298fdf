// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam realtime PERIOD = 10ns;

  logic        clk;
  logic        hclk;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  int length [CHAINS];
  int invert [CHAINS];
  int chains;

  iocaste_mra dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .desc_valid    (1'b0),
    .desc_data     ('0),
    .desc_ready    (),
    .cmpl_valid    (),
    .cmpl_data     (),
    .cmpl_ready    (1'b0),
    .memb_valid    (1'b0),
    .memb_data     ('0),
    .memb_ready    (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks, hclk 2 ns behind clk
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #2ns;
    forever #(PERIOD / 2) hclk = ~hclk;
  end

  // chain lengths and inversions from the netlist's trace
  initial begin
    if (!$value$plusargs("scan_chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "SCAN FAIL: the bench needs +scan_chains=%0d", CHAINS);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", c), length[c])
          || !$value$plusargs($sformatf("scan_invert_%0d=%%d", c), invert[c])) begin
        $fatal(1, "SCAN FAIL: no length or inversion given for chain %0d", c);
      end
    end
  end

  // stimulus and comparison
  // After edge t the last flop of a chain of length L holds the bit driven before edge t-L+1.
  logic [31:0] state [CHAINS];
  logic        history [CHAINS][$];
  int          errors [CHAINS];
  int          compared [CHAINS];

  function automatic logic [31:0] step(input logic [31:0] value);
    step = {value[30:0], 1'b0} ^ (value[31] ? 32'h04C1_1DB7 : 32'h0);
  endfunction

  initial begin
    int longest;
    int cycles;
    int failed;
    logic expected;

    scan_in = '0;
    #1ns;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h1357_9BDF + 32'(c) * 32'h0101_0101;
      errors[c] = 0;
      compared[c] = 0;
      if (length[c] > longest) begin
        longest = length[c];
      end
    end

    // Each chain is filled once and then emptied while new bits enter.
    cycles = 2 * longest;
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = step(state[c]);
        scan_in[c] = state[c][31];
        history[c].push_back(state[c][31]);
      end
      #(PERIOD - 2ns);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c] - 1) begin
          expected = history[c].pop_front() ^ invert[c][0];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            if (errors[c] < 4) begin
              $display("chain %0d: edge %0d gave %b at scan_out, expected %b", c, t, scan_out[c], expected);
            end
            errors[c]++;
          end
        end
      end
      #2ns;
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, inversion %0d, %0d bits compared, %0d wrong", c, length[c], invert[c], compared[c], errors[c]);
      if (errors[c] != 0 || compared[c] < length[c]) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains did not shift their pattern through", failed, CHAINS);
    end
    $display("SCAN PASS: %0d chains of %0d to %0d flops, %0d of odd parity, shifted through in %0d cycles", CHAINS, shortest(), longest, odd(), cycles);
    $finish;
  end

  function automatic int odd();
    odd = 0;
    for (int c = 0; c < CHAINS; c++) begin
      odd += invert[c] % 2;
    end
  endfunction

  function automatic int shortest();
    shortest = length[0];
    for (int c = 1; c < CHAINS; c++) begin
      if (length[c] < shortest) begin
        shortest = length[c];
      end
    end
  endfunction

endmodule
