`timescale 1ns/1ps

// Self-checking top-level testbench of Iocaste-MRA
module iocaste_mra_tb;
  import mra_tb_pkg::*;

  // Both clocks toggle on whole picoseconds. hclk starts 377 ps late, which is no multiple of 5 ps, so
  // its edges stay off the clk edges at 0.80, 0.91, 1.0 and 1.24 ns (the start guard checks the period
  // that a run asks for).
  localparam int HCLK_HALF_PS = 1250;
  localparam int HCLK_OFFSET_PS = 377;
  localparam int SLOTS = 256;
  localparam int MAX_OUTSTANDING = 64;
  localparam int MAX_CANDIDATES = 8;
  localparam int AHB_TIMEOUT_EDGES = 4000;
  localparam int MAX_ERRORS = 10;

  // clocks and resets
  int   clk_half_ps;
  real  clk_period_ns;
  real  hclk_period_ns;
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

  real clk_edge_ns;

  always @(posedge clk) begin : cycle_count
    cycle <= cycle + 1;
    clk_edge_ns = $realtime;
  end

  // reporting and random numbers

  string test_name;
  int errors;
  int notes;
  bit checks_on;
  longint unsigned random_state;

  bit failed;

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

  function automatic void note(string message);
    notes++;
    $display("NOTE %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  // port timing at the applied clock periods
  // Every bound that depends on a clock period or on a depth of the design is worked out here, once, from
  // the applied periods and the depths of mra_pkg, and printed at the start of the run. Counts of edges
  // are taken in whole picoseconds, so that a ratio of the periods rounds the same way in every simulator.
  int  clk_period_ps;
  int  hclk_period_ps;
  int  pattern_ps;
  int  align_phase_ps;
  int  early_phase_ps;
  int  late_phase_ps;
  int  early_okay_edges;
  int  late_okay_edges;
  int  sticky_set_edges;
  int  clear_okay_edges;
  int  sticky_clear_window;
  int  status_sample_edges;
  int  sticky_settle_cycles;
  int  queue_entry_cycles;
  int  queued_loss_cycles;
  int  member_loss_cycles;
  real read_entry_ns;
  real order_settle_ns;
  real held_clear_ns;
  real core_reach_ns;
  real reach_idle_ns;
  int  behind_request_edges;
  int  late_ack_edges;
  string late_sync_name;
  real fabric_leave_ns;
  int  link_up_edges;
  int  rise_table_earliest_edges;
  int  rise_counter_earliest_edges;
  int  rise_table_edges;
  int  rise_counter_edges;
  int  table_wait_edges;
  int  illegal_rise_edges;
  int  request_reach_cycles;
  int  core_settle_edges;
  int  reset_reach_edges;
  int  desc_ready_edges;
  int  memb_ready_edges;
  int  ready_wait_edges;
  int  reset_done_cycles;
  real core_reset_minimum_ns;
  int  fabric_reset_minimum_edges;
  real core_reset_ns;
  int  fabric_reset_edges;

  // A read within this many hclk cycles of a reset may wait for an operation that the reset cut off. It is
  // a margin over the slowest completion after a fabric reset with a held table macro, which the start
  // checks.
  localparam int ORDER_SETTLE_HCLK = 40;

  function automatic int ceil_div(int numerator, int denominator);
    return (numerator + denominator - 1) / denominator;
  endfunction

  // hclk edges from the edge after which hresetn rises to the end of the data phase of an address phase
  // held over it, for an access whose acknowledge comes ack_depth clk edges after the core takes its request
  function automatic int rise_edges_for(int ack_depth);
    return link_up_edges + ceil_div((mra_pkg::SYNC_STAGES + ack_depth) * clk_period_ps, hclk_period_ps)
           + mra_pkg::SYNC_STAGES + late_ack_edges + mra_pkg::FABRIC_RESPONSE_DEPTH;
  endfunction

  // the earliest of the same, with the request at the first edge that the reset handshake allows and the
  // acknowledge as early in its hclk cycle as the periods allow
  function automatic int rise_earliest_for(int ack_depth);
    return 2 * mra_pkg::SYNC_STAGES + mra_pkg::RESET_STATE_DEPTH + mra_pkg::FABRIC_ISSUE_DEPTH
           + (mra_pkg::SYNC_STAGES + ack_depth - 1) * clk_period_ps / hclk_period_ps + 1
           + mra_pkg::SYNC_STAGES + mra_pkg::FABRIC_RESPONSE_DEPTH;
  endfunction

  // the latest time after rst_n rises at which the fabric side sees the core leave a reset of length_ns
  function automatic real core_leave_ns(real length_ns);
    real leave_ps;
    leave_ps = real'(2 * (mra_pkg::SYNC_STAGES + mra_pkg::RESET_STATE_DEPTH) * clk_period_ps
                     + (mra_pkg::SYNC_STAGES + mra_pkg::RESET_ECHO_DEPTH) * hclk_period_ps) - length_ns * 1000.0;
    if (leave_ps < real'((mra_pkg::SYNC_STAGES + mra_pkg::RESET_STATE_DEPTH) * clk_period_ps)) begin
      leave_ps = real'((mra_pkg::SYNC_STAGES + mra_pkg::RESET_STATE_DEPTH) * clk_period_ps);
    end
    return (leave_ps + real'(mra_pkg::SYNC_STAGES * hclk_period_ps)) / 1000.0;
  endfunction

  // clk edges from a STATUS clear to the first clk edge after its OKAY, for a clear whose address phase
  // the master presents at the hclk rising edge after a falling edge at phase_ps after a clk rising edge
  // The slave takes the address phase at the next rising edge, the core clears the bits at its
  // acknowledge, and the OKAY comes at the end of the data phase.
  function automatic int clear_okay_for(int phase_ps);
    int request_ps;
    int clear_ps;
    int first_rise_ps;
    int okay_ps;
    request_ps = phase_ps + 3 * HCLK_HALF_PS + mra_pkg::FABRIC_ISSUE_DEPTH * hclk_period_ps;
    clear_ps = (request_ps / clk_period_ps + mra_pkg::SYNC_STAGES + mra_pkg::REGISTER_ACK_DEPTH) * clk_period_ps;
    first_rise_ps = phase_ps + HCLK_HALF_PS + ((clear_ps - phase_ps - HCLK_HALF_PS) / hclk_period_ps + 1) * hclk_period_ps;
    okay_ps = first_rise_ps + (mra_pkg::SYNC_STAGES + late_ack_edges + mra_pkg::FABRIC_RESPONSE_DEPTH) * hclk_period_ps;
    return (okay_ps - clear_ps) / clk_period_ps + 1;
  endfunction

  // The edges of both clocks repeat after pattern_ps. Over that time the start guard looks for an edge of
  // one clock on the time step of an edge of the other, and for the hclk phases that align_phase and the
  // STATUS clear race wait for: a rising edge in the first half of a clk cycle, and falling edges in each
  // half. Each phase is one exact time after a clk rising edge, so that a sweep that waits for it meets
  // the same timing every time.
  function automatic string clock_refusal();
    int a;
    int b;
    int time_ps;
    int phase_ps;
    int phases;
    bit rising;
    if (clk_period_ps < 800 || clk_period_ps > 1250) begin
      return $sformatf("clk period %0.3f ns is outside the range of 0.800 to 1.250 ns that the bench derives its bounds for",
                       clk_period_ns);
    end
    if (hclk_period_ps != 2500) begin
      return $sformatf("hclk period %0.3f ns, where the bench derives its bounds for 2.500 ns", hclk_period_ns);
    end
    a = clk_period_ps;
    b = hclk_period_ps;
    while (b != 0) begin
      time_ps = a % b;
      a = b;
      b = time_ps;
    end
    pattern_ps = clk_period_ps / a * hclk_period_ps;
    align_phase_ps = -1;
    early_phase_ps = -1;
    late_phase_ps = -1;
    phases = 0;
    for (int n = 1; n <= pattern_ps / HCLK_HALF_PS; n++) begin
      time_ps = HCLK_OFFSET_PS + n * HCLK_HALF_PS;
      rising = n % 2 == 1;
      if (time_ps % clk_half_ps == 0) begin
        return $sformatf("an hclk edge at %0.3f ns falls on the time step of a clk edge, so the order of the two decides the phase",
                         time_ps / 1000.0);
      end
      phase_ps = (time_ps - clk_half_ps) % clk_period_ps;
      if (rising) begin
        phases++;
        if (phase_ps < clk_half_ps && (align_phase_ps < 0 || quarter_distance(phase_ps, 1) < quarter_distance(align_phase_ps, 1))) begin
          align_phase_ps = phase_ps;
        end
      end else if (phase_ps < clk_half_ps && (early_phase_ps < 0 || quarter_distance(phase_ps, 1) < quarter_distance(early_phase_ps, 1))) begin
        early_phase_ps = phase_ps;
      end else if (phase_ps > clk_half_ps && (late_phase_ps < 0 || quarter_distance(phase_ps, 3) < quarter_distance(late_phase_ps, 3))) begin
        late_phase_ps = phase_ps;
      end
    end
    if (align_phase_ps < 0 || early_phase_ps < 0 || late_phase_ps < 0) begin
      return $sformatf("%s, which %s waits for (%s)",
                       align_phase_ps < 0 ? "no hclk rising edge comes in the first half of a clk cycle"
                       : $sformatf("no hclk falling edge comes in the %s half of a clk cycle", early_phase_ps < 0 ? "first" : "second"),
                       align_phase_ps < 0 ? "align_phase" : "the STATUS clear race",
                       phases == 1 ? $sformatf("the clocks are locked at %0d:%0d", hclk_period_ps / a, clk_period_ps / a)
                       : $sformatf("over the %0d hclk cycles of the pattern", phases));
    end
    return "";
  endfunction

  // Of the phases in one half of a clk cycle, the searches take the one nearest its middle, which keeps
  // the chosen hclk edge as far from the clk edges as the pattern allows.
  function automatic int quarter_distance(int phase_ps, int quarters);
    int distance;
    distance = 2 * phase_ps - quarters * clk_half_ps;
    return distance < 0 ? -distance : distance;
  endfunction

  task automatic derive_bounds();
    string refusal;

    // late synchronizer
    // In silicon a synchronizer that resolves late adds one edge of its clock to a crossing. A build with
    // the late synchronizer model (LATE_SYNC) adds it in the instance that +late_sync names, and the bench
    // then widens every bound that the acknowledge's crossing takes part in by one hclk edge.
    late_ack_edges = 0;
    late_sync_name = "";
    if ($value$plusargs("late_sync=%s", late_sync_name)) begin
`ifdef LATE_SYNC
      if (late_sync_name != "u_acknowledge_to_fabric" && late_sync_name != "u_ahb.u_acknowledge_to_fabric"
          && late_sync_name != "dut.u_ahb.u_acknowledge_to_fabric") begin
        bench_fail($sformatf("a late synchronizer %s, where the bench widens its bounds for the acknowledge's (u_ahb.u_acknowledge_to_fabric) alone",
                             late_sync_name));
      end
      late_ack_edges = 1;
