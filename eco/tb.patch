# ============================================================================
# tb.patch
# Testbench reads during traffic, release 1.1
# ============================================================================

--- a/tb/duffel_mcs_tb.sv
+++ b/tb/duffel_mcs_tb.sv
@@ -97,7 +97,7 @@
   localparam logic [31:0] RESET_PROMOTE   = 32'd85;
   localparam logic [31:0] RESET_BAND_EDGE = 32'h0046_1E0A;
   localparam logic [31:0] RESET_INTERVAL  = 32'd100000;
-  localparam logic [31:0] STATUS_QUEUES   = 32'h003F_3F00;
+  localparam logic [31:0] STATUS_COUNTS   = 32'h003F_3FF0;
 
   localparam int HOST_IDLE     = 0;
   localparam int HOST_WAIT_ACK = 1;
@@ -229,6 +229,8 @@
   transfer_t expected_cxl[$];
   read_t     expected_reads[$];
   logic [7:0]  read_addrs[$];
+  longint    read_first[$];
+  longint    read_last[$];
   logic [7:0]  cfg_addrs[$];
   logic [31:0] cfg_data[$];
   longint    case_end_cycle     = 0;
@@ -1155,6 +1157,8 @@
     logic [95:0] word;
     logic [31:0] data;
     logic [7:0]  addr;
+    longint      first;
+    longint      last;
     request_t    request;
     hint_t       hint;
     ready_t      ready;
@@ -1216,7 +1220,10 @@
         "READ": begin
           count = $sscanf(text, "%s %h", keyword, addr);
           if (count != 2) error($sformatf("%s:%0d: bad READ line", path, number));
+          count = $sscanf(text, "%s %h %d %d", keyword, addr, first, last);
           read_addrs.push_back(addr);
+          read_first.push_back(count == 4 ? first : -1);
+          read_last.push_back(count == 4 ? last : -1);
         end
         default: error($sformatf("%s:%0d: unknown item %s", path, number, keyword));
       endcase
@@ -1274,9 +1281,39 @@
     $fclose(handle);
   endtask
 
-  task automatic run_model();
+  // A read with a window starts in its first cycle, and the core must have
+  // performed it by the last, in which the model's value still holds.
+  task automatic case_read(int index);
     int          id;
     logic [31:0] value;
+    read_t       read;
+    bit          timed;
+
+    read  = expected_reads[index];
+    timed = index < read_first.size() && read_first[index] >= 0;
+    if (index < read_addrs.size() && read_addrs[index] != read.addr)
+      error($sformatf("READ %0d: stimulus reads %02h, expected file %02h", index, read_addrs[index],
+                      read.addr));
+    if (timed)
+      wait_rel(read_first[index]);
+
+    id = post_access(plain_access(1'b0, read.addr, '0));
+    wait_access(id);
+    value = access_data.exists(id) ? access_data[id] : '0;
+    if (access_abandoned[id])
+      error($sformatf("read of register %02h did not complete", read.addr));
+    else if (timed && access_ack_rel[id] > read_last[index])
+      error($sformatf("READ %02h of cycle %0d acknowledged in cycle %0d, after cycle %0d", read.addr,
+                      read_first[index], access_ack_rel[id], read_last[index]));
+
+    if ((value & read.mask) !== (read.value & read.mask))
+      mismatch($sformatf("READ %02h: expected %08h under mask %08h, seen %08h", read.addr,
+                         read.value, read.mask, value));
+  endtask
+
+  task automatic run_model();
+    int          id;
+    int          next_read;
     longint      final_cycle;
     real         limit_ns;
 
@@ -1311,21 +1348,22 @@
                         cfg_addrs[i], access_ack_rel[id], first_traffic_cycle));
     end
 
+    // Reads during the traffic
+    next_read = 0;
+    while (next_read < expected_reads.size() && next_read < read_first.size() &&
+           read_first[next_read] >= 0) begin
+      case_read(next_read);
+      next_read++;
+    end
+
     wait_rel(final_cycle + 1);
     for (int link = 0; link < 3; link++)
       if (expected_count(link) > 0)
         error($sformatf("%s: %0d expected transfers not seen", link_name(link), expected_count(link)));
 
 
