// Unit bench for mra_membership against a reference model
`timescale 1ps/1ps

module mra_membership_tb;

  localparam int WORDS = 512;
  localparam int TIMEOUT_CYCLES = 200000;

  logic        clk = 1'b0;
  logic        rst;
  logic        memb_valid;
  logic [31:0] memb_data;
  logic        memb_ready;
  logic        mbr_req;
  logic        mbr_write;
  logic [8:0]  mbr_addr;
  logic [31:0] mbr_wdata;
  logic        mbr_ack;
  logic [31:0] mbr_rdata;
  logic        saturated;
  logic        at_zero;

  always #500 clk = ~clk;

  mra_membership dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .memb_valid (memb_valid),
    .memb_data  (memb_data),
    .memb_ready (memb_ready),
    .mbr_req    (mbr_req),
    .mbr_write  (mbr_write),
    .mbr_addr   (mbr_addr),
    .mbr_wdata  (mbr_wdata),
    .mbr_ack    (mbr_ack),
    .mbr_rdata  (mbr_rdata),
    .saturated  (saturated),
    .at_zero    (at_zero)
  );

  // reference model
  logic [31:0] model [WORDS];
  logic        clip_kind [$];
  int          errors = 0;
  int          cycle = 0;
  int          accepted = 0;
  int          ahb_done = 0;
  int          joins_clipped = 0;
  int          leaves_clipped = 0;

  // stimulus settings
  int          valid_percent;
  int          ahb_percent;
  int          pattern;
  int          hot_words [8];

  // AHB access in flight
  bit          ahb_active;
  bit          ahb_seen;
  bit          ahb_was_write;
  bit          ahb_compare = 1'b1;
  int          ahb_wait;
  logic [31:0] ahb_expect;

  // handshake history
  bit          last_ack;
  bit          last_accept;

  // words possibly in flight when a reset hits
  int          recent_words [$];

  function automatic void fail(string what);
    errors++;
    if (errors < 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  function automatic void apply_update(logic [31:0] data);
    int word;
    int lane;
    logic [7:0] count;
    word = int'(data[10:2]);
    lane = int'(data[1:0]);
    count = model[word][8*lane +: 8];
    if (data[17:16] == 2'b01) begin
      if (count == 8'hFF) begin
        clip_kind.push_back(1'b1);
        joins_clipped++;
      end else begin
        count = count + 8'd1;
      end
    end else begin
      if (count == 8'h00) begin
        clip_kind.push_back(1'b0);
        leaves_clipped++;
      end else begin
        count = count - 8'd1;
      end
    end
    model[word][8*lane +: 8] = count;
    recent_words.push_back(word);
    if (recent_words.size() > 4) begin
      void'(recent_words.pop_front());
    end
  endfunction

  function automatic logic [31:0] random_entry_data();
    logic [31:0] data;
    int word;
    data = $urandom();
    case (pattern)
      0: word = hot_words[$urandom_range(0, 7)];
      1: word = $urandom_range(0, WORDS - 1);
      2: word = (cycle % 2 == 0) ? hot_words[0] : hot_words[4];
      3: word = hot_words[0];
      default: word = hot_words[$urandom_range(0, 1)];
    endcase
    data[10:2] = word[8:0];
    if ($urandom_range(0, 9) == 0) begin
      data[17:16] = $urandom_range(0, 1) ? 2'b00 : 2'b11;
    end else begin
      data[17:16] = $urandom_range(0, 1) ? 2'b01 : 2'b10;
    end
    return data;
  endfunction

  // One bench step per cycle at the falling edge: check the registered outputs,
  // drive this cycle's inputs, then record what the rising edge will accept.
  always @(negedge clk) begin
    cycle++;
    if (cycle > TIMEOUT_CYCLES) begin
      $display("FAIL watchdog");
      $display("FAIL");
      $finish;
    end

    if (rst) begin
      if (memb_ready) fail("memb_ready high in reset");
    end else begin
      if ($isunknown({memb_ready, mbr_ack, saturated, at_zero})) fail("unknown control output");
      if (saturated & at_zero) fail("saturated and at_zero together");
      if (saturated | at_zero) begin
        if (clip_kind.size() == 0) begin
          fail("unexpected clip pulse");
        end else begin
          if (clip_kind[0] != saturated) fail("clip pulse of the wrong kind");
          void'(clip_kind.pop_front());
        end
      end
      // the stream yields within a cycle, so an access never waits long
      ahb_wait = (mbr_req && !mbr_ack) ? ahb_wait + 1 : 0;
      if (ahb_wait > 8) fail("AHB access starved by the stream");
      if (mbr_ack) begin
        if (!ahb_active || !ahb_seen) begin
          fail("mbr_ack without an accepted request");
        end else if (!ahb_was_write && ahb_compare && mbr_rdata !== ahb_expect) begin
          fail($sformatf("AHB read of word %0d gave %08x, expected %08x", mbr_addr, mbr_rdata, ahb_expect));
        end
        ahb_done++;
      end
    end
  end

  // stimulus
  task automatic step();
    @(negedge clk);
    #1;
  endtask

  task automatic drive_cycle();
    if (last_ack) begin
      mbr_req = 1'b0;
      ahb_active = 1'b0;
    end
    last_ack = mbr_ack;
    if (!mbr_req && !rst && $urandom_range(0, 99) < ahb_percent) begin
      mbr_req = 1'b1;
      mbr_write = $urandom_range(0, 3) == 0;
      mbr_addr = 9'(hot_words[$urandom_range(0, 7)]);
      mbr_wdata = $urandom();
      ahb_active = 1'b1;
      ahb_seen = 1'b0;
    end
    if (!memb_valid || last_accept) begin
      memb_valid = ($urandom_range(0, 99) < valid_percent);
      memb_data = random_entry_data();
    end
    #100;
    last_accept = memb_valid & memb_ready;
    if (!rst) begin
      if (memb_valid & memb_ready & (memb_data[16] ^ memb_data[17])) begin
        apply_update(memb_data);
      end
      if (memb_valid & memb_ready) begin
        accepted++;
      end
      if (dut.ahb_accept) begin
        if (ahb_seen) fail("AHB request taken twice");
        ahb_seen = 1'b1;
        ahb_was_write = mbr_write;
        if (mbr_write) begin
          model[mbr_addr] = mbr_wdata;
        end else begin
          ahb_expect = model[mbr_addr];
        end
        recent_words.push_back(int'(mbr_addr));
        if (recent_words.size() > 4) begin
          void'(recent_words.pop_front());
        end
      end
    end
  endtask

  task automatic run_cycles(int count);
    repeat (count) begin
      step();
      drive_cycle();
    end
  endtask

  task automatic quiesce();
    ahb_percent = 0;
    valid_percent = 0;
    while (mbr_req || memb_valid) begin
      step();
      drive_cycle();
    end
    repeat (4) step();
  endtask

  task automatic ahb_access(bit write, int word, logic [31:0] wdata, output logic [31:0] rdata);
    int wait_cycles;
    step();
    mbr_req = 1'b1;
    mbr_write = write;
    mbr_addr = 9'(word);
    mbr_wdata = wdata;
    ahb_active = 1'b1;
    ahb_seen = 1'b0;
    wait_cycles = 0;
    #100;
    while (1) begin
      if (dut.ahb_accept) begin
        ahb_seen = 1'b1;
        ahb_was_write = write;
        if (write) model[word] = wdata;
        else ahb_expect = model[word];
      end
      step();
      wait_cycles++;
      if (mbr_ack) break;
      if (wait_cycles > 20) begin
        fail("AHB access did not finish");
        break;
      end
      #100;
    end
    rdata = mbr_rdata;
    step();
    mbr_req = 1'b0;
    ahb_active = 1'b0;
  endtask

  task automatic check_all_words();
    logic [31:0] value;
    bit          loose;
    // words that a reset may have caught in flight are compared here instead
    ahb_compare = 1'b0;
    for (int w = 0; w < WORDS; w++) begin
      ahb_access(1'b0, w, 32'd0, value);
      loose = 1'b0;
      foreach (recent_words[i]) begin
        if (recent_words[i] == w) loose = 1'b1;
      end
      if (value !== model[w]) begin
        if (!loose) begin
          fail($sformatf("word %0d holds %08x, model %08x", w, value, model[w]));
        end
        model[w] = value;
      end
    end
    ahb_compare = 1'b1;
  endtask

  task automatic measure(int which, string name, real floor);
    int start_accepted;
    int cycles;
    pattern = which;
    valid_percent = 100;
    ahb_percent = 0;
    run_cycles(20);
    start_accepted = accepted;
    cycles = 400;
    run_cycles(cycles);
    $display("updates per cycle, %s: %0.2f", name, real'(accepted - start_accepted) / real'(cycles));
    if (real'(accepted - start_accepted) / real'(cycles) < floor) begin
      fail($sformatf("throughput %s below %0.2f", name, floor));
    end
    quiesce();
  endtask

  initial begin
    int seed;
    logic [31:0] value;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    rst = 1'b1;
    memb_valid = 1'b0;
    memb_data = '0;
    mbr_req = 1'b0;
    mbr_write = 1'b0;
    mbr_addr = '0;
    mbr_wdata = '0;
    ahb_active = 1'b0;
    last_ack = 1'b0;
    last_accept = 1'b0;
    for (int i = 0; i < 8; i++) begin
      hot_words[i] = (i < 4) ? $urandom_range(0, 254) : 256 + $urandom_range(0, 255);
    end
    hot_words[1] = hot_words[0] + 1;

    repeat (5) step();
    rst = 1'b0;

    // counts start unknown, so load every word as software does
    for (int w = 0; w < WORDS; w++) begin
      logic [31:0] init;
      init = $urandom();
      for (int k = 0; k < 4; k++) begin
        case ($urandom_range(0, 3))
          0: init[8*k +: 8] = 8'h00;
          1: init[8*k +: 8] = 8'hFF;
          2: init[8*k +: 8] = 8'hFE;
          default: ;
        endcase
      end
      ahb_access(1'b1, w, init, value);
    end
    check_all_words();

    // random traffic with AHB accesses on the hot words
    for (int phase = 0; phase < 12; phase++) begin
      pattern = phase % 5;
      valid_percent = (phase < 6) ? 100 : 60;
      ahb_percent = 8;
      run_cycles(1500);
      quiesce();
      // drive the hot counts to the limits now and then
      if (phase % 3 == 2) begin
        for (int i = 0; i < 8; i++) begin
          ahb_access(1'b1, hot_words[i], (i % 2 == 0) ? 32'hFFFEFF01 : 32'h0001FF00, value);
        end
      end
    end
    check_all_words();

    // reset in mid-traffic: in-flight updates may be lost
    pattern = 0;
    valid_percent = 100;
    ahb_percent = 10;
    for (int r = 0; r < 8; r++) begin
      run_cycles(50 + $urandom_range(0, 7));
      rst = 1'b1;
      memb_valid = 1'b0;
      mbr_req = 1'b0;
      ahb_active = 1'b0;
      last_ack = 1'b0;
      repeat (3) step();
      if (memb_ready) fail("memb_ready high in reset");
      rst = 1'b0;
      clip_kind.delete();
      step();
      step();
      if (!memb_ready) fail("memb_ready low one cycle after reset");
      check_all_words();
      recent_words.delete();
    end

    // sustained rate
    measure(2, "alternating macros", 0.99);
    measure(3, "one word", 0.99);
    measure(4, "two words of one macro", 0.49);
    check_all_words();

    if (clip_kind.size() != 0) fail("clip pulses missing");
    $display("accepted %0d updates, %0d AHB accesses, %0d joins and %0d leaves clipped",
             accepted, ahb_done, joins_clipped, leaves_clipped);
    if (joins_clipped == 0 || leaves_clipped == 0) fail("no saturation exercised");
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
