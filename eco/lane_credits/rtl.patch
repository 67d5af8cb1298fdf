diff -ru a/rtl/mra_pkg.sv b/rtl/mra_pkg.sv
--- a/rtl/mra_pkg.sv
+++ b/rtl/mra_pkg.sv
@@ -26,6 +26,10 @@
   localparam int QUEUE_DEPTH = 12;
   localparam int CREDIT_BITS = 3;
 
+  // Walker credits per bank. The queue proof bounds a queue's demand (entries held plus the
+  // entries that the lanes and the counter read allocate in one cycle) at 12 with 16 credits.
+  localparam int LANE_CREDITS = 16;
+
   // completion
   localparam int COPY_COUNT_BITS = 12;
   localparam int CMPL_FIFO_DEPTH = 8;
diff -ru a/rtl/mra_walker_issue.sv b/rtl/mra_walker_issue.sv
--- a/rtl/mra_walker_issue.sv
+++ b/rtl/mra_walker_issue.sv
@@ -3,8 +3,8 @@
 // Chunks land from the macros into a three-entry buffer, with the same-bank
 // relation of every pair of copies worked out on the way in. The head chunk's
 // copies go on the lanes, at most two a bank and one credit a copy, and the
-// rest of the chunk waits for the next cycle. Per-bank credits count free
-// queue entries and come back from the banks as counts.
+// rest of the chunk waits for the next cycle. Per-bank credits stand for queue
+// entries that the lanes may still fill, and come back from the banks as counts.
 module mra_walker_issue
   import mra_pkg::*;
 #(
@@ -41,7 +41,7 @@
   localparam int COPIES = COPIES_PER_CHUNK;
   localparam int PAIRS = COPIES * (COPIES - 1) / 2;
   localparam int ENTRIES = 3;
-  localparam int CREDIT_WIDTH = $clog2(QUEUE_DEPTH);
+  localparam int CREDIT_WIDTH = $clog2(LANE_CREDITS + 1);
   localparam int COPY_BITS = PORT_BITS + INDEX_BITS;
 
   // pair (j, k) with j < k
@@ -79,7 +79,11 @@
   logic [COPIES-1:0]                 allowed;
 
   // credits
-  logic [BANKS-1:0][CREDIT_WIDTH-1:0]  credit;
+  // The four low bits of each counter keep their register names from the 11-credit release, and the
+  // fifth bit is a register of its own, so that a layout ECO can add it beside them.
+  logic [BANKS-1:0][3:0]               credit;
+  logic [BANKS-1:0]                    credit_high;
+  logic [BANKS-1:0][CREDIT_WIDTH-1:0]  credit_count;
   logic [BANKS-1:0][CREDIT_WIDTH-1:0]  credit_sum;
   logic [BANKS-1:0][CREDIT_WIDTH-1:0]  credit_next;
   logic [BANKS-1:0]                    credit_one;
@@ -200,9 +204,14 @@
 
   // A copy goes with no earlier remaining copy of its bank and one credit, or
   // with one such copy and two credits.
+  if (CREDIT_WIDTH != 5) begin : credit_width_check
+    $error("the credit counters are built for 16 to 31 credits");
+  end
+
   for (genvar b = 0; b < BANKS; b++) begin : bank_credit
-    assign credit_one[b] = credit[b] != '0;
-    assign credit_two[b] = credit[b][CREDIT_WIDTH-1:1] != '0;
+    assign credit_count[b] = {credit_high[b], credit[b]};
+    assign credit_one[b] = credit_count[b] != '0;
+    assign credit_two[b] = credit_count[b][CREDIT_WIDTH-1:1] != '0;
   end
 
   always_comb begin
@@ -228,7 +237,7 @@
           take_two[b] = take_two[b] | one_before[k];
         end
       end
-      credit_sum[b] = credit[b] + CREDIT_WIDTH'(credit_in[b]);
+      credit_sum[b] = credit_count[b] + CREDIT_WIDTH'(credit_in[b]);
       if (take_two[b]) begin
         credit_next[b] = credit_sum[b] - CREDIT_WIDTH'(2);
       end else if (take_one[b]) begin
@@ -243,12 +252,16 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       issued <= '0;
-      credit <= {BANKS{CREDIT_WIDTH'(QUEUE_DEPTH - 1)}};
+      for (int b = 0; b < BANKS; b++) begin
+        {credit_high[b], credit[b]} <= CREDIT_WIDTH'(LANE_CREDITS);
+      end
       lane_valid <= '0;
       issue_done <= 1'b0;
     end else begin
       issued <= pop ? '0 : (issued | allowed);
-      credit <= credit_next;
+      for (int b = 0; b < BANKS; b++) begin
+        {credit_high[b], credit[b]} <= credit_next[b];
+      end
       lane_valid <= allowed;
       issue_done <= pop & head_last;
     end
