--- a/rtl/kvs_counters.sv
+++ b/rtl/kvs_counters.sv
@@ -40,7 +40,7 @@
   localparam logic [7:0] ADDRESS_COUNTER_FIRST = 8'h10;
   localparam logic [7:0] ADDRESS_COUNTER_LAST = 8'h10 + 8'(2 * COUNTERS - 1);
   localparam logic [23:0] SLICE_TYPE = 24'h4B5653;
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h03;
 
   logic [COUNTERS-1:0] events_q;
   logic [39:0]         counter [COUNTERS];
@@ -52,6 +52,7 @@
   logic [31:0]         read_value;
   logic                macro_bypass_q;
   logic [7:0]          revision;
+  logic                parity_q;
 
   // Revision byte of the ID register, one tie-cell pair a bit
   kvs_revision_bit #(.VALUE (REVISION[0])) u_id_0 (.value (revision[0]));
@@ -88,6 +89,11 @@
 
   assign macro_bypass = macro_bypass_q;
 
+  // Register the parity of the two low snapshot bits, which ID bit 7 reads in place of its revision bit
+  always_ff @(posedge clk) begin
+    parity_q <= snapshot[0] ^ snapshot[1];
+  end
+
   // Count, wrapping at 40 bits. The halves increment side by side, the high
   // half taking its carry from an AND of the low half, to keep the carry chain short.
   for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
@@ -128,7 +134,7 @@
       end
     end else begin
       case (reg_addr)
-        ADDRESS_ID: read_value = {SLICE_TYPE, revision};
+        ADDRESS_ID: read_value = {SLICE_TYPE, parity_q, revision[6:0]};
         ADDRESS_STATUS: read_value = {28'd0, bist_done, bist_busy, clear_busy, serving};
         ADDRESS_CONFIG: read_value = 32'(INFLIGHT_ENTRIES);
         ADDRESS_TEST: read_value = {31'd0, macro_bypass_q};
--- a/tb/kvs_ref_model.sv
+++ b/tb/kvs_ref_model.sv
@@ -76,7 +76,7 @@
   localparam bit [7:0] REG_CONFIG = 8'h03;
   localparam bit [7:0] REG_TEST = 8'h08;
   localparam bit [7:0] REG_COUNTER = 8'h10;
-  localparam bit [31:0] ID_VALUE = 32'h4B56_5301;
+  localparam bit [31:0] ID_VALUE = 32'h4B56_5303;
 
   localparam bit [31:0] STATUS_SERVING = 32'h1;
   localparam bit [31:0] STATUS_CLEARING = 32'h2;