-    foreach (expected_reads[i]) begin
-      if (i < read_addrs.size() && read_addrs[i] != expected_reads[i].addr)
-        error($sformatf("READ %0d: stimulus reads %02h, expected file %02h", i, read_addrs[i],
-                        expected_reads[i].addr));
-      reg_read(expected_reads[i].addr, value);
-      if ((value & expected_reads[i].mask) !== (expected_reads[i].value & expected_reads[i].mask))
-        mismatch($sformatf("READ %02h: expected %08h under mask %08h, seen %08h", expected_reads[i].addr,
-                           expected_reads[i].value, expected_reads[i].mask, value));
-    end
+    for (int i = next_read; i < expected_reads.size(); i++)
+      case_read(i);
 
     drain(2000);
     check_ready_record();
@@ -1390,7 +1428,7 @@
     reset_both();
 
     // Reset values, STATUS inside the filter clear
-    reg_check(ADDR_STATUS, 32'h1, STATUS_QUEUES | 32'h1, "STATUS during the filter clear");
+    reg_check(ADDR_STATUS, 32'h1, STATUS_COUNTS | 32'h1, "STATUS during the filter clear");
     reg_read(ADDR_ID, value);
     if (value[31:8] != 24'h4D4353 || value[7:0] < 32 || value[7:0] > 56)
       error($sformatf("ID reads %08h, expected 4D4353 and a QUEUE_DEPTH of 32 to 56", value));
@@ -1436,7 +1474,7 @@
     reg_check(ADDR_ID, value, 32'hFFFF_FFFF, "ID after a write");
     reg_write(ADDR_BAND + 3, 32'h0);
     reg_check(ADDR_BAND + 3, 32'h3, 32'hFFFF_FFFF, "BAND[3] after a write");
-    reg_check(ADDR_STATUS, '0, STATUS_QUEUES | 32'h1, "STATUS after the filter clear");
+    reg_check(ADDR_STATUS, '0, STATUS_COUNTS | 32'h1, "STATUS after the filter clear");
 
     // Prefetches of source 3 held by cmd0_ready. Four take the credits, and the
     // next two stay queued for the two merging demands of source 5.
@@ -1453,7 +1491,7 @@
 
     // The last two prefetches expire under DROP_AGE3 of 2 ticks
     core_cycles(300);
-    reg_check(ADDR_STATUS, 32'h0000_0200, STATUS_QUEUES, "STATUS with two merged entries held");
+    reg_check(ADDR_STATUS, 32'h0000_0200, STATUS_COUNTS, "STATUS with two merged entries held");
     want_ready[LINK_CMD0] = 1'b1;
     core_cycles(40);
     if (merges_total != 2 || drops_total != 2)
@@ -1510,7 +1548,7 @@
     reg_check(ADDR_POLLUTE + 7, 32'd1, 32'hFFFF_FFFF, "POLLUTE[7] after a write");
 
     drain(500);
-    reg_check(ADDR_STATUS, '0, STATUS_QUEUES | 32'h1, "STATUS at the end");
+    reg_check(ADDR_STATUS, '0, STATUS_COUNTS | 32'h1, "STATUS at the end");
     $display("NOTE   %0d accepted, %0d commands, %0d drops, %0d merges, %0d idle-latency checks",
              accepted_total, commands_total, drops_total, merges_total, idle_checks_done);
     finish_run();
@@ -1579,7 +1617,7 @@
 
     // The pending write is performed after the reset, so PROMOTE keeps it
     check_reset_values(32'h21);
-    reg_check(ADDR_STATUS, '0, STATUS_QUEUES, "STATUS after the core reset");
+    reg_check(ADDR_STATUS, '0, STATUS_COUNTS, "STATUS after the core reset");
 
     // Own traffic uses sources 0 to 7 only
     check_source_reset_values(8);