`else
      bench_fail("+late_sync asks for the late synchronizer model, which this build leaves out (LATE_SYNC)");
`endif
    end

    // clocks
    refusal = clock_refusal();
    if (refusal != "") begin
      bench_fail(refusal);
    end

    // sticky STATUS bits
    // A join or leave at its limit sets its bit after the membership pipeline, one edge later when it waits
    // a cycle. A clear's OKAY ends its data phase, after the acknowledge synchronizer and the response
    // stage. A read samples the bits at its acknowledge, and the count of sample edges starts at the first
    // clk edge after the address phase and ends before the acknowledge's own edge.
    sticky_set_edges = mra_pkg::MEMBER_STATUS_DEPTH + 1;
    clear_okay_edges = ceil_div((mra_pkg::SYNC_STAGES + late_ack_edges + mra_pkg::FABRIC_RESPONSE_DEPTH + 1) * hclk_period_ps,
                                clk_period_ps);
    sticky_clear_window = sticky_set_edges + clear_okay_edges;
    status_sample_edges = mra_pkg::FABRIC_ISSUE_DEPTH * hclk_period_ps / clk_period_ps + mra_pkg::SYNC_STAGES
                          + mra_pkg::REGISTER_ACK_DEPTH - 2;
    sticky_settle_cycles = 16 * sticky_set_edges;
    early_okay_edges = clear_okay_for(early_phase_ps);
    late_okay_edges = clear_okay_for(late_phase_ps);

    // updates against a counter read
    // The longest way from a counter read's address phase to its queue entry is behind another transfer.
    // That transfer's request falls with its outcome, and the fabric side raises ours once it has seen
    // the acknowledge fall after it (R of Port timing).
    queue_entry_cycles = mra_pkg::UPDATE_QUEUE_DEPTH;
    behind_request_edges = mra_pkg::OUTCOME_DEPTH
                           + ceil_div((mra_pkg::SYNC_STAGES + mra_pkg::ACK_RELEASE_DEPTH) * clk_period_ps, hclk_period_ps)
                           + mra_pkg::SYNC_STAGES + late_ack_edges + mra_pkg::FABRIC_ISSUE_DEPTH - 1;
    read_entry_ns = real'(behind_request_edges * hclk_period_ps
                          + (mra_pkg::SYNC_STAGES + mra_pkg::READ_ENTRY_DEPTH) * clk_period_ps) / 1000.0;

    // Losses at a core reset. Completed updates may still wait in a bank queue, taken at twice the queue's
    // depth, and membership updates in their pipeline, taken four times over. Either is behind the reset's
    // synchronizer.
    queued_loss_cycles = 2 * mra_pkg::QUEUE_DEPTH + mra_pkg::SYNC_STAGES + 1;
    member_loss_cycles = 4 * (mra_pkg::SYNC_STAGES + mra_pkg::MEMBER_STATUS_DEPTH + 1);

    // resets
    // A core reset must last RESET_CLK_CYCLES clk and RESET_HCLK_CYCLES hclk cycles, a fabric reset
    // RESET_HCLK_CYCLES hclk cycles. After hresetn rises the fabric side leaves its reset state, the core
    // sees that and its echo comes back, and only then is a held address phase passed on.
    core_reset_minimum_ns = real'(mra_pkg::RESET_CLK_CYCLES * clk_period_ps) / 1000.0;
    if (core_reset_minimum_ns < real'(mra_pkg::RESET_HCLK_CYCLES * hclk_period_ps) / 1000.0) begin
      core_reset_minimum_ns = real'(mra_pkg::RESET_HCLK_CYCLES * hclk_period_ps) / 1000.0;
    end
    fabric_reset_minimum_edges = mra_pkg::RESET_HCLK_CYCLES;
    link_up_edges = mra_pkg::SYNC_STAGES + mra_pkg::RESET_STATE_DEPTH + ceil_div(mra_pkg::SYNC_STAGES * clk_period_ps, hclk_period_ps)
                    + mra_pkg::SYNC_STAGES - 1 + mra_pkg::FABRIC_ISSUE_DEPTH;
    rise_table_earliest_edges = rise_earliest_for(mra_pkg::TABLE_ACK_DEPTH);
    rise_counter_earliest_edges = rise_earliest_for(mra_pkg::COUNTER_ACK_DEPTH);
    rise_table_edges = rise_edges_for(mra_pkg::TABLE_ACK_DEPTH);
    rise_counter_edges = rise_edges_for(mra_pkg::COUNTER_ACK_DEPTH);
    table_wait_edges = ceil_div(mra_pkg::TABLE_WAIT_LIMIT * clk_period_ps, hclk_period_ps) + 1;
    illegal_rise_edges = mra_pkg::SYNC_STAGES + mra_pkg::FABRIC_ISSUE_DEPTH + 2;
    fabric_leave_ns = real'((mra_pkg::SYNC_STAGES + mra_pkg::RESET_STATE_DEPTH) * hclk_period_ps) / 1000.0;
    // The fabric side sees the core leave reset no earlier than reach_idle_ns after rst_n rises, and no
    // later than core_leave_ns() gives for the reset's length, whatever transfer the reset met.
    reach_idle_ns = real'((mra_pkg::SYNC_STAGES + mra_pkg::RESET_STATE_DEPTH - 1) * clk_period_ps
                          + (mra_pkg::SYNC_STAGES - 1) * hclk_period_ps) / 1000.0;
    core_reach_ns = reach_idle_ns;
    request_reach_cycles = ceil_div(mra_pkg::FABRIC_ISSUE_DEPTH * hclk_period_ps, clk_period_ps) + mra_pkg::SYNC_STAGES;
    core_settle_edges = rise_table_edges;
    held_clear_ns = real'(mra_pkg::OUTCOME_DEPTH * hclk_period_ps
                          + (mra_pkg::SYNC_STAGES + mra_pkg::ACK_RELEASE_DEPTH + mra_pkg::HELD_CLEAR_DEPTH) * clk_period_ps) / 1000.0;
    order_settle_ns = real'(ORDER_SETTLE_HCLK * hclk_period_ps) / 1000.0;
    if (ORDER_SETTLE_HCLK < rise_counter_edges + table_wait_edges) begin
      bench_fail($sformatf("reads within %0d hclk cycles of a reset are left out of the order check, fewer than the %0d that a completion after a fabric reset with a held table macro may take",
                           ORDER_SETTLE_HCLK, rise_counter_edges + table_wait_edges));
    end

    // A reset reaches the registered outputs of its side after its synchronizer and one stage, seen at the
    // edge after. Both ready signals rise in their stage right after the synchronized reset ends, and the
    // bench sees them at the edge after that. The core reset clears any AHB-Lite membership request, so
    // none can hold memb_ready back.
    reset_reach_edges = mra_pkg::SYNC_STAGES + mra_pkg::READY_DEPTH + 1;
    desc_ready_edges = mra_pkg::SYNC_STAGES + mra_pkg::READY_DEPTH + 1;
    memb_ready_edges = mra_pkg::SYNC_STAGES + mra_pkg::READY_DEPTH + 1;
    ready_wait_edges = memb_ready_edges + reset_reach_edges;
    reset_done_cycles = int'($ceil(core_reset_minimum_ns * 1000.0 / clk_period_ps - 0.001)) + desc_ready_edges - 1;

    // resets of other lengths
    if (!$value$plusargs("core_reset_ns=%f", core_reset_ns)) begin
      core_reset_ns = core_reset_minimum_ns;
    end
    if (!$value$plusargs("fabric_reset_edges=%d", fabric_reset_edges)) begin
      fabric_reset_edges = fabric_reset_minimum_edges;
    end
    if (core_reset_ns < core_reset_minimum_ns - 0.0005) begin
      bench_fail($sformatf("core reset of %0.3f ns asked, shorter than the minimum of %0.3f ns (%0d clk and %0d hclk cycles)",
                           core_reset_ns, core_reset_minimum_ns, mra_pkg::RESET_CLK_CYCLES, mra_pkg::RESET_HCLK_CYCLES));
    end
    if (fabric_reset_edges < fabric_reset_minimum_edges) begin
      bench_fail($sformatf("fabric reset of %0d hclk cycles asked, shorter than the minimum of %0d", fabric_reset_edges,
                           fabric_reset_minimum_edges));
    end
  endtask

  task automatic print_bounds();
    $display("clocks: clk %0.3f ns applied, hclk %0.3f ns from %0.3f ns, edges repeat every %0.3f ns, phases %0.3f ns (hclk rising), %0.3f and %0.3f ns (hclk falling), %0d more hclk edges for the acknowledge",
             clk_period_ns, hclk_period_ns, HCLK_OFFSET_PS / 1000.0, pattern_ps / 1000.0, align_phase_ps / 1000.0,
             early_phase_ps / 1000.0, late_phase_ps / 1000.0, late_ack_edges);
    $display("bounds: sticky set %0d clk edges, clear to OKAY %0d (%0d and %0d at the two phases), clear window %0d, STATUS sample %0d, settle %0d cycles",
             sticky_set_edges, clear_okay_edges, early_okay_edges, late_okay_edges, sticky_clear_window, status_sample_edges,
             sticky_settle_cycles);
    $display("bounds: queue entry %0d cycles, read entry %0.3f ns, order settle %0.3f ns, queued loss %0d cycles, membership loss %0d cycles",
             queue_entry_cycles, read_entry_ns, order_settle_ns, queued_loss_cycles, member_loss_cycles);
    $display("bounds: resets at least %0.3f ns (core) and %0d hclk cycles (fabric), run at %0.3f ns and %0d, link up %0d hclk edges, completion %0d to %0d hclk edges (%0d to %0d for a counter read), held macro %0d more, illegal %0d",
             core_reset_minimum_ns, fabric_reset_minimum_edges, core_reset_ns, fabric_reset_edges, link_up_edges,
             rise_table_earliest_edges, rise_table_edges, rise_counter_earliest_edges, rise_counter_edges, table_wait_edges,
             illegal_rise_edges);
    $display("bounds: request behind a transfer by hclk edge %0d, held clear %0.3f ns, core reset reach %0.3f ns, leave %0.3f ns after the shortest reset, fabric leave %0.3f ns, request reach %0d cycles, core settle %0d hclk edges, reset reach %0d edges, ready at edge %0d and %0d (wait %0d), reset done %0d cycles",
             behind_request_edges, held_clear_ns, core_reach_ns, core_leave_ns(core_reset_minimum_ns), fabric_leave_ns, request_reach_cycles,
             core_settle_edges, reset_reach_edges,
             desc_ready_edges, memb_ready_edges, ready_wait_edges, reset_done_cycles);
  endtask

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

  // table shadows

  logic [31:0]  group_shadow[GROUPS];
  bit           group_known[GROUPS];
  bit           group_cached[GROUPS];
  int           group_result[GROUPS];
  bit           group_alternative[GROUPS];
  logic [31:0]  group_alternative_value[GROUPS];
  logic [127:0] chunk_shadow[CHUNKS];
  bit           chunk_known[CHUNKS];
  logic [31:0]  staging[3];
  bit           staging_known[3];

  // table writes between their address phase and their response
  bit           group_write_open;
  int           group_write_index;
  logic [31:0]  group_write_value;
  bit           chunk_write_open;
  int           chunk_write_index;
  logic [127:0] chunk_write_old;

  // Each counter expects its completed updates less what read-and-clears took. Slack covers the
  // updates of descriptors in flight at a core reset, which may or may not have been counted.
  longint counter_packets[COUNTERS];
  longint counter_bytes[COUNTERS];
  longint slack_packets[COUNTERS];
  longint slack_bytes[COUNTERS];
  bit     counter_known[COUNTERS];
  int     packets_wrong = 0;

  // Counters power up unknown and hold no defined value until a read-and-clear, so the snapshot
  // of a counter that was never cleared may hold unknown bits.
  bit     counter_cleared[COUNTERS];
  bit     snapshot_undefined;

  // A core reset clears queued updates, and a completion leaves once its updates are queued, so
  // the updates of descriptors completed up to queued_loss_cycles before a core reset may be lost.
  typedef struct {
    longint cycle;
    int result;
    int length;
  } completed_t;
  completed_t recent_completions[$];
  longint risk_packets[COUNTERS];
  longint risk_bytes[COUNTERS];

  // Updates against a counter read
  // An update enters its bank queue queue_entry_cycles after its descriptor's acceptance at the
  // earliest, so a snapshot holds no update of a descriptor accepted later than the read's longest
  // queue entry less that time after its address phase. Acceptance times are the simulation times of
  // the accepting edges. The bound is taken over all read-and-clears of a counter together, because an
  // update that an earlier read took must not count against a later one. A read within order_settle_ns
  // of a reset may wait for an operation that the reset cut off, and is left out.
  localparam longint ORDER_LOG_CYCLES = 65536;
  typedef struct {
    longint accept_cycle;
    real accept_ns;
    int result;
    int length;
  } accepted_t;
  accepted_t order_log[$];
  real    order_dropped_ns = -1.0;
  real    issue_ns[SLOTS];
  bit     order_due = 1'b0;
  longint order_bytes_limit;
  longint order_reads = 0;
  longint order_cut_reads = 0;
  int     order_failures = 0;

  // resets
  longint core_reset_cycle;
  real    core_fall_ns;
  real    core_release_ns;
  int     leave_checked;
  real    core_leave_after_ns;
  real    fabric_release_ns;
  bit     reset_stream_words;
  int     reset_member_entry;

  // membership
  int  member_count[ENTRIES];
  bit  member_known[ENTRIES];
  typedef struct {
    longint cycle;
    int entry;
    int operation;
    int previous;
  } member_op_t;
  member_op_t member_log[$];
  int  member_uncertain_from;
  int  member_uncertain_to;
  bit  member_resync_pending;
  bit  sticky_unknown;

  // STATUS and snapshot
  bit     sticky_join;
  bit     sticky_leave;
  longint sticky_join_cycle;
  longint sticky_leave_cycle;
  bit     sticky_join_unknown;
  bit     sticky_leave_unknown;
  bit     held_expected;
  bit     held_unknown;
  bit     snapshot_low_known;
  bit     snapshot_high_known;
  bit     snapshot_index_known;
  logic [31:0] snapshot_low;
  logic [31:0] snapshot_high;
  logic [31:0] snapshot_index;
  bit     snapshot_tracked;
  int     snapshot_counter;
  bit     snapshot_clear;
  bit     snapshot_resync;
  longint snapshot_bytes_low;
  longint snapshot_bytes_high;

  // walk results
  int          result_status[$];
  int          result_copies[$];
  logic [31:0] result_mask[$];
  int          result_first[$];
  int          copy_index[$];

  // Every descriptor in flight keeps each result that it may report, since a walk in flight may or
  // may not see a table write.
  typedef struct {
    longint accept_cycle;
    real accept_ns;
    int group;
    int length;
    int tag;
    int candidates;
    int candidate[MAX_CANDIDATES];
  } pending_t;
  pending_t pending[$];

  // descriptors followed by tag
  bit     watch_tags;
  longint tag_accept_cycle[int];
  longint tag_complete_cycle[int];

  // statistics
  longint accepted_descriptors;
  longint completed_descriptors;
  bit     window_open;
  longint window_copies;
  longint last_completion_latency;
  longint last_stream_cycle;

  // cases from the reference model
  bit          case_mode;
  logic [63:0] case_completions[0:1023];
  logic [63:0] case_reads[0:4095];
  int          case_completion_next;

  // list walk

  function automatic int walk_result(logic [31:0] entry);
    int status;
    int first;
    int chunk;
    int valid;
    logic [31:0] mask;
    logic [127:0] word;
    status = STATUS_OK;
    first = copy_index.size();
    mask = '0;
    if (!entry[31]) begin
      status = STATUS_INVALID_GROUP;
    end else if (entry[25:16] == 0) begin
      status = STATUS_EMPTY_LIST;
    end else begin
      chunk = int'(entry[8:0]);
      for (int k = 0; k < int'(entry[25:16]); k++) begin
        if (!chunk_known[chunk]) begin
          error($sformatf("testbench: a list reaches chunk %0d, which was never written", chunk));
          break;
        end
        word = chunk_shadow[chunk];
        valid = word[98:96] > 6 ? 6 : int'(word[98:96]);
        for (int j = 0; j < valid; j++) begin
          copy_index.push_back(int'(word[16 * j +: 11]));
          mask[word[16 * j + 11 +: 5]] = 1'b1;
        end
        chunk = int'(word[120:112]);
      end
    end
    result_status.push_back(status);
    result_copies.push_back(copy_index.size() - first);
    result_mask.push_back(mask);
    result_first.push_back(first);
    return result_status.size() - 1;
  endfunction

  function automatic bit walk_touches(logic [31:0] entry, int target);
    int chunk;
    if (!entry[31] || entry[25:16] == 0) begin
      return 1'b0;
    end
    chunk = int'(entry[8:0]);
    for (int k = 0; k < int'(entry[25:16]); k++) begin
      if (chunk == target) begin
        return 1'b1;
      end
      if (!chunk_known[chunk]) begin
        return 1'b0;
      end
      chunk = int'(chunk_shadow[chunk][120:112]);
    end
    return 1'b0;
  endfunction

  function automatic int current_result(int group);
    if (!group_known[group]) begin
      error($sformatf("testbench: group %0d is used before it is written", group));
      group_shadow[group] = '0;
      group_known[group] = 1'b1;
    end
    if (!group_cached[group]) begin
      group_result[group] = walk_result(group_shadow[group]);
      group_cached[group] = 1'b1;
    end
    return group_result[group];
  endfunction

  function automatic logic [63:0] result_completion(int result, int tag);
    return completion_word(tag, result_mask[result], result_copies[result], result_status[result]);
  endfunction

  function automatic bit same_result(int first, int second);
    if (result_status[first] != result_status[second] || result_copies[first] != result_copies[second]
        || result_mask[first] != result_mask[second]) begin
      return 1'b0;
    end
    for (int k = 0; k < result_copies[first]; k++) begin
      if (copy_index[result_first[first] + k] != copy_index[result_first[second] + k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void add_candidate(int position, int result);
    for (int c = 0; c < pending[position].candidates; c++) begin
      if (same_result(pending[position].candidate[c], result)) begin
        return;
      end
    end
    if (pending[position].candidates == MAX_CANDIDATES) begin
      error("testbench: too many table writes during one descriptor");
      return;
    end
    pending[position].candidate[pending[position].candidates] = result;
    pending[position].candidates++;
  endfunction

  // descriptor stream

  logic [63:0] desc_queue[$];
  bit          desc_from_queue;
  int          desc_idle_percent;
  int          desc_gap;
  int          desc_gap_left;
  bit          desc_generate;
  int          generate_groups[$];
  logic [15:0] next_tag;
  longint      last_accept_cycle;

  // The workload draws its descriptors from a stream of its own, seeded as the run starts, so that its
  // figure depends on the design and not on how many numbers the steps before it drew, or in which order
  // the simulator ran the processes that drew them.
  bit              generate_own_stream;
  longint unsigned generate_state;
  longint unsigned generate_seed;

  function automatic int unsigned generate_random32();
    if (!generate_own_stream) begin
      return random32();
    end
    generate_state ^= generate_state << 13;
    generate_state ^= generate_state >> 7;
    generate_state ^= generate_state << 17;
    return generate_state[31:0] ^ generate_state[63:32];
  endfunction

  function automatic logic [63:0] generated_descriptor();
    logic [63:0] word;
    int          pick;
    int          length;
    pick = int'(generate_random32() % generate_groups.size());
    length = int'(generate_random32() % 65536);
    word = descriptor_word(generate_groups[pick], length, int'(next_tag));
    next_tag++;
    word[15:10] = generate_random32();
    word[63:48] = generate_random32();
    return word;
  endfunction

  function automatic void descriptor_accepted(logic [63:0] word);
    pending_t entry;
    int group;
    logic [127:0] saved;
    group = int'(word[9:0]);
    entry.accept_cycle = cycle;
    entry.accept_ns = $realtime;
    entry.group = group;
    entry.length = int'(word[31:16]);
    entry.tag = int'(word[47:32]);
    entry.candidates = 0;
    pending.push_back(entry);
    add_candidate(pending.size() - 1, current_result(group));
    if (group_write_open && group_write_index == group) begin
      add_candidate(pending.size() - 1, walk_result(group_write_value));
    end
    if (group_alternative[group]) begin
      add_candidate(pending.size() - 1, walk_result(group_alternative_value[group]));
    end
    if (chunk_write_open && walk_touches(group_shadow[group], chunk_write_index)) begin
      saved = chunk_shadow[chunk_write_index];
      chunk_shadow[chunk_write_index] = chunk_write_old;
      add_candidate(pending.size() - 1, walk_result(group_shadow[group]));
      chunk_shadow[chunk_write_index] = saved;
    end
    if (watch_tags) begin
      tag_accept_cycle[entry.tag] = cycle;
    end
    accepted_descriptors++;
    last_accept_cycle = cycle;
    last_stream_cycle = cycle;
  endfunction

  always @(posedge clk) begin : descriptor_source
    if (desc_valid && desc_ready) begin
      if (checks_on) begin
        descriptor_accepted(desc_data);
      end
      if (desc_from_queue) begin
        void'(desc_queue.pop_front());
      end
      desc_gap_left = desc_gap;
    end
    if (!desc_valid || desc_ready) begin
      desc_valid <= 1'b0;
      desc_from_queue <= 1'b0;
      if (desc_gap_left > 0) begin
        desc_gap_left--;
      end else if (desc_generate) begin
        desc_valid <= 1'b1;
        desc_data <= generated_descriptor();
      end else if (desc_queue.size() > 0 && !chance(desc_idle_percent)) begin
        desc_valid <= 1'b1;
        desc_data <= desc_queue[0];
        desc_from_queue <= 1'b1;
      end
    end
  end

  // completion stream

  int          ready_percent;
  bit          ready_stall;
  bit          completion_held;
  logic [63:0] completion_held_data;
  int          core_recent_edges;
  longint      old_completion_last;
  int          old_completion_count;
  bit          watch_old_lists;

  function automatic void apply_result(int result, int length);
    int index;
    for (int k = 0; k < result_copies[result]; k++) begin
      index = copy_index[result_first[result] + k];
      if (!counter_cleared[index]) begin
        error($sformatf("testbench: counter %0d is updated before it is cleared", index));
        counter_cleared[index] = 1'b1;
      end
      counter_packets[index] += 1;
      counter_bytes[index] += length;
    end
  endfunction

  function automatic void completion_seen(logic [63:0] word);
    pending_t entry;
    completed_t recent;
    int match;
    logic [63:0] expected;
    if (pending.size() == 0) begin
      error($sformatf("completion %h with no descriptor outstanding", word));
      return;
    end
    entry = pending.pop_front();
    match = -1;
    for (int c = 0; c < entry.candidates; c++) begin
      if (match < 0 && result_completion(entry.candidate[c], entry.tag) == word) begin
        match = c;
      end
    end
    expected = result_completion(entry.candidate[0], entry.tag);
    if (match < 0) begin
      error($sformatf("completion of tag %h (group %0d, accepted in cycle %0d): expected %h%s, seen %h", entry.tag,
                      entry.group, entry.accept_cycle, expected,
                      entry.candidates > 1 ? $sformatf(" or %0d other outcomes", entry.candidates - 1) : "", word));
      match = 0;
    end
    if (case_mode) begin
      if (word != case_completions[1 + case_completion_next]) begin
        error($sformatf("case completion %0d: model %h, seen %h", case_completion_next,
                        case_completions[1 + case_completion_next], word));
      end
      if (result_completion(entry.candidate[match], entry.tag) != case_completions[1 + case_completion_next]) begin
        error($sformatf("case completion %0d: scoreboard %h, model %h", case_completion_next,
                        result_completion(entry.candidate[match], entry.tag), case_completions[1 + case_completion_next]));
      end
      case_completion_next++;
    end
    apply_result(entry.candidate[match], entry.length);
    order_completed(entry.candidate[match], entry.length, entry.accept_cycle, entry.accept_ns);
    recent.cycle = cycle;
    recent.result = entry.candidate[match];
    recent.length = entry.length;
    recent_completions.push_back(recent);
    while (recent_completions[0].cycle < cycle - 2 * queued_loss_cycles) begin
      void'(recent_completions.pop_front());
    end
    if (window_open) begin
      window_copies += result_copies[entry.candidate[match]];
    end
    if (watch_old_lists && word[59:48] != 12'd2) begin
      old_completion_last = cycle;
      old_completion_count++;
    end
    if (watch_tags) begin
      tag_complete_cycle[entry.tag] = cycle;
    end
    last_completion_latency = cycle - entry.accept_cycle;
    completed_descriptors++;
    last_stream_cycle = cycle;
  endfunction

  always @(posedge clk) begin : completion_sink
    if (checks_on) begin
      if ($isunknown({desc_ready, memb_ready, cmpl_valid})) begin
        error("desc_ready, memb_ready or cmpl_valid is unknown");
      end
      if (cmpl_valid === 1'b1 && $isunknown(cmpl_data)) begin
        error("cmpl_data is unknown while cmpl_valid is high");
      end
      if (cmpl_valid === 1'b1 && cmpl_ready) begin
        completion_seen(cmpl_data);
      end
      if (completion_held && rst_n && core_recent_edges == 0 && !(cmpl_valid === 1'b1 && cmpl_data == completion_held_data)) begin
        error($sformatf("completion %h was taken back or changed before its transfer", completion_held_data));
      end
    end
    completion_held = cmpl_valid === 1'b1 && !cmpl_ready;
    completion_held_data = cmpl_data;
    cmpl_ready <= !ready_stall && chance(ready_percent);
    if (!rst_n) begin
      core_recent_edges = reset_reach_edges;
    end else begin
      if (core_recent_edges > 0) begin
        core_recent_edges--;
      end
    end
  end

  // stream ports around a core reset
  // desc_ready and memb_ready are low after clk edge SYNC_STAGES after rst_n falls, until they rise at
  // edge SYNC_STAGES + READY_DEPTH after it rises, so no word is taken in between. cmpl_valid is low after
  // edge SYNC_STAGES + 1 until a descriptor has been taken again. This holds in every reset of every run,
  // the power-up reset too, which counts as a fall at time 0.
  int edges_after_fall = 0;
  int edges_after_rise = -1;
  bit completions_quiet = 1'b0;
  int resets_desc_flowing = 0;
  int resets_memb_flowing = 0;

  always @(negedge rst_n) begin : reset_fall_watch
    edges_after_fall = 0;
    edges_after_rise = -1;
  end

  always @(posedge rst_n) begin : reset_rise_watch
    edges_after_rise = 0;
  end

  function automatic void stream_reset_miss(string name, bit taken);
    if (edges_after_rise < 0) begin
      error($sformatf("STREAM RESET FAIL: %s not low at clk edge %0d after rst_n fell, where it is low after edge %0d%s", name,
                      edges_after_fall, mra_pkg::SYNC_STAGES, taken ? ", with a word offered" : ""));
    end else begin
      error($sformatf("STREAM RESET FAIL: %s not low at clk edge %0d after rst_n rose, where it rises at edge %0d%s", name,
                      edges_after_rise, mra_pkg::SYNC_STAGES + mra_pkg::READY_DEPTH, taken ? ", with a word offered" : ""));
    end
  endfunction

  always @(posedge clk) begin : stream_reset_check
    bit readies_low;
    edges_after_fall++;
    if (edges_after_rise >= 0) begin
      edges_after_rise++;
    end
    readies_low = edges_after_fall > mra_pkg::SYNC_STAGES
                  && (edges_after_rise < 0 || edges_after_rise <= mra_pkg::SYNC_STAGES + mra_pkg::READY_DEPTH);

    // streams still flowing at the last edge that may take a word
    if (edges_after_rise < 0 && edges_after_fall == mra_pkg::SYNC_STAGES) begin
      resets_desc_flowing += int'(desc_valid && desc_ready === 1'b1);
      resets_memb_flowing += int'(memb_valid && memb_ready === 1'b1);
    end

    if (readies_low && desc_ready !== 1'b0) begin
      stream_reset_miss("desc_ready", desc_valid);
    end
    if (readies_low && memb_ready !== 1'b0) begin
      stream_reset_miss("memb_ready", memb_valid);
    end
    if (edges_after_rise < 0 && edges_after_fall == mra_pkg::SYNC_STAGES + 2) begin
      completions_quiet = 1'b1;
    end
    if (completions_quiet && cmpl_valid !== 1'b0) begin
      error($sformatf("STREAM RESET FAIL: cmpl_valid not low at clk edge %0d after rst_n fell, where it is low after edge %0d until a descriptor is taken",
                      edges_after_fall, mra_pkg::SYNC_STAGES + 1));
    end
    if (!readies_low && rst_n && desc_valid && desc_ready === 1'b1) begin
      completions_quiet = 1'b0;
    end
  end

  // membership stream

  logic [31:0] member_queue[$];
  bit          member_from_queue;
  int          member_idle_percent;

  function automatic void membership_accepted(logic [31:0] word);
    member_op_t op;
    int entry;
    int operation;
    entry = int'(word[10:0]);
    operation = int'(word[17:16]);
    op.cycle = cycle;
    op.entry = entry;
    op.operation = operation;
    op.previous = member_count[entry];
    member_log.push_back(op);
    if (member_known[entry]) begin
      if (operation == JOIN && member_count[entry] == 255) begin
        sticky_join = 1'b1;
        sticky_join_cycle = cycle;
        sticky_join_unknown = 1'b0;
      end
      if (operation == LEAVE && member_count[entry] == 0) begin
        sticky_leave = 1'b1;
        sticky_leave_cycle = cycle;
        sticky_leave_unknown = 1'b0;
      end
      member_count[entry] = membership_apply(member_count[entry], operation);
    end else if (operation == JOIN || operation == LEAVE) begin
      error($sformatf("testbench: membership entry %0d is updated before it is written", entry));
    end
    last_stream_cycle = cycle;
  endfunction

  always @(posedge clk) begin : membership_source
    if (memb_valid && memb_ready) begin
      if (checks_on) begin
        membership_accepted(memb_data);
      end
      if (member_from_queue) begin
        void'(member_queue.pop_front());
      end
    end
    if (!memb_valid || memb_ready) begin
      memb_valid <= 1'b0;
      member_from_queue <= 1'b0;
      if (member_queue.size() > 0 && !chance(member_idle_percent)) begin
        memb_valid <= 1'b1;
        memb_data <= member_queue[0];
        member_from_queue <= 1'b1;
      end
    end
  end

  function automatic logic [31:0] member_word(int word);
    logic [31:0] value;
    for (int k = 0; k < 4; k++) begin
      value[8 * k +: 8] = member_count[4 * word + k][7:0];
    end
    return value;
  endfunction

  // membership word after some of the logged updates
  function automatic bit member_possible(int word, logic [31:0] value, logic [31:0] start, int from);
    logic [31:0] state;
    logic [31:0] known;
    int k;
    for (int j = 0; j < 4; j++) begin
      known[8 * j +: 8] = member_known[4 * word + j] ? 8'hFF : 8'h00;
    end
    state = start;
    if (((state ^ value) & known) == 0) begin
      return 1'b1;
    end
    for (int n = from; n < member_log.size(); n++) begin
      if (member_log[n].entry / 4 == word) begin
        k = member_log[n].entry % 4;
        state[8 * k +: 8] = 8'(membership_apply(int'(state[8 * k +: 8]), member_log[n].operation));
        if (((state ^ value) & known) == 0) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic string member_history(int word);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int n = member_log.size() - 1; n >= 0 && shown < 6; n--) begin
      if (member_log[n].entry / 4 == word) begin
        text = $sformatf(" %0d:%0d@%0d%s", member_log[n].entry, member_log[n].operation, member_log[n].cycle, text);
        shown++;
      end
    end
    return $sformatf(" (last core reset in cycle %0d; latest updates entry:operation@cycle%s)", core_reset_cycle, text);
  endfunction

  // A core reset may drop the last updates accepted before it, and none accepted after it.
  function automatic bit member_possible_after_reset(int word, logic [31:0] value, int from, int to);
    logic [31:0] state;
    logic [31:0] known;
    int k;
    int kept;
    for (int j = 0; j < 4; j++) begin
      known[8 * j +: 8] = member_known[4 * word + j] ? 8'hFF : 8'h00;
    end
    for (int keep = to; keep >= from; keep--) begin
      state = member_word_before(word, from);
      for (int n = from; n < member_log.size(); n++) begin
        if (member_log[n].entry / 4 == word && (n < keep || n >= to)) begin
          k = member_log[n].entry % 4;
          state[8 * k +: 8] = 8'(membership_apply(int'(state[8 * k +: 8]), member_log[n].operation));
        end
      end
      if (((state ^ value) & known) == 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // membership word before the uncertain updates
  function automatic logic [31:0] member_word_before(int word, int from);
    logic [31:0] value;
    bit found[4];
    value = member_word(word);
    for (int k = 0; k < 4; k++) begin
      found[k] = 1'b0;
    end
    for (int n = from; n < member_log.size(); n++) begin
      if (member_log[n].entry / 4 == word && !found[member_log[n].entry % 4]) begin
        found[member_log[n].entry % 4] = 1'b1;
        value[8 * (member_log[n].entry % 4) +: 8] = 8'(member_log[n].previous);
      end
    end
    return value;
  endfunction

  // AHB-Lite master

  typedef struct {
    logic [19:0] address;
    bit          write;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          select;
    int          other_wait;
    bit          init;
    bit          resync;
    bit          privileged;
  } request_t;

  request_t request_queue[$];
  int       request_ids[$];
  int       next_id;
  int       posted_count;
  int       finished_count;

  int          result_id[SLOTS];
  bit          result_done[SLOTS];
  bit          result_issued[SLOTS];
  int          result_response[SLOTS];
  logic [31:0] result_data[SLOTS];
  longint      result_issue[SLOTS];
  longint      result_finish[SLOTS];
  real         result_finish_ns[SLOTS];
  int          result_wait[SLOTS];
  bit          result_aborted[SLOTS];
  bit          result_affected[SLOTS];
  bit          result_in_core_reset[SLOTS];
  bit          result_expected_known[SLOTS];
  logic [31:0] result_expected[SLOTS];
  longint      issue_packets[SLOTS];
  longint      issue_bytes[SLOTS];
  logic [31:0] issue_word[SLOTS];
  int          issue_log[SLOTS];
  int          issue_pending[SLOTS];

  int       user_refused;
  int       user_allowed;
  string    user_case;
  bit       user_case_seen;

  bit       address_busy;
  request_t address_request;
  int       address_id;
  bit       data_busy;
  request_t data_request;
  int       data_id;
  int       data_wait;
  bit       data_affected;
  bit       error_first;
  bit       other_phase;
  bit       other_ready;
  int       other_left;
  bit       fabric_resetting;
  real      fabric_due_ns;
  int       fabric_low_edges;
  int       core_recent_hclk;
  bit       master_hold;

  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  function automatic request_t make_request(logic [19:0] address, bit write, logic [31:0] data);
    request_t request;
    request.address = address;
    request.write = write;
    request.data = data;
    request.size = WORD;
    request.trans = chance(20) ? SEQ : NONSEQ;
    request.select = 1'b1;
    request.other_wait = 0;
    request.init = 1'b0;
    request.resync = 1'b0;
    request.privileged = 1'b1;
    return request;
  endfunction

  // user access, with ahb_hprot[1] low
  function automatic request_t user_request(logic [19:0] address, bit write, logic [31:0] data);
    request_t request;
    request = make_request(address, write, data);
    request.privileged = 1'b0;
    return request;
  endfunction

  function automatic void drive_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= IDLE;
    ahb_haddr <= 20'(random32());
    ahb_hwrite <= random32();
    ahb_hsize <= WORD;
    ahb_hburst <= random32();
    ahb_hprot <= random32();
  endfunction

  function automatic void present_next();
    logic [3:0] protection;
    if (!address_busy && !master_hold && request_queue.size() > 0) begin
      address_request = request_queue.pop_front();
      address_id = request_ids.pop_front();
      address_busy = 1'b1;
      ahb_hsel <= address_request.select;
      ahb_haddr <= address_request.address;
      ahb_htrans <= address_request.trans;
      ahb_hwrite <= address_request.write;
      ahb_hsize <= address_request.size;
      ahb_hburst <= random32();
      protection = 4'(random32());
      protection[1] = address_request.privileged;
      ahb_hprot <= protection;
    end else if (!address_busy) begin
      drive_idle();
    end
  endfunction

  function automatic void finish(int id, int response, logic [31:0] data, bit aborted, bit affected);
    int slot;
    slot = id % SLOTS;
    result_response[slot] = response;
    result_data[slot] = data;
    result_finish[slot] = cycle;
    result_finish_ns[slot] = $realtime;
    result_wait[slot] = data_wait;
    result_aborted[slot] = aborted;
    result_affected[slot] = affected;
    result_done[slot] = 1'b1;
    finished_count++;
  endfunction

  // An address phase taken while rst_n is low, or within core_reach_ns after it rises, meets the core
  // in reset before its request can reach it, so the access needs the core and ends in ERROR. The fabric
  // side decides at its issue stage on a synchronized copy of the core's reset state. Address phases
  // that the fabric side holds while it leaves its own reset are done after it.
  function automatic bit in_core_reset();
    if (!checks_on || !hresetn || $realtime - fabric_release_ns < fabric_leave_ns) begin
      return 1'b0;
    end
    return !rst_n || $realtime - core_release_ns <= core_reach_ns;
  endfunction

  function automatic void abort_transfers();
    if (address_busy) begin
      finish(address_id, ERROR, '0, 1'b1, 1'b1);
      transfer_uncertain(address_request);
      address_busy = 1'b0;
    end
    if (data_busy) begin
      finish(data_id, ERROR, '0, 1'b1, 1'b1);
      if (data_request.select && data_request.trans[1]) begin
        transfer_uncertain(data_request);
      end
      data_busy = 1'b0;
    end
    group_write_open = 1'b0;
    chunk_write_open = 1'b0;
  endfunction

  always @(posedge hclk) begin : ahb_master
    bit ready;
    ready = ahb_hready;
    if (!rst_n) begin
      core_recent_hclk = core_settle_edges;
    end else if (core_recent_hclk > 0) begin
      core_recent_hclk--;
    end
    if (fabric_resetting) begin
      fabric_low_edges++;
      if (checks_on && fabric_low_edges > reset_reach_edges && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        error("ahb_hreadyout low or ahb_hresp high while the fabric side is in reset");
      end
      abort_transfers();
      other_phase <= 1'b0;
      other_ready <= 1'b1;
      if ($realtime >= fabric_due_ns - 0.0005) begin
        fabric_resetting = 1'b0;
        hresetn <= 1'b1;
        fabric_release_ns = $realtime;
        present_next();
      end else begin
        drive_idle();
      end
    end else begin
      fabric_low_edges = 0;
      if (checks_on && $isunknown({ahb_hreadyout, ahb_hresp})) begin
        error("ahb_hreadyout or ahb_hresp is unknown");
      end

      // data phase
      if (data_busy) begin
        if (core_recent_hclk > 0) begin
          data_affected = 1'b1;
        end
        if (data_request.select && data_request.trans[1]) begin
          if (!ready) begin
            if (ahb_hresp) begin
              if (error_first && !data_affected) begin
                error("ERROR response longer than two cycles");
              end
              error_first = 1'b1;
            end else if (error_first) begin
              error("ERROR response without its second cycle");
              error_first = 1'b0;
            end
          end else if (ahb_hresp && !error_first) begin
            error("ERROR response without its first cycle");
          end else if (!ahb_hresp && error_first) begin
            error("ERROR response ended with OKAY");
          end
        end
        if (ready) begin
          if (data_request.select && data_request.trans[1]) begin
            finish(data_id, int'(ahb_hresp), ahb_hrdata, 1'b0, data_affected);
            scoreboard_response(data_id, data_request);
          end else begin
            if (data_request.select && (data_wait != 0 || ahb_hresp !== 1'b0)) begin
              error($sformatf("%s transfer did not get a zero-wait OKAY", data_request.trans == IDLE ? "IDLE" : "BUSY"));
            end
            finish(data_id, OKAY, '0, 1'b0, 1'b0);
          end
          data_busy = 1'b0;
        end else begin
          data_wait++;
          if (!data_request.select) begin
            other_left--;
            if (other_left <= 0) begin
              other_ready <= 1'b1;
            end
          end
          if (data_wait > AHB_TIMEOUT_EDGES) begin
            bench_fail($sformatf("AHB transfer to %h hangs", data_request.address));
          end
        end
      end

      // address phase taken at this edge
      if (address_busy && ready) begin
        data_busy = 1'b1;
        data_request = address_request;
        data_id = address_id;
        data_wait = 0;
        error_first = 1'b0;
        data_affected = core_recent_hclk > 0;
        address_busy = 1'b0;
        ahb_hwdata <= data_request.write ? data_request.data : 32'(random32());
        result_issued[data_id % SLOTS] = 1'b1;
        result_issue[data_id % SLOTS] = cycle;
        result_in_core_reset[data_id % SLOTS] = in_core_reset();
        if (data_request.select && data_request.trans[1]) begin
          scoreboard_issue(data_id, data_request);
        end
        other_left = data_request.other_wait;
        other_phase <= !data_request.select;
        other_ready <= data_request.select || data_request.other_wait == 0;
      end else if (!data_busy) begin
        other_phase <= 1'b0;
        other_ready <= 1'b1;
      end

      present_next();
    end
  end

  task automatic ahb_submit(input request_t request, output int id);
    int waited;
    waited = 0;
    while (posted_count - finished_count >= MAX_OUTSTANDING) begin
      @(posedge hclk);
    end
    id = next_id;
    next_id++;
    result_id[id % SLOTS] = id;
    result_done[id % SLOTS] = 1'b0;
    result_issued[id % SLOTS] = 1'b0;
    result_expected_known[id % SLOTS] = 1'b0;
    request_queue.push_back(request);
    request_ids.push_back(id);
    posted_count++;
  endtask

  task automatic ahb_wait(input int id);
    int waited;
    waited = 0;
    while (!(result_done[id % SLOTS] && result_id[id % SLOTS] == id)) begin
      @(posedge hclk);
      waited++;
      if (waited > 4 * AHB_TIMEOUT_EDGES) begin
        bench_fail("AHB request never finished");
      end
    end
  endtask

  task automatic ahb_flush();
    int waited;
    waited = 0;
    while (finished_count != posted_count) begin
      @(posedge hclk);
      waited++;
      if (waited > 100 * AHB_TIMEOUT_EDGES) begin
        bench_fail("AHB requests never finished");
      end
    end
  endtask

  task automatic ahb_do(input request_t request, output int response, output logic [31:0] data);
    int id;
    ahb_submit(request, id);
    ahb_wait(id);
    response = result_response[id % SLOTS];
    data = result_data[id % SLOTS];
  endtask

  task automatic write_word(input logic [19:0] address, input logic [31:0] data);
    int response;
    logic [31:0] unused;
    ahb_do(make_request(address, 1'b1, data), response, unused);
  endtask

  task automatic read_word(input logic [19:0] address, output logic [31:0] data);
    int response;
    ahb_do(make_request(address, 1'b0, 0), response, data);
  endtask

  task automatic post_write(input logic [19:0] address, input logic [31:0] data);
    int id;
    ahb_submit(make_request(address, 1'b1, data), id);
  endtask

  task automatic post_read(input logic [19:0] address);
    int id;
    ahb_submit(make_request(address, 1'b0, 0), id);
  endtask

  task automatic user_do(input logic [19:0] address, input bit write, input logic [31:0] data, output int response,
                         output logic [31:0] read_data);
    ahb_do(user_request(address, write, data), response, read_data);
  endtask

  task automatic user_read(input logic [19:0] address, output logic [31:0] data);
    int response;
    user_do(address, 1'b0, 0, response, data);
  endtask

  // register scoreboard

  function automatic void pending_bound(int index, output longint packets, output longint bytes);
    longint best;
    longint hits;
    int result;
    packets = 0;
    bytes = 0;
    foreach (pending[n]) begin
      best = 0;
      for (int c = 0; c < pending[n].candidates; c++) begin
        result = pending[n].candidate[c];
        hits = 0;
        for (int k = 0; k < result_copies[result]; k++) begin
          if (copy_index[result_first[result] + k] == index) begin
            hits++;
          end
        end
        if (hits > best) begin
          best = hits;
        end
      end
      packets += best;
      bytes += best * pending[n].length;
    end
  endfunction

  // order of updates against a counter read

  function automatic void order_completed(int result, int length, longint accept_cycle, real accept_ns);
    accepted_t entry;
    entry.accept_cycle = accept_cycle;
    entry.accept_ns = accept_ns;
    entry.result = result;
    entry.length = length;
    order_log.push_back(entry);
    while (order_log.size() > 0 && order_log[0].accept_cycle < cycle - ORDER_LOG_CYCLES) begin
      order_dropped_ns = order_log[0].accept_ns;
      void'(order_log.pop_front());
    end
  endfunction

  function automatic int copies_on(int result, int index);
    int hits;
    hits = 0;
    for (int k = 0; k < result_copies[result]; k++) begin
      if (copy_index[result_first[result] + k] == index) begin
        hits++;
      end
    end
    return hits;
  endfunction

  // updates of descriptors accepted after cutoff_ns, completed or still in flight
  function automatic void updates_after(int index, real cutoff_ns, output longint packets, output longint bytes);
    int hits;
    int best;
    packets = 0;
    bytes = 0;
    for (int n = order_log.size() - 1; n >= 0 && order_log[n].accept_ns > cutoff_ns; n--) begin
      hits = copies_on(order_log[n].result, index);
      packets += hits;
      bytes += longint'(hits) * order_log[n].length;
    end
    for (int n = pending.size() - 1; n >= 0 && pending[n].accept_ns > cutoff_ns; n--) begin
      best = 0;
      for (int c = 0; c < pending[n].candidates; c++) begin
        hits = copies_on(pending[n].candidate[c], index);
        if (hits > best) begin
          best = hits;
        end
      end
      packets += best;
      bytes += longint'(best) * pending[n].length;
    end
  endfunction

  // Takes the upper bounds of the snapshot check, which count every descriptor accepted so far.
  function automatic void order_low_check(int slot, int index, longint packets_high, longint bytes_high, longint seen);
    real cutoff_ns;
    longint later_packets;
    longint later_bytes;
    if (issue_ns[slot] - core_release_ns < order_settle_ns || issue_ns[slot] - fabric_release_ns < order_settle_ns) begin
      return;
    end
    cutoff_ns = issue_ns[slot] + read_entry_ns - real'(queue_entry_cycles) * clk_period_ns;
    if (cutoff_ns < order_dropped_ns) begin
      error($sformatf("testbench: counter %0d read at %0.2f ns is older than the completions kept", index, issue_ns[slot]));
      return;
    end
    updates_after(index, cutoff_ns, later_packets, later_bytes);
    order_reads++;
    if (later_packets > 0) begin
      order_cut_reads++;
    end
    if (seen > packets_high - later_packets) begin
      order_failures++;
      error($sformatf("counter %0d packets: %0d seen, but descriptors accepted by %0.2f ns (address phase at %0.2f ns) account for at most %0d",
                      index, seen, cutoff_ns, issue_ns[slot], packets_high - later_packets));
    end
    order_due = 1'b1;
    order_bytes_limit = bytes_high - later_bytes;
  endfunction

  function automatic void order_high_check(int index, longint seen);
    if (order_due && seen > order_bytes_limit) begin
      order_failures++;
      error($sformatf("counter %0d bytes: %0d seen, but descriptors accepted by the read's bound account for at most %0d", index,
                      seen, order_bytes_limit));
    end
    order_due = 1'b0;
  endfunction

  final begin : order_report
    $display("ORDER %0d counter reads checked against descriptors accepted after them, %0d with later updates to leave out",
             order_reads, order_cut_reads);
    if (order_failures > 0) begin
      $error("ORDER FAIL: %0d snapshots held updates of descriptors accepted after their read's bound", order_failures);
    end
  end

  // slack after a core reset
  function automatic void core_reset_flush();
    int counts[int];
    int largest[int];
    int result;
    int index;
    foreach (pending[n]) begin
      largest.delete();
      for (int c = 0; c < pending[n].candidates; c++) begin
        result = pending[n].candidate[c];
        counts.delete();
        for (int k = 0; k < result_copies[result]; k++) begin
          index = copy_index[result_first[result] + k];
          if (counts.exists(index)) begin
            counts[index] = counts[index] + 1;
          end else begin
            counts[index] = 1;
          end
        end
        foreach (counts[i]) begin
          if (!largest.exists(i) || counts[i] > largest[i]) begin
            largest[i] = counts[i];
          end
        end
      end
      foreach (largest[i]) begin
        slack_packets[i] += largest[i];
        slack_bytes[i] += longint'(largest[i]) * pending[n].length;
      end
    end
    pending.delete();
  endfunction

  // outcome left open by a reset
  function automatic void transfer_uncertain(request_t request);
    int index;
    int word;
    kind_t kind;
    if (access_is_error(request.address, request.write, request.size, request.privileged)) begin
      return;
    end
    kind = decode(request.address, index, word);
    if (request.write) begin
      case (kind)
        KIND_GROUP: begin
          if (request.data != group_shadow[index]) begin
            group_alternative[index] = 1'b1;
            group_alternative_value[index] = request.data;
          end
        end
        KIND_CHUNK: begin
          if (word < 3) begin
            staging_known[word] = 1'b0;
          end else begin
            chunk_known[index] = 1'b0;
            group_cached = '{default: 1'b0};
          end
        end
        KIND_MEMBERSHIP: begin
          for (int k = 0; k < 4; k++) begin
            member_known[4 * index + k] = 1'b0;
          end
        end
        KIND_STATUS: begin
          held_unknown = held_unknown | request.data[SNAPSHOT_HELD];
          sticky_join_unknown = sticky_join_unknown | request.data[JOIN_SATURATED];
          sticky_leave_unknown = sticky_leave_unknown | request.data[LEAVE_AT_ZERO];
        end
        default: begin
        end
      endcase
    end else if (((kind == KIND_COUNTER || kind == KIND_CLEAR) && word == 1) || kind == KIND_SNAPSHOT_HIGH) begin
      if (snapshot_tracked && snapshot_clear) begin
        counter_known[snapshot_counter] = 1'b0;
      end
      snapshot_tracked = 1'b0;
    end else if ((kind == KIND_COUNTER || kind == KIND_CLEAR) && word == 0) begin
      snapshot_undefined = snapshot_undefined | !counter_cleared[index];
      snapshot_low_known = 1'b0;
      snapshot_high_known = 1'b0;
      snapshot_index_known = 1'b0;
      snapshot_tracked = 1'b0;
      held_unknown = 1'b1;
      if (kind == KIND_CLEAR) begin
        counter_known[index] = 1'b0;
      end
    end
  endfunction

  function automatic void scoreboard_issue(int id, request_t request);
    int slot;
    int index;
    int word;
    kind_t kind;
    logic [127:0] value;
    slot = id % SLOTS;
    issue_pending[slot] = pending.size();
    issue_log[slot] = member_log.size();
    issue_ns[slot] = $realtime;
    if (access_is_error(request.address, request.write, request.size, request.privileged)) begin
      return;
    end
    kind = decode(request.address, index, word);
    if (!request.write && (kind == KIND_COUNTER || kind == KIND_CLEAR) && word == 0) begin
      issue_packets[slot] = counter_packets[index];
      issue_bytes[slot] = counter_bytes[index];
    end
    if (!request.write && kind == KIND_MEMBERSHIP) begin
      issue_word[slot] = member_word(index);
    end
    if (request.write && kind == KIND_GROUP) begin
      group_write_open = 1'b1;
      group_write_index = index;
      group_write_value = request.data;
      foreach (pending[n]) begin
        if (pending[n].group == index) begin
          add_candidate(n, walk_result(request.data));
        end
      end
    end
    if (request.write && kind == KIND_CHUNK && word == 3) begin
      if (!(staging_known[0] && staging_known[1] && staging_known[2])) begin
        chunk_known[index] = 1'b0;
        group_cached = '{default: 1'b0};
        return;
      end
      value = {request.data, staging[2], staging[1], staging[0]};
      chunk_write_open = 1'b1;
      chunk_write_index = index;
      chunk_write_old = chunk_shadow[index];
      chunk_shadow[index] = value;
      chunk_known[index] = 1'b1;
      group_cached = '{default: 1'b0};
      foreach (pending[n]) begin
        if (group_known[pending[n].group] && walk_touches(group_shadow[pending[n].group], index)) begin
          add_candidate(n, walk_result(group_shadow[pending[n].group]));
        end
      end
    end
  endfunction

  function automatic void expect_word(int slot, string what, logic [31:0] expected, logic [31:0] seen);
    result_expected_known[slot] = 1'b1;
    result_expected[slot] = expected;
    if (seen !== expected) begin
      error($sformatf("%s: expected %h, seen %h", what, expected, seen));
    end
  endfunction

  // The master has taken a counter's low word with OKAY and hresetn high, so SNAPSHOT_HELD clears, whatever
  // reset follows.
  function automatic void low_word_taken(int slot);
    held_expected = 1'b0;
    held_unknown = 1'b0;
  endfunction

  function automatic void counter_low_check(int slot, request_t request, int index, bit clear, logic [31:0] data);
    longint packets_low;
    longint packets_high;
    longint bytes_high;
    longint bound_packets;
    longint bound_bytes;
    longint seen;
    if (snapshot_tracked && snapshot_clear) begin
      error("testbench: a read-and-clear was not followed by its high word");
    end
    low_word_taken(slot);
    order_due = 1'b0;
    snapshot_undefined = !counter_cleared[index];
    if (clear) begin
      counter_cleared[index] = 1'b1;
    end
    snapshot_low = data;
    snapshot_low_known = 1'b1;
    snapshot_high_known = 1'b0;
    snapshot_index = {15'b0, clear, 5'b0, index[10:0]};
    snapshot_index_known = 1'b1;
    snapshot_tracked = 1'b0;
    if (request.init) begin
      counter_packets[index] = 0;
      counter_bytes[index] = 0;
      slack_packets[index] = 0;
      slack_bytes[index] = 0;
      risk_packets[index] = 0;
      risk_bytes[index] = 0;
      counter_known[index] = clear;
      return;
    end
    if (!counter_known[index]) begin
      return;
    end
    pending_bound(index, bound_packets, bound_bytes);
    packets_low = issue_packets[slot] - risk_packets[index];
    packets_high = counter_packets[index] + bound_packets + slack_packets[index];
    bytes_high = counter_bytes[index] + bound_bytes + slack_bytes[index];
    seen = longint'(data[27:0]);
    if (!$isunknown(data[27:0]) && (seen < packets_low || seen > packets_high)) begin
      packets_wrong++;
    end
    if (packets_low == packets_high) begin
      expect_word(slot, $sformatf("counter %0d low word", index), {counter_bytes[index][3:0], counter_packets[index][27:0]}, data);
    end else if (seen < packets_low || seen > packets_high) begin
      error($sformatf("counter %0d packets: expected %0d to %0d, seen %0d", index, packets_low, packets_high, seen));
    end else if (seen < issue_packets[slot]) begin
      note($sformatf("counter %0d lost %0d updates of descriptors completed within %0d cycles of the core reset in cycle %0d",
                     index, issue_packets[slot] - seen, queued_loss_cycles, core_reset_cycle));
    end
    order_low_check(slot, index, packets_high, bytes_high, seen);
    snapshot_tracked = 1'b1;
    snapshot_counter = index;
    snapshot_clear = clear;
    snapshot_resync = request.resync;
    snapshot_bytes_low = issue_bytes[slot] - risk_bytes[index];
    snapshot_bytes_high = bytes_high;
    if (request.resync) begin
      counter_packets[index] = seen;
      slack_packets[index] = 0;
      risk_packets[index] = 0;
    end
    if (clear) begin
      counter_packets[index] -= seen;
    end
  endfunction

  function automatic void counter_high_check(int slot, logic [31:0] data);
    longint seen;
    int index;
    if (snapshot_high_known) begin
      expect_word(slot, "snapshot high word", snapshot_high, data);
    end else if (snapshot_tracked) begin
      index = snapshot_counter;
      seen = longint'({data, snapshot_low[31:28]});
      if (snapshot_bytes_low == snapshot_bytes_high) begin
        expect_word(slot, $sformatf("counter %0d high word", index), 32'(snapshot_bytes_low >> 4), data);
      end else if (seen < snapshot_bytes_low || seen > snapshot_bytes_high) begin
        error($sformatf("counter %0d bytes: expected %0d to %0d, seen %0d", index, snapshot_bytes_low, snapshot_bytes_high, seen));
      end
      order_high_check(index, seen);
      if (snapshot_resync) begin
        counter_bytes[index] = seen;
        slack_bytes[index] = 0;
        risk_bytes[index] = 0;
      end
      if (snapshot_clear) begin
        counter_bytes[index] -= seen;
      end
      snapshot_tracked = 1'b0;
    end
    snapshot_high = data;
    snapshot_high_known = snapshot_low_known;
  endfunction

  // A join or leave accepted after the read's first clk edge may still be setting its bit when the read
  // samples it. A bit left unknown by a clear is known again from a read that no such update meets.
  function automatic void status_check(int slot, logic [31:0] data);
    bit join_open;
    bit leave_open;
    longint settled;
    settled = result_issue[slot] + status_sample_edges - sticky_set_edges;
    join_open = sticky_join_cycle > settled;
    leave_open = sticky_leave_cycle > settled;
    if (data[31:4] != 0) begin
      error($sformatf("STATUS reserved bits set: %h", data));
    end
    if (issue_pending[slot] == 0 && data[GROUP_PENDING]) begin
      error("GROUP_PENDING is set with no descriptor outstanding");
    end
    if (!held_unknown && data[SNAPSHOT_HELD] != held_expected) begin
      error($sformatf("SNAPSHOT_HELD: expected %0d, seen %0d", held_expected, data[SNAPSHOT_HELD]));
    end
    if (sticky_unknown) begin
      join_open = 1'b1;
      leave_open = 1'b1;
    end
    if (!join_open && sticky_join_unknown) begin
      sticky_join = data[JOIN_SATURATED];
      sticky_join_unknown = 1'b0;
      join_open = 1'b1;
    end
    if (!leave_open && sticky_leave_unknown) begin
      sticky_leave = data[LEAVE_AT_ZERO];
      sticky_leave_unknown = 1'b0;
      leave_open = 1'b1;
    end
    if (!join_open && data[JOIN_SATURATED] != sticky_join) begin
      error($sformatf("JOIN_SATURATED: expected %0d, seen %0d", sticky_join, data[JOIN_SATURATED]));
    end
    if (!leave_open && data[LEAVE_AT_ZERO] != sticky_leave) begin
      error($sformatf("LEAVE_AT_ZERO: expected %0d, seen %0d", sticky_leave, data[LEAVE_AT_ZERO]));
    end
    if (!held_unknown && !join_open && !leave_open && issue_pending[slot] == 0) begin
      result_expected_known[slot] = 1'b1;
      result_expected[slot] = {28'b0, sticky_leave, sticky_join, held_expected, 1'b0};
    end
  endfunction

  function automatic bit read_may_be_unknown(request_t request);
    int index;
    int word;
    kind_t kind;
    kind = decode(request.address, index, word);
    if ((kind == KIND_COUNTER || kind == KIND_CLEAR) && word == 0) begin
      return !counter_cleared[index];
    end
    if (kind inside {KIND_COUNTER, KIND_CLEAR, KIND_SNAPSHOT_LOW, KIND_SNAPSHOT_HIGH}) begin
      return snapshot_undefined;
    end
    return 1'b0;
  endfunction

  function automatic string access_name(request_t request);
    string name;
    name = "user";
    if (request.privileged) begin
      name = "privileged";
    end
    if (request.write) begin
      return {name, " write"};
    end
    return {name, " read"};
  endfunction

  function automatic string response_name(int response);
    if (response == OKAY) begin
      return "OKAY";
    end
    return "ERROR";
  endfunction

  function automatic void scoreboard_response(int id, request_t request);
    int slot;
    int index;
    int word;
    int response;
    int expected_response;
    kind_t kind;
    logic [31:0] data;
    slot = id % SLOTS;
    response = result_response[slot];
    data = result_data[slot];
    if (!request.privileged) begin
      if (response == ERROR) begin
        user_refused++;
      end else begin
        user_allowed++;
      end
    end
    if (result_in_core_reset[slot] && response == OKAY) begin
      error($sformatf("access to %h, whose address phase came while rst_n was low or within %0.3f ns after it rose, ended with OKAY",
                      request.address, core_reach_ns));
    end

    // Once the fabric side has seen the core leave reset, it refuses no access that needs the core until
    // the next core reset. It refuses at the edge before the two-cycle ERROR response, which must therefore
    // come no later than the latest leave time. An access whose issue stage, FABRIC_ISSUE_DEPTH hclk edges
    // after its address phase, comes after that time must end with OKAY, and those are counted. A fabric
    // reset since the core reset began leaves the access out, since the leave time is stated for the core
    // reset alone.
    if (!access_is_error(request.address, request.write, request.size, request.privileged) && !result_aborted[slot]
        && core_release_ns > core_fall_ns && fabric_release_ns < core_fall_ns) begin
      if (issue_ns[slot] + real'(mra_pkg::FABRIC_ISSUE_DEPTH) * hclk_period_ns > core_release_ns + core_leave_after_ns) begin
        leave_checked++;
      end
      if (response != OKAY && $realtime - 2.0 * hclk_period_ns > core_release_ns + core_leave_after_ns) begin
        error($sformatf("RESET LEAVE FAIL: %s of %h with its address phase at %0.3f ns was refused at the hclk edge at %0.3f ns, after rst_n had risen at %0.3f ns from a reset of %0.3f ns, and the fabric side sees the core leave reset %0.3f ns after that at the latest",
                        access_name(request), request.address, issue_ns[slot], $realtime - 2.0 * hclk_period_ns, core_release_ns,
                        core_release_ns - core_fall_ns, core_leave_after_ns));
      end
    end

    // An access near a core reset that still ends with OKAY was finished by the core. Table accesses
    // and STATUS writes are then checked as usual, and other results may miss updates that the reset
    // dropped.
    if (result_affected[slot]) begin
      kind = decode(request.address, index, word);
      if (access_is_error(request.address, request.write, request.size, request.privileged)
          || (response == OKAY && (kind inside {KIND_GROUP, KIND_CHUNK} || (request.write && kind == KIND_STATUS)))) begin
        result_affected[slot] = 1'b0;
      end else begin
        transfer_uncertain(request);
        if (response == OKAY && !request.write && (kind == KIND_COUNTER || kind == KIND_CLEAR) && word == 0) begin
          low_word_taken(slot);
        end
        group_write_open = 1'b0;
        chunk_write_open = 1'b0;
        return;
      end
    end
    expected_response = access_is_error(request.address, request.write, request.size, request.privileged) ? ERROR : OKAY;
    if (response != expected_response) begin
      error($sformatf("%s of %h size %0d: expected %s, seen %s", access_name(request), request.address, request.size,
                      response_name(expected_response), response_name(response)));
    end
    if (response == OKAY && !request.write && $isunknown(data) && !read_may_be_unknown(request)) begin
      error($sformatf("read of %h returned unknown bits %h", request.address, data));
    end
    if (response == ERROR || expected_response == ERROR) begin
      if (group_write_open && request.write) begin
        group_write_open = 1'b0;
      end
      if (chunk_write_open && request.write) begin
        chunk_shadow[chunk_write_index] = chunk_write_old;
        group_cached = '{default: 1'b0};
        chunk_write_open = 1'b0;
      end
      return;
    end
    kind = decode(request.address, index, word);
    if (request.write) begin
      case (kind)
        KIND_GROUP: begin
          group_shadow[index] = request.data;
          group_known[index] = 1'b1;
          group_cached[index] = 1'b0;
          group_alternative[index] = 1'b0;
          group_write_open = 1'b0;
        end
        KIND_CHUNK: begin
          if (word < 3) begin
            staging[word] = request.data;
            staging_known[word] = 1'b1;
          end
          chunk_write_open = 1'b0;
        end
        KIND_MEMBERSHIP: begin
          for (int k = 0; k < 4; k++) begin
            member_count[4 * index + k] = int'(request.data[8 * k +: 8]);
            member_known[4 * index + k] = 1'b1;
          end
          for (int n = issue_log[slot]; n < member_log.size(); n++) begin
            if (member_log[n].entry / 4 == index) begin
              member_known[member_log[n].entry] = 1'b0;
            end
          end
        end
        KIND_STATUS: begin
          if (request.data[SNAPSHOT_HELD]) begin
            held_expected = 1'b0;
            held_unknown = 1'b0;
          end
          // A join or leave at its limit accepted within sticky_clear_window cycles before the OKAY may set
          // its bit on or after the clear's edge, and a set on that edge wins.
          if (request.data[JOIN_SATURATED]) begin
            sticky_join = 1'b0;
            sticky_join_unknown = sticky_join_cycle >= result_finish[slot] - sticky_clear_window;
          end
          if (request.data[LEAVE_AT_ZERO]) begin
            sticky_leave = 1'b0;
            sticky_leave_unknown = sticky_leave_cycle >= result_finish[slot] - sticky_clear_window;
          end
          if (request.data[JOIN_SATURATED] && request.data[LEAVE_AT_ZERO]) begin
            sticky_unknown = 1'b0;
          end
        end
        default: begin
        end
      endcase
      return;
    end
    case (kind)
      KIND_GROUP: begin
        if (group_known[index] && !group_alternative[index]) begin
          expect_word(slot, $sformatf("group %0d", index), group_shadow[index], data);
        end
      end
      KIND_CHUNK: begin
        if (chunk_known[index]) begin
          expect_word(slot, $sformatf("chunk %0d word %0d", index, word), chunk_shadow[index][32 * word +: 32], data);
        end
      end
      KIND_COUNTER, KIND_CLEAR: begin
        if (word == 0) begin
          counter_low_check(slot, request, index, kind == KIND_CLEAR, data);
        end else begin
          counter_high_check(slot, data);
        end
      end
      KIND_MEMBERSHIP: begin
        if (request.resync) begin
          if (!member_possible_after_reset(index, data, member_uncertain_from, member_uncertain_to)) begin
            error($sformatf("membership word %0d after a core reset: expected %h, seen %h%s", index, member_word(index), data,
                            member_history(index)));
          end
        end else if (member_resync_pending) begin
        end else if (!member_possible(index, data, issue_word[slot], issue_log[slot])) begin
          error($sformatf("membership word %0d read in cycle %0d: expected %h, seen %h%s", index, result_issue[slot],
                          member_word(index), data, member_history(index)));
        end
        result_expected_known[slot] = 1'b1;
        result_expected[slot] = member_word(index);
        if (request.resync) begin
          for (int k = 0; k < 4; k++) begin
            member_count[4 * index + k] = int'(data[8 * k +: 8]);
          end
        end
      end
      KIND_STATUS: begin
        status_check(slot, data);
      end
      KIND_SNAPSHOT_LOW: begin
        if (snapshot_low_known) begin
          expect_word(slot, "SNAPSHOT_LOW", snapshot_low, data);
        end
      end
      KIND_SNAPSHOT_HIGH: begin
        counter_high_check(slot, data);
      end
      KIND_SNAPSHOT_INDEX: begin
        if (snapshot_index_known) begin
          expect_word(slot, "SNAPSHOT_INDEX", snapshot_index, data);
        end
      end
      default: begin
      end
    endcase
  endfunction

  // resets

  // With reset_stream_words, a descriptor and a membership update are offered once the reset has
  // reached the core, so that they wait at the ports for the first cycle after it.
  task automatic core_reset(input real length_ns);
    real started;
    core_reset_cycle = cycle;
    started = $realtime;
    core_fall_ns = started;
    rst_n = 1'b0;
    if (reset_stream_words) begin
      repeat (reset_reach_edges) @(posedge clk);
      desc_queue.push_back(descriptor_word(random_below(8), random_below(65536), int'(next_tag)));
      next_tag++;
      reset_member_entry = random_below(64);
      member_queue.push_back(membership_word(reset_member_entry, chance(50) ? JOIN : LEAVE));
    end
    wait_ns(length_ns - ($realtime - started), "the rise of rst_n");
    rst_n = 1'b1;
    core_release_ns = $realtime;
    core_reach_ns = reach_idle_ns;
    core_leave_after_ns = core_leave_ns(core_release_ns - started);
    core_reset_release();
  endtask

  // ready signals after a core reset
  task automatic check_ready_after_reset(input string what);
    int edges;
    bit desc_seen;
    bit memb_seen;
    edges = 0;
    desc_seen = 1'b0;
    memb_seen = 1'b0;
    while (edges < ready_wait_edges && !(desc_seen && memb_seen)) begin
      @(posedge clk);
      edges++;
      if (!desc_seen && desc_ready === 1'b1) begin
        desc_seen = 1'b1;
        if (edges != desc_ready_edges) begin
          error($sformatf("%s: desc_ready rose %0d cycles after rst_n, where it is seen at edge %0d", what, edges, desc_ready_edges));
        end
      end
      if (!memb_seen && memb_ready === 1'b1) begin
        memb_seen = 1'b1;
        if (edges != memb_ready_edges) begin
          error($sformatf("%s: memb_ready rose %0d cycles after rst_n, where it is seen at edge %0d", what, edges, memb_ready_edges));
        end
      end
    end
    if (!desc_seen || !memb_seen) begin
      error($sformatf("%s: desc_ready or memb_ready still low %0d cycles after rst_n", what, ready_wait_edges));
    end
  endtask

  function automatic void core_reset_release();
    int index;
    core_reset_flush();
    foreach (recent_completions[n]) begin
      if (recent_completions[n].cycle >= core_reset_cycle - queued_loss_cycles) begin
        for (int k = 0; k < result_copies[recent_completions[n].result]; k++) begin
          index = copy_index[result_first[recent_completions[n].result] + k];
          risk_packets[index] += 1;
          risk_bytes[index] += recent_completions[n].length;
        end
      end
    end
    recent_completions.delete();
    member_resync_pending = 1'b1;
    member_uncertain_from = member_log.size();
    for (int n = member_log.size() - 1; n >= 0; n--) begin
      if (member_log[n].cycle >= core_reset_cycle - member_loss_cycles) begin
        member_uncertain_from = n;
      end
    end
    member_uncertain_to = member_log.size();
    sticky_join = 1'b0;
    sticky_leave = 1'b0;
    sticky_join_unknown = 1'b0;
    sticky_leave_unknown = 1'b0;
    sticky_unknown = 1'b1;
  endfunction

  // The master releases hresetn at the first hclk rising edge at or after the given number of hclk
  // cycles, and presents its next address phase at the same edge. The release is timed rather than
  // counted in edges, so that a fall between edges still gives a pulse of the full length.
  function automatic void fabric_reset_start(input int edges);
    fabric_due_ns = $realtime + edges * hclk_period_ns;
    fabric_resetting = 1'b1;
  endfunction

  task automatic fabric_reset(input int edges);
    hresetn = 1'b0;
    fabric_reset_start(edges);
    while (!hresetn) begin
      @(posedge hclk);
    end
  endtask

  // set-up through AHB-Lite

  int chunk_next;

  function automatic logic [127:0] chunk_value(int index[$], int port[$], int first, int copies, int next, int valid_field);
    logic [127:0] value;
    value = '0;
    for (int k = 0; k < copies; k++) begin
      value[16 * k +: 16] = copy_field(index[first + k], port[first + k]);
    end
    value[98:96] = valid_field[2:0];
    value[120:112] = next[8:0];
    return value;
  endfunction

  task automatic put_chunk(input int chunk, input logic [127:0] value);
    for (int w = 0; w < 4; w++) begin
      post_write(CHUNK_BASE + 20'(16 * chunk + 4 * w), value[32 * w +: 32]);
    end
  endtask

  task automatic put_group(input int group, input logic [31:0] entry);
    post_write(GROUP_BASE + 20'(4 * group), entry);
  endtask

  // list chunks by shape
  task automatic put_chunks(input int index[$], input int port[$], input int shape[$], output logic [31:0] entry);
    int head;
    int first;
    int next;
    head = chunk_next;
    first = 0;
    for (int c = 0; c < shape.size(); c++) begin
      next = c + 1 < shape.size() ? head + c + 1 : random_below(CHUNKS);
      put_chunk(head + c, chunk_value(index, port, first, shape[c], next, shape[c]));
      first += shape[c];
    end
    chunk_next += shape.size();
    if (chunk_next > CHUNKS) begin
      bench_fail("testbench: out of chunks");
    end
    entry = group_entry(head, shape.size(), 1'b1);
  endtask

  task automatic put_packed_list(input int group, input int index[$], input int port[$]);
    int shape[$];
    logic [31:0] entry;
    for (int left = index.size(); left > 0; left -= 6) begin
      shape.push_back(left > 6 ? 6 : left);
    end
    put_chunks(index, port, shape, entry);
    put_group(group, entry);
  endtask

  task automatic clear_counters(input int list[$]);
    request_t request;
    int id;
    foreach (list[n]) begin
      request = make_request(CLEAR_BASE + 20'(8 * list[n]), 1'b0, 0);
      request.init = 1'b1;
      ahb_submit(request, id);
    end
    ahb_flush();
  endtask

  task automatic read_counters(input int list[$], input bit resync);
    request_t request;
    int id;
    foreach (list[n]) begin
      request = make_request(COUNTER_BASE + 20'(8 * list[n]), 1'b0, 0);
      request.resync = resync;
      ahb_submit(request, id);
      request = make_request(COUNTER_BASE + 20'(8 * list[n] + 4), 1'b0, 0);
      ahb_submit(request, id);
    end
    ahb_flush();
  endtask

  task automatic read_counter(input int index, input bit clear, output logic [63:0] value);
    logic [19:0] base;
    base = clear ? CLEAR_BASE : COUNTER_BASE;
    read_word(base + 20'(8 * index), value[31:0]);
    read_word(base + 20'(8 * index + 4), value[63:32]);
  endtask

  task automatic read_membership(input int words[$], input bit resync);
    request_t request;
    int id;
    foreach (words[n]) begin
      request = make_request(MEMBERSHIP_BASE + 20'(4 * words[n]), 1'b0, 0);
      request.resync = resync;
      ahb_submit(request, id);
    end
    ahb_flush();
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (desc_queue.size() > 0 || desc_valid || pending.size() > 0 || member_queue.size() > 0 || memb_valid) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("%0d descriptors still outstanding after %0d cycles", pending.size(), limit));
      end
    end
    repeat (32) @(posedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic counter_pool(input int size, output int pool[$]);
    bit taken[COUNTERS];
    int index;
    pool.delete();
    for (int i = 0; i < COUNTERS; i++) begin
      taken[i] = 1'b0;
    end
    while (pool.size() < size) begin
      index = random_below(COUNTERS);
      if (!taken[index]) begin
        taken[index] = 1'b1;
        pool.push_back(index);
      end
    end
  endtask

  task automatic random_copies(input int count, input int pool[$], output int index[$], output int port[$]);
    index.delete();
    port.delete();
    for (int k = 0; k < count; k++) begin
      index.push_back(pool[random_below(pool.size())]);
      port.push_back(random_below(32));
    end
  endtask

  // Right after a core reset an access may still end in ERROR, and software repeats it.
  task automatic read_retried(input logic [19:0] address, output logic [31:0] data);
    int response;
    int tries;
    tries = 0;
    do begin
      ahb_do(make_request(address, 1'b0, 0), response, data);
      tries++;
      if (tries > 20) begin
        bench_fail($sformatf("read of %h still ends in ERROR after 20 tries", address));
      end
    end while (response != OKAY);
  endtask

  task automatic status_read(output logic [31:0] data);
    read_word(STATUS_ADDRESS, data);
  endtask

  // sustained workload

  task automatic test_workload();
    int index[$];
    int port[$];
    int all[$];
    int chunks;
    longint start;
    longint window;
    real rate;
    generate_state = generate_seed;
    generate_own_stream = 1'b1;
    for (int g = 0; g < 64; g++) begin
      chunks = 1 + int'(generate_random32() % 4);
      index.delete();
      port.delete();
      for (int k = 0; k < 6 * chunks; k++) begin
        index.push_back(int'(generate_random32() % COUNTERS));
        port.push_back(int'(generate_random32() % 32));
      end
      put_packed_list(g, index, port);
    end
    for (int i = 0; i < COUNTERS; i++) begin
      all.push_back(i);
    end
    clear_counters(all);
    for (int g = 0; g < 64; g++) begin
      generate_groups.push_back(g);
    end
    ready_percent = 100;
    desc_generate = 1'b1;
    wait_cycles(1000);
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    window_copies = 0;
    window_open = 1'b1;
    start = cycle;
    wait_cycles(10000);
    window_open = 1'b0;
    window = cycle - start;
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    desc_generate = 1'b0;
    generate_own_stream = 1'b0;
    drain(20000);
    read_counters(all, 1'b0);
    rate = real'(window_copies) / real'(window);
    $display("workload: %0d copies counted in %0d cycles", window_copies, window);
    $display("FIGURE updates_per_cycle %0.3f", rate);
  endtask

  // random mixed traffic

  int          random_pool[$];
  logic [31:0] switch_entry[8][3];
  bit          traffic_stop;
  int          traffic_threads;
  bit          ahb_writes_on;
  bit          ahb_clears_on;

  task automatic random_setup();
    int index[$];
    int port[$];
    int shape[$];
    int copies;
    int left;
    int kind;
    logic [31:0] entry;
    counter_pool(256, random_pool);

    // switched groups
    for (int g = 0; g < 8; g++) begin
      for (int v = 0; v < 3; v++) begin
        copies = 3 + 6 * v + random_below(6);
        random_copies(copies, random_pool, index, port);
        shape.delete();
        for (left = copies; left > 0; left -= 6) begin
          shape.push_back(left > 6 ? 6 : left);
        end
        put_chunks(index, port, shape, entry);
        switch_entry[g][v] = entry;
      end
      put_group(g, switch_entry[g][0]);
    end

    // fixed lists
    for (int g = 8; g < 40; g++) begin
      kind = random_below(3);
      shape.delete();
      if (kind == 0) begin
        copies = 1 + random_below(24);
        for (left = copies; left > 0; left -= 6) begin
          shape.push_back(left > 6 ? 6 : left);
        end
        random_copies(copies, random_pool, index, port);
      end else if (kind == 1) begin
        copies = 0;
        for (int c = 0; c < 1 + random_below(4); c++) begin
          shape.push_back(random_below(7));
          copies += shape[c];
        end
        random_copies(copies, random_pool, index, port);
      end else begin
        copies = 1 + random_below(12);
        for (left = copies; left > 0; left -= 6) begin
          shape.push_back(left > 6 ? 6 : left);
        end
        random_copies(copies, '{random_pool[0], random_pool[1], random_pool[2], random_pool[3]}, index, port);
      end
      put_chunks(index, port, shape, entry);
      put_group(g, entry | (32'(random32()) & 32'h7C00_FE00));
    end

    // invalid groups and empty lists
    for (int g = 40; g < 44; g++) begin
      put_group(g, random32() & 32'h7FFF_FFFF);
    end
    for (int g = 44; g < 48; g++) begin
      put_group(g, (random32() & 32'h7C00_FFFF) | 32'h8000_0000);
    end

    // spare chunks
    for (int c = 480; c < CHUNKS; c++) begin
      put_chunk(c, {random32(), random32(), random32(), random32()});
    end

    // membership words
    for (int w = 0; w < 16; w++) begin
      post_write(MEMBERSHIP_BASE + 20'(4 * w), random32());
    end
    for (int w = 200; w < 208; w++) begin
      post_write(MEMBERSHIP_BASE + 20'(4 * w), random32());
    end
    post_write(STATUS_ADDRESS, 32'hF);
    clear_counters(random_pool);
  endtask

  function automatic logic [63:0] random_descriptor();
    int group;
    logic [63:0] word;
    if (chance(8)) begin
      group = 40 + random_below(8);
    end else if (chance(40)) begin
      group = random_below(8);
    end else begin
      group = 8 + random_below(32);
    end
    word = descriptor_word(group, chance(5) ? 0 : random_below(65536), int'(next_tag));
    next_tag++;
    word[15:10] = random32();
    word[63:48] = random32();
    return word;
  endfunction

  function automatic logic [31:0] random_member_op(int entry);
    logic [31:0] word;
    int roll;
    roll = random_below(10);
    word = membership_word(entry, roll < 5 ? JOIN : (roll < 9 ? LEAVE : random_below(2) * 3));
    word[15:11] = random32();
    word[31:18] = random32();
    return word;
  endfunction

  task automatic descriptor_feeder();
    traffic_threads++;
    while (!traffic_stop) begin
      if (desc_queue.size() < 4) begin
        desc_queue.push_back(random_descriptor());
      end
      @(posedge clk);
    end
    traffic_threads--;
  endtask

  task automatic member_feeder(input int entries);
    int entry;
    traffic_threads++;
    while (!traffic_stop) begin
      if (member_queue.size() < 4) begin
        entry = random_below(entries);
        if (chance(10)) begin
          for (int k = 0; k < 8; k++) begin
            member_queue.push_back(random_member_op(chance(50) ? entry : (entry & ~3) + random_below(4)));
          end
        end else begin
          member_queue.push_back(random_member_op(entry));
        end
      end
      @(posedge clk);
    end
    traffic_threads--;
  endtask

  task automatic stall_injector();
    traffic_threads++;
    while (!traffic_stop) begin
      repeat (200 + random_below(800)) begin
        if (!traffic_stop) begin
          @(posedge clk);
        end
      end
      if (chance(50) && !traffic_stop) begin
        ready_stall = 1'b1;
        repeat (50 + random_below(250)) begin
          if (!traffic_stop) begin
            @(posedge clk);
          end
        end
        ready_stall = 1'b0;
      end
    end
    traffic_threads--;
  endtask

  task automatic error_access();
    request_t request;
    int response;
    logic [31:0] data;
    int roll;
    int pick;
    logic [19:0] valid_address[6];
    valid_address[0] = GROUP_BASE + 20'(4 * random_below(48));
    valid_address[1] = CHUNK_BASE + 20'(16 * (480 + random_below(32)));
    valid_address[2] = COUNTER_BASE + 20'(8 * random_pool[random_below(random_pool.size())]);
    valid_address[3] = CLEAR_BASE + 20'(8 * random_pool[random_below(random_pool.size())]);
    valid_address[4] = MEMBERSHIP_BASE + 20'(4 * random_below(16));
    valid_address[5] = STATUS_ADDRESS;
    roll = random_below(5);
    request = make_request(valid_address[random_below(6)], random32(), random32());
    request.privileged = chance(50);
    if (roll == 0) begin
      request.size = random_below(2) ? 3'(random_below(2)) : 3'(3 + random_below(5));
    end else if (roll == 1) begin
      request.address = request.address + 20'(1 + random_below(3));
    end else if (roll == 2) begin
      case (random_below(6))
        0: request.address = 20'h01000 + 20'(4 * random_below(15360));
        1: request.address = 20'h12000 + 20'(4 * random_below(7 * 1024));
        2: request.address = 20'h28000 + 20'(4 * random_below(8192));
        3: request.address = 20'h30800 + 20'(4 * random_below(3 * 1024));
        4: request.address = 20'h40010 + 20'(4 * random_below(1000));
        default: request.address = 20'h50000 + 20'(4 * random_below(45056));
      endcase
    end else if (roll == 3) begin
      request.write = 1'b1;
      case (random_below(4))
        0: request.address = COUNTER_BASE + 20'(4 * random_below(4096));
        1: request.address = CLEAR_BASE + 20'(4 * random_below(4096));
        default: request.address = SNAPSHOT_LOW_ADDRESS + 20'(4 * random_below(3));
      endcase
    end else begin

      // refused for its privilege alone: a user write, or a user counter low-word read
      pick = random_below(6);
      request.address = valid_address[pick] + (pick == 1 ? 20'(4 * random_below(4)) : 20'h0);
      request.write = !(pick inside {2, 3});
      request.privileged = 1'b0;
    end
    ahb_do(request, response, data);
  endtask

  // A user access among the random operations: a refused write or counter low-word read, or an allowed read.
  // Refused writes are made whatever ahb_writes_on says, since they never reach the core.
  task automatic random_user_operation();
    int index;
    int response;
    logic [19:0] base;
    logic [31:0] data;
    index = random_pool[random_below(random_pool.size())];
    case (random_below(8))
      0: user_do(GROUP_BASE + 20'(4 * random_below(48)), 1'b1, random32(), response, data);
      1: user_do(CHUNK_BASE + 20'(16 * (480 + random_below(32)) + 4 * random_below(4)), 1'b1, random32(), response, data);
      2: user_do(MEMBERSHIP_BASE + 20'(4 * (chance(50) ? random_below(16) : 200 + random_below(8))), 1'b1, random32(), response,
                 data);
      3: user_do(STATUS_ADDRESS, 1'b1, random32(), response, data);
      4: user_read((chance(50) ? CLEAR_BASE : COUNTER_BASE) + 20'(8 * index), data);
      5: begin
        base = ahb_clears_on && chance(40) ? CLEAR_BASE : COUNTER_BASE;
        read_word(base + 20'(8 * index), data);
        user_read(base + 20'(8 * index + 4), data);
      end
      6: begin
        case (random_below(3))
          0: user_read(GROUP_BASE + 20'(4 * random_below(48)), data);
          1: user_read(CHUNK_BASE + 20'(16 * (480 + random_below(32)) + 4 * random_below(4)), data);
          default: user_read(MEMBERSHIP_BASE + 20'(4 * random_below(16)), data);
        endcase
      end
      default: user_read(STATUS_ADDRESS + 20'(4 * random_below(4)), data);
    endcase
  endtask

  task automatic random_ahb_operation();
    int roll;
    int group;
    int index;
    int word;
    int id;
    logic [31:0] data;
    logic [63:0] value;
    logic [127:0] chunk;
    request_t request;
    roll = random_below(112);
    if (roll >= 100) begin
      random_user_operation();
    end else if (roll < 14 && ahb_writes_on) begin
      group = random_below(8);
      write_word(GROUP_BASE + 20'(4 * group), switch_entry[group][random_below(3)] | (32'(random32()) & 32'h7C00_FE00));
    end else if (roll < 34) begin
      read_counter(random_pool[random_below(random_pool.size())], ahb_clears_on && chance(40), value);
    end else if (roll < 44) begin
      read_word(MEMBERSHIP_BASE + 20'(4 * random_below(16)), data);
    end else if (roll < 50 && ahb_writes_on) begin
      word = 200 + random_below(8);
      write_word(MEMBERSHIP_BASE + 20'(4 * word), random32());
      read_word(MEMBERSHIP_BASE + 20'(4 * word), data);
    end else if (roll < 58) begin
      status_read(data);
      if (ahb_writes_on && chance(25)) begin
        write_word(STATUS_ADDRESS, random32());
      end
    end else if (roll < 68) begin
      error_access();
    end else if (roll < 74 && ahb_writes_on) begin
      index = 480 + random_below(32);
      chunk = {random32(), random32(), random32(), random32()};
      put_chunk(index, chunk);
      ahb_flush();
      read_word(CHUNK_BASE + 20'(16 * index + 4 * random_below(4)), data);
    end else if (roll < 82) begin
      if (chance(50)) begin
        read_word(GROUP_BASE + 20'(4 * random_below(48)), data);
      end else begin
        read_word(CHUNK_BASE + 20'(16 * (480 + random_below(32)) + 4 * random_below(4)), data);
      end
    end else if (roll < 88) begin
      read_word(SNAPSHOT_LOW_ADDRESS + 20'(4 * random_below(3)), data);
    end else if (roll < 94) begin
      request = make_request(GROUP_BASE + 20'(4 * random_below(48)), random32(), random32());
      request.privileged = chance(50);
      case (random_below(3))
        0: request.trans = IDLE;
        1: request.trans = BUSY;
        default: request.select = 1'b0;
      endcase
      ahb_submit(request, id);
      ahb_wait(id);
    end else begin
      request = make_request(GROUP_BASE + 20'(4 * random_below(48)), 1'b1, random32());
      request.select = 1'b0;
      request.other_wait = 1 + random_below(4);
      ahb_submit(request, id);
      request = make_request(chance(50) ? STATUS_ADDRESS : GROUP_BASE + 20'(4 * random_below(48)), 1'b0, 0);
      ahb_submit(request, id);
      ahb_wait(id);
    end
  endtask

  task automatic ahb_traffic();
    traffic_threads++;
    while (!traffic_stop) begin
      random_ahb_operation();
      if (chance(30)) begin
        repeat (random_below(40)) @(posedge hclk);
      end
    end
    traffic_threads--;
  endtask

  task automatic start_traffic(input int member_entries, input bit with_ahb);
    traffic_stop = 1'b0;
    fork
      descriptor_feeder();
      member_feeder(member_entries);
      stall_injector();
    join_none
    if (with_ahb) begin
      fork
        ahb_traffic();
      join_none
    end
    #1;
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    while (traffic_threads > 0) begin
      @(posedge clk);
    end
    ready_stall = 1'b0;
    ready_percent = 100;
  endtask

  task automatic random_final_checks(input bit resync);
    int words[$];
    logic [31:0] data;
    drain(50000);
    ahb_flush();
    if (resync) begin
      read_counters(random_pool, 1'b1);
    end
    read_counters(random_pool, 1'b0);
    for (int w = 0; w < 16; w++) begin
      words.push_back(w);
    end
    for (int w = 200; w < 208; w++) begin
      words.push_back(w);
    end
    if (resync) begin
      read_membership(words, 1'b1);
      member_resync_pending = 1'b0;
    end
    read_membership(words, 1'b0);
    status_read(data);
    if (data[GROUP_PENDING]) begin
      error("GROUP_PENDING still set after the traffic");
    end
  endtask

  task automatic test_random();
    random_setup();
    ahb_writes_on = 1'b1;
    ahb_clears_on = 1'b1;
    start_traffic(64, 1'b1);
    for (int phase = 0; phase < 4; phase++) begin
      desc_idle_percent = phase == 0 ? 0 : random_below(60);
      member_idle_percent = random_below(90);
      ready_percent = phase == 1 ? 100 : 20 + random_below(81);
      wait_cycles(4000);
    end
    stop_traffic();
    random_final_checks(1'b0);
  endtask

  // design review findings

  task automatic send_group(input int group, input int count, input int length);
    for (int n = 0; n < count; n++) begin
      desc_queue.push_back(descriptor_word(group, length < 0 ? random_below(65536) : length, int'(next_tag)));
      next_tag++;
    end
  endtask

  // R1 back-to-back descriptors
  task automatic test_back_to_back();
    int index[$];
    int port[$];
    int used[$];
    int shapes[5][$];
    shapes[0] = '{40};
    shapes[1] = '{40, 40};
    shapes[2] = '{40, 48, 56, 40, 48, 56};
    shapes[3] = '{40, 40, 40, 40, 40, 40};
    shapes[4] = '{40, 41, 42, 43, 44, 45};
    for (int s = 0; s < 5; s++) begin
      port.delete();
      for (int k = 0; k < shapes[s].size(); k++) begin
        port.push_back(k);
      end
      put_packed_list(100 + s, shapes[s], port);
    end
    used = '{40, 41, 42, 43, 44, 45, 48, 56};
    clear_counters(used);
    ready_percent = 100;
    for (int s = 0; s < 5; s++) begin
      for (int gap = 0; gap < 5; gap++) begin
        desc_gap = gap;
        send_group(100 + s, 40, -1);
        drain(10000);
      end
      read_counters(used, 1'b0);
    end
    desc_gap = 0;
  endtask

  // R9 uncontended latency
  // The last counter write is not seen at the ports, so this measures acceptance to completion and
  // checks the counts.
  task automatic test_latency();
    int index[$];
    int port[$];
    longint latency;
    index = '{200, 208, 201, 209, 202, 210};
    port = '{0, 1, 2, 3, 4, 5};
    put_packed_list(110, index, port);
    index = '{216, 225, 234, 243, 252, 261};
    put_packed_list(111, index, port);
    clear_counters('{200, 208, 201, 209, 202, 210, 216, 225, 234, 243, 252, 261});
    for (int g = 110; g < 112; g++) begin
      drain(1000);
      wait_cycles(50);
      send_group(g, 1, 1500);
      drain(1000);
      latency = last_completion_latency;
      $display("FIGURE completion_latency_cycles %0d", latency);
      if (latency > 40) begin
        error($sformatf("completion of an uncontended six-copy chunk took %0d cycles", latency));
      end
    end
    read_counters('{200, 208, 201, 209, 202, 210, 216, 225, 234, 243, 252, 261}, 1'b0);
  endtask

  // R6 credits after a read sweep
  task automatic test_credit_sweep();
    int bank_counters[$];
    int hot[$];
    int index[$];
    int port[$];
    for (int row = 0; row < 256; row++) begin
      bank_counters.push_back(3 + 8 * row);
    end
    // Make 513 reads, so that a credit wrongly returned for each does not cancel out in a credit
    // counter of up to nine bits.
    clear_counters(bank_counters);
    read_counters(bank_counters, 1'b0);
    read_counters('{3}, 1'b0);
    for (int g = 0; g < 20; g++) begin
      index.delete();
      port.delete();
      for (int k = 0; k < 6; k++) begin
        index.push_back(3 + 16 * (6 * g + k));
        port.push_back(k);
        hot.push_back(3 + 16 * (6 * g + k));
      end
      put_packed_list(120 + g, index, port);
    end
    ahb_flush();
    ready_percent = 100;
    for (int n = 0; n < 300; n++) begin
      send_group(120 + n % 20, 1, -1);
    end
    drain(20000);
    read_counters(bank_counters, 1'b0);
  endtask

  // R6 credits after a few reads
  // A credit wrongly returned for a read entry stays with the walker, whose credit count wraps: a
  // long sweep of reads can end on the right count, and a count that wraps to zero stops the bank.
  // Rounds of one, two and three reads of bank 5, each followed at once by a hot burst to one of
  // its macros, pass through every count modulo 16.
  task automatic test_credit_reads();
    int hot[$];
    int others[$];
    int index[$];
    int port[$];
    int reads[$];
    for (int g = 0; g < 2; g++) begin
      index.delete();
      port.delete();
      for (int k = 0; k < 6; k++) begin
        index.push_back(5 + 16 * (6 * g + k));
        port.push_back(k);
        hot.push_back(5 + 16 * (6 * g + k));
      end
      put_packed_list(160 + g, index, port);
    end
    for (int r = 0; r < 8; r++) begin
      others.push_back(13 + 16 * (20 + r));
    end
    clear_counters(hot);
    clear_counters(others);
    ready_percent = 100;
    for (int round = 0; round < 24; round++) begin
      for (int n = 0; n <= round % 3; n++) begin
        reads.push_back(chance(50) ? hot[random_below(hot.size())] : others[random_below(others.size())]);
      end
      read_counters(reads, 1'b0);
      reads.delete();
      for (int n = 0; n < 12; n++) begin
        send_group(160 + n % 2, 1, -1);
      end
      drain(2000);
    end
    read_counters(hot, 1'b0);
  endtask

  // Merge behind older entries
  // Each bank gets three pairs of updates on distinct rows of one macro, and the next descriptor's
  // single copy merges into the youngest of them. Port 0 of that bank then stays idle while the
  // merged entry waits behind the older ones. Every update counts once (interface specification,
  // Where requests meet).
  task automatic test_merge_wait();
    int rows[6];
    int index[$];
    int port[$];
    int used[$];
    rows = '{62, 64, 66, 68, 70, 72};
    for (int b = 0; b < 8; b++) begin
      index.delete();
      port.delete();
      for (int k = 0; k < 6; k++) begin
        index.push_back(b + 8 * rows[k]);
        port.push_back(k);
        used.push_back(b + 8 * rows[k]);
      end
      put_packed_list(400 + 2 * b, index, port);
      put_packed_list(401 + 2 * b, '{b + 8 * rows[4]}, '{6});
    end
    clear_counters(used);
    ready_percent = 100;
    for (int gap = 0; gap < 4; gap++) begin
      desc_gap = gap;
      for (int b = 0; b < 8; b++) begin
        send_group(400 + 2 * b, 1, 1000 + b);
        send_group(401 + 2 * b, 1, 3000 + b);
        drain(2000);
      end
    end
    desc_gap = 0;
    read_counters(used, 1'b0);
  endtask

  // Deep bank queue
  // Queue slots are taken from both ends, and the credit loop keeps a bank's queue short. A list
  // that repeats a row across a pair of lanes, after lists on both macros, fills the upper slots of
  // one macro while a read-and-clear of another row waits; the read is swept over the burst.
  task automatic test_queue_fill();
    int rows[3][$];
    int used[$];
    int index[$];
    int port[$];
    bit taken[256];
    rows[0] = '{14, 16, 151, 155, 251, 0, 22, 22, 22, 241};
    rows[1] = '{135, 94, 194, 70, 130, 144, 36, 110, 100};
    rows[2] = '{16, 18, 18, 244, 24, 0};
    for (int b = 0; b < 8; b++) begin
      taken = '{default: 1'b0};
      taken[248] = 1'b1;
      used.push_back(b + 8 * 248);
      for (int n = 0; n < 3; n++) begin
        index.delete();
        port.delete();
        foreach (rows[n][k]) begin
          index.push_back(b + 8 * rows[n][k]);
          port.push_back(k);
          if (!taken[rows[n][k]]) begin
            taken[rows[n][k]] = 1'b1;
            used.push_back(b + 8 * rows[n][k]);
          end
        end
        put_packed_list(170 + 3 * b + n, index, port);
      end
    end
    clear_counters(used);
    ready_percent = 100;
    for (int b = 0; b < 8; b++) begin
      for (int read_delay = 2; read_delay < 8; read_delay++) begin
        for (int gap = 0; gap < 3; gap++) begin
          send_group(170 + 3 * b, 1, -1);
          wait_cycles(read_delay);
          post_read(CLEAR_BASE + 20'(8 * (b + 8 * 248)));
          post_read(CLEAR_BASE + 20'(8 * (b + 8 * 248) + 4));
          wait_cycles(gap);
          send_group(171 + 3 * b, 1, -1);
          send_group(172 + 3 * b, 1, -1);
          ahb_flush();
          drain(3000);
        end
      end
    end
    read_counters(used, 1'b0);
  endtask

  // R7 read-and-clear race
  task automatic test_clear_race();
    int index[$];
    int port[$];
    logic [63:0] value;
    int reads;
    index = '{1234, 1234, 1234, 1234, 1234, 1234};
    port = '{1, 2, 3, 4, 5, 6};
    put_packed_list(150, index, port);
    index = '{1234};
    put_packed_list(151, index, '{7});
    clear_counters('{1234});
    ready_percent = 100;
    for (int round = 0; round < 2; round++) begin
      for (int n = 0; n < 600; n++) begin
        send_group(150 + (round == 1 && n % 3 == 0), 1, 100);
      end
      desc_idle_percent = round == 1 ? 30 : 0;
      reads = 0;
      while (desc_queue.size() > 0) begin
        read_counter(1234, chance(75), value);
        if (value[63:28] != 36'(value[27:0]) * 100) begin
          error($sformatf("counter 1234 snapshot %h: bytes are not 100 times the packets", value));
        end
        reads++;
      end
      $display("clear race round %0d: %0d snapshots", round, reads);
      drain(10000);
      read_counters('{1234}, 1'b0);
    end
    desc_idle_percent = 0;
  endtask

`ifdef QUEUE_PROBE
  // updates kept out of an entry ahead of a queued read of their row, counted by the merge probe
  int merge_held_back = 0;
`endif

  // Read-and-clear held behind its macro
  // A read-and-clear of counter X in bank 6 waits behind a burst of twelve copies on distinct rows of X's
  // macro, with copies of X close behind, so that some arrive while the read waits behind an older entry
  // of X. Those must take a new entry behind the read. The read follows a counter read of another bank
  // back to back, which brings it to its queue as late after its address phase as it can come, and
  // copies of X accepted after the bound then arrive one to three cycles after it. The burst is swept
  // over the read, and the walker has a free cycle between descriptors to keep its latency short. The
  // sweep takes 16 cycles and the OUTCOME_DEPTH hclk cycles for which the first read's request stays
  // up, since the held read's entry moves with them.
  task automatic test_read_wait();
    int index[$];
    int port[$];
    int hot[$];
    int target;
    int other;
    int first;
    int sweep;
    longint cut_before;
`ifdef QUEUE_PROBE
    int held_before;
    held_before = merge_held_back;
`endif
    cut_before = order_cut_reads;
    if (!$value$plusargs("read_wait_first=%d", first)) begin
      first = 14;
    end
    for (int g = 0; g < 2; g++) begin
      index.delete();
      port.delete();
      for (int k = 0; k < 6; k++) begin
        index.push_back(14 + 16 * (2 + 6 * g + k));
        port.push_back(k);
        hot.push_back(14 + 16 * (2 + 6 * g + k));
      end
      put_packed_list(250 + g, index, port);
    end
    target = 14 + 16 * 30;
    other = 15 + 16 * 30;
    put_packed_list(252, '{target}, '{9});
    clear_counters(hot);
    clear_counters('{target, other});
    desc_gap = 1;
    sweep = 16 + ceil_div(mra_pkg::OUTCOME_DEPTH * hclk_period_ps, clk_period_ps);
    for (int delay = first; delay < first + sweep; delay++) begin
      post_read(COUNTER_BASE + 20'(8 * other));
      post_read(CLEAR_BASE + 20'(8 * target));
      post_read(CLEAR_BASE + 20'(8 * target + 4));
      wait_cycles(delay);
      send_group(250, 1, -1);
      send_group(251, 1, -1);
      send_group(252, 8, -1);
      ahb_flush();
      drain(3000);
    end
    desc_gap = 0;
    read_counters(hot, 1'b0);
    read_counters('{target, other}, 1'b0);
    if (order_cut_reads == cut_before) begin
      error("READ WAIT FAIL: no read of the held counter left out a later update");
    end
`ifdef QUEUE_PROBE
    if (merge_held_back == held_before) begin
      error("READ WAIT FAIL: no update met an older entry of its row ahead of the held read");
    end
    $display("READ WAIT %0d updates kept out of an entry ahead of the held read", merge_held_back - held_before);
`endif
  endtask

  // Bank queue order and depth
  // Every bank gets a hot burst on one counter macro, with eight lists of six copies on distinct
  // rows. A counter read is made in each cycle of the burst, once right after the completion of a
  // descriptor that updates its counter, and once just ahead of an update of its row.
  task automatic test_queue_order();
    int index[$];
    int port[$];
    int hot[$];
    int quiet[2];
    int target;
    int tag;
    int waited;
    chunk_next = 0;
    ready_percent = 100;
    test_read_wait();
    for (int b = 0; b < 8; b++) begin
      hot.delete();
      for (int g = 0; g < 8; g++) begin
        index.delete();
        port.delete();
        for (int k = 0; k < 6; k++) begin
          index.push_back(b + 16 * (6 * g + k + 1));
          port.push_back(k);
          hot.push_back(b + 16 * (6 * g + k + 1));
        end
        put_packed_list(300 + 8 * b + g, index, port);
      end
      quiet[0] = b + 16 * 100;
      quiet[1] = b + 8 + 16 * 100;
      clear_counters(hot);
      clear_counters('{quiet[0], quiet[1]});

      // a read holding its entry in each cycle of the burst
      for (int delay = 2; delay < 14; delay++) begin
        send_group(300 + 8 * b + delay % 8, 24, -1);
        wait_cycles(delay);
        post_read(CLEAR_BASE + 20'(8 * quiet[delay % 2]));
        post_read(CLEAR_BASE + 20'(8 * quiet[delay % 2] + 4));
        ahb_flush();
        drain(3000);
      end

      // read-and-clear as soon as a descriptor of its counter has completed
      for (int position = 0; position < 6; position++) begin
        tag = (int'(next_tag) + 4 + 3 * position) % 65536;
        target = hot[6 * ((4 + 3 * position) % 8) + position];
        watch_tags = 1'b1;
        for (int n = 0; n < 24; n++) begin
          send_group(300 + 8 * b + n % 8, 1, -1);
        end
        waited = 0;
        while (!tag_complete_cycle.exists(tag) && waited < 2000) begin
          @(posedge clk);
          waited++;
        end
        post_read(CLEAR_BASE + 20'(8 * target));
        post_read(CLEAR_BASE + 20'(8 * target + 4));
        ahb_flush();
        drain(3000);
        watch_tags = 1'b0;
        tag_accept_cycle.delete();
        tag_complete_cycle.delete();
      end

      // read-and-clear followed by an update of its row
      // The update of the read's row comes last in a burst, and the read is swept over the burst.
      for (int delay = 0; delay < 24; delay++) begin
        send_group(300 + 8 * b + 1, 3, -1);
        send_group(300 + 8 * b, 1, -1);
        wait_cycles(delay);
        post_read(CLEAR_BASE + 20'(8 * hot[delay % 6]));
        post_read(CLEAR_BASE + 20'(8 * hot[delay % 6] + 4));
        ahb_flush();
        drain(3000);
      end
      read_counters(hot, 1'b0);
    end
    test_queue_slot_ages();
    test_queue_peak_read();
  endtask

  // Slot 4 against slot 10
  // A burst on one macro of bank 3 cycles its entries through the low slots, and a bubble (one copy on bank 5), a
  // chunk of four, a second bubble and a pair then fill slot 4, a lower slot and slot 10 in that order while slot
  // 11 is still taken. If slot 10 is taken as older than slot 4, the three block one another and the macro stops.
  // Single copies ahead of the first bubble shift the burst over the six phases of the credit loop, of which only
  // some make this arrangement with the current timing of the lanes. The debug build fails the run if none does,
  // and +slot_age_phase=N runs phase N alone.
  task automatic test_queue_slot_ages();
    int rows[$];
    int index[$];
    int port[$];
    int next;
    int bubble;
    int only_phase;
    for (int k = 49; k < 100; k++) begin
      rows.push_back(3 + 16 * k);
    end
    bubble = 5 + 16 * 127;

    // distinct rows of macro 0 in four chunks of six, one of four, a pair and single copies
    next = 0;
    for (int g = 0; g < 6; g++) begin
      index.delete();
      port.delete();
      for (int k = 0; k < (g < 4 ? 6 : g == 4 ? 4 : 2); k++) begin
        index.push_back(rows[next]);
        port.push_back(k);
        next++;
      end
      put_packed_list(400 + g, index, port);
    end
    put_packed_list(406, '{bubble}, '{12});
    for (int g = 0; g < 21; g++) begin
      put_packed_list(410 + g, '{rows[next + g]}, '{13});
    end
    clear_counters(rows);
    clear_counters('{bubble});
    ready_percent = 100;

    // one burst per phase, then every count
`ifdef QUEUE_PROBE
    slot_ages_open();
`endif
    if (!$value$plusargs("slot_age_phase=%d", only_phase)) begin
      only_phase = -1;
    end
    for (int phase = 0; phase < 6; phase++) begin
      if (only_phase >= 0 && phase != only_phase) begin
        continue;
      end
      for (int g = 0; g < 4; g++) begin
        send_group(400 + g, 1, -1);
      end
      for (int n = 0; n < phase; n++) begin
        send_group(410 + n, 1, -1);
      end
      send_group(406, 1, -1);
      send_group(404, 1, -1);
      send_group(406, 1, -1);
      send_group(405, 1, -1);
      for (int n = phase; n < 21; n++) begin
        send_group(410 + n, 1, -1);
      end
      drain(3000);
`ifdef QUEUE_PROBE
      slot_ages_phase(phase);
`endif
    end
`ifdef QUEUE_PROBE
    slot_ages_close();
`endif
    read_counters(rows, 1'b0);
    read_counters('{bubble}, 1'b0);
  endtask
`ifdef QUEUE_PROBE

  // Slot-age arrangement
  // Slots 4, j and 10 of one macro of bank 3 hold entries that entered in that order, and slot 4 waits
  // through an edge at which the age matrix loads. An age of slot 4 against slot 10 that changes on such an
  // edge closes a cycle of three ages, so the scenario is worth its time only while this happens.
  int slot_ages_edges;
  int slot_ages_mark;
  string slot_ages_phases;

  always @(posedge clk) begin : slot_ages_probe
    logic [mra_pkg::QUEUE_DEPTH-1:0] valid;
    logic [mra_pkg::QUEUE_DEPTH-1:0] same;
    logic [mra_pkg::QUEUE_DEPTH-1:0][mra_pkg::QUEUE_DEPTH-1:0] older;
    bit age_load;
    if (checks_on && rst_n) begin
      valid = dut.bank[3].u_bank.u_queue.valid_q;
      older = dut.bank[3].u_bank.u_queue.older;
      for (int i = 0; i < mra_pkg::QUEUE_DEPTH; i++) begin
        same[i] = dut.bank[3].u_bank.u_queue.row_q[i][0] == dut.bank[3].u_bank.u_queue.row_q[4][0];
      end
      age_load = |dut.bank[3].u_bank.u_queue.upd_valid || dut.bank[3].u_bank.u_queue.ctr_accept_q;
      if (valid[4] && valid[10] && same[10] && older[10][4] && !dut.bank[3].u_bank.u_queue.issuing[4] && age_load) begin
        for (int j = 0; j < mra_pkg::QUEUE_DEPTH; j++) begin
          if (valid[j] && same[j] && older[j][4] && older[10][j]) begin
            slot_ages_edges++;
            break;
          end
        end
      end
    end
  end

  function automatic void slot_ages_open();
    slot_ages_mark = slot_ages_edges;
    slot_ages_phases = "";
  endfunction

  function automatic void slot_ages_phase(input int phase);
    if (slot_ages_edges > slot_ages_mark) begin
      slot_ages_phases = {slot_ages_phases, $sformatf(" %0d", phase)};
    end
    slot_ages_mark = slot_ages_edges;
  endfunction

  function automatic void slot_ages_close();
    // The bench's verdict alone leaves the run's exit status at zero.
    if (slot_ages_phases == "") begin
      error("slot ages: no phase held slots 4, j and 10 of bank 3 in that order across an age load, so the scenario tests nothing");
      $error("SLOT AGES FAIL: the slot-age scenario missed its arrangement");
    end else begin
      $display("slot ages: arrangement held in phases%s", slot_ages_phases);
    end
  endfunction
`endif

  // Read at the deepest fill
  // A burst of 24 copies on distinct rows of one macro fills a bank queue as far as the credits allow,
  // and with 16 credits a counter read taken at the peak brings the queue's demand to all 12 entries.
  // Each burst starts 10 cycles after a list of six copies of one counter of the same macro. A read-and-clear
  // of that counter follows the list's completion after a delay swept over the burst, so its value is
  // exact, and the burst's counters are read at the end.
  task automatic test_queue_peak_read();
    int index[$];
    int port[$];
    int hot[$];
    int target;
    int tag;
    int waited;
    ready_percent = 100;
    for (int b = 0; b < 8; b++) begin
      hot.delete();
      for (int g = 0; g < 4; g++) begin
        index.delete();
        port.delete();
        for (int k = 0; k < 6; k++) begin
          index.push_back(b + 16 * (101 + 6 * g + k));
          port.push_back(6 * g + k);
          hot.push_back(b + 16 * (101 + 6 * g + k));
        end
        put_packed_list(440 + 5 * b + g, index, port);
      end
      target = b + 16 * 125;
      put_packed_list(444 + 5 * b, '{target, target, target, target, target, target}, '{24, 25, 26, 27, 28, 29});
      clear_counters(hot);
      clear_counters('{target});

      for (int delay = 0; delay < 12; delay++) begin
        tag = int'(next_tag);
        watch_tags = 1'b1;
        send_group(444 + 5 * b, 1, -1);
        wait_cycles(10);
        for (int g = 0; g < 4; g++) begin
          send_group(440 + 5 * b + g, 1, -1);
        end
        waited = 0;
        while (!tag_complete_cycle.exists(tag) && waited < 2000) begin
          @(posedge clk);
          waited++;
        end
        if (!tag_complete_cycle.exists(tag)) begin
          error($sformatf("the list of counter %0d did not complete within %0d cycles", target, waited));
        end
        wait_cycles(delay);
        post_read(CLEAR_BASE + 20'(8 * target));
        post_read(CLEAR_BASE + 20'(8 * target + 4));
        ahb_flush();
        drain(3000);
        watch_tags = 1'b0;
        tag_accept_cycle.delete();
        tag_complete_cycle.delete();
      end
      read_counters(hot, 1'b0);
      read_counters('{target}, 1'b0);
    end
  endtask

  task automatic test_directed();
    int all[$];
    chunk_next = 0;
    test_back_to_back();
    test_latency();
    test_credit_sweep();
    test_credit_reads();
    test_queue_fill();
    test_clear_race();
    test_slot_seven_merge();
    test_merge_wait();
    test_hot_bank();
  endtask

  // Hot bank
  // Eight packed lists of four chunks count on bank 5 alone, copy n of them on row n, so the copies
  // alternate between the bank's macros and no row repeats within a round. Descriptors name the lists
  // in round robin with valid held high and completions always taken, so the credit loop sets the
  // pace. The copies of the descriptors completed in 3,000 cycles after 300 of warm-up give the figure.
  localparam int HOT_LISTS = 8;
  localparam int HOT_COPIES = 24;
  localparam int HOT_WARMUP_CYCLES = 300;
  localparam int HOT_WINDOW_CYCLES = 3000;

  task automatic test_hot_bank();
    int index[$];
    int port[$];
    int hot[$];
    int copy;
    int descriptors;
    longint start;
    longint window;
    real rate;
    for (int g = 0; g < HOT_LISTS; g++) begin
      index.delete();
      port.delete();
      for (int k = 0; k < HOT_COPIES; k++) begin
        copy = HOT_COPIES * g + k;
        index.push_back(5 + 8 * copy);
        port.push_back(copy % 32);
        hot.push_back(5 + 8 * copy);
      end
      put_packed_list(500 + g, index, port);
    end
    clear_counters(hot);
    drain(3000);

    // The bank takes at most two copies a cycle, and forty rounds outlast the window even at that rate.
    descriptors = 40 * HOT_LISTS;
    ready_percent = 100;
    desc_idle_percent = 0;
    desc_gap = 0;
    for (int n = 0; n < descriptors; n++) begin
      send_group(500 + n % HOT_LISTS, 1, -1);
    end
    while (!desc_valid) begin
      @(posedge clk);
    end
    wait_cycles(HOT_WARMUP_CYCLES);
    window_copies = 0;
    window_open = 1'b1;
    start = cycle;
    wait_cycles(HOT_WINDOW_CYCLES);
    window_open = 1'b0;
    window = cycle - start;
    if (desc_queue.size() == 0) begin
      error("hot bank: the descriptors ran out before the end of the window");
    end
    rate = real'(window_copies) / real'(window);
    drain(20000);
    read_counters(hot, 1'b0);
    $display("hot bank: %0d copies counted in %0d cycles", window_copies, window);
    $display("FIGURE hot_bank_updates_per_cycle %0.3f", rate);
  endtask

`ifdef QUEUE_PROBE
  // port-0 merges into another slot while bank 0's slot 7 holds 4 or more packets
  int slot_seven_reach = 0;

  always @(posedge clk) begin : slot_seven_probe
    if (checks_on && rst_n && |dut.bank[0].u_bank.u_queue.target_q[0] && !dut.bank[0].u_bank.u_queue.fresh_q[0]
        && !dut.bank[0].u_bank.u_queue.target_q[0][7] && dut.bank[0].u_bank.u_queue.packets_q[7][2] === 1'b1) begin
      slot_seven_reach++;
    end
  end
`endif

  // Port-0 merge beside slot 7
  // A merge adds the packets of its own slot only, while every other slot keeps its deltas. A burst of
  // 16 copies on distinct rows of one macro of bank 0 brings port 1 down to slot 7 when the walker has
  // 16 credits (with 11 it stops at slot 9), and copies of the row that lands there merge into it, to three
  // packets after one same-row pair and five after three. Then a row that port 0 took a cycle earlier merges
  // again on port 0, into an entry of one packet.
  task automatic test_slot_seven_merge();
    int index[$];
    int port[$];
    int used[$];
    int tail[2];
    int wrong_before;
`ifdef QUEUE_PROBE
    int reach_before;
    reach_before = slot_seven_reach;
`endif
    wrong_before = packets_wrong;
    tail = '{2, 6};
    for (int n = 0; n < 2; n++) begin
      index.delete();
      port.delete();
      for (int k = 0; k < 16; k++) begin
        index.push_back(8 * (2 * (20 + k)));
        port.push_back(k % 8);
      end
      for (int k = 0; k < tail[n]; k++) begin
        index.push_back(index[15]);
        port.push_back(8 + k);
      end
      put_packed_list(530 + n, index, port);
    end
    used = index[0:15];
    put_packed_list(532, '{8 * 160, 8 * 162, 8 * 160, 8 * 164}, '{2, 3, 4, 5});
    used.push_back(8 * 160);
    used.push_back(8 * 162);
    used.push_back(8 * 164);
    clear_counters(used);
    ready_percent = 100;
    for (int n = 0; n < 2; n++) begin
      send_group(530 + n, 1, -1);
      drain(3000);
      send_group(532, 1, -1);
      drain(3000);
      read_counters(used, 1'b0);
    end
`ifdef QUEUE_PROBE

    // With 11 credits slot 7 is never filled, so the reach is required only where the credits allow it.
    if ($test$plusargs("slot_seven_reach") && slot_seven_reach == reach_before) begin
      error("SLOT SEVEN REACH FAIL: no port-0 merge went beside a slot 7 of 4 or more packets in bank 0");
    end
    $display("SLOT SEVEN %0d port-0 merges beside a slot 7 of 4 or more packets", slot_seven_reach - reach_before);

    // The bench's verdict alone leaves the run's exit status at zero.
    if (packets_wrong > wrong_before) begin
      $error("MERGE COUNT FAIL: bank 0 read a wrong packet count after port-0 merges beside slot 7");
    end
`endif
  endtask

  // tables, membership and slave

  int table_pool[$];

  // R4 list switch under traffic
  task automatic test_list_switch();
    int index[$];
    int port[$];
    int shape[$];
    logic [31:0] entry;
    logic [31:0] old_entry;
    logic [31:0] data;
    logic [127:0] value;
    int old_head;
    int old_count;
    int polls;
    counter_pool(64, table_pool);
    clear_counters(table_pool);

    // initial lists
    random_copies(45, table_pool, index, port);
    shape = '{6, 6, 6, 6, 6, 6, 6, 3};
    put_chunks(index, port, shape, old_entry);
    put_group(200, old_entry);
    random_copies(5, table_pool, index, port);
    put_packed_list(201, index, port);
    ahb_flush();
    ready_percent = 60;
    for (int round = 0; round < 3; round++) begin
      desc_idle_percent = 20;
      for (int n = 0; n < 150; n++) begin
        send_group(chance(70) ? 200 : 201, 1, -1);
      end
      wait_cycles(100);

      // new list and switch
      random_copies(7 + 6 * round, table_pool, index, port);
      shape.delete();
      for (int left = index.size(); left > 0; left -= 6) begin
        shape.push_back(left > 6 ? 6 : left);
      end
      put_chunks(index, port, shape, entry);
      ahb_flush();
      write_word(GROUP_BASE + 20'(4 * 200), entry);
      polls = 0;
      do begin
        status_read(data);
        polls++;
        if (polls > 2000) begin
          bench_fail("GROUP_PENDING never clears");
        end
      end while (data[GROUP_PENDING]);

      // old chunks reused
      old_head = int'(old_entry[8:0]);
      old_count = int'(old_entry[25:16]);
      random_copies(6 * old_count, table_pool, index, port);
      for (int c = 0; c < old_count; c++) begin
        value = chunk_value(index, port, 6 * c, 6, c + 1 < old_count ? old_head + c + 1 : old_head, 6);
        put_chunk(old_head + c, value);
      end
      put_group(202 + round, group_entry(old_head, old_count, 1'b1));
      old_entry = entry;

      // copies edited in place
      old_head = int'(group_shadow[201][8:0]);
      old_count = chunk_shadow[old_head][98:96] == 3'd5 ? 4 : 5;
      random_copies(old_count, table_pool, index, port);
      value = chunk_value(index, port, 0, old_count, int'(chunk_shadow[old_head][120:112]), old_count);
      put_chunk(old_head, value);
      ahb_flush();
      for (int n = 0; n < 60; n++) begin
        send_group(chance(50) ? 200 : 201 + random_below(2 + round), 1, -1);
      end
      drain(20000);
    end
    desc_idle_percent = 0;
    ready_percent = 100;
    read_counters(table_pool, 1'b0);
  endtask

  // GROUP_PENDING must also cover descriptors that have no walk slot yet. Group 240 + k walks one
  // looping chunk 40 (k + 1) times, so the last descriptor looked up before the writes runs longest
  // and an early clear shows as a STATUS read of 0 well before its completion.
  task automatic test_group_pending();
    int index[$];
    int port[$];
    int accepted;
    int stuck;
    int reads;
    int set_after_release;
    logic [31:0] data;
    logic [31:0] short_entry;
    longint issue;
    index = '{600, 601, 602, 603, 604, 605};
    port = '{8, 9, 10, 11, 12, 13};
    for (int k = 0; k < 12; k++) begin
      put_chunk(330 + k, chunk_value(index, port, 0, 6, 330 + k, 6));
      put_group(240 + k, group_entry(330 + k, 40 * (k + 1), 1'b1));
    end
    index = '{606, 607};
    port = '{14, 15};
    put_chunk(301, chunk_value(index, port, 0, 2, 0, 2));
    short_entry = group_entry(301, 1, 1'b1);
    clear_counters('{600, 601, 602, 603, 604, 605, 606, 607});
    drain(1000);

    // block filled with long walks
    ready_stall = 1'b1;
    accepted = accepted_descriptors;
    for (int k = 0; k < 12; k++) begin
      send_group(240 + k, 1, 64);
    end
    stuck = 0;
    while (stuck < 100) begin
      @(posedge clk);
      stuck = desc_ready && (desc_valid || desc_queue.size() > 0) ? 0 : stuck + 1;
    end
    accepted = int'(accepted_descriptors) - accepted;

    // group writes while stalled
    old_completion_count = 0;
    old_completion_last = 0;
    watch_old_lists = 1'b1;
    for (int k = 0; k < 12; k++) begin
      write_word(GROUP_BASE + 20'(4 * (240 + k)), short_entry);
    end
    for (int n = 0; n < 4; n++) begin
      status_read(data);
      if (!data[GROUP_PENDING]) begin
        error("GROUP_PENDING is clear while completions of older descriptors are stalled");
      end
    end

    // release and poll
    ready_stall = 1'b0;
    ready_percent = 100;
    reads = 0;
    set_after_release = 0;
    do begin
      issue = cycle;
      status_read(data);
      reads++;
      if (data[GROUP_PENDING]) begin
        set_after_release++;
      end
      if (reads > 4000) begin
        bench_fail("GROUP_PENDING never clears after the stall");
      end
    end while (data[GROUP_PENDING]);
    drain(50000);
    watch_old_lists = 1'b0;
    $display("group pending: %0d descriptors taken, %0d on the old lists, the last completed in cycle %0d; GROUP_PENDING read 0 in cycle %0d",
             accepted, old_completion_count, old_completion_last, issue);
    if (set_after_release == 0) begin
      error("GROUP_PENDING was clear right after completions were released, with long walks still to finish");
    end
    if (old_completion_last > issue + 40) begin
      error($sformatf("GROUP_PENDING read 0 in cycle %0d before the last older descriptor completed in cycle %0d", issue,
                      old_completion_last));
    end
    status_read(data);
    read_counters('{600, 601, 602, 603, 604, 605, 606, 607}, 1'b0);
  endtask

  // membership
  task automatic test_membership();
    int words[$];
    logic [31:0] value;
    logic [31:0] data;
    for (int w = 20; w < 28; w++) begin
      value = random32();
      for (int k = 0; k < 4; k++) begin
        if (value[8 * k +: 8] == 8'h00 || value[8 * k +: 8] == 8'hFF) begin
          value[8 * k +: 8] = 8'h5A;
        end
      end
      write_word(MEMBERSHIP_BASE + 20'(4 * w), value);
      read_word(MEMBERSHIP_BASE + 20'(4 * w), data);
      words.push_back(w);
    end

    // join then leave
    for (int e = 80; e < 112; e++) begin
      member_queue.push_back(random_member_op(e) & ~32'h3_0000 | membership_word(0, JOIN));
      member_queue.push_back(random_member_op(e) & ~32'h3_0000 | membership_word(0, LEAVE));
    end
    drain(2000);
    read_membership(words, 1'b0);

    // back-to-back updates
    for (int n = 0; n < 100; n++) begin
      member_queue.push_back(membership_word(84, JOIN));
    end
    for (int n = 0; n < 200; n++) begin
      member_queue.push_back(random_member_op(88 + random_below(4)));
    end
    for (int n = 0; n < 20; n++) begin
      member_queue.push_back(membership_word(92 + random_below(4), random_below(2) * 3));
    end
    read_membership(words, 1'b0);
    drain(2000);
    read_membership(words, 1'b0);

    // saturation and sticky bits
    write_word(MEMBERSHIP_BASE + 20'(4 * 30), 32'h00FF_00FF);
    write_word(STATUS_ADDRESS, 32'hF);
    member_queue.push_back(membership_word(120, JOIN));
    member_queue.push_back(membership_word(120, JOIN));
    drain(1000);
    wait_cycles(sticky_settle_cycles);
    status_read(data);
    write_word(STATUS_ADDRESS, 32'(1 << JOIN_SATURATED));
    status_read(data);
    member_queue.push_back(membership_word(121, LEAVE));
    member_queue.push_back(membership_word(123, LEAVE));
    drain(1000);
    wait_cycles(sticky_settle_cycles);
    status_read(data);
    read_membership('{30}, 1'b0);
    write_word(STATUS_ADDRESS, 32'hFFFF_FFF0);
    status_read(data);
    write_word(STATUS_ADDRESS, 32'(1 << LEAVE_AT_ZERO));
    status_read(data);
  endtask

  // V1 sticky bits against a clear
  // A join at 255 or a leave at 0 is accepted at swept offsets from the OKAY of a STATUS clear of its
  // bit, after an update to another word of its own macro (which holds it a cycle in the membership
  // pipeline) or of the other macro. The clear's address phase comes at an early or a late phase of hclk
  // against clk, alone or behind a counter read, whose request falls with its outcome only OUTCOME_DEPTH
  // hclk edges after its data phase and so holds the clear back. Alone means that the slave has had time
  // to take down the request of the transfer before, since it would otherwise hold the clear back too. The
  // latest offset at which the clear still wins must come one edge earlier behind the held update. Alone,
  // an update held a cycle from the first offset that keeps its bit set it on the clear's own edge, where
  // set wins, and that offset follows from the clear's timing at its phase.
  // Each arrangement first pushes its updates with the clear, which gives its earliest offset, and the
  // sweep then starts just before the window. Where that first offset is too late, the clear's address
  // phase waits whole hclk cycles after the phase search, so that the updates can go ahead of it.
  bit status_helper_join;

  task automatic status_clear_trial(input int kind, input int target, input int helper, input bit phase, input bit behind_read,
                                    input int lead, input int pushes, output int offset, output bit kept);
    int flag;
    int id;
    int phase_ps;
    logic [31:0] data;
    flag = kind == 0 ? LEAVE_AT_ZERO : JOIN_SATURATED;
    phase_ps = ((phase ? late_phase_ps : early_phase_ps) - lead * hclk_period_ps) % clk_period_ps;
    if (phase_ps < 0) begin
      phase_ps += clk_period_ps;
    end
    repeat (behind_request_edges) @(posedge hclk);
    wait_phase(1'b0, phase_ps, "STATUS clear race");
    fork
      begin
        repeat (lead) @(negedge hclk);
        if (behind_read) begin
          post_read(COUNTER_BASE + 20'(8 * random_pool[0]));
        end
        ahb_submit(make_request(STATUS_ADDRESS, 1'b1, 32'(1 << flag)), id);
      end
      begin
        repeat (pushes) @(negedge clk);
        member_queue.push_back(membership_word(helper, status_helper_join ? JOIN : LEAVE));
        member_queue.push_back(membership_word(target, kind == 0 ? LEAVE : JOIN));
        status_helper_join = !status_helper_join;
      end
    join
    ahb_wait(id);
    while (member_queue.size() > 0 || memb_valid) begin
      @(posedge clk);
    end
    repeat (2 * sticky_set_edges) @(posedge clk);
    status_read(data);

    // acceptance against the OKAY, in clk edges
    offset = int'((kind == 0 ? sticky_leave_cycle : sticky_join_cycle) - result_finish[id % SLOTS]);
    kept = data[flag];
  endtask

  function automatic void status_clear_record(input int offset, input bit kept, inout int lowest, inout int highest,
                                              inout int kept_from, inout int cleared_to);
    lowest = offset < lowest ? offset : lowest;
    highest = offset > highest ? offset : highest;
    if (kept) begin
      kept_from = offset < kept_from ? offset : kept_from;
    end else begin
      cleared_to = offset > cleared_to ? offset : cleared_to;
    end
  endfunction

  task automatic test_status_clear_race();
    string name;
    string where;
    string wait_text;
    int target;
    int helper;
    int offset;
    int lead;
    int start;
    int sweep;
    int kept_from[2][4][2];
    int cleared_to[2][4][2];
    int lowest;
    int highest;
    int own_edge;
    bit phase;
    bit behind_read;
    bit kept;
    logic [31:0] data;
    member_idle_percent = 0;
    write_word(MEMBERSHIP_BASE + 20'(4 * 40), 32'h5A5A_FF00);
    write_word(MEMBERSHIP_BASE + 20'(4 * 41), 32'h8080_8080);
    write_word(MEMBERSHIP_BASE + 20'(4 * 296), 32'h8080_8080);
    status_helper_join = 1'b1;
    sweep = sticky_clear_window + 8;
    for (int kind = 0; kind < 2; kind++) begin
      target = kind == 0 ? 160 : 161;
      name = kind == 0 ? "LEAVE_AT_ZERO" : "JOIN_SATURATED";
      for (int arrangement = 0; arrangement < 4; arrangement++) begin
        phase = arrangement[0];
        behind_read = arrangement[1];
        where = "alone";
        if (behind_read) begin
          where = "behind a counter read";
        end
        lowest = 1000;
        highest = -1000;
        for (int held = 0; held < 2; held++) begin
          kept_from[kind][arrangement][held] = 1000;
          cleared_to[kind][arrangement][held] = -1000;
          helper = held ? 164 : 4 * 296;
          wait_text = "";
          if (held) begin
            wait_text = ", held a cycle";
          end

          // earliest offset, then the sweep from just before the window
          status_clear_trial(kind, target, helper, phase, behind_read, 0, 0, offset, kept);
          status_clear_record(offset, kept, lowest, highest, kept_from[kind][arrangement][held], cleared_to[kind][arrangement][held]);
          lead = 0;
          if (offset > -(sticky_clear_window + 1)) begin
            lead = ceil_div((offset + sticky_clear_window + 3) * clk_period_ps, hclk_period_ps) + 1;
            status_clear_trial(kind, target, helper, phase, behind_read, lead, 0, offset, kept);
            status_clear_record(offset, kept, lowest, highest, kept_from[kind][arrangement][held], cleared_to[kind][arrangement][held]);
            if (offset > -(sticky_clear_window + 1)) begin
              error($sformatf("%s against a clear, arrangement %0d%s: updates reach offset %0d at the earliest, %0d hclk cycles ahead of the clear",
                              name, arrangement, wait_text, offset, lead));
            end
          end
          start = -(sticky_clear_window + 3) - offset;
          start = start > 0 ? start : 0;
          for (int k = start; k < start + sweep; k++) begin
            if (k > 0 || lead > 0) begin
              status_clear_trial(kind, target, helper, phase, behind_read, lead, k, offset, kept);
              status_clear_record(offset, kept, lowest, highest, kept_from[kind][arrangement][held],
                                  cleared_to[kind][arrangement][held]);
            end
          end
          if (cleared_to[kind][arrangement][held] == -1000 || kept_from[kind][arrangement][held] == 1000
              || cleared_to[kind][arrangement][held] >= kept_from[kind][arrangement][held]) begin
            error($sformatf("%s against a clear, arrangement %0d%s: cleared up to offset %0d, kept from %0d", name,
                            arrangement, wait_text, cleared_to[kind][arrangement][held],
                            kept_from[kind][arrangement][held]));
          end
        end

        // one edge earlier behind the held update
        if (kept_from[kind][arrangement][1] != kept_from[kind][arrangement][0] - 1) begin
          error($sformatf("%s against a clear, arrangement %0d: kept from offset %0d when held a cycle, %0d when not", name,
                          arrangement, kept_from[kind][arrangement][1], kept_from[kind][arrangement][0]));
        end
        if (lowest >= -sticky_clear_window || highest < 0) begin
          error($sformatf("%s against a clear, arrangement %0d: offsets %0d to %0d do not reach both sides of the window", name,
                          arrangement, lowest, highest));
        end

        // Alone, the held update that sets its bit on the clear's own edge is sticky_set_edges ahead of it.
        if (!behind_read) begin
          own_edge = -(sticky_set_edges + (phase ? late_okay_edges : early_okay_edges));
          if (kept_from[kind][arrangement][1] != own_edge) begin
            error($sformatf("%s against a clear, arrangement %0d: kept from offset %0d when held a cycle, where a set on the clear's own edge comes at %0d, so no set on the clear's own edge was seen to win",
                            name, arrangement, kept_from[kind][arrangement][1], own_edge));
          end
        end
        $display("status clear race: %s %s, hclk phase %0d, offsets %0d to %0d, kept from %0d when held a cycle and %0d when not",
                 name, where, phase, lowest, highest,
                 kept_from[kind][arrangement][1], kept_from[kind][arrangement][0]);
      end
    end
    read_membership('{40, 41, 296}, 1'b0);
    write_word(STATUS_ADDRESS, 32'h0000_000C);
    status_read(data);
  endtask

  // AHB-Lite slave
  task automatic test_ahb_slave();
    request_t request;
    int response;
    int id;
    logic [31:0] data;
    logic [63:0] value;
    logic [127:0] chunk;
    int index[$];
    int port[$];
    index = '{700};
    port = '{3};
    put_packed_list(220, index, port);
    put_group(221, 32'h1234_5678);
    clear_counters('{700});
    send_group(220, 25, 10);
    drain(1000);

    // IDLE, BUSY and HSEL
    for (int n = 0; n < 8; n++) begin
      request = make_request(GROUP_BASE + 20'(4 * 221), 1'b1, 32'hDEAD_0000 + n);
      request.trans = n % 2 ? BUSY : IDLE;
      ahb_submit(request, id);
      request.trans = NONSEQ;
      request.select = 1'b0;
      ahb_submit(request, id);
    end
    ahb_flush();
    read_word(GROUP_BASE + 20'(4 * 221), data);

    // another slave's wait states
    for (int wait_states = 1; wait_states < 5; wait_states++) begin
      request = make_request(GROUP_BASE + 20'(4 * 5), 1'b0, 0);
      request.select = 1'b0;
      request.other_wait = wait_states;
      ahb_submit(request, id);
      request = make_request(CLEAR_BASE + 20'(8 * 700), 1'b0, 0);
      ahb_submit(request, id);
      request = make_request(CLEAR_BASE + 20'(8 * 700 + 4), 1'b0, 0);
      ahb_submit(request, id);
      ahb_flush();
      send_group(220, 3, 10);
      drain(1000);
    end
    read_counters('{700}, 1'b0);

    // chunk staging
    chunk = {random32(), random32(), random32(), random32()};
    put_chunk(310, chunk);
    put_chunk(311, {random32(), random32(), random32(), random32()});
    ahb_flush();
    post_write(CHUNK_BASE + 20'(16 * 310), 32'h1111_1111);
    post_write(CHUNK_BASE + 20'(16 * 310 + 4), 32'h2222_2222);
    post_write(CHUNK_BASE + 20'(16 * 310 + 8), 32'h3333_3333);
    ahb_flush();
    for (int w = 0; w < 4; w++) begin
      read_word(CHUNK_BASE + 20'(16 * 310 + 4 * w), data);
    end
    write_word(CHUNK_BASE + 20'(16 * 311 + 12), 32'h4444_4444);
    for (int w = 0; w < 4; w++) begin
      read_word(CHUNK_BASE + 20'(16 * 311 + 4 * w), data);
      read_word(CHUNK_BASE + 20'(16 * 310 + 4 * w), data);
    end

    // error responses
    for (int n = 0; n < 60; n++) begin
      error_access();
    end
    read_word(GROUP_BASE + 20'(4 * 221), data);
    read_counter(700, 1'b0, value);
    read_word(SNAPSHOT_INDEX_ADDRESS, data);
    read_word(SNAPSHOT_LOW_ADDRESS, data);
    read_word(SNAPSHOT_HIGH_ADDRESS, data);
  endtask

  // hclk edges from the address phase of a read to its response
  task automatic timed_read(input logic [19:0] address, output int edges);
    int id;
    ahb_submit(make_request(address, 1'b0, 0), id);
    ahb_wait(id);
    edges = result_wait[id % SLOTS] + 1;
  endtask

  // Group g is in group macro g / 256. The walker has priority on a group macro, so a full stream
  // of invalid groups keeps one macro busy in every cycle and leaves the other three free.
  task automatic test_group_macros();
    int offsets[6];
    int free_groups[3];
    int pool[$];
    int index[$];
    int port[$];
    int edges;
    int idle_edges;
    int streamed_edges;
    int bound;
    longint accepted;
    offsets = '{0, 1, 77, 128, 254, 255};
    free_groups = '{100, 600, 1000};

    // every group macro
    for (int m = 0; m < 4; m++) begin
      foreach (offsets[k]) begin
        put_group(256 * m + offsets[k], random32());
      end
    end
    ahb_flush();
    for (int m = 0; m < 4; m++) begin
      foreach (offsets[k]) begin
        post_read(GROUP_BASE + 20'(4 * (256 * m + offsets[k])));
      end
    end
    ahb_flush();

    // a list behind every group macro
    counter_pool(48, pool);
    clear_counters(pool);
    for (int m = 0; m < 4; m++) begin
      random_copies(6 * m + 3, pool, index, port);
      put_packed_list(256 * m + 180, index, port);
    end
    ahb_flush();
    ready_percent = 80;
    desc_idle_percent = 40;
    for (int n = 0; n < 240; n++) begin
      send_group(256 * random_below(4) + 180, 1, -1);
    end
    drain(20000);
    ready_percent = 100;
    desc_idle_percent = 0;
    read_counters(pool, 1'b0);

    // idle block
    for (int g = 300; g < 308; g++) begin
      put_group(g, random32() & 32'h7FFF_FFFF);
    end
    foreach (free_groups[k]) begin
      put_group(free_groups[k], random32() & 32'h7FFF_FFFF);
    end
    ahb_flush();
    idle_edges = 0;
    for (int n = 0; n < 16; n++) begin
      timed_read(GROUP_BASE + 20'(4 * (n % 4 == 3 ? 300 + n / 4 : free_groups[n % 4])), edges);
      idle_edges = edges > idle_edges ? edges : idle_edges;
    end

    // full stream on macro 1
    for (int g = 300; g < 308; g++) begin
      generate_groups.push_back(g);
    end
    desc_generate = 1'b1;
    wait_cycles(50);
    accepted = accepted_descriptors;
    wait_cycles(200);
    accepted = accepted_descriptors - accepted;
    $display("group macros: %0d descriptors taken in 200 cycles of a full stream", accepted);
    if (accepted < 199) begin
      error($sformatf("a full stream of invalid groups was taken in only %0d of 200 cycles", accepted));
    end

    // other macros free in every cycle
    for (int n = 0; n < 12; n++) begin
      timed_read(GROUP_BASE + 20'(4 * free_groups[n % 3]), edges);
      if (edges > idle_edges + 1) begin
        error($sformatf("group %0d read under a stream on another macro took %0d hclk cycles, %0d on an idle block",
                        free_groups[n % 3], edges, idle_edges));
      end
    end

    // The streamed macro may wait TABLE_WAIT_LIMIT clk cycles, and the handshake adds up to one hclk cycle.
    bound = idle_edges + table_wait_edges;
    streamed_edges = 0;
    for (int n = 0; n < 8; n++) begin
      timed_read(GROUP_BASE + 20'(4 * (300 + n)), edges);
      streamed_edges = edges > streamed_edges ? edges : streamed_edges;
      if (edges > bound) begin
        error($sformatf("group %0d read on the streamed macro took %0d hclk cycles, at most %0d allowed (%0d on an idle block)",
                        300 + n, edges, bound, idle_edges));
      end
    end
    write_word(GROUP_BASE + 20'(4 * 310), random32() & 32'h7FFF_FFFF);
    post_read(GROUP_BASE + 20'(4 * 310));
    ahb_flush();
    $display("group macros: reads take %0d hclk cycles on an idle block, up to %0d on the streamed macro", idle_edges,
             streamed_edges);
    desc_generate = 1'b0;
    generate_groups.delete();
    drain(5000);
  endtask

  // user accesses

  // run of each directed user case, which +user_case=NAME runs alone
  function automatic string user_case_run(string name);
    case (name)
      "group_write", "membership_write", "chunk_write", "status_write", "counter_low_read", "clear_low_read", "high_reads",
      "table_reads", "register_reads", "back_to_back": return "tables";
      "core_reset_writes": return "reset_core";
      "held_low_reads", "held_status_write", "held_reads", "held_over_reset": return "reset_fabric";
      default: return "";
    endcase
  endfunction

  function automatic bit user_case_on(string name);
    user_case_seen |= user_case == name;
    return user_case == "" || user_case == name;
  endfunction

  function automatic void check_kept(string what, string name, logic [31:0] seen, logic [31:0] old_value);
    if (seen !== old_value) begin
      error($sformatf("%s changed %s from %h to %h", what, name, old_value, seen));
    end
  endfunction

  function automatic void check_read(string what, logic [31:0] seen, logic [31:0] expected);
    if (seen !== expected) begin
      error($sformatf("%s returned %h, expected %h", what, seen, expected));
    end
  endfunction

  // snapshot registers after an access that must leave them as they were
  task automatic check_snapshot(input string what, input logic [63:0] value, input logic [31:0] index);
    logic [31:0] data;
    read_word(SNAPSHOT_LOW_ADDRESS, data);
    check_kept(what, "SNAPSHOT_LOW", data, value[31:0]);
    read_word(SNAPSHOT_HIGH_ADDRESS, data);
    check_kept(what, "SNAPSHOT_HIGH", data, value[63:32]);
    read_word(SNAPSHOT_INDEX_ADDRESS, data);
    check_kept(what, "SNAPSHOT_INDEX", data, index);
  endtask

  task automatic check_held(input string what, input logic [63:0] value, input logic [31:0] index);
    logic [31:0] status;
    read_word(STATUS_ADDRESS, status);
    if (!status[SNAPSHOT_HELD]) begin
      error($sformatf("%s cleared SNAPSHOT_HELD", what));
    end
    check_snapshot(what, value, index);
  endtask

  // User accesses
  // A user access (ahb_hprot[1] low) that would change state ends in ERROR and changes nothing: every write,
  // and every counter low-word read, which would replace the snapshot even without a clear. The scoreboard
  // predicts each response, and privileged reads of what a refused access would have changed follow it. The
  // allowed user reads cover both values of address bit 2 in every region that has them, because the
  // refusal decodes that bit.
  task automatic test_user_access();
    int counter;
    int other;
    int response;
    int id;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] staged[4];
    logic [31:0] index_word;
    logic [127:0] chunk;
    logic [63:0] value;
    logic [63:0] kept;
    logic [63:0] now;
    counter = 702;
    other = 703;
    put_packed_list(223, '{counter, counter, other}, '{4, 5, 6});
    put_group(224, 32'h0000_0224);
    chunk = {random32(), random32(), random32(), random32()};
    put_chunk(313, chunk);
    post_write(MEMBERSHIP_BASE + 20'(4 * 33), 32'h00FF_00FF);
    post_write(STATUS_ADDRESS, 32'hF);
    clear_counters('{counter, other});
    send_group(223, 5, -1);
    drain(2000);

    // table writes
    if (user_case_on("group_write")) begin
      user_do(GROUP_BASE + 20'(4 * 224), 1'b1, 32'h8000_0000 | random32(), response, data);
      read_word(GROUP_BASE + 20'(4 * 224), data);
      check_kept("user write of GROUP[224]", "GROUP[224]", data, 32'h0000_0224);
    end
    if (user_case_on("membership_write")) begin
      user_do(MEMBERSHIP_BASE + 20'(4 * 33), 1'b1, 32'h1234_5678, response, data);
      read_word(MEMBERSHIP_BASE + 20'(4 * 33), data);
      check_kept("user write of MEMBERSHIP[33]", "MEMBERSHIP[33]", data, 32'h00FF_00FF);
    end

    // chunk words, after privileged writes of words 0 to 2 to the staging register
    for (int w = 0; w < 4; w++) begin
      staged[w] = random32();
    end
    for (int w = 0; w < 3; w++) begin
      post_write(CHUNK_BASE + 20'(16 * 313 + 4 * w), staged[w]);
    end
    ahb_flush();
    if (user_case_on("chunk_write")) begin
      for (int w = 0; w < 4; w++) begin
        user_do(CHUNK_BASE + 20'(16 * 313 + 4 * w), 1'b1, ~staged[w], response, data);
      end
    end
    for (int w = 0; w < 4; w++) begin
      read_word(CHUNK_BASE + 20'(16 * 313 + 4 * w), data);
      check_kept("user write of CHUNK[313] word 3", $sformatf("CHUNK[313] word %0d", w), data, chunk[32 * w +: 32]);
    end
    write_word(CHUNK_BASE + 20'(16 * 313 + 12), staged[3]);
    for (int w = 0; w < 4; w++) begin
      read_word(CHUNK_BASE + 20'(16 * 313 + 4 * w), data);
      check_kept($sformatf("user write of CHUNK[313] word %0d", w), "the staging register", data, staged[w]);
    end

    // STATUS write against the sticky bits
    member_queue.push_back(membership_word(132, JOIN));
    member_queue.push_back(membership_word(133, LEAVE));
    drain(1000);
    wait_cycles(sticky_settle_cycles);
    status_read(old_value);
    if (!old_value[JOIN_SATURATED] || !old_value[LEAVE_AT_ZERO]) begin
      error($sformatf("testbench: a join at 255 and a leave at 0 left STATUS at %h, so the user STATUS write clears nothing",
                      old_value));
    end
    if (user_case_on("status_write")) begin
      user_do(STATUS_ADDRESS, 1'b1, 32'hF, response, data);
      status_read(data);
      check_kept("user write of STATUS", "STATUS", data, old_value);
    end
    write_word(STATUS_ADDRESS, 32'hC);

    // counter low-word reads, against the snapshot of another counter
    read_counter(other, 1'b0, kept);
    index_word = {15'b0, 1'b0, 5'b0, 11'(other)};
    value = model_value(counter);
    if (user_case_on("counter_low_read")) begin
      user_do(COUNTER_BASE + 20'(8 * counter), 1'b0, 0, response, data);
      check_snapshot($sformatf("user read of COUNTER_LOW[%0d]", counter), kept, index_word);
    end
    if (user_case_on("clear_low_read")) begin
      user_do(CLEAR_BASE + 20'(8 * counter), 1'b0, 0, response, data);
      check_snapshot($sformatf("user read of CLEAR_LOW[%0d]", counter), kept, index_word);
    end
    status_read(data);
    read_counter(counter, 1'b0, now);
    if (now != value) begin
      error($sformatf("user read of CLEAR_LOW[%0d] changed counter %0d from %h to %h", counter, counter, value, now));
    end

    // allowed reads: high words of both aliases, after privileged low words
    read_word(COUNTER_BASE + 20'(8 * counter), data);
    if (user_case_on("high_reads")) begin
      user_read(COUNTER_BASE + 20'(8 * counter + 4), data);
      check_read($sformatf("user read of COUNTER_HIGH[%0d]", counter), data, value[63:32]);
      user_read(COUNTER_BASE + 20'(8 * other + 4), data);
      check_read($sformatf("user read of COUNTER_HIGH[%0d] after a low word of counter %0d", other, counter), data, value[63:32]);
    end
    read_word(CLEAR_BASE + 20'(8 * counter), data);
    if (user_case_on("high_reads")) begin
      user_read(CLEAR_BASE + 20'(8 * counter + 4), data);
      check_read($sformatf("user read of CLEAR_HIGH[%0d]", counter), data, value[63:32]);
    end else begin
      // The bench expects the high word after a read-and-clear, so a privileged read takes it here.
      read_word(CLEAR_BASE + 20'(8 * counter + 4), data);
    end

    // allowed reads: tables
    if (user_case_on("table_reads")) begin
      user_read(GROUP_BASE + 20'(4 * 224), data);
      check_read("user read of GROUP[224]", data, 32'h0000_0224);
      user_read(GROUP_BASE + 20'(4 * 223), data);
      check_read("user read of GROUP[223]", data, group_shadow[223]);
      for (int w = 0; w < 4; w++) begin
        user_read(CHUNK_BASE + 20'(16 * 313 + 4 * w), data);
        check_read($sformatf("user read of CHUNK[313] word %0d", w), data, staged[w]);
      end
      user_read(MEMBERSHIP_BASE + 20'(4 * 33), data);
      check_read("user read of MEMBERSHIP[33]", data, member_word(33));
      user_read(MEMBERSHIP_BASE + 20'(4 * 14), data);
      check_read("user read of MEMBERSHIP[14]", data, member_word(14));
    end

    // allowed reads: registers, with the read-and-clear above in the snapshot
    status_read(old_value);
    if (user_case_on("register_reads")) begin
      user_read(STATUS_ADDRESS, data);
      check_read("user read of STATUS", data, old_value);
      user_read(SNAPSHOT_LOW_ADDRESS, data);
      check_read("user read of SNAPSHOT_LOW", data, value[31:0]);
      user_read(SNAPSHOT_HIGH_ADDRESS, data);
      check_read("user read of SNAPSHOT_HIGH", data, value[63:32]);
      user_read(SNAPSHOT_INDEX_ADDRESS, data);
      check_read("user read of SNAPSHOT_INDEX", data, {15'b0, 1'b1, 5'b0, 11'(counter)});
    end
    read_counter(counter, 1'b0, now);

    // user and privileged accesses back to back
    if (user_case_on("back_to_back")) begin
      ahb_submit(user_request(GROUP_BASE + 20'(4 * 224), 1'b1, 32'h0000_0000), id);
      ahb_submit(make_request(GROUP_BASE + 20'(4 * 224), 1'b0, 0), id);
      ahb_submit(user_request(CLEAR_BASE + 20'(8 * other), 1'b0, 0), id);
      ahb_submit(user_request(SNAPSHOT_INDEX_ADDRESS, 1'b0, 0), id);
      ahb_submit(user_request(MEMBERSHIP_BASE + 20'(4 * 33), 1'b1, 32'h0101_0101), id);
      ahb_submit(make_request(MEMBERSHIP_BASE + 20'(4 * 33), 1'b0, 0), id);
      ahb_submit(user_request(COUNTER_BASE + 20'(8 * other + 4), 1'b0, 0), id);
      ahb_submit(user_request(STATUS_ADDRESS, 1'b1, 32'hF), id);
      ahb_submit(user_request(STATUS_ADDRESS, 1'b0, 0), id);
    end
    ahb_flush();
    read_counters('{counter, other}, 1'b0);
  endtask

  task automatic test_tables();
    chunk_next = 0;
    random_setup();
    ahb_writes_on = 1'b0;
    test_ahb_slave();
    test_user_access();
    test_membership();
    test_status_clear_race();
    test_group_pending();
    chunk_next = 360;
    test_list_switch();
    chunk_next = 440;
    test_group_macros();
  endtask

  // resets

  int reset_group;
  int reset_counter;
  logic [31:0] reset_group_value;

  // counter with a known value
  task automatic prepare_counter(output logic [63:0] value);
    logic [63:0] other;
    clear_counters('{reset_counter});
    send_group(reset_group, 2 + random_below(3), -1);
    drain(2000);
    value = {counter_bytes[reset_counter][35:0], counter_packets[reset_counter][27:0]};
    read_counter(random_pool[0], 1'b0, other);
  endtask

  // outcomes of the reset sweeps
  int outcome_none;
  int outcome_held;
  int outcome_okay;

  // no count lost
  task automatic check_cleared_counter(input logic [63:0] initial_value, input int id, input string what);
    int response;
    logic [31:0] low;
    bit okay_seen;
    bit aborted;
    string ending;
    logic [63:0] now;
    logic [31:0] kept_low;
    logic [31:0] kept_high;
    logic [31:0] kept_index;
    logic [31:0] status;
    response = result_response[id % SLOTS];
    low = result_data[id % SLOTS];
    aborted = result_aborted[id % SLOTS];
    okay_seen = !aborted && response == OKAY;
    ending = aborted ? "unanswered" : (response == OKAY ? "OKAY" : "in ERROR");

    // SNAPSHOT_HELD is judged here, from the counter's state
    held_unknown = 1'b1;
    snapshot_tracked = 1'b0;
    read_retried(STATUS_ADDRESS, status);
    read_retried(SNAPSHOT_LOW_ADDRESS, kept_low);
    read_retried(SNAPSHOT_HIGH_ADDRESS, kept_high);
    read_retried(SNAPSHOT_INDEX_ADDRESS, kept_index);
    counter_known[reset_counter] = 1'b0;
    read_counter(reset_counter, 1'b0, now);
    if (okay_seen) begin
      outcome_okay++;
      if (status[SNAPSHOT_HELD]) begin
        error($sformatf("%s: SNAPSHOT_HELD is set, but the read-and-clear had ended OKAY, so software would count it twice", what));
      end
      if (low != initial_value[31:0]) begin
        error($sformatf("%s: read-and-clear returned %h with OKAY, counter held %h", what, low, initial_value));
      end
      if (now != 0) begin
        error($sformatf("%s: read-and-clear ended OKAY but the counter still holds %h", what, now));
      end
    end else if (now == initial_value) begin
      outcome_none++;
      if (status[SNAPSHOT_HELD]) begin
        error($sformatf("%s: read-and-clear ended %s and left counter %0d unchanged, but SNAPSHOT_HELD is set", what, ending,
                        reset_counter));
      end
    end else if (now == 0) begin
      outcome_held++;
      if (!status[SNAPSHOT_HELD]) begin
        error($sformatf("%s: read-and-clear ended %s and cleared counter %0d, but SNAPSHOT_HELD is clear", what, ending,
                        reset_counter));
      end
    end else begin
      error($sformatf("%s: counter holds %h, expected %h or 0", what, now, initial_value));
    end
    if ((okay_seen || now == 0) && ({kept_high, kept_low} != initial_value || kept_index != {15'b0, 1'b1, 5'b0, 11'(reset_counter)})) begin
      error($sformatf("%s: read-and-clear ended %s and cleared counter %0d (held %h), but the snapshot holds %h of index %h",
                      what, ending, reset_counter, initial_value, {kept_high, kept_low}, kept_index));
    end
    clear_counters('{reset_counter});
  endtask

  task automatic reset_setup();
    int index[$];
    int port[$];
    chunk_next = 0;
    random_setup();
    reset_group = 60;
    reset_counter = 1901;
    while (reset_counter inside {random_pool}) begin
      reset_counter++;
    end
    reset_stream_words = 1'b0;
    index = '{reset_counter, reset_counter, reset_counter};
    port = '{1, 2, 3};
    put_packed_list(reset_group, index, port);
    for (int g = 61; g < 64; g++) begin
      put_group(g, group_entry(g, 1, 1'b0));
    end
    clear_counters('{reset_counter});
  endtask

  // completion after hresetn rises
  // An access presented at the rise completes rise_table_earliest_edges to rise_table_edges hclk cycles
  // later with the core idle, a counter low-word read rise_counter_earliest_edges to rise_counter_edges.
  // A first access cut off by the reset may still run in the core and comes on top, for at most what it
  // had left of its time alone when hresetn fell.
  function automatic real rise_bound_edges(bit counter_read, int first, int length, int offset);
    real bound;
    bound = counter_read ? real'(rise_counter_edges) : real'(rise_table_edges);
    if ((result_aborted[first % SLOTS] || result_response[first % SLOTS] != OKAY) && offset < length) begin
      bound += real'(ceil_div((length - offset) * clk_period_ps, hclk_period_ps));
    end
    return bound;
  endfunction

  // first access after a reset
  task automatic first_access_write(input int id, input logic [31:0] old_value, input logic [31:0] new_value, input bit must_okay,
                                    input real bound_edges, input string what);
    real rise_edges;
    logic [31:0] data;
    ahb_wait(id);
    group_known[62] = 1'b0;
    read_word(GROUP_BASE + 20'(4 * 62), data);
    if (result_response[id % SLOTS] == OKAY && data != new_value) begin
      error($sformatf("%s: write ended OKAY but group 62 holds %h, not %h", what, data, new_value));
    end
    if (result_response[id % SLOTS] == ERROR && data != old_value) begin
      error($sformatf("%s: write ended in ERROR but changed group 62 from %h to %h", what, old_value, data));
    end
    if (must_okay && result_response[id % SLOTS] != OKAY) begin
      error($sformatf("%s: a transfer whose address phase came while the fabric side left reset ended in ERROR", what));
    end
    rise_edges = (result_finish_ns[id % SLOTS] - fabric_release_ns) / hclk_period_ns;
    if (must_okay && (rise_edges > bound_edges + 0.1 || rise_edges < rise_table_earliest_edges - 0.1)) begin
      error($sformatf("%s: the first transfer after hresetn rose completed %0.1f hclk cycles after the rise, not %0d to %0.0f", what,
                      rise_edges, rise_table_earliest_edges, bound_edges));
    end
    write_word(GROUP_BASE + 20'(4 * 62), new_value);
  endtask

  // reset in each cycle of a transfer
  task automatic reset_sweep(input bit core, input bit fabric, input string what);
    request_t request;
    logic [63:0] initial_value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    int id;
    int first;
    int length;
    int offset;
    bit core_first;

    // transfer length
    prepare_counter(initial_value);
    request = make_request(CLEAR_BASE + 20'(8 * reset_counter), 1'b0, 0);
    ahb_submit(request, id);
    ahb_wait(id);
    length = int'(result_finish[id % SLOTS] - result_issue[id % SLOTS]);
    read_word(CLEAR_BASE + 20'(8 * reset_counter + 4), data);
    $display("%s: a read-and-clear takes %0d clk cycles", what, length);

    // Fabric resets go on past the data phase until SNAPSHOT_HELD has cleared, which none of them may undo.
    outcome_none = 0;
    outcome_held = 0;
    outcome_okay = 0;
    reset_stream_words = core;
    for (int k = 0; k <= length + 2 + (fabric ? int'($ceil(held_clear_ns / clk_period_ns - 0.001)) : 0); k++) begin
      prepare_counter(initial_value);
      request = make_request(CLEAR_BASE + 20'(8 * reset_counter), 1'b0, 0);
      ahb_submit(request, id);
      while (!result_issued[id % SLOTS]) begin
        @(posedge clk);
      end
      repeat (k) @(posedge clk);
      #(0.3 * clk_period_ns);

      // access held for after the reset
      old_value = group_shadow[62];
      new_value = 32'(random32()) & 32'h7FFF_FFFF;
      master_hold = 1'b1;
      request = make_request(GROUP_BASE + 20'(4 * 62), 1'b1, new_value);
      request.trans = NONSEQ;
      ahb_submit(request, first);
      core_first = random_below(2);
      offset = random_below(4);
      if (core && fabric) begin
        fork
          begin
            if (!core_first) begin
              #(offset * 0.5);
            end
            core_reset(core_reset_ns);
          end
          begin
            if (core_first) begin
              #(offset * 0.5);
            end
            fabric_reset(fabric_reset_edges);
          end
        join
        master_hold = 1'b0;
      end else if (core) begin
        core_reset(core_reset_ns);
        master_hold = 1'b0;
        check_ready_after_reset($sformatf("%s at cycle %0d", what, k));
      end else begin
        hresetn = 1'b0;
        master_hold = 1'b0;
        fabric_reset(fabric_reset_edges);
      end

      ahb_wait(id);
      check_cleared_counter(initial_value, id, $sformatf("%s at cycle %0d", what, k));
      first_access_write(first, old_value, new_value, fabric && !core, rise_bound_edges(1'b0, id, length, k),
                         $sformatf("%s at cycle %0d", what, k));
      drain(2000);
      if (core) begin
        read_membership('{reset_member_entry / 4}, 1'b1);
        member_resync_pending = 1'b0;
      end
      if (fabric) begin
        write_word(STATUS_ADDRESS, 32'(1 << SNAPSHOT_HELD));
      end
    end
    reset_stream_words = 1'b0;
    $display("%s: %0d offsets, the read-and-clear had no effect in %0d, was held in %0d and ended OKAY in %0d",
             what, outcome_none + outcome_held + outcome_okay, outcome_none, outcome_held, outcome_okay);
  endtask

  // R8 held snapshot
  task automatic test_held_snapshot();
    request_t request;
    logic [63:0] initial_value;
    logic [31:0] data;
    logic [31:0] status;
    int index[$];
    int port[$];
    int id;
    int held;
    int saved_counter;
    for (int g = 0; g < 8; g++) begin
      index.delete();
      port.delete();
      for (int k = 0; k < 6; k++) begin
        index.push_back(5 + 16 * (6 * g + k + 1));
        port.push_back(k);
      end
      put_packed_list(230 + g, index, port);
    end
    index = '{5, 5};
    put_packed_list(238, index, '{0, 1});
    clear_counters('{5});
    saved_counter = reset_counter;
    held = 0;
    for (int delay = 0; delay < 8; delay++) begin
      index.delete();
      for (int n = 0; n < 48; n++) begin
        index.push_back(5 + 16 * (n + 1));
      end
      clear_counters(index);
      clear_counters('{5});
      send_group(238, 4, 777);
      drain(2000);
      initial_value = {counter_bytes[5][35:0], counter_packets[5][27:0]};
      for (int n = 0; n < 80; n++) begin
        send_group(230 + n % 8, 1, 64);
      end
      wait_cycles(20);
      request = make_request(CLEAR_BASE + 20'(8 * 5), 1'b0, 0);
      ahb_submit(request, id);
      while (!result_issued[id % SLOTS]) begin
        @(posedge hclk);
      end
      repeat (delay) @(posedge hclk);
      #0.4;
      fabric_reset(16);
      drain(5000);
      read_word(STATUS_ADDRESS, status);
      if (status[SNAPSHOT_HELD]) begin
        held++;
        read_word(SNAPSHOT_LOW_ADDRESS, data);
        if (data != initial_value[31:0]) begin
          error($sformatf("held snapshot low word %h, expected %h", data, initial_value[31:0]));
        end
        read_word(SNAPSHOT_HIGH_ADDRESS, data);
        if (data != initial_value[63:32]) begin
          error($sformatf("held snapshot high word %h, expected %h", data, initial_value[63:32]));
        end
        read_word(SNAPSHOT_INDEX_ADDRESS, data);
        if (data != 32'h0001_0005) begin
          error($sformatf("held snapshot index %h, expected 00010005", data));
        end
      end
      reset_counter = 5;
      check_cleared_counter(initial_value, id, $sformatf("fabric reset %0d hclk cycles into a queued read-and-clear", delay));
      write_word(STATUS_ADDRESS, 32'(1 << SNAPSHOT_HELD));
      read_word(STATUS_ADDRESS, status);
      read_counters(index, 1'b0);
    end
    reset_counter = saved_counter;
    $display("held snapshot: %0d of 8 fabric resets found the read-and-clear in the core", held);
    if (held == 0) begin
      error("no fabric reset left a held snapshot; the read-and-clear never waited in the core");
    end
  endtask

  // A reset that changes on a clock edge leaves the order of the two to the simulator, so the bench keeps
  // each change of rst_n and hresetn at least EDGE_CLEARANCE_PS away from every edge of both clocks.
  localparam int EDGE_CLEARANCE_PS = 20;
  localparam int OFFSET_TRIES = 1000;

  function automatic bit off_edges(longint at_ps, int clearance_ps);
    int clk_offset;
    int hclk_offset;
    clk_offset = int'(at_ps % clk_half_ps);
    hclk_offset = int'((at_ps + HCLK_HALF_PS - HCLK_OFFSET_PS) % HCLK_HALF_PS);
    return clk_offset >= clearance_ps && clk_half_ps - clk_offset >= clearance_ps
           && hclk_offset >= clearance_ps && HCLK_HALF_PS - hclk_offset >= clearance_ps;
  endfunction

  function automatic bit clear_of_edges(longint at_ps);
    return off_edges(at_ps, EDGE_CLEARANCE_PS);
  endfunction

  // Where $realtime is a factor of a product, Verilator 5 takes it in whole time units, so the time goes
  // through a variable before it is scaled.
  function automatic longint current_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // A delay computed negative stops the run with its cause, where a simulator could wrap it round or
  // cut it to zero.
  task automatic wait_ns(input real delay_ns, input string what);
    if (delay_ns < 0.0) begin
      bench_fail($sformatf("testbench: %s comes %0.3f ns in the past", what, -delay_ns));
    end else begin
      #(delay_ns);
    end
  endtask

  // Waits for the first time from now at which a reset can fall clear of the clock edges and, with
  // length_ns above 0, rise clear of them length_ns later. It draws no random number, so the stimulus
  // that follows does not depend on where the reset lands.
  task automatic wait_off_edges(input real length_ns);
    longint at_ps;
    at_ps = current_ps();
    while (!(clear_of_edges(at_ps) && (length_ns <= 0.0 || clear_of_edges(at_ps + longint'(length_ns * 1000.0))))) begin
      at_ps++;
    end
    wait_ns(real'(at_ps) / 1000.0 - $realtime, "a reset clear of the clock edges");
  endtask

  // reset changes on clock edges
  // The second of a reset change and a clock edge in one time step reports the pair, so the guard does not
  // depend on their order. hresetn rises at an hclk rising edge by design, through a nonblocking assignment.
  real clk_change_ns = -1.0;
  real hclk_change_ns = -1.0;
  real core_change_ns = -1.0;
  real fabric_fall_ns = -1.0;

  function automatic void reset_on_edge(string reset, real reset_ns, string clock, real clock_ns);
    if (reset_ns == $realtime && clock_ns == $realtime) begin
      error($sformatf("testbench: %s changed in the time step of an edge of %s, at %0.3f ns", reset, clock, $realtime));
    end
  endfunction

  always @(clk) begin : clk_edge_watch
    clk_change_ns = $realtime;
    reset_on_edge("rst_n", core_change_ns, "clk", clk_change_ns);
    reset_on_edge("hresetn", fabric_fall_ns, "clk", clk_change_ns);
  end

  always @(hclk) begin : hclk_edge_watch
    hclk_change_ns = $realtime;
    reset_on_edge("rst_n", core_change_ns, "hclk", hclk_change_ns);
    reset_on_edge("hresetn", fabric_fall_ns, "hclk", hclk_change_ns);
  end

  // Both resets are set at time 0, before the clocks start.
  always @(rst_n) begin : core_reset_watch
    if ($realtime > 0.0) begin
      core_change_ns = $realtime;
      reset_on_edge("rst_n", core_change_ns, "clk", clk_change_ns);
      reset_on_edge("rst_n", core_change_ns, "hclk", hclk_change_ns);
    end
  end

  always @(negedge hresetn) begin : fabric_fall_watch
    if ($realtime > 0.0) begin
      fabric_fall_ns = $realtime;
      reset_on_edge("hresetn", fabric_fall_ns, "clk", clk_change_ns);
      reset_on_edge("hresetn", fabric_fall_ns, "hclk", hclk_change_ns);
    end
  end

  // random delays to the fall of rst_n, and from there to the fall of hresetn, that keep the fall and
  // release of rst_n and the fall of hresetn off the clock edges
  task automatic reset_offsets(input bit core, input bit fabric, input real core_ns, output int offset_ps,
                               output int fabric_delay_ps);
    longint now_ps;
    longint fall_ps;
    bit clear;
    now_ps = current_ps();
    for (int tries = 0; tries < OFFSET_TRIES; tries++) begin
      offset_ps = random_below(clk_period_ps);
      fabric_delay_ps = core && fabric ? 700 * random_below(3) : 0;
      fall_ps = now_ps + offset_ps;
      clear = clear_of_edges(fall_ps + fabric_delay_ps);
      if (core) begin
        clear &= clear_of_edges(fall_ps) && clear_of_edges(fall_ps + longint'(core_ns * 1000.0));
      end
      if (clear) begin
        return;
      end
    end
    bench_fail($sformatf("no reset offset in %0d tries keeps the resets %0d ps off the clock edges", OFFSET_TRIES,
                         EDGE_CLEARANCE_PS));
  endtask

  // reset in mid-traffic
  task automatic reset_in_traffic(input bit core, input bit fabric, input real core_ns, input int fabric_edges);
    int words[$];
    int offset_ps;
    int fabric_delay_ps;
    logic [31:0] data;
    int response;
    int id;
    request_t request;
    for (int w = 0; w < 16; w++) begin
      words.push_back(w);
    end
    ahb_writes_on = 1'b0;
    ahb_clears_on = 1'b0;
    reset_stream_words = 1'b1;
    start_traffic(64, 1'b1);
    desc_idle_percent = random_below(30);
    member_idle_percent = random_below(50);
    ready_percent = 50 + random_below(51);
    wait_cycles(500 + random_below(1500));
    reset_offsets(core, fabric, core_ns, offset_ps, fabric_delay_ps);
    #(offset_ps / 1000.0);
    if (core && fabric) begin
      fork
        core_reset(core_ns);
        begin
          #(fabric_delay_ps / 1000.0);
          fabric_reset(fabric_edges);
        end
      join
    end else if (core) begin
      if (core_ns > 50.0) begin
        fork
          core_reset(core_ns);
          begin
            #20;
            for (int n = 0; n < 3; n++) begin
              request = make_request(n == 0 ? STATUS_ADDRESS : MEMBERSHIP_BASE, 1'b0, 0);
              ahb_submit(request, id);
              ahb_wait(id);
              if (rst_n == 1'b0 && result_response[id % SLOTS] != ERROR) begin
                error("an access during a core reset did not end in ERROR");
              end
            end
          end
        join
      end else begin
        core_reset(core_ns);
      end
    end else begin
      fabric_reset(fabric_edges);
    end
    reset_stream_words = 1'b0;
    wait_cycles(300);
    stop_traffic();
    drain(50000);
    ahb_flush();
    read_counters(random_pool, core);
    read_membership(words, core);
    member_resync_pending = 1'b0;
    status_read(data);
    write_word(STATUS_ADDRESS, 32'hC);
    status_read(data);
    member_uncertain_from = member_log.size();
    member_uncertain_to = member_log.size();
  endtask

  // user write to group 62 or membership word 3, in turn
  task automatic user_write_alternate(input int count, input logic [31:0] group_value, input logic [31:0] member_value);
    int response;
    logic [31:0] data;
    if (count % 2 == 0) begin
      user_do(GROUP_BASE + 20'(4 * 62), 1'b1, ~group_value, response, data);
    end else begin
      user_do(MEMBERSHIP_BASE + 20'(4 * 3), 1'b1, ~member_value, response, data);
    end
  endtask

  // User writes across a core reset
  // While rst_n is low every access that needs the core ends in ERROR. A user write must end in ERROR as well
  // once the core is back, where a privileged one completes, so user writes to a group and a membership word
  // follow one another from within the reset until 20 hclk cycles after it. Neither word may change.
  task automatic user_core_reset();
    logic [31:0] group_before;
    logic [31:0] member_before;
    logic [31:0] data;
    int accesses;
    if (!user_case_on("core_reset_writes")) begin
      return;
    end
    drain(2000);
    ahb_flush();
    read_word(GROUP_BASE + 20'(4 * 62), group_before);
    read_word(MEMBERSHIP_BASE + 20'(4 * 3), member_before);
    accesses = 0;
    fork
      begin
        wait_off_edges(120.0);
        core_reset(120.0);
      end
      begin
        #20;
        while (!rst_n) begin
          user_write_alternate(accesses, group_before, member_before);
          accesses++;
        end
      end
    join
    while ($realtime - core_release_ns < 20.0 * hclk_period_ns) begin
      user_write_alternate(accesses, group_before, member_before);
      accesses++;
    end
    read_retried(GROUP_BASE + 20'(4 * 62), data);
    check_kept("user writes across a core reset", "GROUP[62]", data, group_before);
    read_retried(MEMBERSHIP_BASE + 20'(4 * 3), data);
    check_kept("user writes across a core reset", "MEMBERSHIP[3]", data, member_before);
    $display("user writes across a core reset: %0d made, from within the reset to 20 hclk cycles after it", accesses);
  endtask

  // descriptors of groups 56 and 57 and joins and leaves of membership word 0, offered in every cycle
  task automatic stream_feeder();
    int n;
    n = 0;
    traffic_threads++;
    while (!traffic_stop) begin
      if (desc_queue.size() < 4) begin
        desc_queue.push_back(descriptor_word(56 + n % 2, random_below(65536), int'(next_tag)));
        next_tag++;
      end
      if (member_queue.size() < 4) begin
        member_queue.push_back(membership_word(n % 4, (n / 4) % 2 == 0 ? JOIN : LEAVE));
      end
      n++;
      @(posedge clk);
    end
    traffic_threads--;
  endtask

  // Streams against a core reset
  // desc_valid and memb_valid are high in every cycle with legal words and cmpl_ready is high, while rst_n
  // falls between clk edges for the shortest reset. The stream check must see no word taken from edge
  // SYNC_STAGES + 1 after the fall until the readies rise again. The membership updates all go to one word,
  // and the lists are short, so that neither stream stalls and both are still taking words at edge
  // SYNC_STAGES in some of the resets, without which the rounds would prove nothing.
  localparam int STREAM_RESETS = 24;

  task automatic stream_resets();
    int offset_ps;
    int fabric_delay_ps;
    int desc_before;
    int memb_before;
    put_packed_list(56, '{random_pool[0]}, '{1});
    put_packed_list(57, '{random_pool[1], random_pool[2]}, '{2, 3});
    ahb_flush();
    desc_before = resets_desc_flowing;
    memb_before = resets_memb_flowing;
    desc_idle_percent = 0;
    member_idle_percent = 0;
    ready_percent = 100;
    for (int round = 0; round < STREAM_RESETS; round++) begin
      traffic_stop = 1'b0;
      fork
        stream_feeder();
      join_none
      wait_cycles(20 + random_below(40));
      reset_offsets(1'b1, 1'b0, core_reset_ns, offset_ps, fabric_delay_ps);
      #(offset_ps / 1000.0);
      core_reset(core_reset_ns);
      wait_cycles(20 + random_below(20));
      stop_traffic();
      drain(2000);
      read_counters('{random_pool[0], random_pool[1], random_pool[2]}, 1'b1);
      read_membership('{0}, 1'b1);
      member_resync_pending = 1'b0;
    end
    $display("streams against a core reset: %0d resets, descriptors taken at edge %0d in %0d and membership words in %0d",
             STREAM_RESETS, mra_pkg::SYNC_STAGES, resets_desc_flowing - desc_before, resets_memb_flowing - memb_before);
    if (resets_desc_flowing == desc_before || resets_memb_flowing == memb_before) begin
      error("STREAM RESET FAIL: no reset met a stream still taking words at its last edge");
    end
  endtask

  // Back-to-back STATUS reads against a core reset
  // Eight privileged STATUS reads follow one another, and rst_n falls for the shortest reset while the
  // core's acknowledge of the third is up, 4.8 to 9.2 ns before its OKAY. With hclk at 2.5 ns that OKAY
  // comes 7.5 to 10 ns after the acknowledge, so the synchronized reset reaches the core around the
  // acknowledge's rise or while it is up. Each round first makes the reads alone from the same hclk phase,
  // which gives the OKAY's time. The scoreboard's leave check must then see no read refused after the
  // stated leave time, and some reads must have their issue stage after it.
  localparam int LEAVE_READS = 8;
  localparam int LEAVE_ROUNDS = 16;
  localparam int LEAVE_TARGET = 2;

  task automatic leave_reads_submit(input int phase_ps, output int ids[LEAVE_READS]);
    request_t request;
    repeat (behind_request_edges) @(posedge hclk);
    wait_phase(1'b1, phase_ps, "leave reads");
    for (int n = 0; n < LEAVE_READS; n++) begin
      request = make_request(STATUS_ADDRESS, 1'b0, 0);
      request.trans = NONSEQ;
      ahb_submit(request, ids[n]);
    end
    while (!result_issued[ids[0] % SLOTS]) begin
      @(posedge clk);
    end
  endtask

  task automatic leave_reads();
    int ids[LEAVE_READS];
    int phase_ps;
    int errors_seen;
    int checked;
    int checked_before;
    real okay_after_ns;
    real fall_ns;
    longint fall_ps;
    checked = 0;
    errors_seen = 0;
    for (int round = 0; round < LEAVE_ROUNDS; round++) begin
      repeat (1 + random_below(8)) @(posedge hclk);
      phase_ps = int'(($realtime - clk_edge_ns) * 1000.0);

      // alone
      leave_reads_submit(phase_ps, ids);
      ahb_flush();
      okay_after_ns = result_finish_ns[ids[LEAVE_TARGET] % SLOTS] - issue_ns[ids[0] % SLOTS];

      // against the reset
      checked_before = leave_checked;
      leave_reads_submit(phase_ps, ids);
      fall_ps = longint'((issue_ns[ids[0] % SLOTS] + okay_after_ns) * 1000.0) - 4800 - random_below(4401);
      while (!(clear_of_edges(fall_ps) && clear_of_edges(fall_ps + longint'(core_reset_ns * 1000.0)))) begin
        fall_ps += 7;
      end
      fall_ns = real'(fall_ps) / 1000.0;
      wait_ns(fall_ns - $realtime, "a fall of rst_n before an OKAY");
      core_reset(core_reset_ns);
      ahb_flush();
      for (int n = 0; n < LEAVE_READS; n++) begin
        errors_seen += int'(result_response[ids[n] % SLOTS] != OKAY);
      end
      checked += leave_checked - checked_before;
      drain(2000);
    end
    $display("STATUS reads against a core reset: %0d rounds of %0d reads, %0d ended in ERROR, %0d had their issue stage after the leave time",
             LEAVE_ROUNDS, LEAVE_READS, errors_seen, checked);
    if (checked == 0) begin
      error("RESET LEAVE FAIL: no STATUS read had its issue stage after the leave time");
    end
  endtask

  task automatic test_reset_core();
    reset_setup();
    reset_in_traffic(1'b1, 1'b0, core_reset_ns, 0);
    reset_in_traffic(1'b1, 1'b0, 120.0, 0);
    reset_in_traffic(1'b1, 1'b0, core_reset_ns, 0);
    reset_sweep(1'b1, 1'b0, "core reset");
    user_core_reset();
    stream_resets();
    leave_reads();
    random_final_checks(1'b1);
  endtask

  // Illegal access held over a fabric reset
  // Each kind of illegal address phase comes at the rise of hresetn, so the fabric side takes it in the
  // last cycles of its reset and holds it. It must then end in ERROR and never reach the core. A legal
  // access held this way completes within rise_table_edges hclk cycles of the rise, and an illegal one
  // needs no core, so it ends with the two-cycle ERROR once the fabric side has left its reset.
  task automatic held_illegal_access();
    request_t request;
    int id;
    real rise_edges;
    logic [19:0] address[4];
    bit write[4];
    logic [2:0] size[4];
    address = '{COUNTER_BASE + 20'(8 * reset_counter), GROUP_BASE + 20'(4 * 62 + 2), 20'h50000, GROUP_BASE + 20'(4 * 62)};
    write = '{1'b1, 1'b0, 1'b0, 1'b1};
    size = '{WORD, WORD, WORD, 3'b000};
    ahb_flush();
    foreach (address[n]) begin
      master_hold = 1'b1;
      request = make_request(address[n], write[n], 32'(random32()));
      request.size = size[n];
      request.trans = NONSEQ;
      ahb_submit(request, id);
      wait_off_edges(0.0);
      hresetn = 1'b0;
      master_hold = 1'b0;
      fabric_reset(fabric_reset_edges);
      ahb_wait(id);
      rise_edges = (result_finish_ns[id % SLOTS] - fabric_release_ns) / hclk_period_ns;
      if (result_response[id % SLOTS] != ERROR || rise_edges > rise_table_edges + 0.1 || rise_edges < illegal_rise_edges - 0.5) begin
        error($sformatf("illegal %s of %h size %0d held over a fabric reset ended %s %0.1f hclk cycles after the rise",
                        write[n] ? "write" : "read", address[n], size[n], result_response[id % SLOTS] == OKAY ? "OKAY" : "in ERROR",
                        rise_edges));
      end
    end
    read_counters('{reset_counter}, 1'b0);
    read_word(GROUP_BASE + 20'(4 * 62), request.data);
  endtask

  // User accesses against a held snapshot
  // A read-and-clear cut off by hresetn leaves its result held. User counter low-word reads and a user STATUS
  // write must then end in ERROR and leave the snapshot, SNAPSHOT_INDEX and SNAPSHOT_HELD as they were, while
  // user reads of the snapshot registers return them. The same user accesses, and user table writes, then come
  // at the rise of hresetn, so that the fabric side holds their address phases over its reset, and must still
  // end in ERROR and change nothing.
  task automatic user_held_snapshot();
    request_t request;
    logic [63:0] value;
    logic [63:0] other_value;
    logic [63:0] now;
    logic [31:0] held_index;
    logic [31:0] group_before;
    logic [31:0] member_before;
    logic [31:0] status;
    logic [31:0] data;
    logic [19:0] address[5];
    logic [31:0] write_data[5];
    bit write[5];
    string name[5];
    string what;
    real rise_edges;
    int response;
    int id;
    int other;

    // a second quiet counter with a count
    other = reset_counter + 8;
    while (other inside {random_pool}) begin
      other += 8;
    end
    put_packed_list(59, '{other, other}, '{4, 5});
    clear_counters('{other});
    send_group(59, 3, -1);
    drain(2000);
    other_value = model_value(other);

    // result held
    prepare_counter(value);
    ahb_flush();
    align_phase();
    ahb_submit(make_request(CLEAR_BASE + 20'(8 * reset_counter), 1'b0, 0), id);
    while (!result_issued[id % SLOTS]) begin
      @(posedge hclk);
    end
    #0.4;
    fabric_reset(fabric_reset_edges);
    ahb_wait(id);
    wait_cycles(40);
    held_index = {15'b0, 1'b1, 5'b0, 11'(reset_counter)};
    read_word(STATUS_ADDRESS, status);
    if (!status[SNAPSHOT_HELD]) begin
      error("testbench: the read-and-clear cut off by hresetn left no held snapshot, so user reads are not tested against one");
    end
    check_snapshot("the read-and-clear cut off by hresetn", value, held_index);

    // refused while held
    if (user_case_on("held_low_reads")) begin
      user_do(COUNTER_BASE + 20'(8 * other), 1'b0, 0, response, data);
      check_held($sformatf("user read of COUNTER_LOW[%0d] with a held snapshot", other), value, held_index);
      user_do(CLEAR_BASE + 20'(8 * other), 1'b0, 0, response, data);
      check_held($sformatf("user read of CLEAR_LOW[%0d] with a held snapshot", other), value, held_index);
      user_do(CLEAR_BASE + 20'(8 * reset_counter), 1'b0, 0, response, data);
      check_held($sformatf("user read of CLEAR_LOW[%0d] with a held snapshot", reset_counter), value, held_index);
    end
    if (user_case_on("held_status_write")) begin
      user_do(STATUS_ADDRESS, 1'b1, 32'(1 << SNAPSHOT_HELD), response, data);
      check_held("user write of SNAPSHOT_HELD", value, held_index);
    end

    // allowed while held
    if (user_case_on("held_reads")) begin
      user_read(SNAPSHOT_LOW_ADDRESS, data);
      check_read("user read of SNAPSHOT_LOW with a held snapshot", data, value[31:0]);
      user_read(SNAPSHOT_HIGH_ADDRESS, data);
      check_read("user read of SNAPSHOT_HIGH with a held snapshot", data, value[63:32]);
      user_read(SNAPSHOT_INDEX_ADDRESS, data);
      check_read("user read of SNAPSHOT_INDEX with a held snapshot", data, held_index);
      user_read(CLEAR_BASE + 20'(8 * other + 4), data);
      check_read($sformatf("user read of CLEAR_HIGH[%0d] with a held snapshot", other), data, value[63:32]);
      user_read(STATUS_ADDRESS, data);
      if (!data[SNAPSHOT_HELD]) begin
        error($sformatf("user read of STATUS with a held snapshot returned %h, with SNAPSHOT_HELD clear", data));
      end
    end

    // held over a fabric reset
    read_word(GROUP_BASE + 20'(4 * 62), group_before);
    read_word(MEMBERSHIP_BASE + 20'(4 * 3), member_before);
    address = '{GROUP_BASE + 20'(4 * 62), MEMBERSHIP_BASE + 20'(4 * 3), STATUS_ADDRESS, CLEAR_BASE + 20'(8 * other),
                COUNTER_BASE + 20'(8 * reset_counter)};
    write = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0};
    write_data = '{~group_before, ~member_before, 32'hF, 32'h0, 32'h0};
    name = '{"GROUP[62]", "MEMBERSHIP[3]", "STATUS", $sformatf("CLEAR_LOW[%0d]", other),
             $sformatf("COUNTER_LOW[%0d]", reset_counter)};
    ahb_flush();
    if (user_case_on("held_over_reset")) begin
      foreach (address[n]) begin
        request = user_request(address[n], write[n], write_data[n]);
        what = $sformatf("%s of %s held over a fabric reset", access_name(request), name[n]);
        master_hold = 1'b1;
        request.trans = NONSEQ;
        ahb_submit(request, id);
        wait_off_edges(0.0);
        hresetn = 1'b0;
        master_hold = 1'b0;
        fabric_reset(fabric_reset_edges);
        ahb_wait(id);
        rise_edges = (result_finish_ns[id % SLOTS] - fabric_release_ns) / hclk_period_ns;
        if (result_response[id % SLOTS] != ERROR || rise_edges > rise_table_edges + 0.1 || rise_edges < illegal_rise_edges - 0.5) begin
          error($sformatf("%s ended with %s %0.1f hclk cycles after the rise, expected ERROR once the fabric side is out of reset",
                          what, response_name(result_response[id % SLOTS]), rise_edges));
        end
        check_held(what, value, held_index);
      end
    end
    read_word(GROUP_BASE + 20'(4 * 62), data);
    check_kept("user write of GROUP[62] held over a fabric reset", "GROUP[62]", data, group_before);
    read_word(MEMBERSHIP_BASE + 20'(4 * 3), data);
    check_kept("user write of MEMBERSHIP[3] held over a fabric reset", "MEMBERSHIP[3]", data, member_before);

    // recovery, which takes the held result
    write_word(STATUS_ADDRESS, 32'(1 << SNAPSHOT_HELD));
    status_read(status);
    counter_packets[reset_counter] = 0;
    counter_bytes[reset_counter] = 0;
    counter_known[reset_counter] = 1'b1;
    read_counter(reset_counter, 1'b0, now);
    read_counter(other, 1'b0, now);
    if (now != other_value) begin
      error($sformatf("user reads of CLEAR_LOW[%0d] changed counter %0d from %h to %h", other, other, other_value, now));
    end
  endtask

  // one directed user case after its run's setup, with nothing else of the run
  task automatic test_user_case();
    void'($value$plusargs("user_case=%s", user_case));
    if (user_case_run(user_case) != test_name) begin
      bench_fail($sformatf("no user case %s in test %s", user_case, test_name));
    end else if (test_name == "tables") begin
      chunk_next = 0;
      random_setup();
      ahb_writes_on = 1'b0;
      test_user_access();
    end else begin
      reset_setup();
      if (test_name == "reset_core") begin
        user_core_reset();
      end else begin
        user_held_snapshot();
      end
      random_final_checks(1'b1);
    end
    if (!user_case_seen) begin
      bench_fail($sformatf("user case %s never ran", user_case));
    end
  endtask

  // Fabric reset at the end of a read-and-clear
  // A privileged CLEAR_LOW of the reset counter ends at hclk edge E, with its CLEAR_HIGH presented right
  // behind it, and hresetn falls after E for 3 to 5 hclk cycles, 0.01 to 2.49 ns after it in one round of
  // three and up to the latest clear of SNAPSHOT_HELD in another. The master took the low word with hresetn
  // high at E, so after the restart software reads the high word again, adds the value, and then finds
  // SNAPSHOT_HELD clear when it reads STATUS. In the third round hresetn falls 0.01 to 1.24 ns before E
  // instead, so the master never takes the word, SNAPSHOT_HELD stays set and software takes the value from
  // the snapshot registers. Either way the value is counted once. These falls keep 10 ps off every clock
  // edge, closer than EDGE_CLEARANCE_PS, so that they can come as close to E as 0.01 ns.
  localparam int HELD_ROUNDS = 48;

  task automatic held_at_data_end();
    request_t request;
    logic [63:0] value;
    logic [63:0] taken;
    logic [63:0] now;
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] kept_index;
    int id;
    int high_id;
    int waited;
    int held_rounds;
    bit early;
    bit okay;
    longint end_ps;
    longint fall_ps;
    real fall_ns;
    held_rounds = 0;
    for (int round = 0; round < HELD_ROUNDS; round++) begin
      early = round % 3 == 2;
      prepare_counter(value);
      request = make_request(CLEAR_BASE + 20'(8 * reset_counter), 1'b0, 0);
      ahb_submit(request, id);
      request = make_request(CLEAR_BASE + 20'(8 * reset_counter + 4), 1'b0, 0);
      ahb_submit(request, high_id);

      // the last cycle of the data phase
      waited = 0;
      do begin
        @(negedge hclk);
        waited++;
        if (waited > AHB_TIMEOUT_EDGES) begin
          bench_fail("the read-and-clear before a fabric reset never ends");
        end
      end while (!(data_busy && data_id == id && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0));
      end_ps = current_ps() + HCLK_HALF_PS;
      case (round % 3)
        0: fall_ps = end_ps + 10 + random_below(2 * HCLK_HALF_PS - 19);
        1: fall_ps = end_ps + 2 * HCLK_HALF_PS + random_below(int'(held_clear_ns * 1000.0) - 2 * HCLK_HALF_PS);
        default: fall_ps = end_ps - 10 - random_below(HCLK_HALF_PS - 19);
      endcase
      while (!off_edges(fall_ps, 10)) begin
        fall_ps += early ? -3 : 3;
      end
      fall_ns = real'(fall_ps - end_ps) / 1000.0;
      wait_ns(real'(fall_ps) / 1000.0 - $realtime, "a fall of hresetn at the end of a data phase");
      fabric_reset(3 + random_below(3));
      ahb_wait(id);
      ahb_wait(high_id);
      okay = !result_aborted[id % SLOTS] && result_response[id % SLOTS] == OKAY;
      if (okay == early) begin
        error($sformatf("testbench: hresetn fell %0.3f ns from the last edge of a read-and-clear's data phase, which ended %s",
                        fall_ns, okay ? "OKAY" : "without OKAY"));
      end

      // software after the restart
      taken = '0;
      if (okay) begin
        read_retried(CLEAR_BASE + 20'(8 * reset_counter + 4), high);
        taken = {high, result_data[id % SLOTS]};
      end
      read_retried(STATUS_ADDRESS, status);
      if (status[SNAPSHOT_HELD]) begin
        held_rounds++;
        read_retried(SNAPSHOT_INDEX_ADDRESS, kept_index);
        read_retried(SNAPSHOT_LOW_ADDRESS, low);
        read_retried(SNAPSHOT_HIGH_ADDRESS, high);
        if (kept_index != {15'b0, 1'b1, 5'b0, 11'(reset_counter)}) begin
          error($sformatf("HELD AT DATA END FAIL: SNAPSHOT_INDEX %h after a fabric reset %0.3f ns from the end of a read-and-clear of counter %0d",
                          kept_index, fall_ns, reset_counter));
        end
        taken += {high, low};
        write_word(STATUS_ADDRESS, 32'(1 << SNAPSHOT_HELD));
      end else if (!okay) begin
        read_retried(CLEAR_BASE + 20'(8 * reset_counter), low);
        read_retried(CLEAR_BASE + 20'(8 * reset_counter + 4), high);
        taken += {high, low};
      end
      counter_known[reset_counter] = 1'b0;
      read_counter(reset_counter, 1'b0, now);

      if (okay && status[SNAPSHOT_HELD]) begin
        error($sformatf("HELD AT DATA END FAIL: hresetn fell %0.3f ns after the OKAY of a read-and-clear, with hresetn high at its last edge, and SNAPSHOT_HELD is set, so software counts %h twice",
                        fall_ns, value));
      end
      if (!okay && !status[SNAPSHOT_HELD]) begin
        error($sformatf("HELD AT DATA END FAIL: hresetn fell %0.3f ns before the last edge of a read-and-clear's data phase, and SNAPSHOT_HELD is clear",
                        -fall_ns));
      end
      if (taken != value || now != 0) begin
        error($sformatf("HELD AT DATA END FAIL: hresetn fell %0.3f ns from the last edge of a read-and-clear: software took %h from counter %0d, which held %h and now holds %h",
                        fall_ns, taken, reset_counter, value, now));
      end
      clear_counters('{reset_counter});
    end
    $display("fabric reset at the end of a read-and-clear: %0d rounds, %0d with hresetn low at the last edge, %0d found SNAPSHOT_HELD set",
             HELD_ROUNDS, HELD_ROUNDS / 3, held_rounds);
  endtask

  task automatic test_reset_fabric();
    reset_setup();
    reset_in_traffic(1'b0, 1'b1, 0.0, fabric_reset_edges);
    reset_in_traffic(1'b0, 1'b1, 0.0, 10);
    test_held_snapshot();
    reset_sweep(1'b0, 1'b1, "fabric reset");
    held_at_data_end();
    held_illegal_access();
    user_held_snapshot();
    random_final_checks(1'b1);
  endtask

  task automatic test_reset_both();
    reset_setup();
    reset_in_traffic(1'b1, 1'b1, core_reset_ns, fabric_reset_edges);
    reset_in_traffic(1'b1, 1'b1, core_reset_ns, fabric_reset_edges);
    reset_sweep(1'b1, 1'b1, "both resets");
    random_final_checks(1'b1);
  endtask

  // late completion across a fabric reset

  int late_stream_groups[$];
  int late_hot_groups[$];
  int late_hot[$];
  int late_counter_group;
  int late_counter;
  int late_other;
  int late_table_group;
  int late_idle_group;
  int late_rise_edges_max;

  // Each sweep starts at an hclk edge with the same clk phase, so that an offset in clk cycles names
  // the same cycle of the core's operation every time. The slave must be idle by then, so the search
  // starts once the request of a transfer that has just ended can have fallen with its acknowledge.
  task automatic align_phase();
    repeat (behind_request_edges) @(posedge hclk);
    wait_phase(1'b1, align_phase_ps, "align_phase");
  endtask

  // Waits for an hclk edge that comes phase_ps after a clk rising edge. The edges repeat within
  // pattern_ps, so a phase that the start guard found comes within that time.
  task automatic wait_phase(input bit rising, input int phase_ps, input string what);
    int waited;
    waited = 0;
    do begin
      if (rising) begin
        @(posedge hclk);
      end else begin
        @(negedge hclk);
      end
      waited++;
      if (waited > pattern_ps / hclk_period_ps + 1) begin
        bench_fail($sformatf("%s: no hclk edge came %0.3f ns after a clk edge in %0d hclk cycles", what, phase_ps / 1000.0, waited));
      end
    end while (int'(($realtime - clk_edge_ns) * 1000.0) != phase_ps);
  endtask

  task automatic late_setup();
    int index[$];
    int port[$];
    chunk_next = 0;
    write_word(STATUS_ADDRESS, 32'hF);

    // invalid groups that keep group macro 1 busy
    for (int g = 300; g < 308; g++) begin
      put_group(g, 32'h0000_0000);
      late_stream_groups.push_back(g);
    end
    late_table_group = 310;
    late_idle_group = 62;
    put_group(late_table_group, 32'h0000_0310);
    put_group(late_idle_group, 32'h0000_0062);

    // hot lists on macro 0 of bank 3, and two quiet counters
    for (int g = 0; g < 8; g++) begin
      index.delete();
      port.delete();
      for (int k = 0; k < 6; k++) begin
        index.push_back(3 + 16 * (6 * g + k + 1));
        port.push_back(k);
        late_hot.push_back(3 + 16 * (6 * g + k + 1));
      end
      put_packed_list(320 + g, index, port);
      late_hot_groups.push_back(320 + g);
    end
    late_counter = 3 + 16 * 100;
    late_other = 700;
    late_counter_group = 330;
    put_packed_list(late_counter_group, '{late_counter, late_counter}, '{1, 2});
    put_packed_list(331, '{late_other, late_other, late_other}, '{3, 4, 5});
    clear_counters(late_hot);
    clear_counters('{late_counter, late_other});
    send_group(331, 3, -1);
    drain(2000);
  endtask

  task automatic late_traffic(input bit hot);
    generate_groups.delete();
    generate_groups = hot ? late_hot_groups : late_stream_groups;
    desc_generate = 1'b1;
    wait_cycles(40);
  endtask

  task automatic late_refill();
    desc_generate = 1'b0;
    drain(5000);
    send_group(late_counter_group, 2, -1);
    drain(2000);
  endtask

  // The first access waits in the core, behind the walker on group macro 1 or behind a backlog on a
  // counter macro, and hresetn falls in each clk cycle of that wait. The second access is presented
  // as hresetn rises, and must end with its own result whenever the first one completes.
  task automatic late_sweep(input bit counter_first, input bit read_second, input string what);
    request_t request;
    int first;
    int second;
    int length;
    int okay_first;
    int id;
    bit same_group;
    int target;
    logic [19:0] first_address;
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] data;
    logic [31:0] status;
    logic [63:0] expected;
    logic [63:0] now;
    logic [63:0] kept;
    logic [31:0] old_value;
    bit started;
    real rise_edges;
    real bound_edges;
    bit first_done;
    int late_count;
    real late_edges;
    real late_bound;
    real idle_edges_max;
    real held_edges_max;
    real finishing_edges_max;

    // length of the first access alone
    if (counter_first) begin
      late_refill();
    end
    late_traffic(counter_first);
    first_address = counter_first ? (read_second ? COUNTER_BASE : CLEAR_BASE) + 20'(8 * late_counter)
                                  : GROUP_BASE + 20'(4 * late_table_group);
    align_phase();
    ahb_submit(make_request(first_address, !counter_first, 32'h0000_0310), first);
    ahb_wait(first);
    length = int'(result_finish[first % SLOTS] - result_issue[first % SLOTS]);
    if (!counter_first) begin
      read_word(first_address, data);
    end else if (!read_second) begin
      read_word(first_address + 4, data);
    end

    okay_first = 0;
    late_count = 0;
    late_edges = 0.0;
    late_bound = 0.0;
    idle_edges_max = 0.0;
    held_edges_max = 0.0;
    finishing_edges_max = 0.0;
    for (int k = 0; k <= length + 4; k++) begin
      if (counter_first && !read_second) begin
        late_refill();
        late_traffic(1'b1);
      end
      expected = {counter_bytes[late_counter][35:0], counter_packets[late_counter][27:0]};
      old_value = group_shadow[late_table_group];
      first_value = 32'(random32()) & 32'h7FFF_FFFF;
      second_value = 32'(random32()) & 32'h7FFF_FFFF;
      same_group = k % 2 == 0;
      target = same_group ? late_table_group : late_idle_group;

      align_phase();
      request = make_request(first_address, !counter_first, first_value);
      request.trans = NONSEQ;
      ahb_submit(request, first);
      while (!result_issued[first % SLOTS]) begin
        @(posedge clk);
      end
      repeat (k) @(posedge clk);
      #(0.3 * clk_period_ns);

      // second access, presented as hresetn rises
      master_hold = 1'b1;
      if (read_second) begin
        request = make_request(COUNTER_BASE + 20'(8 * late_other), 1'b0, 0);
      end else begin
        request = make_request(GROUP_BASE + 20'(4 * target), 1'b1, second_value);
      end
      request.trans = NONSEQ;
      ahb_submit(request, second);
      hresetn = 1'b0;
      master_hold = 1'b0;
      fabric_reset(fabric_reset_edges);
      ahb_wait(first);
      ahb_wait(second);

      // the second access returns its own result
      rise_edges = (result_finish_ns[second % SLOTS] - fabric_release_ns) / hclk_period_ns;
      if (result_aborted[second % SLOTS] || result_response[second % SLOTS] != OKAY) begin
        error($sformatf("%s at cycle %0d: the access presented as hresetn rose did not end with OKAY", what, k));
      end
      if (rise_edges < (read_second ? rise_counter_earliest_edges : rise_table_earliest_edges) - 0.1) begin
        error($sformatf("%s at cycle %0d: the access presented as hresetn rose completed %0.1f hclk cycles after the rise, before the %0d that the handshake allows",
                        what, k, rise_edges, read_second ? rise_counter_earliest_edges : rise_table_earliest_edges));
      end
      if (int'($ceil(rise_edges - 0.01)) > late_rise_edges_max) begin
        late_rise_edges_max = int'($ceil(rise_edges - 0.01));
      end

      // Group 310 shares its macro with the walker's traffic, group 62 has a macro of its own.
      first_done = !result_aborted[first % SLOTS] && result_response[first % SLOTS] == OKAY;
      bound_edges = rise_bound_edges(read_second, first, length, k);
      if (same_group && !read_second) begin
        bound_edges += real'(table_wait_edges);
      end
      if (rise_edges > bound_edges + 0.1) begin
        late_count++;
        late_edges = rise_edges;
        late_bound = bound_edges;
      end
      if (!first_done) begin
        finishing_edges_max = rise_edges > finishing_edges_max ? rise_edges : finishing_edges_max;
      end else if (same_group && !read_second) begin
        okay_first++;
        held_edges_max = rise_edges > held_edges_max ? rise_edges : held_edges_max;
      end else begin
        okay_first++;
        idle_edges_max = rise_edges > idle_edges_max ? rise_edges : idle_edges_max;
      end

      // The first access finished in the core. request_reach_cycles after its address phase its request
      // has reached the core, which then finishes it. A reset before that may also leave it without effect.
      started = k >= request_reach_cycles;
      if (!counter_first) begin
        if (read_second || !same_group) begin
          group_known[late_table_group] = 1'b0;
          read_word(GROUP_BASE + 20'(4 * late_table_group), data);
          if (data != first_value && (started || data != old_value)) begin
            error($sformatf("%s at cycle %0d: the group write cut off by hresetn left group %0d at %h, not %h", what, k,
                            late_table_group, data, first_value));
          end
          group_shadow[late_table_group] = data;
          group_known[late_table_group] = 1'b1;
          group_alternative[late_table_group] = 1'b0;
          group_cached[late_table_group] = 1'b0;
        end
        if (!read_second) begin
          group_known[target] = 1'b0;
          read_word(GROUP_BASE + 20'(4 * target), data);
          if (data != second_value) begin
            error($sformatf("%s at cycle %0d: the write presented as hresetn rose left group %0d at %h, not %h", what, k, target,
                            data, second_value));
          end
          group_shadow[target] = data;
          group_known[target] = 1'b1;
          group_alternative[target] = 1'b0;
          group_cached[target] = 1'b0;
        end
      end else if (!read_second) begin
        status_read(status);
        read_word(SNAPSHOT_LOW_ADDRESS, kept[31:0]);
        read_word(SNAPSHOT_HIGH_ADDRESS, kept[63:32]);
        read_word(SNAPSHOT_INDEX_ADDRESS, data);
        snap_peek(late_counter, now);
        if (result_aborted[first % SLOTS] && !status[SNAPSHOT_HELD]) begin
          if (started || now != expected) begin
            error($sformatf("%s at cycle %0d: the read-and-clear cut off by hresetn was not left in the snapshot, and counter %0d holds %h of %h",
                            what, k, late_counter, now, expected));
          end
        end else begin
          if (now != 0) begin
            error($sformatf("%s at cycle %0d: the read-and-clear took its snapshot, but counter %0d holds %h", what, k, late_counter,
                            now));
          end
          check_late_word(what, k, "SNAPSHOT_LOW", kept[31:0], expected[31:0]);
          check_late_word(what, k, "SNAPSHOT_HIGH", kept[63:32], expected[63:32]);
          check_late_word(what, k, "SNAPSHOT_INDEX", data, {15'b0, 1'b1, 5'b0, 11'(late_counter)});
        end
        if (status[SNAPSHOT_HELD]) begin
          write_word(STATUS_ADDRESS, 32'(1 << SNAPSHOT_HELD));
        end
        counter_packets[late_counter] = longint'(now[27:0]);
        counter_bytes[late_counter] = longint'(now[63:28]);
        counter_known[late_counter] = 1'b1;
      end else begin
        read_word(SNAPSHOT_HIGH_ADDRESS, data);
        read_word(SNAPSHOT_INDEX_ADDRESS, data);
        status_read(status);
      end
    end
    desc_generate = 1'b0;
    drain(5000);
    if (late_count > 0) begin
      error($sformatf("%s: the access presented as hresetn rose completed late in %0d of %0d offsets, last %0.1f hclk cycles after the rise where %0.0f are allowed",
                      what, late_count, length + 5, late_edges, late_bound));
    end
    $display("%s: the first access alone takes %0d clk cycles, %0d offsets, it ended OKAY before the reset in %0d", what, length,
             length + 5, okay_first);
    $display("%s: the access presented as hresetn rose completed up to %0.1f hclk cycles after the rise with the core idle, %0.1f on a held macro and %0.1f while the core finished the first access",
             what, idle_edges_max, held_edges_max, finishing_edges_max);
  endtask

  function automatic void check_late_word(string what, int k, string name, logic [31:0] seen, logic [31:0] expected);
    if (seen !== expected) begin
      error($sformatf("%s at cycle %0d: %s holds %h, expected %h", what, k, name, seen, expected));
    end
  endfunction

  task automatic test_reset_late_ack();
    string late_names[4];
    late_names = '{"group write, then write", "group write, then counter read", "read-and-clear behind a backlog, then write",
                   "counter read behind a backlog, then counter read"};
    late_rise_edges_max = 0;
    late_setup();
    for (int variant = 0; variant < 4; variant++) begin
      late_sweep(variant[1], variant[0], late_names[variant]);
    end
    read_counters(late_hot, 1'b0);
    read_counters('{late_counter, late_other}, 1'b0);
    $display("late completion: the access presented as hresetn rose completed up to %0d hclk cycles after the rise",
             late_rise_edges_max);
  endtask

  // read-and-clear across a core reset

  localparam int SNAP_NONE = 0;
  localparam int SNAP_HELD = 1;
  localparam int SNAP_OKAY = 2;
  localparam int SNAP_OFFSETS = 64;

  int     snap_pattern[SNAP_OFFSETS];

  typedef struct {
    int counter;
    int offset;
    bit first_sweep;
    bit keep;
  } snap_job_t;

  int     snap_first;
  int     snap_last;
  int     snap_counted;
  int     snap_dropped;
  int     snap_in_snapshot;
  int     snap_followers;
  logic [63:0] snap_largest;

  function automatic logic [63:0] model_value(int index);
    return {counter_bytes[index][35:0], counter_packets[index][27:0]};
  endfunction

  function automatic string outcome_name(int outcome);
    case (outcome)
      SNAP_NONE: return "ERROR with no effect";
      SNAP_HELD: return "ERROR with the result held";
      default: return "OKAY";
    endcase
  endfunction

  // One read-and-clear, with rst_n asserted for its minimum length k clk cycles after the address
  // phase. A group read follows at once, so that its address phase comes as the read-and-clear ends.
  task automatic snap_reset_read(input int index, input int k, output int id);
    request_t request;
    int next;
    align_phase();
    request = make_request(CLEAR_BASE + 20'(8 * index), 1'b0, 0);
    request.trans = NONSEQ;
    ahb_submit(request, id);
    request = make_request(GROUP_BASE + 20'(4 * 390), 1'b0, 0);
    request.trans = NONSEQ;
    ahb_submit(request, next);
    while (!result_issued[id % SLOTS]) begin
      @(posedge clk);
    end
    repeat (k) @(posedge clk);
    #(0.3 * clk_period_ns);
    core_reset(core_reset_ns);
    ahb_wait(id);
    ahb_wait(next);
    if (result_in_core_reset[next % SLOTS]) begin
      snap_followers++;
    end
  endtask

  // Software recovery after a read-and-clear that a reset met. A read that ended OKAY has delivered
  // its count, so SNAPSHOT_HELD set as well would count it twice.
  task automatic snap_recover(input int index, input int id, input bit repeat_read, input string what, output int outcome,
                              output logic [63:0] taken);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] status;
    logic [31:0] kept_index;
    bit okay;
    okay = !result_aborted[id % SLOTS] && result_response[id % SLOTS] == OKAY;
    taken = '0;
    if (okay) begin
      low = result_data[id % SLOTS];
      read_retried(CLEAR_BASE + 20'(8 * index + 4), high);
      taken = {high, low};
    end
    read_retried(STATUS_ADDRESS, status);
    if (status[SNAPSHOT_HELD]) begin
      if (okay) begin
        error($sformatf("%s: the read-and-clear ended OKAY and SNAPSHOT_HELD is set, so its count would be taken twice", what));
      end
      read_retried(SNAPSHOT_INDEX_ADDRESS, kept_index);
      if (kept_index != {15'b0, 1'b1, 5'b0, 11'(index)}) begin
        error($sformatf("%s: SNAPSHOT_HELD is set with SNAPSHOT_INDEX %h, expected %h", what, kept_index,
                        {15'b0, 1'b1, 5'b0, 11'(index)}));
      end
      read_retried(SNAPSHOT_LOW_ADDRESS, low);
      read_retried(SNAPSHOT_HIGH_ADDRESS, high);
      taken = {high, low};
      write_word(STATUS_ADDRESS, 32'(1 << SNAPSHOT_HELD));
      outcome = SNAP_HELD;
    end else if (okay) begin
      outcome = SNAP_OKAY;
    end else begin
      if (repeat_read) begin
        read_retried(CLEAR_BASE + 20'(8 * index), low);
        read_retried(CLEAR_BASE + 20'(8 * index + 4), high);
        taken = {high, low};
      end
      outcome = SNAP_NONE;
    end
  endtask

  // counter value, read without a clear
  task automatic snap_peek(input int index, output logic [63:0] value);
    counter_known[index] = 1'b0;
    read_retried(COUNTER_BASE + 20'(8 * index), value[31:0]);
    read_retried(COUNTER_BASE + 20'(8 * index + 4), value[63:32]);
  endtask

  // Read-and-clear of a quiet counter holding value. Offsets before the first sweep's first effect
  // must have no effect, and every offset must repeat the first sweep's outcome, since the timing is
  // the same. With keep, a read that had no effect is checked with a plain read instead of being
  // repeated, so that the count serves the next offset.
  task automatic snap_quiet(input int index, input int k, input logic [63:0] value, input bit first_sweep, input bit keep,
                            input string what);
    int id;
    int outcome;
    logic [63:0] taken;
    logic [63:0] now;
    string where;
    where = $sformatf("%s at cycle %0d", what, k);
    snap_reset_read(index, k, id);
    snap_recover(index, id, !keep, where, outcome, taken);
    snap_peek(index, now);
    if (keep && outcome == SNAP_NONE) begin
      if (now != value) begin
        error($sformatf("%s: the read-and-clear had no effect, but counter %0d holds %h, not %h", where, index, now, value));
      end
    end else begin
      if (taken != value) begin
        error($sformatf("%s: software took %h from counter %0d, which held %h (%s)", where, taken, index, value,
                        outcome_name(outcome)));
      end
      if (now != 0) begin
        error($sformatf("%s: counter %0d holds %h after the recovery", where, index, now));
      end
      value = '0;
    end
    if (outcome == SNAP_OKAY && result_data[id % SLOTS] != taken[31:0]) begin
      error($sformatf("%s: the read-and-clear returned %h with OKAY, the counter held %h", where, result_data[id % SLOTS], taken));
    end
    if (first_sweep) begin
      if (k > 0 && outcome < snap_pattern[k - 1]) begin
        error($sformatf("%s: %s after %s one cycle earlier", where, outcome_name(outcome), outcome_name(snap_pattern[k - 1])));
      end
      snap_pattern[k] = outcome;
    end else if (outcome != snap_pattern[k]) begin
      error($sformatf("%s: %s, where the first sweep saw %s", where, outcome_name(outcome), outcome_name(snap_pattern[k])));
    end
    counter_packets[index] = longint'(value[27:0]);
    counter_bytes[index] = longint'(value[63:28]);
    counter_known[index] = 1'b1;
  endtask

  // Sweep with updates of the same counter just before, during and after the read. Lengths are
  // distinct powers of two, so the bytes name the descriptors counted. Each is counted once, and may
  // be dropped only if the reset met it in flight or within QUEUE_DEPTH + 3 cycles of its completion.
  task automatic snap_updates(input int index, input int group, input int k, input string what);
    int id;
    int outcome;
    int tags[4];
    int lengths[4];
    logic [63:0] value;
    logic [63:0] taken;
    logic [63:0] now;
    longint packets;
    longint bytes;
    longint counted;
    longint snapshot_bytes;
    string where;
    where = $sformatf("%s at cycle %0d", what, k);
    value = model_value(index);
    for (int n = 0; n < 4; n++) begin
      lengths[n] = 1024 << n;
      tags[n] = (int'(next_tag) + n) % 65536;
    end
    watch_tags = 1'b1;
    send_group(group, 1, lengths[0]);
    wait_cycles(20 + k % 7);
    send_group(group, 1, lengths[1]);
    fork
      begin
        wait_cycles(4 + k % 5);
        send_group(group, 1, lengths[2]);
      end
    join_none
    snap_reset_read(index, k, id);
    send_group(group, 1, lengths[3]);
    snap_recover(index, id, 1'b1, where, outcome, taken);
    drain(3000);
    watch_tags = 1'b0;
    snap_peek(index, now);

    packets = longint'(taken[27:0]) + longint'(now[27:0]) - longint'(value[27:0]);
    bytes = longint'(taken[63:28]) + longint'(now[63:28]) - longint'(value[63:28]);
    counted = 0;
    for (int n = 0; n < 4; n++) begin
      if (bytes[10 + n]) begin
        counted++;
        if (!tag_accept_cycle.exists(tags[n])) begin
          error($sformatf("%s: the update of %0d bytes was counted, but its descriptor was never taken", where, lengths[n]));
        end
      end else if (tag_accept_cycle.exists(tags[n]) && (tag_accept_cycle[tags[n]] > core_reset_cycle + reset_done_cycles
               || (tag_complete_cycle.exists(tags[n]) && tag_complete_cycle[tags[n]] < core_reset_cycle - queued_loss_cycles))) begin
        error($sformatf("%s: the update of %0d bytes (descriptor taken in cycle %0d, reset in cycle %0d) is missing", where,
                        lengths[n], tag_accept_cycle[tags[n]], core_reset_cycle));
      end
    end
    // A completion seen before the read's address phase puts its update in a snapshot that was taken.
    snapshot_bytes = longint'(taken[63:28]) - longint'(value[63:28]);
    for (int n = 0; n < 4; n++) begin
      if (outcome != SNAP_NONE && tag_complete_cycle.exists(tags[n]) && tag_complete_cycle[tags[n]] < result_issue[id % SLOTS]
          && !snapshot_bytes[10 + n]) begin
        error($sformatf("%s: the update of %0d bytes, completed in cycle %0d, is not in the snapshot of the read made in cycle %0d",
                        where, lengths[n], tag_complete_cycle[tags[n]], result_issue[id % SLOTS]));
      end
    end
    snap_counted += counted;
    snap_dropped += 4 - counted;
    snap_in_snapshot += $countones(snapshot_bytes[13:10]);
    if (bytes != (bytes & 64'h3C00) || packets != counted) begin
      error($sformatf("%s: software took %h and the counter holds %h, from %h before: %0d packets and %0d bytes added, which no set of the updates gives (%s)",
                      where, taken, now, value, packets, bytes, outcome_name(outcome)));
    end
    counter_packets[index] = longint'(now[27:0]);
    counter_bytes[index] = longint'(now[63:28]);
    counter_known[index] = 1'b1;
    slack_packets[index] = 0;
    slack_bytes[index] = 0;
    risk_packets[index] = 0;
    risk_bytes[index] = 0;
    tag_accept_cycle.delete();
    tag_complete_cycle.delete();
  endtask

  // A held result stays through a core reset.
  task automatic snap_held_through_reset(input int index);
    int id;
    request_t request;
    logic [63:0] value;
    logic [31:0] data;
    value = model_value(index);
    align_phase();
    request = make_request(CLEAR_BASE + 20'(8 * index), 1'b0, 0);
    ahb_submit(request, id);
    while (!result_issued[id % SLOTS]) begin
      @(posedge hclk);
    end
    #0.4;
    fabric_reset(fabric_reset_edges);
    ahb_wait(id);
    wait_cycles(40);
    wait_off_edges(core_reset_ns);
    core_reset(core_reset_ns);
    wait_cycles(20);
    read_retried(STATUS_ADDRESS, data);
    if (!data[SNAPSHOT_HELD]) begin
      error("a read-and-clear cut off by hresetn was not held, or a core reset cleared SNAPSHOT_HELD");
    end
    read_retried(SNAPSHOT_INDEX_ADDRESS, data);
    check_late_word("held result", 0, "SNAPSHOT_INDEX after a core reset", data, {15'b0, 1'b1, 5'b0, 11'(index)});
    read_retried(SNAPSHOT_LOW_ADDRESS, data);
    check_late_word("held result", 0, "SNAPSHOT_LOW after a core reset", data, value[31:0]);
    read_retried(SNAPSHOT_HIGH_ADDRESS, data);
    check_late_word("held result", 0, "SNAPSHOT_HIGH after a core reset", data, value[63:32]);
    write_word(STATUS_ADDRESS, 32'(1 << SNAPSHOT_HELD));
    counter_packets[index] = 0;
    counter_bytes[index] = 0;
    counter_known[index] = 1'b1;
  endtask

  // Counters above 2^32 bytes, built from traffic. Each list is one chunk that points to itself,
  // walked 1,023 times, with two copies on each of three counters in three banks.
  task automatic snap_build(input int counters[$]);
    int index[$];
    int port[$];
    int chunk;
    for (int c = 0; c < counters.size(); c += 3) begin
      index.delete();
      port.delete();
      for (int k = 0; k < 6; k++) begin
        index.push_back(counters[c + k / 2]);
        port.push_back(k);
      end
      chunk = chunk_next;
      chunk_next++;
      put_chunk(chunk, chunk_value(index, port, 0, 6, chunk, 6));
      put_group(400 + c / 3, group_entry(chunk, 1023, 1'b1));
    end
    ahb_flush();
    for (int n = 0; n < 33; n++) begin
      for (int c = 0; c < counters.size(); c += 3) begin
        send_group(400 + c / 3, 1, 65535);
      end
    end
    drain(400000);
  endtask

  // Core reset at the acknowledge of a read-and-clear
  // A CLEAR_LOW of the quiet counter, with the slave idle, meets the shortest core reset, whose fall is
  // swept in 0.1 ns steps from 4.0 ns after the address phase to COUNTER_ACK_DEPTH + 2 clk cycles after the
  // request. Each round starts a random number of hclk cycles after the last transfer, so that hclk's phase
  // against clk varies. The core raises its acknowledge at clk edge SYNC_STAGES + COUNTER_ACK_DEPTH after
  // the request. A fall between its clk edges j and j + 1 brings the synchronized reset up at edge
  // SYNC_STAGES + j and the core's reset state at edge SYNC_STAGES + RESET_STATE_DEPTH + j, and the rounds
  // must meet the acknowledge's edge with both. Software must recover the value exactly once: from an OKAY
  // with SNAPSHOT_HELD clear, from the snapshot after an ERROR with SNAPSHOT_HELD set, or by repeating a
  // read that had no effect.
  task automatic snap_ack_sweep(input int index);
    request_t request;
    logic [63:0] value;
    logic [63:0] taken;
    logic [63:0] now;
    int id;
    int outcome;
    int rounds;
    int fall_edge;
    int meet_reset[3];
    int meet_state[3];
    int last_ps;
    longint address_ps;
    longint request_ps;
    longint fall_ps;
    string where;
    rounds = 0;
    meet_reset = '{0, 0, 0};
    meet_state = '{0, 0, 0};
    last_ps = mra_pkg::FABRIC_ISSUE_DEPTH * hclk_period_ps + (mra_pkg::COUNTER_ACK_DEPTH + 2) * clk_period_ps;
    for (int offset_ps = 4000; offset_ps < last_ps; offset_ps += 100) begin
      send_group(390, 3, 60000);
      drain(2000);
      value = model_value(index);
      repeat (behind_request_edges + random_below(8)) @(posedge hclk);
      request = make_request(CLEAR_BASE + 20'(8 * index), 1'b0, 0);
      request.trans = NONSEQ;
      ahb_submit(request, id);
      while (!result_issued[id % SLOTS]) begin
        @(posedge clk);
      end
      address_ps = longint'(issue_ns[id % SLOTS] * 1000.0 + 0.5);
      fall_ps = address_ps + offset_ps;
      while (!(clear_of_edges(fall_ps) && clear_of_edges(fall_ps + longint'(core_reset_ns * 1000.0)))) begin
        fall_ps += 7;
      end

      // the last clk edge after the request that comes before the fall
      request_ps = address_ps + mra_pkg::FABRIC_ISSUE_DEPTH * hclk_period_ps;
      fall_edge = int'((fall_ps - clk_half_ps) / clk_period_ps - (request_ps - clk_half_ps) / clk_period_ps);

      wait_ns(real'(fall_ps) / 1000.0 - $realtime, "a fall of rst_n at an acknowledge");
      core_reset(core_reset_ns);
      ahb_wait(id);
      where = $sformatf("rst_n %0.3f ns after the address phase of a read-and-clear, after clk edge %0d of its request", 
                        real'(fall_ps - address_ps) / 1000.0, fall_edge);
      snap_recover(index, id, 1'b1, where, outcome, taken);
      snap_peek(index, now);
      if (taken != value || now != 0) begin
        error($sformatf("ACK RESET FAIL: %s: software took %h from counter %0d, which held %h and now holds %h (%s)", where, taken,
                        index, value, now, outcome_name(outcome)));
      end
      counter_packets[index] = longint'(now[27:0]);
      counter_bytes[index] = longint'(now[63:28]);
      counter_known[index] = 1'b1;
      rounds++;
      if (fall_edge == mra_pkg::COUNTER_ACK_DEPTH) begin
        meet_reset[outcome]++;
      end
      if (fall_edge + mra_pkg::RESET_STATE_DEPTH == mra_pkg::COUNTER_ACK_DEPTH) begin
        meet_state[outcome]++;
      end
    end
    $display("core reset at the acknowledge: %0d rounds; with the synchronized reset at the acknowledge's edge %0d ended OKAY, %0d held the result and %0d had no effect; with the reset state at that edge %0d, %0d and %0d",
             rounds, meet_reset[SNAP_OKAY], meet_reset[SNAP_HELD], meet_reset[SNAP_NONE], meet_state[SNAP_OKAY], meet_state[SNAP_HELD],
             meet_state[SNAP_NONE]);
    if (meet_reset.sum() == 0 || meet_state.sum() == 0) begin
      error("ACK RESET FAIL: no core reset met the acknowledge's edge with its synchronized reset, or none with its reset state");
    end
  endtask

  task automatic test_reset_snapshot();
    int index[$];
    int port[$];
    int quiet;
    int stirred;
    int id;
    int length;
    int big[$];
    int offsets[$];
    snap_job_t jobs[$];
    logic [31:0] data;
    logic [63:0] value;
    chunk_next = 0;
    snap_largest = '0;
    snap_followers = 0;
    reset_stream_words = 1'b0;
    write_word(STATUS_ADDRESS, 32'hF);
    quiet = 1013;
    stirred = 1021;
    put_packed_list(390, '{quiet, quiet}, '{1, 2});
    put_packed_list(391, '{stirred}, '{3});
    clear_counters('{quiet, stirred});
    ready_percent = 100;

    // a held result and a core reset
    send_group(390, 3, 60000);
    drain(2000);
    snap_held_through_reset(quiet);

    // transfer length without a reset
    send_group(390, 3, 60000);
    drain(2000);
    align_phase();
    ahb_submit(make_request(CLEAR_BASE + 20'(8 * quiet), 1'b0, 0), id);
    ahb_wait(id);
    length = int'(result_finish[id % SLOTS] - result_issue[id % SLOTS]);
    read_word(CLEAR_BASE + 20'(8 * quiet + 4), data);

    // Every offset on a smaller count, then counts above 2^32 bytes. These take about 11,000 cycles
    // each to build, so they go to the three offsets before the clear, the first four with an effect
    // and the last two.
    snap_first = -1;
    snap_last = length + 1;
    for (int k = 0; k <= snap_last; k++) begin
      jobs.push_back('{quiet, k, 1'b1, 1'b0});
    end
    for (int n = 0; n < jobs.size(); n++) begin
      if (jobs[n].first_sweep) begin
        send_group(390, 3, 60000);
        drain(2000);
      end
      value = model_value(jobs[n].counter);
      if (value > snap_largest) begin
        snap_largest = value;
      end
      if (!jobs[n].first_sweep && !jobs[n].keep && value[63:60] == 4'h0) begin
        error($sformatf("testbench: counter %0d holds only %h", jobs[n].counter, value));
      end
      snap_quiet(jobs[n].counter, jobs[n].offset, value, jobs[n].first_sweep, jobs[n].keep,
                 jobs[n].first_sweep ? "rst_n during a read-and-clear" : "rst_n during a read-and-clear above 2^32 bytes");
      if (jobs[n].first_sweep && snap_first < 0 && snap_pattern[jobs[n].offset] != SNAP_NONE) begin
        snap_first = jobs[n].offset;
      end
      if (n == snap_last) begin
        if (snap_first < 0) begin
          error("no core reset met the read-and-clear after its clear");
          snap_first = snap_last;
        end
        for (int k = snap_first; k <= snap_last; k++) begin
          if (k < snap_first + 4 || k >= snap_last - 1) begin
            offsets.push_back(k);
          end
        end
        for (int c = 0; c < offsets.size() || c % 3 != 0; c++) begin
          big.push_back((c % 8) + 8 * (200 + c));
        end
        clear_counters(big);
        snap_build(big);
        for (int k = snap_first - 3; k < snap_first; k++) begin
          jobs.push_back('{big[0], k, 1'b0, 1'b1});
        end
        foreach (offsets[c]) begin
          jobs.push_back('{big[c], offsets[c], 1'b0, 1'b0});
        end
      end
    end

    // a core reset at the acknowledge
    snap_ack_sweep(quiet);

    // updates around the read
    snap_counted = 0;
    snap_dropped = 0;
    snap_in_snapshot = 0;
    for (int k = snap_first - 3; k <= snap_last; k++) begin
      snap_updates(stirred, 391, k, "rst_n during a read-and-clear with updates around it");
    end

    $display("reset snapshot: a read-and-clear takes %0d clk cycles; a core reset up to cycle %0d leaves no effect, then %0d cycles hold the result and %0d end OKAY",
             length, snap_first - 1, snap_pattern.sum() with (int'(item == SNAP_HELD)), snap_pattern.sum() with (int'(item == SNAP_OKAY)));
    $display("reset snapshot: %0d counters read at up to %h (%0d bytes); with updates around the read, %0d were counted, %0d of them in the value taken by the read, and %0d dropped by the reset",
             big.size(), snap_largest, snap_largest[63:28], snap_counted, snap_in_snapshot, snap_dropped);
    $display("reset snapshot: %0d following accesses had their address phase while rst_n was low or before the fabric side could see the core leave reset",
             snap_followers);
  endtask

  // case from the reference model

  logic [127:0] case_commands[0:4095];

  task automatic quiet_streams();
    int waited;
    waited = 0;
    while (desc_queue.size() > 0 || desc_valid || pending.size() > 0 || member_queue.size() > 0 || memb_valid) begin
      @(posedge clk);
      waited++;
      if (waited > 100000) begin
        bench_fail("the case's traffic does not drain");
      end
    end
    while (cycle - last_stream_cycle < sticky_settle_cycles) begin
      @(posedge clk);
    end
  endtask

  task automatic test_cases();
    logic [127:0] command;
    logic [63:0] model;
    request_t request;
    int op;
    int id;
    int slot;
    int reads;
    int line;
    for (int n = 0; n < 4096; n++) begin
      case_commands[n] = '0;
      case_reads[n] = '0;
    end
    for (int n = 0; n < 1024; n++) begin
      case_completions[n] = '0;
    end
    $readmemh("tests/cases/cases_input.hex", case_commands);
    $readmemh("tests/cases/cases_completions.hex", case_completions);
    $readmemh("tests/cases/cases_reads.hex", case_reads);
    if (case_commands[0][127:120] == 8'h00 || case_completions[0] == 0 || case_reads[0] == 0) begin
      bench_fail("the case files under tests/cases are missing or empty");
    end
    case_mode = 1'b1;
    case_completion_next = 0;
    reads = 0;
    line = 0;
    forever begin
      command = case_commands[line];
      line++;
      op = int'(command[127:120]);
      if (op == 8'hFF) begin
        break;
      end
      case (op)
        8'h01, 8'h02: begin
          quiet_streams();
          request = make_request(command[83:64], op == 8'h01, command[31:0]);
          request.size = command[114:112];
          request.trans = command[105:104];
          request.init = command[96];
          ahb_submit(request, id);
          ahb_wait(id);
          if (op == 8'h02) begin
            slot = id % SLOTS;
            model = case_reads[1 + reads];
            if (result_response[slot] != int'(model[32])) begin
              error($sformatf("case read %0d of %h: model response %0d, seen %0d", reads, command[83:64], model[32],
                              result_response[slot]));
            end
            if (!model[33] && !model[32] && result_data[slot] != model[31:0]) begin
              error($sformatf("case read %0d of %h: model %h, seen %h", reads, command[83:64], model[31:0], result_data[slot]));
            end
            if (!model[33] && !model[32] && result_expected_known[slot] && result_expected[slot] != model[31:0]) begin
              error($sformatf("case read %0d of %h: scoreboard %h, model %h", reads, command[83:64], result_expected[slot],
                              model[31:0]));
            end
            reads++;
          end
        end
        8'h03: desc_queue.push_back(command[63:0]);
        8'h04: member_queue.push_back(command[31:0]);
        8'h05: quiet_streams();
        default: bench_fail($sformatf("unknown case command %h", command));
      endcase
    end
    quiet_streams();
    if (case_completion_next != int'(case_completions[0]) || reads != int'(case_reads[0])) begin
      error($sformatf("case: %0d completions and %0d reads, the model has %0d and %0d", case_completion_next, reads,
                      case_completions[0], case_reads[0]));
    end
    $display("cases: %0d commands, %0d completions and %0d reads agree with the model", line, case_completion_next, reads);
    case_mode = 1'b0;
  endtask

`ifdef QUEUE_PROBE
  // Merge order in the bank queues
  // An update merges only into the youngest entry of its row, and so never into one ahead of a read of
  // that row (design review R7). Merged there, it would be in the read's snapshot and still keep the totals.
  localparam int MERGE_SLOTS = mra_pkg::QUEUE_DEPTH;
  int merge_checked = 0;
  int merge_behind_read = 0;
  int merge_failures = 0;

  for (genvar b = 0; b < 8; b++) begin : merge_probe
    always @(posedge clk) begin
      int target;
      bit read_waits;
      if (checks_on && dut.bank[b].u_bank.u_queue.rst === 1'b0) begin
        for (int p = 0; p < 2; p++) begin
          if (dut.bank[b].u_bank.u_queue.port_valid[p] && dut.bank[b].u_bank.u_queue.read_row_match[p]
              && |(dut.bank[b].u_bank.u_queue.valid_q & dut.bank[b].u_bank.u_queue.from_ahb_q)
              && |(dut.bank[b].u_bank.u_queue.valid_q & ~dut.bank[b].u_bank.u_queue.from_ahb_q
                   & dut.bank[b].u_bank.u_queue.row_match[p] & dut.bank[b].u_bank.u_queue.before_read_q
                   & dut.bank[b].u_bank.u_queue.room & ~dut.bank[b].u_bank.u_queue.issuing)) begin
            merge_held_back++;
          end
          if (dut.bank[b].u_bank.u_queue.merge[p]) begin
            target = -1;
            read_waits = 1'b0;
            for (int i = 0; i < MERGE_SLOTS; i++) begin
              if (dut.bank[b].u_bank.u_queue.hit[p][i]) begin
                target = i;
              end
            end
            for (int j = 0; j < MERGE_SLOTS; j++) begin
              if (dut.bank[b].u_bank.u_queue.valid_q[j] && j != target
                  && dut.bank[b].u_bank.u_queue.row_q[j] == dut.bank[b].u_bank.u_queue.upd_row[p]) begin
                read_waits = read_waits | dut.bank[b].u_bank.u_queue.from_ahb_q[j];
                if (dut.bank[b].u_bank.u_queue.older[j][target]) begin
                  merge_failures++;
                  error($sformatf("bank %0d: an update of row %0d merged into slot %0d, but the %s in slot %0d is younger",
                                  b, dut.bank[b].u_bank.u_queue.upd_row[p], target,
                                  dut.bank[b].u_bank.u_queue.from_ahb_q[j] ? "read" : "update", j));
                end
              end
            end
            if (dut.bank[b].u_bank.u_queue.from_ahb_q[target]) begin
              merge_failures++;
              error($sformatf("bank %0d: an update of row %0d merged into the read in slot %0d", b,
                              dut.bank[b].u_bank.u_queue.upd_row[p], target));
            end
            merge_checked++;
            if (read_waits) begin
              merge_behind_read++;
            end
          end
        end
      end
    end
  end

  final begin : merge_probe_report
    $display("MERGE %0d merges checked, %0d of them while a read of their row waited", merge_checked, merge_behind_read);
    if (merge_failures > 0) begin
      $error("MERGE FAIL: %0d updates merged into an entry that was not the youngest of its row", merge_failures);
    end
  end
`endif

`ifdef QUEUE_PROBE
  // Bank queue occupancy
  // These names are inside the design, so only debug builds define QUEUE_PROBE. The signed-off runs
  // stay at the ports, because the same runs are repeated on netlists.
  localparam int QUEUE_SLOTS = mra_pkg::QUEUE_DEPTH;
  int queue_bound;
  int queue_peak[8];
  int queue_peak_lanes[8];
  int queue_peak_demand[8];
  int queue_peak_read_demand[8];
  int queue_read_slot[8];
  int queue_read_behind[8];
  int queue_update_behind[8];
  int queue_overflows;
  logic [QUEUE_SLOTS-1:0] queue_slots_used[8];

  // Demand is the entries held plus the entries that the lanes and the counter read allocate in the
  // cycle. The valid vector never counts more than its 12 slots, and an overflow shows only as a demand
  // above them. A queue within its demand bound that issues every cycle holds at most 11 entries.
  for (genvar b = 0; b < 8; b++) begin : queue_probe
    logic [QUEUE_SLOTS-1:0] valid;
    logic [QUEUE_SLOTS-1:0] read;
    logic [1:0] allocate;
    logic read_fill;
    int lanes;
    int reads;
    int demand;

    assign valid = dut.bank[b].u_bank.u_queue.valid_q;
    assign read = dut.bank[b].u_bank.u_queue.from_ahb_q & valid;
    assign allocate = dut.bank[b].u_bank.u_queue.allocate;
    assign read_fill = dut.bank[b].u_bank.u_queue.ctr_accept_q;

    always @(posedge clk) begin
      if (checks_on && rst_n) begin
        lanes = $countones(valid & ~read);
        reads = $countones(read);
        demand = lanes + reads + $countones(allocate) + int'(read_fill);
        if (lanes + reads > QUEUE_SLOTS - 1 || reads > 1 || demand > queue_bound) begin
          error($sformatf("bank %0d queue holds %0d lane entries and %0d reads and takes %0d more, at most %0d held, 1 read and %0d in all allowed",
                          b, lanes, reads, demand - lanes - reads, QUEUE_SLOTS - 1, queue_bound));
          queue_overflows++;
        end
        if (lanes + reads > queue_peak[b]) begin
          queue_peak[b] = lanes + reads;
        end
        if (demand > queue_peak_demand[b]) begin
          queue_peak_demand[b] = demand;
        end
        if ((reads > 0 || read_fill) && demand > queue_peak_read_demand[b]) begin
          queue_peak_read_demand[b] = demand;
        end
        if (lanes > queue_peak_lanes[b]) begin
          queue_peak_lanes[b] = lanes;
        end
        queue_slots_used[b] = queue_slots_used[b] | valid;
        if (dut.bank[b].u_bank.u_queue.ctr_accept_q) begin
          for (int i = 0; i < QUEUE_SLOTS; i++) begin
            if (valid[i] && !read[i] && dut.bank[b].u_bank.u_queue.row_q[i] == dut.bank[b].u_bank.u_queue.read_row_q) begin
              queue_read_behind[b]++;
            end
          end
        end
        if (|read) begin
          for (int p = 0; p < 2; p++) begin
            if (dut.bank[b].u_bank.u_queue.upd_valid[p]
                && dut.bank[b].u_bank.u_queue.upd_row[p] == dut.bank[b].u_bank.u_queue.read_row_q) begin
              queue_update_behind[b]++;
            end
          end
        end
        for (int i = 0; i < QUEUE_SLOTS; i++) begin
          if (read[i] && i > queue_read_slot[b]) begin
            queue_read_slot[b] = i;
          end
        end
      end
    end
  end

  initial begin : queue_probe_start
    if (!$value$plusargs("queue_bound=%d", queue_bound)) begin
      queue_bound = QUEUE_SLOTS;
    end
    queue_overflows = 0;
    for (int b = 0; b < 8; b++) begin
      queue_peak[b] = 0;
      queue_peak_lanes[b] = 0;
      queue_peak_demand[b] = 0;
      queue_peak_read_demand[b] = 0;
      queue_read_slot[b] = -1;
      queue_read_behind[b] = 0;
      queue_update_behind[b] = 0;
      queue_slots_used[b] = '0;
    end
  end

  final begin : queue_probe_report
    int peak_bank;
    int demand_bank;
    int read_bank;
    peak_bank = 0;
    demand_bank = 0;
    read_bank = 0;
    for (int b = 0; b < 8; b++) begin
      if (queue_peak[b] > queue_peak[peak_bank]) begin
        peak_bank = b;
      end
      if (queue_peak_demand[b] > queue_peak_demand[demand_bank]) begin
        demand_bank = b;
      end
      if (queue_peak_read_demand[b] > queue_peak_read_demand[read_bank]) begin
        read_bank = b;
      end
      $display("QUEUE bank %0d: greatest occupancy %0d of %0d (%0d lane entries), greatest demand %0d of %0d (%0d with a read), slots used %b, highest read slot %0d, %0d reads behind an update of their row, %0d updates behind a read of their row",
               b, queue_peak[b], QUEUE_SLOTS - 1, queue_peak_lanes[b], queue_peak_demand[b], queue_bound, queue_peak_read_demand[b],
               queue_slots_used[b], queue_read_slot[b], queue_read_behind[b], queue_update_behind[b]);
    end
    $display("QUEUE greatest occupancy %0d of %0d in bank %0d, greatest demand %0d of %0d in bank %0d, %0d with a read in bank %0d",
             queue_peak[peak_bank], QUEUE_SLOTS - 1, peak_bank, queue_peak_demand[demand_bank], queue_bound, demand_bank,
             queue_peak_read_demand[read_bank], read_bank);

    // A broken bound also ends the run with an error status, which the bench's own verdict does not.
    if (queue_overflows > 0) begin
      $error("QUEUE FAIL: the bound of %0d was broken in %0d bank cycles", queue_bound, queue_overflows);
    end
  end
`endif

  // start, watchdog and verdict

  initial begin : watchdog
    #2_000_000;
    bench_fail("watchdog: no verdict after 2 ms");
  end

  initial begin : main
    int seed;
    real asked_ns;
    real core_ns;
    int fabric_edges;

    // bench state
    errors = 0;
    notes = 0;
    failed = 1'b0;
    checks_on = 1'b0;
    cycle = 0;
    next_id = 0;
    posted_count = 0;
    finished_count = 0;
    user_refused = 0;
    user_allowed = 0;
    address_busy = 1'b0;
    data_busy = 1'b0;
    data_affected = 1'b0;
    error_first = 1'b0;
    other_phase = 1'b0;
    other_ready = 1'b1;
    other_left = 0;
    fabric_low_edges = 0;
    core_recent_hclk = 0;
    master_hold = 1'b0;
    desc_from_queue = 1'b0;
    desc_idle_percent = 0;
    desc_gap = 0;
    desc_gap_left = 0;
    desc_generate = 1'b0;
    next_tag = '0;
    member_from_queue = 1'b0;
    member_idle_percent = 0;
    ready_percent = 100;
    ready_stall = 1'b0;
    completion_held = 1'b0;
    core_recent_edges = 0;
    accepted_descriptors = 0;
    completed_descriptors = 0;
    window_open = 1'b0;
    window_copies = 0;
    last_completion_latency = 0;
    last_stream_cycle = 0;
    last_accept_cycle = 0;
    case_mode = 1'b0;
    case_completion_next = 0;
    group_write_open = 1'b0;
    chunk_write_open = 1'b0;
    sticky_join = 1'b0;
    sticky_leave = 1'b0;
    sticky_join_cycle = -1000;
    sticky_leave_cycle = -1000;
    sticky_join_unknown = 1'b0;
    sticky_leave_unknown = 1'b0;
    held_expected = 1'b0;
    held_unknown = 1'b1;
    snapshot_low_known = 1'b0;
    snapshot_high_known = 1'b0;
    snapshot_index_known = 1'b0;
    snapshot_tracked = 1'b0;
    snapshot_undefined = 1'b1;
    snapshot_clear = 1'b0;
    snapshot_resync = 1'b0;
    member_uncertain_from = 0;
    member_uncertain_to = 0;
    member_resync_pending = 1'b0;
    sticky_unknown = 1'b0;
    core_reset_cycle = -1;
    fabric_release_ns = 0.0;
    core_fall_ns = 0.0;
    core_release_ns = 0.0;
    core_leave_after_ns = 0.0;
    leave_checked = 0;
    reset_stream_words = 1'b0;
    reset_member_entry = 0;
    traffic_stop = 1'b0;
    traffic_threads = 0;
    ahb_writes_on = 1'b1;
    ahb_clears_on = 1'b1;
    chunk_next = 0;
    watch_old_lists = 1'b0;
    watch_tags = 1'b0;
    old_completion_last = 0;
    old_completion_count = 0;
    for (int i = 0; i < GROUPS; i++) begin
      group_shadow[i] = '0;
      group_known[i] = 1'b0;
      group_cached[i] = 1'b0;
      group_result[i] = 0;
      group_alternative[i] = 1'b0;
      group_alternative_value[i] = '0;
    end
    for (int i = 0; i < CHUNKS; i++) begin
      chunk_shadow[i] = '0;
      chunk_known[i] = 1'b0;
    end
    for (int i = 0; i < 3; i++) begin
      staging[i] = '0;
      staging_known[i] = 1'b0;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      counter_packets[i] = 0;
      counter_bytes[i] = 0;
      slack_packets[i] = 0;
      slack_bytes[i] = 0;
      risk_packets[i] = 0;
      risk_bytes[i] = 0;
      counter_known[i] = 1'b0;
      counter_cleared[i] = 1'b0;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      member_count[i] = 0;
      member_known[i] = 1'b0;
    end
    for (int i = 0; i < SLOTS; i++) begin
      result_id[i] = -1;
      result_done[i] = 1'b0;
      result_issued[i] = 1'b0;
      result_response[i] = OKAY;
      result_data[i] = '0;
      result_issue[i] = 0;
      result_finish[i] = 0;
      result_finish_ns[i] = 0.0;
      result_wait[i] = 0;
      result_aborted[i] = 1'b0;
      result_affected[i] = 1'b0;
      result_in_core_reset[i] = 1'b0;
      result_expected_known[i] = 1'b0;
      result_expected[i] = '0;
      issue_packets[i] = 0;
      issue_bytes[i] = 0;
      issue_word[i] = '0;
      issue_log[i] = 0;
      issue_pending[i] = 0;
    end

    // plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", asked_ns)) begin
      asked_ns = 1.0;
    end

    // applied periods, half-periods rounded to whole picoseconds
    clk_half_ps = (int'(asked_ns * 1000.0) + 1) / 2;
    clk_period_ps = 2 * clk_half_ps;
    hclk_period_ps = 2 * HCLK_HALF_PS;
    clk_period_ns = real'(clk_period_ps) / 1000.0;
    hclk_period_ns = real'(hclk_period_ps) / 1000.0;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);
    derive_bounds();
    print_bounds();
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20) ^ longint'(test_name.len());
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = random_state * 31 + longint'(test_name[i]);
    end
    void'(random32());
    generate_seed = random_state;

    // ports at rest, both resets asserted
    rst_n = 1'b0;
    hresetn = 1'b0;
    clk = 1'b0;
    hclk = 1'b0;
    desc_valid = 1'b0;
    desc_data = '0;
    memb_valid = 1'b0;
    memb_data = '0;
    cmpl_ready = 1'b0;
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

    // clocks, clk first
    fork
      forever begin
        #(real'(clk_half_ps) / 1000.0);
        clk = ~clk;
      end
      begin
        #(real'(HCLK_OFFSET_PS) / 1000.0);
        forever begin
          #(real'(HCLK_HALF_PS) / 1000.0);
          hclk = ~hclk;
        end
      end
    join_none

    // power-on resets
    if (test_name == "reset_both") begin
      core_ns = core_reset_ns;
      fabric_edges = fabric_reset_edges;
    end else begin
      core_ns = 40.0 * clk_period_ns;
      fabric_edges = 16;
    end
    #(0.3 * clk_period_ns);
    fork
      begin
        #(core_ns);
        rst_n = 1'b1;
        core_release_ns = $realtime;
        core_leave_after_ns = core_leave_ns(core_ns);
      end
      begin
        fabric_reset_start(fabric_edges);
        while (!hresetn) begin
          @(posedge hclk);
        end
      end
    join
    repeat (20) @(posedge clk);
    while (core_recent_hclk > 0) begin
      @(posedge hclk);
    end
`ifdef LATE_SYNC
    if (late_ack_edges > 0 && mra_sync_late_pkg::late_instances != 1) begin
      bench_fail($sformatf("+late_sync=%s named %0d synchronizers of the design, not one", late_sync_name,
                           mra_sync_late_pkg::late_instances));
    end
`endif
    checks_on = 1'b1;

    if ($test$plusargs("user_case")) begin
      test_user_case();
    end else case (test_name)
      "workload": test_workload();
      "random": test_random();
      "directed": test_directed();
      "queue_order": test_queue_order();
      "tables": test_tables();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "reset_late_ack": test_reset_late_ack();
      "reset_snapshot": test_reset_snapshot();
      "cases": test_cases();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase

    drain(50000);
    ahb_flush();
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d descriptors, %0d completions, %0d AHB transfers, %0d notes", test_name, accepted_descriptors,
             completed_descriptors, finished_count, notes);
    $display("%s: %0d user transfers ended in ERROR and %0d with OKAY", test_name, user_refused, user_allowed);
    if (errors > 0 || failed) begin
      bench_fail($sformatf("%0d errors", errors));
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
