# ============================================================================
# rtl.patch
# STATUS[7:4] cancel words held, release 1.1
# ============================================================================

--- a/rtl/duffel_mcs.sv
+++ b/rtl/duffel_mcs.sv
@@ -152,6 +152,7 @@
   logic        merge_valid;
   logic [4:0]  merge_source;
   logic [3:0]  cancel_free_next;
+  logic [3:0]  cancel_held;
   logic [3:0]  merge_written;
   logic [3:0]  merge_transferred;
   logic        drop_event;
@@ -380,6 +381,7 @@
     .mesh_cxl_data     (mesh_cxl_data),
     .merge_written     (merge_written),
     .merge_transferred (merge_transferred),
+    .held              (cancel_held),
     .free_next         (cancel_free_next),
     .drop_event        (drop_event),
     .merge_event       (merge_event)
@@ -501,7 +503,8 @@
     .drop_event   (drop_event),
     .merge_event  (merge_event),
     .occupancy0   (occupancy[0]),
-    .occupancy1   (occupancy[1])
+    .occupancy1   (occupancy[1]),
+    .cancel_held  (cancel_held)
   );
 
   // --------------------------------------------------------------------------
--- a/rtl/mcs_cancel.sv
+++ b/rtl/mcs_cancel.sv
@@ -40,6 +40,7 @@
   output logic [3:0]  merge_transferred,
 
   // Room and counter events
+  output logic [3:0]  held,
   output logic [3:0]  free_next,
   output logic        drop_event,
   output logic        merge_event
@@ -202,6 +203,7 @@
   logic turn;
 
   assign used      = 4'(out_valid) + 4'(fifo_count);
+  assign held      = used;
   assign used_next = used + 4'(merge_valid) + 4'(drop_valid) - 4'(out_valid && mesh_cxl_ready);
   assign free_next = 4'd8 - used_next;
 
--- a/rtl/mcs_regs.sv
+++ b/rtl/mcs_regs.sv
@@ -40,7 +40,8 @@
   input  logic        drop_event,
   input  logic        merge_event,
   input  logic [5:0]  occupancy0,
-  input  logic [5:0]  occupancy1
+  input  logic [5:0]  occupancy1,
+  input  logic [3:0]  cancel_held
 );
 
   // --------------------------------------------------------------------------
@@ -167,7 +168,7 @@
       ADDR_DROP_AGE2:   local_data = {20'd0, drop_age2};
       ADDR_DROP_AGE3:   local_data = {20'd0, drop_age3};
       ADDR_NOTICE_LOST: local_data = {16'd0, lost_count};
-      ADDR_STATUS:      local_data = {10'd0, occupancy1, 2'd0, occupancy0, 7'd0, clear_busy};
+      ADDR_STATUS:      local_data = {10'd0, occupancy1, 2'd0, occupancy0, cancel_held, 3'd0, clear_busy};
       ADDR_DROPPED:     local_data = {16'd0, dropped_count};
       ADDR_MERGED:      local_data = {16'd0, merged_count};
       default:          local_data = 32'd0;
