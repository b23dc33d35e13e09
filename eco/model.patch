# ============================================================================
# model.patch
# Model and cases of STATUS[7:4], release 1.1
# ============================================================================

--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -21,6 +21,7 @@
 REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CYCLE_LIMIT = 200000
 READ_SPACING = 150
+READ_WINDOW = 120
 LINKS = ("cmd0", "cmd1", "cxl")
 
 # Source s is evaluated in cycle W + s, and its band table write and broadcast
@@ -73,6 +74,7 @@
         self.hints = {}
         self.ready_changes = []
         self.reads = []
+        self.timed_reads = []
         self.end = 0
         self.tags = [self.rng.randrange(4096) for _ in range(32)]
         self.noisy_fields = False
@@ -113,6 +115,11 @@
     def set_ready(self, cycle, link, level):
         self.ready_changes.append((cycle, link, level))
 
+    def read_during(self, cycle, address):
+        """A register read started in a cycle of the traffic, which the core must
+        perform within READ_WINDOW cycles."""
+        self.timed_reads.append((cycle, cycle + READ_WINDOW, address))
+
 
 class Result:
     pass
@@ -133,6 +140,8 @@
         changes.setdefault(cycle, []).append((link, level))
     levels = dict.fromkeys(LINKS, 1)
     last_stimulus = max([case.end] + list(case.hints) + list(changes))
+    case.timed_reads.sort()
+    window_values = [[] for _ in case.timed_reads]
     accepted = []
     transfers = []
     pending = 0
@@ -141,6 +150,9 @@
     while True:
         for link, level in changes.get(t, ()):
             levels[link] = level
+        for index, (first, last, address) in enumerate(case.timed_reads):
+            if first <= t <= last:
+                window_values[index].append(model.read_register(address))
         offer = (pending < len(case.requests) and case.requests[pending][0] <= t
                  and next_offer <= t)
         hint = case.hints.get(t)
@@ -171,6 +183,15 @@
     result.cycles = t
     result.levels = levels
     result.end = max([last_stimulus] + accepted[-1:])
+
+    # A bit that changes inside a read's window is masked
+    result.timed_reads = []
+    for (first, last, address), values in zip(case.timed_reads, window_values):
+        if values:
+            changed = 0
+            for value in values:
+                changed |= value ^ values[0]
+            result.timed_reads.append((first, last, address, values[0], ~changed & 0xFFFFFFFF))
     return result
 
 
@@ -240,6 +261,8 @@
         items.append((cycle, 1, f"HINT {cycle} {word:016x}"))
     for cycle, link, level in case.ready_changes:
         items.append((cycle, 2, f"RDY {cycle} {link} {level}"))
+    for first, last, address in case.timed_reads:
+        items.append((first, 3, f"READ {address:02x} {first} {last}"))
     items.sort(key=lambda item: (item[0], item[1]))
     with open(os.path.join(directory, case.name + ".in"), "w") as stimulus:
         stimulus.write(HEADER + "\n")
@@ -266,6 +289,8 @@
         transfers = sorted(result.transfers, key=lambda item: (item[0], order[item[1]]))
         for cycle, link, word in transfers:
             expected.write(f"{link} {cycle} {word:0{widths[link]}x}\n")
+        for _, _, address, value, mask in result.timed_reads:
+            expected.write(f"READ {address:02x} {value:08x} {mask:08x}\n")
         for address, value, mask in reads:
             expected.write(f"READ {address:02x} {value:08x} {mask:08x}\n")
 
@@ -707,7 +732,38 @@
         case.request(t + 10 + 2 * index, line, index % 8, "prefetch")
         case.request(t + 11 + 2 * index, line, 8 + index % 8, "read")
     case.set_ready(t + 60, "cmd0", 1)
-    case.end = t + 80
+
+    # Cancel words pile up behind a stopped cancel link while STATUS is read
+    # at 0, 3, 6 and 8 of them, then again once the link has taken them all.
+    # Four demand reads take the credits of each stopped command link, so
+    # that the prefetches stay queued until they expire.
+    t = 1700
+    for link in LINKS:
+        case.set_ready(t, link, 0)
+    fill_stage(case, t + 1, 0, 20, (24, 25, 26, 27))
+    fill_stage(case, t + 5, 1, 20, (24, 25, 26, 27))
+    backlog_reads = [(t + 20, 0)]
+    for number, start in enumerate((t + 150, t + 450)):
+        for index in range(3):
+            subchannel = (number + index) % 2
+            case.request(start + index, make_line(subchannel, 28 + index, 0xD00 + 4 * number + index),
+                         index, "prefetch")
+        backlog_reads.append((start + 150, 3 * number + 3))
+
+    # Two more expire but are held back by the drop allowance, and the demand
+    # reads that merge into them in consecutive cycles fill the last places.
+    held = [make_line(subchannel, 31, 0xD10 + subchannel) for subchannel in (0, 1)]
+    for index, line in enumerate(held):
+        case.request(t + 750 + index, line, 3 + index, "prefetch")
+    for index, line in enumerate(held):
+        case.request(t + 850 + index, line, 5 + index, "read")
+    backlog_reads.append((t + 950, 8))
+    for link in LINKS:
+        case.set_ready(t + 1100, link, 1)
+    backlog_reads.append((t + 1200, 0))
+    for cycle, _ in backlog_reads:
+        case.read_during(cycle, REG_STATUS)
+    case.end = t + 1350
 
     case.reads = common_reads(range(4))
     case.summary = [REQUEST_KEYS, QUEUE_KEYS,
@@ -738,6 +794,16 @@
         return (f"cancel FIFO full, mesh_req_ready low for cancel places in "
                 f"{coverage['ready low for cancel places']} cycles")
     case.checks.append(stalled)
+
+    def backlog(result):
+        counts = []
+        for (first, _, _, value, mask), (cycle, count) in zip(result.timed_reads, backlog_reads):
+            assert first == cycle and mask == 0xFFFFFFFF, f"cancel_stall: STATUS moves after cycle {cycle}"
+            assert (value >> 4) & 0xF == count, f"cancel_stall: {(value >> 4) & 0xF} words in cycle {cycle}"
+            counts.append(str(count))
+        assert len(counts) == len(backlog_reads)
+        return "STATUS read with " + ", ".join(counts) + " cancel words held"
+    case.checks.append(backlog)
     return case
 
 
--- a/model/mcs_model.py
+++ b/model/mcs_model.py
@@ -286,6 +286,7 @@
             return self.notice_lost
         if address == REG_STATUS:
             return (int(self.cycle < CLEAR_CYCLES)
+                    | len(self.cancel_fifo) << 4
                     | self.subchannels[0].occupancy() << 8
                     | self.subchannels[1].occupancy() << 16)
         if address == REG_DROPPED:
