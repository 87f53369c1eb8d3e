diff --git a/rtl/kvs_core.sv b/rtl/kvs_core.sv
index 1b410c4..01668aa 100644
--- a/rtl/kvs_core.sv
+++ b/rtl/kvs_core.sv
@@ -35,6 +35,7 @@ module kvs_core
   input  logic               clear_start,
   input  logic               bist_busy,
   input  logic               bist_done,
+  input  logic               bist_failed,
   input  logic               reg_req,
   input  logic               reg_write,
   input  logic [7:0]         reg_addr,
@@ -325,6 +326,7 @@ module kvs_core
     .clear_busy      (clear_busy),
     .bist_busy       (bist_busy),
     .bist_done       (bist_done),
+    .bist_failed     (bist_failed),
     .reg_req         (reg_req),
     .reg_write       (reg_write),
     .reg_addr        (reg_addr),
diff --git a/rtl/kvs_counters.sv b/rtl/kvs_counters.sv
index 79c143c..c050f4c 100644
--- a/rtl/kvs_counters.sv
+++ b/rtl/kvs_counters.sv
@@ -19,6 +19,7 @@ module kvs_counters
   input  logic                clear_busy,
   input  logic                bist_busy,
   input  logic                bist_done,
+  input  logic                bist_failed,
 
   // Register access
   input  logic                reg_req,
@@ -40,7 +41,7 @@ module kvs_counters
   localparam logic [7:0] ADDRESS_COUNTER_FIRST = 8'h10;
   localparam logic [7:0] ADDRESS_COUNTER_LAST = 8'h10 + 8'(2 * COUNTERS - 1);
   localparam logic [23:0] SLICE_TYPE = 24'h4B5653;
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
 
   logic [COUNTERS-1:0] events_q;
   logic [39:0]         counter [COUNTERS];
@@ -129,7 +130,7 @@ module kvs_counters
     end else begin
       case (reg_addr)
         ADDRESS_ID: read_value = {SLICE_TYPE, revision};
-        ADDRESS_STATUS: read_value = {28'd0, bist_done, bist_busy, clear_busy, serving};
+        ADDRESS_STATUS: read_value = {27'd0, bist_failed, bist_done, bist_busy, clear_busy, serving};
         ADDRESS_CONFIG: read_value = 32'(INFLIGHT_ENTRIES);
         ADDRESS_TEST: read_value = {31'd0, macro_bypass_q};
         default: read_value = '0;
diff --git a/rtl/kvs_slice.sv b/rtl/kvs_slice.sv
index 8ccfc98..b3b3a38 100644
--- a/rtl/kvs_slice.sv
+++ b/rtl/kvs_slice.sv
@@ -97,6 +97,8 @@ module kvs_slice #(
   logic                bist_finish;
   logic [11:0]         bist_mask;
   logic [11:0][19:0]   bist_records;
+  logic [11:0]         bist_macro_failed;
+  logic                bist_failed;
 
   // Macro bypass for scan capture
   logic                macro_bypass_enable;
@@ -153,6 +155,7 @@ module kvs_slice #(
     .clear_start  (clear_start),
     .bist_busy    (bist_busy),
     .bist_done    (bist_done),
+    .bist_failed  (bist_failed),
     .reg_req      (reg_req),
     .reg_write    (reg_write),
     .reg_addr     (reg_addr),
@@ -456,6 +459,15 @@ module kvs_slice #(
     .bist_record  (bist_records[11])
   );
 
+  // BIST outcome for STATUS bit 4: done, and a macro of the run's mask failed
+  // A record reads zero outside the mask. A failed macro's record has pass low and the March element of its
+  // first miss, which is never zero, since element 0 only writes.
+  for (genvar macro = 0; macro < 12; macro++) begin : g_macro_failed
+    assign bist_macro_failed[macro] = !bist_records[macro][0] && (bist_records[macro][19:17] != 3'd0);
+  end
+
+  assign bist_failed = bist_done && (bist_macro_failed != 12'd0);
+
   // Run March C- on the macros
   kvs_mbist u_mbist (
     .clk          (clk),
diff --git a/rtl/kvs_tap.sv b/rtl/kvs_tap.sv
index be27224..c9f3eb5 100644
--- a/rtl/kvs_tap.sv
+++ b/rtl/kvs_tap.sv
@@ -20,7 +20,7 @@ module kvs_tap (
   localparam logic [3:0] IDCODE = 4'h1;
   localparam logic [3:0] BIST_CTRL = 4'h8;
   localparam logic [3:0] BIST_RESULT = 4'h9;
-  localparam logic [3:0] VERSION = 4'h1;
+  localparam logic [3:0] VERSION = 4'h2;
   localparam logic [27:0] PART_AND_MAKER = 28'h4B5_6001;
   localparam int DR_BITS = 244;
 
