--- a/tb/iocaste_mra_tb.sv
+++ b/tb/iocaste_mra_tb.sv
@@ -2714,6 +2714,7 @@
       read_counters(hot, 1'b0);
     end
     test_queue_slot_ages();
+    test_queue_peak_read();
   endtask
 
   // Slot 4 against slot 10
@@ -2846,6 +2847,67 @@
   endfunction
 `endif
 
+  // Read at the deepest fill
+  // A burst of 24 copies on distinct rows of one macro fills a bank queue as far as the credits allow,
+  // and with 16 credits a counter read taken at the peak brings the queue's demand to all 12 entries.
+  // Each burst starts 10 cycles after a list of six copies of one counter of the same macro. A read-and-clear
+  // of that counter follows the list's completion after a delay swept over the burst, so its value is
+  // exact, and the burst's counters are read at the end.
+  task automatic test_queue_peak_read();
+    int index[$];
+    int port[$];
+    int hot[$];
+    int target;
+    int tag;
+    int waited;
+    ready_percent = 100;
+    for (int b = 0; b < 8; b++) begin
+      hot.delete();
+      for (int g = 0; g < 4; g++) begin
+        index.delete();
+        port.delete();
+        for (int k = 0; k < 6; k++) begin
+          index.push_back(b + 16 * (101 + 6 * g + k));
+          port.push_back(6 * g + k);
+          hot.push_back(b + 16 * (101 + 6 * g + k));
+        end
+        put_packed_list(440 + 5 * b + g, index, port);
+      end
+      target = b + 16 * 125;
+      put_packed_list(444 + 5 * b, '{target, target, target, target, target, target}, '{24, 25, 26, 27, 28, 29});
+      clear_counters(hot);
+      clear_counters('{target});
+
+      for (int delay = 0; delay < 12; delay++) begin
+        tag = int'(next_tag);
+        watch_tags = 1'b1;
+        send_group(444 + 5 * b, 1, -1);
+        wait_cycles(10);
+        for (int g = 0; g < 4; g++) begin
+          send_group(440 + 5 * b + g, 1, -1);
+        end
+        waited = 0;
+        while (!tag_complete_cycle.exists(tag) && waited < 2000) begin
+          @(posedge clk);
+          waited++;
+        end
+        if (!tag_complete_cycle.exists(tag)) begin
+          error($sformatf("the list of counter %0d did not complete within %0d cycles", target, waited));
+        end
+        wait_cycles(delay);
+        post_read(CLEAR_BASE + 20'(8 * target));
+        post_read(CLEAR_BASE + 20'(8 * target + 4));
+        ahb_flush();
+        drain(3000);
+        watch_tags = 1'b0;
+        tag_accept_cycle.delete();
+        tag_complete_cycle.delete();
+      end
+      read_counters(hot, 1'b0);
+      read_counters('{target}, 1'b0);
+    end
+  endtask
+
   task automatic test_directed();
     int all[$];
     chunk_next = 0;
@@ -2857,6 +2919,68 @@
     test_clear_race();
     test_slot_seven_merge();
     test_merge_wait();
+    test_hot_bank();
+  endtask
+
+  // Hot bank
+  // Eight packed lists of four chunks count on bank 5 alone, copy n of them on row n, so the copies
+  // alternate between the bank's macros and no row repeats within a round. Descriptors name the lists
+  // in round robin with valid held high and completions always taken, so the credit loop sets the
+  // pace. The copies of the descriptors completed in 3,000 cycles after 300 of warm-up give the figure.
+  localparam int HOT_LISTS = 8;
+  localparam int HOT_COPIES = 24;
+  localparam int HOT_WARMUP_CYCLES = 300;
+  localparam int HOT_WINDOW_CYCLES = 3000;
+
+  task automatic test_hot_bank();
+    int index[$];
+    int port[$];
+    int hot[$];
+    int copy;
+    int descriptors;
+    longint start;
+    longint window;
+    real rate;
+    for (int g = 0; g < HOT_LISTS; g++) begin
+      index.delete();
+      port.delete();
+      for (int k = 0; k < HOT_COPIES; k++) begin
+        copy = HOT_COPIES * g + k;
+        index.push_back(5 + 8 * copy);
+        port.push_back(copy % 32);
+        hot.push_back(5 + 8 * copy);
+      end
+      put_packed_list(500 + g, index, port);
+    end
+    clear_counters(hot);
+    drain(3000);
+
+    // The bank takes at most two copies a cycle, and forty rounds outlast the window even at that rate.
+    descriptors = 40 * HOT_LISTS;
+    ready_percent = 100;
+    desc_idle_percent = 0;
+    desc_gap = 0;
+    for (int n = 0; n < descriptors; n++) begin
+      send_group(500 + n % HOT_LISTS, 1, -1);
+    end
+    while (!desc_valid) begin
+      @(posedge clk);
+    end
+    wait_cycles(HOT_WARMUP_CYCLES);
+    window_copies = 0;
+    window_open = 1'b1;
+    start = cycle;
+    wait_cycles(HOT_WINDOW_CYCLES);
+    window_open = 1'b0;
+    window = cycle - start;
+    if (desc_queue.size() == 0) begin
+      error("hot bank: the descriptors ran out before the end of the window");
+    end
+    rate = real'(window_copies) / real'(window);
+    drain(20000);
+    read_counters(hot, 1'b0);
+    $display("hot bank: %0d copies counted in %0d cycles", window_copies, window);
+    $display("FIGURE hot_bank_updates_per_cycle %0.3f", rate);
   endtask
 
 `ifdef QUEUE_PROBE
@@ -4792,33 +4916,50 @@
   int queue_bound;
   int queue_peak[8];
   int queue_peak_lanes[8];
+  int queue_peak_demand[8];
+  int queue_peak_read_demand[8];
   int queue_read_slot[8];
   int queue_read_behind[8];
   int queue_update_behind[8];
   int queue_overflows;
   logic [QUEUE_SLOTS-1:0] queue_slots_used[8];
 
+  // Demand is the entries held plus the entries that the lanes and the counter read allocate in the
+  // cycle. The valid vector never counts more than its 12 slots, and an overflow shows only as a demand
+  // above them. A queue within its demand bound that issues every cycle holds at most 11 entries.
   for (genvar b = 0; b < 8; b++) begin : queue_probe
     logic [QUEUE_SLOTS-1:0] valid;
     logic [QUEUE_SLOTS-1:0] read;
+    logic [1:0] allocate;
+    logic read_fill;
     int lanes;
     int reads;
+    int demand;
 
     assign valid = dut.bank[b].u_bank.u_queue.valid_q;
     assign read = dut.bank[b].u_bank.u_queue.from_ahb_q & valid;
+    assign allocate = dut.bank[b].u_bank.u_queue.allocate;
+    assign read_fill = dut.bank[b].u_bank.u_queue.ctr_accept_q;
 
     always @(posedge clk) begin
       if (checks_on && rst_n) begin
         lanes = $countones(valid & ~read);
         reads = $countones(read);
-        if (lanes > QUEUE_SLOTS - 1 || reads > 1 || lanes + reads > queue_bound) begin
-          error($sformatf("bank %0d queue holds %0d lane entries and %0d reads, at most %0d, 1 and %0d in all allowed", b, lanes,
-                          reads, QUEUE_SLOTS - 1, queue_bound));
+        demand = lanes + reads + $countones(allocate) + int'(read_fill);
+        if (lanes + reads > QUEUE_SLOTS - 1 || reads > 1 || demand > queue_bound) begin
+          error($sformatf("bank %0d queue holds %0d lane entries and %0d reads and takes %0d more, at most %0d held, 1 read and %0d in all allowed",
+                          b, lanes, reads, demand - lanes - reads, QUEUE_SLOTS - 1, queue_bound));
           queue_overflows++;
         end
         if (lanes + reads > queue_peak[b]) begin
           queue_peak[b] = lanes + reads;
         end
+        if (demand > queue_peak_demand[b]) begin
+          queue_peak_demand[b] = demand;
+        end
+        if ((reads > 0 || read_fill) && demand > queue_peak_read_demand[b]) begin
+          queue_peak_read_demand[b] = demand;
+        end
         if (lanes > queue_peak_lanes[b]) begin
           queue_peak_lanes[b] = lanes;
         end
@@ -4855,6 +4996,8 @@
     for (int b = 0; b < 8; b++) begin
       queue_peak[b] = 0;
       queue_peak_lanes[b] = 0;
+      queue_peak_demand[b] = 0;
+      queue_peak_read_demand[b] = 0;
       queue_read_slot[b] = -1;
       queue_read_behind[b] = 0;
       queue_update_behind[b] = 0;
@@ -4864,16 +5007,28 @@
 
   final begin : queue_probe_report
     int peak_bank;
+    int demand_bank;
+    int read_bank;
     peak_bank = 0;
+    demand_bank = 0;
+    read_bank = 0;
     for (int b = 0; b < 8; b++) begin
       if (queue_peak[b] > queue_peak[peak_bank]) begin
         peak_bank = b;
       end
-      $display("QUEUE bank %0d: greatest occupancy %0d of %0d (%0d lane entries), slots used %b, highest read slot %0d, %0d reads behind an update of their row, %0d updates behind a read of their row",
-               b, queue_peak[b], queue_bound, queue_peak_lanes[b], queue_slots_used[b], queue_read_slot[b], queue_read_behind[b],
-               queue_update_behind[b]);
-    end
-    $display("QUEUE greatest occupancy %0d of %0d in bank %0d", queue_peak[peak_bank], queue_bound, peak_bank);
+      if (queue_peak_demand[b] > queue_peak_demand[demand_bank]) begin
+        demand_bank = b;
+      end
+      if (queue_peak_read_demand[b] > queue_peak_read_demand[read_bank]) begin
+        read_bank = b;
+      end
+      $display("QUEUE bank %0d: greatest occupancy %0d of %0d (%0d lane entries), greatest demand %0d of %0d (%0d with a read), slots used %b, highest read slot %0d, %0d reads behind an update of their row, %0d updates behind a read of their row",
+               b, queue_peak[b], QUEUE_SLOTS - 1, queue_peak_lanes[b], queue_peak_demand[b], queue_bound, queue_peak_read_demand[b],
+               queue_slots_used[b], queue_read_slot[b], queue_read_behind[b], queue_update_behind[b]);
+    end
+    $display("QUEUE greatest occupancy %0d of %0d in bank %0d, greatest demand %0d of %0d in bank %0d, %0d with a read in bank %0d",
+             queue_peak[peak_bank], QUEUE_SLOTS - 1, peak_bank, queue_peak_demand[demand_bank], queue_bound, demand_bank,
+             queue_peak_read_demand[read_bank], read_bank);
 
     // A broken bound also ends the run with an error status, which the bench's own verdict does not.
     if (queue_overflows > 0) begin
