--- a/rtl/status.sv
+++ b/rtl/status.sv
@@ -16,7 +16,12 @@
   output logic [CYCLE_WIDTH-1:0] stop_cycle
 );
 
-  // Count triggers and dropped descriptors
+  // Count triggers and dropped descriptors. The drop count stops at its
+  // largest value until reset.
+  logic queue_drop_full;
+
+  assign queue_drop_full = &queue_drop_count;
+
   always_ff @(posedge clock) begin
     if (reset) begin
       trigger_count <= '0;
@@ -25,7 +30,7 @@
       if (trigger) begin
         trigger_count <= trigger_count + 1'b1;
       end
-      if (queue_drop) begin
+      if (queue_drop && !queue_drop_full) begin
         queue_drop_count <= queue_drop_count + 1'b1;
       end
     end
--- a/rtl/window_manager.sv
+++ b/rtl/window_manager.sv
@@ -53,6 +53,8 @@
   logic [SERIAL_WIDTH-1:0] stale_count;
   logic [SERIAL_WIDTH-1:0] replaced_next;
   logic [SERIAL_WIDTH-1:0] stale_next;
+  logic                    replaced_full;
+  logic                    stale_full;
   logic                    issue;
   logic                    read_valid;
   logic                    read_first;
@@ -128,7 +130,10 @@
     end
   end
 
-  // Count replaced and stale windows, with a Gray copy for the register file
+  // Count replaced and stale windows, with a Gray copy for the register file.
+  // Each count stops at its largest value until reset, and its Gray copy with it.
+  assign replaced_full = &replaced_count;
+  assign stale_full = &stale_count;
   assign replaced_next = replaced_count + 1'b1;
   assign stale_next = stale_count + 1'b1;
 
@@ -139,11 +144,11 @@
       stale_count <= '0;
       stale_gray <= '0;
     end else begin
-      if (replace) begin
+      if (replace && !replaced_full) begin
         replaced_count <= replaced_next;
         replaced_gray <= replaced_next ^ (replaced_next >> 1);
       end
-      if (discard_stale || discard_reset) begin
+      if ((discard_stale || discard_reset) && !stale_full) begin
         stale_count <= stale_next;
         stale_gray <= stale_next ^ (stale_next >> 1);
       end
