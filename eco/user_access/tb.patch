diff -ru a/tb/iocaste_mra_tb.sv b/tb/iocaste_mra_tb.sv
--- a/tb/iocaste_mra_tb.sv
+++ b/tb/iocaste_mra_tb.sv
@@ -1023,6 +1023,7 @@
     int          other_wait;
     bit          init;
     bit          resync;
+    bit          privileged;
   } request_t;
 
   request_t request_queue[$];
@@ -1051,6 +1052,11 @@
   int          issue_log[SLOTS];
   int          issue_pending[SLOTS];
 
+  int       user_refused;
+  int       user_allowed;
+  string    user_case;
+  bit       user_case_seen;
+
   bit       address_busy;
   request_t address_request;
   int       address_id;
@@ -1082,6 +1088,15 @@
     request.other_wait = 0;
     request.init = 1'b0;
     request.resync = 1'b0;
+    request.privileged = 1'b1;
+    return request;
+  endfunction
+
+  // user access, with ahb_hprot[1] low
+  function automatic request_t user_request(logic [19:0] address, bit write, logic [31:0] data);
+    request_t request;
+    request = make_request(address, write, data);
+    request.privileged = 1'b0;
     return request;
   endfunction
 
@@ -1096,6 +1111,7 @@
   endfunction
 
   function automatic void present_next();
+    logic [3:0] protection;
     if (!address_busy && !master_hold && request_queue.size() > 0) begin
       address_request = request_queue.pop_front();
       address_id = request_ids.pop_front();
@@ -1106,7 +1122,9 @@
       ahb_hwrite <= address_request.write;
       ahb_hsize <= address_request.size;
       ahb_hburst <= random32();
-      ahb_hprot <= random32();
+      protection = 4'(random32());
+      protection[1] = address_request.privileged;
+      ahb_hprot <= protection;
     end else if (!address_busy) begin
       drive_idle();
     end
