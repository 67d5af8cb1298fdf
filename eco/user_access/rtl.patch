diff -ru a/rtl/mra_ahb.sv b/rtl/mra_ahb.sv
--- a/rtl/mra_ahb.sv
+++ b/rtl/mra_ahb.sv
@@ -20,7 +20,8 @@
   input  logic [1:0]                          ahb_htrans,
   input  logic                                ahb_hwrite,
   input  logic [2:0]                          ahb_hsize,
-  // burst and protection carry no meaning for this slave
+  // burst carries no meaning for this slave, and of the protection bits only
+  // the privilege bit (1) does
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [2:0]                          ahb_hburst,
   input  logic [3:0]                          ahb_hprot,
@@ -123,6 +124,7 @@
     .ahb_haddr      (ahb_haddr),
     .ahb_htrans     (ahb_htrans),
     .ahb_hwrite     (ahb_hwrite),
+    .ahb_hprivileged (ahb_hprot[1]),
     .ahb_hsize      (ahb_hsize),
     .ahb_hwdata     (ahb_hwdata),
     .ahb_hready     (ahb_hready),
diff -ru a/rtl/mra_ahb_fabric.sv b/rtl/mra_ahb_fabric.sv
--- a/rtl/mra_ahb_fabric.sv
+++ b/rtl/mra_ahb_fabric.sv
@@ -21,6 +21,8 @@
   input  logic [1:0]  ahb_htrans,
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic        ahb_hwrite,
+  // ahb_hprot[1]: 1 for a privileged access, 0 for a user access
+  input  logic        ahb_hprivileged,
   input  logic [2:0]  ahb_hsize,
   input  logic [31:0] ahb_hwdata,
   input  logic        ahb_hready,
@@ -67,6 +69,7 @@
   logic in_counter;
   logic in_member;
   logic in_register;
+  logic changes_state;
   logic legal;
 
   assign take = ahb_hsel & ahb_hready & ahb_htrans[1];
@@ -83,7 +86,14 @@
                 | in_chunk
                 | in_member
                 | (in_counter & ~ahb_hwrite)
-                | (in_register & (~ahb_hwrite | (ahb_haddr[3:2] == 2'b00))));
+                | (in_register & (~ahb_hwrite | (ahb_haddr[3:2] == 2'b00))))
+               & (ahb_hprivileged | ~changes_state);
+
+  // A user access may not change state: no write, and no counter low-word
+  // read (COUNTER_LOW or CLEAR_LOW), which replaces the snapshot even when it
+  // does not clear. Among the legal addresses above, counter space is
+  // haddr[17] & ~haddr[16], and a low word has haddr[2] clear.
+  assign changes_state = ahb_hwrite | (ahb_haddr[17] & ~ahb_haddr[16] & ~ahb_haddr[2]);
 
   // captured address phase
   logic [15:0] phase_addr;