@@ -1335,6 +1353,16 @@
     ahb_submit(make_request(address, 1'b0, 0), id);
   endtask
 
+  task automatic user_do(input logic [19:0] address, input bit write, input logic [31:0] data, output int response,
+                         output logic [31:0] read_data);
+    ahb_do(user_request(address, write, data), response, read_data);
+  endtask
+
+  task automatic user_read(input logic [19:0] address, output logic [31:0] data);
+    int response;
+    user_do(address, 1'b0, 0, response, data);
+  endtask
+
   // register scoreboard
 
   function automatic void pending_bound(int index, output longint packets, output longint bytes);
@@ -1494,7 +1522,7 @@
     int index;
     int word;
     kind_t kind;
-    if (access_is_error(request.address, request.write, request.size)) begin
+    if (access_is_error(request.address, request.write, request.size, request.privileged)) begin
       return;
     end
     kind = decode(request.address, index, word);
@@ -1555,7 +1583,7 @@
     issue_pending[slot] = pending.size();
     issue_log[slot] = member_log.size();
     issue_ns[slot] = $realtime;
-    if (access_is_error(request.address, request.write, request.size)) begin
+    if (access_is_error(request.address, request.write, request.size, request.privileged)) begin
       return;
     end
     kind = decode(request.address, index, word);
@@ -1771,6 +1799,25 @@
     return 1'b0;
   endfunction
 
+  function automatic string access_name(request_t request);
+    string name;
+    name = "user";
+    if (request.privileged) begin
+      name = "privileged";
+    end
+    if (request.write) begin
+      return {name, " write"};
+    end
+    return {name, " read"};
+  endfunction
+
+  function automatic string response_name(int response);
+    if (response == OKAY) begin
+      return "OKAY";
+    end
+    return "ERROR";
+  endfunction
+
   function automatic void scoreboard_response(int id, request_t request);
     int slot;
     int index;
@@ -1782,6 +1829,13 @@
     slot = id % SLOTS;
     response = result_response[slot];
     data = result_data[slot];
+    if (!request.privileged) begin
+      if (response == ERROR) begin
+        user_refused++;
+      end else begin
+        user_allowed++;
+      end
+    end
     if (result_in_core_reset[slot] && response == OKAY) begin
       error($sformatf("access to %h, whose address phase came while rst_n was low or within %0.3f ns after it rose, ended with OKAY",
                       request.address, core_reach_ns));
@@ -1792,7 +1846,7 @@
     // dropped.
     if (result_affected[slot]) begin
       kind = decode(request.address, index, word);
-      if (access_is_error(request.address, request.write, request.size)
+      if (access_is_error(request.address, request.write, request.size, request.privileged)
           || (response == OKAY && (kind inside {KIND_GROUP, KIND_CHUNK} || (request.write && kind == KIND_STATUS)))) begin
         result_affected[slot] = 1'b0;
       end else begin
@@ -1805,10 +1859,10 @@
         return;
       end
     end
-    expected_response = access_is_error(request.address, request.write, request.size) ? ERROR : OKAY;
+    expected_response = access_is_error(request.address, request.write, request.size, request.privileged) ? ERROR : OKAY;
     if (response != expected_response) begin
-      error($sformatf("%s of %h size %0d: expected %s, seen %s", request.write ? "write" : "read", request.address, request.size,
-                      expected_response == OKAY ? "OKAY" : "ERROR", response == OKAY ? "OKAY" : "ERROR"));
+      error($sformatf("%s of %h size %0d: expected %s, seen %s", access_name(request), request.address, request.size,
+                      response_name(expected_response), response_name(response)));
     end
     if (response == OKAY && !request.write && $isunknown(data) && !read_may_be_unknown(request)) begin
       error($sformatf("read of %h returned unknown bits %h", request.address, data));
@@ -2412,6 +2466,7 @@
     int response;
     logic [31:0] data;
     int roll;
+    int pick;
     logic [19:0] valid_address[6];
     valid_address[0] = GROUP_BASE + 20'(4 * random_below(48));
     valid_address[1] = CHUNK_BASE + 20'(16 * (480 + random_below(32)));
@@ -2419,8 +2474,9 @@
     valid_address[3] = CLEAR_BASE + 20'(8 * random_pool[random_below(random_pool.size())]);
     valid_address[4] = MEMBERSHIP_BASE + 20'(4 * random_below(16));
     valid_address[5] = STATUS_ADDRESS;
-    roll = random_below(4);
+    roll = random_below(5);
     request = make_request(valid_address[random_below(6)], random32(), random32());
+    request.privileged = chance(50);
     if (roll == 0) begin
       request.size = random_below(2) ? 3'(random_below(2)) : 3'(3 + random_below(5));
     end else if (roll == 1) begin
@@ -2434,17 +2490,55 @@
         4: request.address = 20'h40010 + 20'(4 * random_below(1000));
         default: request.address = 20'h50000 + 20'(4 * random_below(45056));
       endcase
-    end else begin
+    end else if (roll == 3) begin
       request.write = 1'b1;
       case (random_below(4))
         0: request.address = COUNTER_BASE + 20'(4 * random_below(4096));
         1: request.address = CLEAR_BASE + 20'(4 * random_below(4096));
         default: request.address = SNAPSHOT_LOW_ADDRESS + 20'(4 * random_below(3));
       endcase
+    end else begin
+
+      // refused for its privilege alone: a user write, or a user counter low-word read
+      pick = random_below(6);
+      request.address = valid_address[pick] + (pick == 1 ? 20'(4 * random_below(4)) : 20'h0);
+      request.write = !(pick inside {2, 3});
+      request.privileged = 1'b0;
     end
     ahb_do(request, response, data);
   endtask
 
+  // A user access among the random operations: a refused write or counter low-word read, or an allowed read.
+  // Refused writes are made whatever ahb_writes_on says, since they never reach the core.
+  task automatic random_user_operation();
+    int index;
+    int response;
+    logic [19:0] base;
+    logic [31:0] data;
+    index = random_pool[random_below(random_pool.size())];
+    case (random_below(8))
+      0: user_do(GROUP_BASE + 20'(4 * random_below(48)), 1'b1, random32(), response, data);
+      1: user_do(CHUNK_BASE + 20'(16 * (480 + random_below(32)) + 4 * random_below(4)), 1'b1, random32(), response, data);
+      2: user_do(MEMBERSHIP_BASE + 20'(4 * (chance(50) ? random_below(16) : 200 + random_below(8))), 1'b1, random32(), response,
+                 data);
+      3: user_do(STATUS_ADDRESS, 1'b1, random32(), response, data);
+      4: user_read((chance(50) ? CLEAR_BASE : COUNTER_BASE) + 20'(8 * index), data);
+      5: begin
+        base = ahb_clears_on && chance(40) ? CLEAR_BASE : COUNTER_BASE;
+        read_word(base + 20'(8 * index), data);
+        user_read(base + 20'(8 * index + 4), data);
+      end
+      6: begin
+        case (random_below(3))
+          0: user_read(GROUP_BASE + 20'(4 * random_below(48)), data);
+          1: user_read(CHUNK_BASE + 20'(16 * (480 + random_below(32)) + 4 * random_below(4)), data);
+          default: user_read(MEMBERSHIP_BASE + 20'(4 * random_below(16)), data);
+        endcase
+      end
+      default: user_read(STATUS_ADDRESS + 20'(4 * random_below(4)), data);
+    endcase
+  endtask
+
   task automatic random_ahb_operation();
     int roll;
     int group;
@@ -2455,8 +2549,10 @@
     logic [63:0] value;
     logic [127:0] chunk;
     request_t request;
-    roll = random_below(100);
-    if (roll < 14 && ahb_writes_on) begin
+    roll = random_below(112);
+    if (roll >= 100) begin
+      random_user_operation();
+    end else if (roll < 14 && ahb_writes_on) begin
       group = random_below(8);
       write_word(GROUP_BASE + 20'(4 * group), switch_entry[group][random_below(3)] | (32'(random32()) & 32'h7C00_FE00));
     end else if (roll < 34) begin
@@ -2490,6 +2586,7 @@
       read_word(SNAPSHOT_LOW_ADDRESS + 20'(4 * random_below(3)), data);
     end else if (roll < 94) begin
       request = make_request(GROUP_BASE + 20'(4 * random_below(48)), random32(), random32());
+      request.privileged = chance(50);
       case (random_below(3))
         0: request.trans = IDLE;
         1: request.trans = BUSY;
@@ -3916,11 +4013,226 @@
     drain(5000);
   endtask
 
+  // user accesses
+
+  // run of each directed user case, which +user_case=NAME runs alone
+  function automatic string user_case_run(string name);
+    case (name)
+      "group_write", "membership_write", "chunk_write", "status_write", "counter_low_read", "clear_low_read", "high_reads",
+      "table_reads", "register_reads", "back_to_back": return "tables";
+      "core_reset_writes": return "reset_core";
+      "held_low_reads", "held_status_write", "held_reads", "held_over_reset": return "reset_fabric";
+      default: return "";
+    endcase
+  endfunction
+
+  function automatic bit user_case_on(string name);
+    user_case_seen |= user_case == name;
+    return user_case == "" || user_case == name;
+  endfunction
+
+  function automatic void check_kept(string what, string name, logic [31:0] seen, logic [31:0] old_value);
+    if (seen !== old_value) begin
+      error($sformatf("%s changed %s from %h to %h", what, name, old_value, seen));
+    end
+  endfunction
+
+  function automatic void check_read(string what, logic [31:0] seen, logic [31:0] expected);
+    if (seen !== expected) begin
+      error($sformatf("%s returned %h, expected %h", what, seen, expected));
+    end
+  endfunction
+
+  // snapshot registers after an access that must leave them as they were
+  task automatic check_snapshot(input string what, input logic [63:0] value, input logic [31:0] index);
+    logic [31:0] data;
+    read_word(SNAPSHOT_LOW_ADDRESS, data);
+    check_kept(what, "SNAPSHOT_LOW", data, value[31:0]);
+    read_word(SNAPSHOT_HIGH_ADDRESS, data);
+    check_kept(what, "SNAPSHOT_HIGH", data, value[63:32]);
+    read_word(SNAPSHOT_INDEX_ADDRESS, data);
+    check_kept(what, "SNAPSHOT_INDEX", data, index);
+  endtask
+
+  task automatic check_held(input string what, input logic [63:0] value, input logic [31:0] index);
+    logic [31:0] status;
+    read_word(STATUS_ADDRESS, status);
+    if (!status[SNAPSHOT_HELD]) begin
+      error($sformatf("%s cleared SNAPSHOT_HELD", what));
+    end
+    check_snapshot(what, value, index);
+  endtask
+
+  // User accesses
+  // A user access (ahb_hprot[1] low) that would change state ends in ERROR and changes nothing: every write,
+  // and every counter low-word read, which would replace the snapshot even without a clear. The scoreboard
+  // predicts each response, and privileged reads of what a refused access would have changed follow it. The
+  // allowed user reads cover both values of address bit 2 in every region that has them, because the
+  // refusal decodes that bit.
+  task automatic test_user_access();
+    int counter;
+    int other;
+    int response;
+    int id;
+    logic [31:0] data;
+    logic [31:0] old_value;
+    logic [31:0] staged[4];
+    logic [31:0] index_word;
+    logic [127:0] chunk;
+    logic [63:0] value;
+    logic [63:0] kept;
+    logic [63:0] now;
+    counter = 702;
+    other = 703;
+    put_packed_list(223, '{counter, counter, other}, '{4, 5, 6});
+    put_group(224, 32'h0000_0224);
+    chunk = {random32(), random32(), random32(), random32()};
+    put_chunk(313, chunk);
+    post_write(MEMBERSHIP_BASE + 20'(4 * 33), 32'h00FF_00FF);
+    post_write(STATUS_ADDRESS, 32'hF);
+    clear_counters('{counter, other});
+    send_group(223, 5, -1);
+    drain(2000);
+
+    // table writes
+    if (user_case_on("group_write")) begin
+      user_do(GROUP_BASE + 20'(4 * 224), 1'b1, 32'h8000_0000 | random32(), response, data);
+      read_word(GROUP_BASE + 20'(4 * 224), data);
+      check_kept("user write of GROUP[224]", "GROUP[224]", data, 32'h0000_0224);
+    end
+    if (user_case_on("membership_write")) begin
+      user_do(MEMBERSHIP_BASE + 20'(4 * 33), 1'b1, 32'h1234_5678, response, data);
+      read_word(MEMBERSHIP_BASE + 20'(4 * 33), data);
+      check_kept("user write of MEMBERSHIP[33]", "MEMBERSHIP[33]", data, 32'h00FF_00FF);
+    end
+
+    // chunk words, after privileged writes of words 0 to 2 to the staging register
+    for (int w = 0; w < 4; w++) begin
+      staged[w] = random32();
+    end
+    for (int w = 0; w < 3; w++) begin
+      post_write(CHUNK_BASE + 20'(16 * 313 + 4 * w), staged[w]);
+    end
+    ahb_flush();
+    if (user_case_on("chunk_write")) begin
+      for (int w = 0; w < 4; w++) begin
+        user_do(CHUNK_BASE + 20'(16 * 313 + 4 * w), 1'b1, ~staged[w], response, data);
+      end
+    end
+    for (int w = 0; w < 4; w++) begin
+      read_word(CHUNK_BASE + 20'(16 * 313 + 4 * w), data);
+      check_kept("user write of CHUNK[313] word 3", $sformatf("CHUNK[313] word %0d", w), data, chunk[32 * w +: 32]);
+    end
+    write_word(CHUNK_BASE + 20'(16 * 313 + 12), staged[3]);
+    for (int w = 0; w < 4; w++) begin
+      read_word(CHUNK_BASE + 20'(16 * 313 + 4 * w), data);
+      check_kept($sformatf("user write of CHUNK[313] word %0d", w), "the staging register", data, staged[w]);
+    end
+
+    // STATUS write against the sticky bits
+    member_queue.push_back(membership_word(132, JOIN));
+    member_queue.push_back(membership_word(133, LEAVE));
+    drain(1000);
+    wait_cycles(sticky_settle_cycles);
+    status_read(old_value);
+    if (!old_value[JOIN_SATURATED] || !old_value[LEAVE_AT_ZERO]) begin
+      error($sformatf("testbench: a join at 255 and a leave at 0 left STATUS at %h, so the user STATUS write clears nothing",
+                      old_value));
+    end
+    if (user_case_on("status_write")) begin
+      user_do(STATUS_ADDRESS, 1'b1, 32'hF, response, data);
+      status_read(data);
+      check_kept("user write of STATUS", "STATUS", data, old_value);
+    end
+    write_word(STATUS_ADDRESS, 32'hC);
+
+    // counter low-word reads, against the snapshot of another counter
+    read_counter(other, 1'b0, kept);
+    index_word = {15'b0, 1'b0, 5'b0, 11'(other)};
+    value = model_value(counter);
+    if (user_case_on("counter_low_read")) begin
+      user_do(COUNTER_BASE + 20'(8 * counter), 1'b0, 0, response, data);
+      check_snapshot($sformatf("user read of COUNTER_LOW[%0d]", counter), kept, index_word);
+    end
+    if (user_case_on("clear_low_read")) begin
+      user_do(CLEAR_BASE + 20'(8 * counter), 1'b0, 0, response, data);
+      check_snapshot($sformatf("user read of CLEAR_LOW[%0d]", counter), kept, index_word);
+    end
+    status_read(data);
+    read_counter(counter, 1'b0, now);
+    if (now != value) begin
+      error($sformatf("user read of CLEAR_LOW[%0d] changed counter %0d from %h to %h", counter, counter, value, now));
+    end
+
+    // allowed reads: high words of both aliases, after privileged low words
+    read_word(COUNTER_BASE + 20'(8 * counter), data);
+    if (user_case_on("high_reads")) begin
+      user_read(COUNTER_BASE + 20'(8 * counter + 4), data);
+      check_read($sformatf("user read of COUNTER_HIGH[%0d]", counter), data, value[63:32]);
+      user_read(COUNTER_BASE + 20'(8 * other + 4), data);
+      check_read($sformatf("user read of COUNTER_HIGH[%0d] after a low word of counter %0d", other, counter), data, value[63:32]);
+    end
+    read_word(CLEAR_BASE + 20'(8 * counter), data);
+    if (user_case_on("high_reads")) begin
+      user_read(CLEAR_BASE + 20'(8 * counter + 4), data);
+      check_read($sformatf("user read of CLEAR_HIGH[%0d]", counter), data, value[63:32]);
+    end else begin
+      // The bench expects the high word after a read-and-clear, so a privileged read takes it here.
+      read_word(CLEAR_BASE + 20'(8 * counter + 4), data);
+    end
+
+    // allowed reads: tables
+    if (user_case_on("table_reads")) begin
+      user_read(GROUP_BASE + 20'(4 * 224), data);
+      check_read("user read of GROUP[224]", data, 32'h0000_0224);
+      user_read(GROUP_BASE + 20'(4 * 223), data);
+      check_read("user read of GROUP[223]", data, group_shadow[223]);
+      for (int w = 0; w < 4; w++) begin
+        user_read(CHUNK_BASE + 20'(16 * 313 + 4 * w), data);
+        check_read($sformatf("user read of CHUNK[313] word %0d", w), data, staged[w]);
+      end
+      user_read(MEMBERSHIP_BASE + 20'(4 * 33), data);
+      check_read("user read of MEMBERSHIP[33]", data, member_word(33));
+      user_read(MEMBERSHIP_BASE + 20'(4 * 14), data);
+      check_read("user read of MEMBERSHIP[14]", data, member_word(14));
+    end
+
+    // allowed reads: registers, with the read-and-clear above in the snapshot
+    status_read(old_value);
+    if (user_case_on("register_reads")) begin
+      user_read(STATUS_ADDRESS, data);
+      check_read("user read of STATUS", data, old_value);
+      user_read(SNAPSHOT_LOW_ADDRESS, data);
+      check_read("user read of SNAPSHOT_LOW", data, value[31:0]);
+      user_read(SNAPSHOT_HIGH_ADDRESS, data);
+      check_read("user read of SNAPSHOT_HIGH", data, value[63:32]);
+      user_read(SNAPSHOT_INDEX_ADDRESS, data);
+      check_read("user read of SNAPSHOT_INDEX", data, {15'b0, 1'b1, 5'b0, 11'(counter)});
+    end
+    read_counter(counter, 1'b0, now);
+
+    // user and privileged accesses back to back
+    if (user_case_on("back_to_back")) begin
+      ahb_submit(user_request(GROUP_BASE + 20'(4 * 224), 1'b1, 32'h0000_0000), id);
+      ahb_submit(make_request(GROUP_BASE + 20'(4 * 224), 1'b0, 0), id);
+      ahb_submit(user_request(CLEAR_BASE + 20'(8 * other), 1'b0, 0), id);
+      ahb_submit(user_request(SNAPSHOT_INDEX_ADDRESS, 1'b0, 0), id);
+      ahb_submit(user_request(MEMBERSHIP_BASE + 20'(4 * 33), 1'b1, 32'h0101_0101), id);
+      ahb_submit(make_request(MEMBERSHIP_BASE + 20'(4 * 33), 1'b0, 0), id);
+      ahb_submit(user_request(COUNTER_BASE + 20'(8 * other + 4), 1'b0, 0), id);
+      ahb_submit(user_request(STATUS_ADDRESS, 1'b1, 32'hF), id);
+      ahb_submit(user_request(STATUS_ADDRESS, 1'b0, 0), id);
+    end
+    ahb_flush();
+    read_counters('{counter, other}, 1'b0);
+  endtask
+
   task automatic test_tables();
     chunk_next = 0;
     random_setup();
     ahb_writes_on = 1'b0;
     test_ahb_slave();
+    test_user_access();
     test_membership();
     test_status_clear_race();
     test_group_pending();
@@ -4353,12 +4665,62 @@
     member_uncertain_to = member_log.size();
   endtask
 
+  // user write to group 62 or membership word 3, in turn
+  task automatic user_write_alternate(input int count, input logic [31:0] group_value, input logic [31:0] member_value);
+    int response;
+    logic [31:0] data;
+    if (count % 2 == 0) begin
+      user_do(GROUP_BASE + 20'(4 * 62), 1'b1, ~group_value, response, data);
+    end else begin
+      user_do(MEMBERSHIP_BASE + 20'(4 * 3), 1'b1, ~member_value, response, data);
+    end
+  endtask
+
+  // User writes across a core reset
+  // While rst_n is low every access that needs the core ends in ERROR. A user write must end in ERROR as well
+  // once the core is back, where a privileged one completes, so user writes to a group and a membership word
+  // follow one another from within the reset until 20 hclk cycles after it. Neither word may change.
+  task automatic user_core_reset();
+    logic [31:0] group_before;
+    logic [31:0] member_before;
+    logic [31:0] data;
+    int accesses;
+    if (!user_case_on("core_reset_writes")) begin
+      return;
+    end
+    drain(2000);
+    ahb_flush();
+    read_word(GROUP_BASE + 20'(4 * 62), group_before);
+    read_word(MEMBERSHIP_BASE + 20'(4 * 3), member_before);
+    accesses = 0;
+    fork
+      core_reset(120.0);
+      begin
+        #20;
+        while (!rst_n) begin
+          user_write_alternate(accesses, group_before, member_before);
+          accesses++;
+        end
+      end
+    join
+    while ($realtime - core_release_ns < 20.0 * hclk_period_ns) begin
+      user_write_alternate(accesses, group_before, member_before);
+      accesses++;
+    end
+    read_retried(GROUP_BASE + 20'(4 * 62), data);
+    check_kept("user writes across a core reset", "GROUP[62]", data, group_before);
+    read_retried(MEMBERSHIP_BASE + 20'(4 * 3), data);
+    check_kept("user writes across a core reset", "MEMBERSHIP[3]", data, member_before);
+    $display("user writes across a core reset: %0d made, from within the reset to 20 hclk cycles after it", accesses);
+  endtask
+
   task automatic test_reset_core();
     reset_setup();
     reset_in_traffic(1'b1, 1'b0, core_reset_ns, 0);
     reset_in_traffic(1'b1, 1'b0, 120.0, 0);
     reset_in_traffic(1'b1, 1'b0, core_reset_ns, 0);
     reset_sweep(1'b1, 1'b0, "core reset");
+    user_core_reset();
     random_final_checks(1'b1);
   endtask
 
@@ -4399,6 +4761,163 @@
     read_word(GROUP_BASE + 20'(4 * 62), request.data);
   endtask
 
+  // User accesses against a held snapshot
+  // A read-and-clear cut off by hresetn leaves its result held. User counter low-word reads and a user STATUS
+  // write must then end in ERROR and leave the snapshot, SNAPSHOT_INDEX and SNAPSHOT_HELD as they were, while
+  // user reads of the snapshot registers return them. The same user accesses, and user table writes, then come
+  // at the rise of hresetn, so that the fabric side holds their address phases over its reset, and must still
+  // end in ERROR and change nothing.
+  task automatic user_held_snapshot();
+    request_t request;
+    logic [63:0] value;
+    logic [63:0] other_value;
+    logic [63:0] now;
+    logic [31:0] held_index;
+    logic [31:0] group_before;
+    logic [31:0] member_before;
+    logic [31:0] status;
+    logic [31:0] data;
+    logic [19:0] address[5];
+    logic [31:0] write_data[5];
+    bit write[5];
+    string name[5];
+    string what;
+    real rise_edges;
+    int response;
+    int id;
+    int other;
+
+    // a second quiet counter with a count
+    other = reset_counter + 8;
+    while (other inside {random_pool}) begin
+      other += 8;
+    end
+    put_packed_list(59, '{other, other}, '{4, 5});
+    clear_counters('{other});
+    send_group(59, 3, -1);
+    drain(2000);
+    other_value = model_value(other);
+
+    // result held
+    prepare_counter(value);
+    ahb_flush();
+    align_phase();
+    ahb_submit(make_request(CLEAR_BASE + 20'(8 * reset_counter), 1'b0, 0), id);
+    while (!result_issued[id % SLOTS]) begin
+      @(posedge hclk);
+    end
+    #0.4;
+    fabric_reset(fabric_reset_edges);
+    ahb_wait(id);
+    wait_cycles(40);
+    held_index = {15'b0, 1'b1, 5'b0, 11'(reset_counter)};
+    read_word(STATUS_ADDRESS, status);
+    if (!status[SNAPSHOT_HELD]) begin
+      error("testbench: the read-and-clear cut off by hresetn left no held snapshot, so user reads are not tested against one");
+    end
+    check_snapshot("the read-and-clear cut off by hresetn", value, held_index);
+
+    // refused while held
+    if (user_case_on("held_low_reads")) begin
+      user_do(COUNTER_BASE + 20'(8 * other), 1'b0, 0, response, data);
+      check_held($sformatf("user read of COUNTER_LOW[%0d] with a held snapshot", other), value, held_index);
+      user_do(CLEAR_BASE + 20'(8 * other), 1'b0, 0, response, data);
+      check_held($sformatf("user read of CLEAR_LOW[%0d] with a held snapshot", other), value, held_index);
+      user_do(CLEAR_BASE + 20'(8 * reset_counter), 1'b0, 0, response, data);
+      check_held($sformatf("user read of CLEAR_LOW[%0d] with a held snapshot", reset_counter), value, held_index);
+    end
+    if (user_case_on("held_status_write")) begin
+      user_do(STATUS_ADDRESS, 1'b1, 32'(1 << SNAPSHOT_HELD), response, data);
+      check_held("user write of SNAPSHOT_HELD", value, held_index);
+    end
+
+    // allowed while held
+    if (user_case_on("held_reads")) begin
+      user_read(SNAPSHOT_LOW_ADDRESS, data);
+      check_read("user read of SNAPSHOT_LOW with a held snapshot", data, value[31:0]);
+      user_read(SNAPSHOT_HIGH_ADDRESS, data);
+      check_read("user read of SNAPSHOT_HIGH with a held snapshot", data, value[63:32]);
+      user_read(SNAPSHOT_INDEX_ADDRESS, data);
+      check_read("user read of SNAPSHOT_INDEX with a held snapshot", data, held_index);
+      user_read(CLEAR_BASE + 20'(8 * other + 4), data);
+      check_read($sformatf("user read of CLEAR_HIGH[%0d] with a held snapshot", other), data, value[63:32]);
+      user_read(STATUS_ADDRESS, data);
+      if (!data[SNAPSHOT_HELD]) begin
+        error($sformatf("user read of STATUS with a held snapshot returned %h, with SNAPSHOT_HELD clear", data));
+      end
+    end
+
+    // held over a fabric reset
+    read_word(GROUP_BASE + 20'(4 * 62), group_before);
+    read_word(MEMBERSHIP_BASE + 20'(4 * 3), member_before);
+    address = '{GROUP_BASE + 20'(4 * 62), MEMBERSHIP_BASE + 20'(4 * 3), STATUS_ADDRESS, CLEAR_BASE + 20'(8 * other),
+                COUNTER_BASE + 20'(8 * reset_counter)};
+    write = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0};
+    write_data = '{~group_before, ~member_before, 32'hF, 32'h0, 32'h0};
+    name = '{"GROUP[62]", "MEMBERSHIP[3]", "STATUS", $sformatf("CLEAR_LOW[%0d]", other),
+             $sformatf("COUNTER_LOW[%0d]", reset_counter)};
+    ahb_flush();
+    if (user_case_on("held_over_reset")) begin
+      foreach (address[n]) begin
+        request = user_request(address[n], write[n], write_data[n]);
+        what = $sformatf("%s of %s held over a fabric reset", access_name(request), name[n]);
+        master_hold = 1'b1;
+        request.trans = NONSEQ;
+        ahb_submit(request, id);
+        hresetn = 1'b0;
+        master_hold = 1'b0;
+        fabric_reset(fabric_reset_edges);
+        ahb_wait(id);
+        rise_edges = (result_finish_ns[id % SLOTS] - fabric_release_ns) / hclk_period_ns;
+        if (result_response[id % SLOTS] != ERROR || rise_edges > rise_table_edges + 0.1 || rise_edges < illegal_rise_edges - 0.5) begin
+          error($sformatf("%s ended with %s %0.1f hclk cycles after the rise, expected ERROR once the fabric side is out of reset",
+                          what, response_name(result_response[id % SLOTS]), rise_edges));
+        end
+        check_held(what, value, held_index);
+      end
+    end
+    read_word(GROUP_BASE + 20'(4 * 62), data);
+    check_kept("user write of GROUP[62] held over a fabric reset", "GROUP[62]", data, group_before);
+    read_word(MEMBERSHIP_BASE + 20'(4 * 3), data);
+    check_kept("user write of MEMBERSHIP[3] held over a fabric reset", "MEMBERSHIP[3]", data, member_before);
+
+    // recovery, which takes the held result
+    write_word(STATUS_ADDRESS, 32'(1 << SNAPSHOT_HELD));
+    status_read(status);
+    counter_packets[reset_counter] = 0;
+    counter_bytes[reset_counter] = 0;
+    counter_known[reset_counter] = 1'b1;
+    read_counter(reset_counter, 1'b0, now);
+    read_counter(other, 1'b0, now);
+    if (now != other_value) begin
+      error($sformatf("user reads of CLEAR_LOW[%0d] changed counter %0d from %h to %h", other, other, other_value, now));
+    end
+  endtask
+
+  // one directed user case after its run's setup, with nothing else of the run
+  task automatic test_user_case();
+    void'($value$plusargs("user_case=%s", user_case));
+    if (user_case_run(user_case) != test_name) begin
+      bench_fail($sformatf("no user case %s in test %s", user_case, test_name));
+    end else if (test_name == "tables") begin
+      chunk_next = 0;
+      random_setup();
+      ahb_writes_on = 1'b0;
+      test_user_access();
+    end else begin
+      reset_setup();
+      if (test_name == "reset_core") begin
+        user_core_reset();
+      end else begin
+        user_held_snapshot();
+      end
+      random_final_checks(1'b1);
+    end
+    if (!user_case_seen) begin
+      bench_fail($sformatf("user case %s never ran", user_case));
+    end
+  endtask
+
   task automatic test_reset_fabric();
     reset_setup();
     reset_in_traffic(1'b0, 1'b1, 0.0, fabric_reset_edges);
@@ -4406,6 +4925,7 @@
     test_held_snapshot();
     reset_sweep(1'b0, 1'b1, "fabric reset");
     held_illegal_access();
+    user_held_snapshot();
     random_final_checks(1'b1);
   endtask
 
@@ -5437,6 +5957,8 @@
     next_id = 0;
     posted_count = 0;
     finished_count = 0;
+    user_refused = 0;
+    user_allowed = 0;
     address_busy = 1'b0;
     data_busy = 1'b0;
     data_affected = 1'b0;
@@ -5647,7 +6169,9 @@
     end
     checks_on = 1'b1;
 
-    case (test_name)
+    if ($test$plusargs("user_case")) begin
+      test_user_case();
+    end else case (test_name)
       "workload": test_workload();
       "random": test_random();
       "directed": test_directed();
@@ -5667,6 +6191,7 @@
     $display("FIGURE cycles %0d", cycle);
     $display("%s: %0d descriptors, %0d completions, %0d AHB transfers, %0d notes", test_name, accepted_descriptors,
              completed_descriptors, finished_count, notes);
+    $display("%s: %0d user transfers ended in ERROR and %0d with OKAY", test_name, user_refused, user_allowed);
     if (errors > 0 || failed) begin
       bench_fail($sformatf("%0d errors", errors));
     end else begin
diff -ru a/tb/mra_tb_pkg.sv b/tb/mra_tb_pkg.sv
--- a/tb/mra_tb_pkg.sv
+++ b/tb/mra_tb_pkg.sv
@@ -96,8 +96,18 @@
     endcase
   endfunction
 
+  // A user access (ahb_hprot[1] low) may not change state: every write, and every counter low-word read,
+  // which replaces the snapshot even when it does not clear.
+  function automatic bit changes_state(logic [19:0] address, bit write);
+    int index;
+    int word;
+    kind_t kind;
+    kind = decode(address, index, word);
+    return write || ((kind == KIND_COUNTER || kind == KIND_CLEAR) && word == 0);
+  endfunction
+
   // ERROR whatever the core's state
-  function automatic bit access_is_error(logic [19:0] address, bit write, logic [2:0] size);
+  function automatic bit access_is_error(logic [19:0] address, bit write, logic [2:0] size, bit privileged);
     int index;
     int word;
     kind_t kind;
@@ -111,6 +121,9 @@
     if (write && kind inside {KIND_COUNTER, KIND_CLEAR, KIND_SNAPSHOT_LOW, KIND_SNAPSHOT_HIGH, KIND_SNAPSHOT_INDEX}) begin
       return 1'b1;
     end
+    if (!privileged && changes_state(address, write)) begin
+      return 1'b1;
+    end
     return 1'b0;
   endfunction
 
