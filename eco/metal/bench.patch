diff --git a/design.json b/design.json
index 9b932ed..a524dd3 100644
--- a/design.json
+++ b/design.json
@@ -75,7 +75,7 @@
       "+test=resets +seed=8",
       "+test=cache +seed=11",
       "+test=review +seed=13",
-      "+test=overrun +seed=14"
+      "+test=overruns +seed=14"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/rxpe_ref.py b/model/rxpe_ref.py
index a0aae20..6abdecd 100644
--- a/model/rxpe_ref.py
+++ b/model/rxpe_ref.py
@@ -51,7 +51,7 @@ REG_ERRORS_A    = 0x08
 REG_ERRORS_B    = 0x09
 REG_CLEAR       = 0x0A
 
-ID_VALUE   = 0x52500001
+ID_VALUE   = 0x52500002
 CTRL_RESET = 0x00002001
 CTRL_MASK  = 0x00003F01
 
@@ -415,7 +415,8 @@ class Rxpe:
 
         Neither is placed nor counted, and its slots go to the discard
         path. An overrun completes the message with status 1, and the
-        context keeps the new count with length 0 until a CLEAR.
+        context keeps the new count with bit 0 set and length 0 until a
+        CLEAR.
         """
         header = packet.header
         context = self.contexts[header.msg]
@@ -430,9 +431,8 @@ class Rxpe:
         packet.burst = self.bursts
         packet.completion = Completion(header.msg, length, handle, header.reqid, CPL_OVERRUN)
         self._wrap("completions")
-        self.contexts[header.msg] = Context((context.count + header.length) & M24, 0, handle)
-        if not self.contexts[header.msg].errored:
-            raise ValueError(f"overrun of message {header.msg} leaves a count of zero")
+        # Bit 0 is set so that a count that wraps to exactly 0 still reads errored
+        self.contexts[header.msg] = Context((context.count + header.length) & M24 | 1, 0, handle)
         self.overrun_seen = True
         return True
 
@@ -697,7 +697,7 @@ def _selftest_overrun():
     first = model.packet(Header(7, 0x700, 64, 128, 0x50, 128), 2)
     assert first.kind == "overrun" and first.phys is None
     assert first.completion == Completion(7, 128, 0x50, 0x700, CPL_OVERRUN)
-    assert model.contexts[7] == Context(128, 0, 0x50) and model.contexts[7].errored
+    assert model.contexts[7] == Context(129, 0, 0x50) and model.contexts[7].errored
     assert model.read(REG_STATUS) == STATUS_READY | STATUS_CHECKS | STATUS_OVERRUN
     assert model.counters["packets"] == 1 and model.counters["completions"] == 2
 
@@ -719,6 +719,17 @@ def _selftest_overrun():
     exact = model.packet(Header(9, 0x900, 0, 64, 0x50, 64), 1)
     assert exact.kind == "hit" and exact.completion.status == 0
 
+    # Count plus length wraps to 0, and the context stays errored
+    model.contexts[10] = Context(0xFFF000, M24, 0x52)
+    wrap = model.packet(Header(10, 0xA00, 0xFFF000, M24, 0x52, BLOCK_BYTES), 64)
+    fill = model.respond(wrap.request, 0x402)
+    assert fill.refused == [wrap] and wrap.kind == "overrun"
+    assert wrap.completion == Completion(10, M24, 0x52, 0xA00, CPL_OVERRUN)
+    assert model.contexts[10] == Context(1, 0, 0x52)
+    behind = model.packet(Header(10, 0xA01, 0xE00000, M24, 0x52, 64), 1)
+    assert behind.kind == "errored" and behind.completion is None
+    assert model.write(REG_CLEAR, 10) == Completion(10, 0, 0x52, 0, CPL_CLEARED)
+
     model.reset_core()
     assert model.read(REG_STATUS) == STATUS_READY | STATUS_CHECKS
 
diff --git a/tb/rxpe_tb.sv b/tb/rxpe_tb.sv
index 766c2ee..80726ac 100644
--- a/tb/rxpe_tb.sv
+++ b/tb/rxpe_tb.sv
@@ -1833,9 +1833,18 @@ module rxpe_tb;
     return missing;
   endfunction
 
+  // The walk over every completion stays behind an if. In a Verilator
+  // build a function call of a condition is computed ahead of the whole
+  // condition, and behind an || the walk ran in each cycle of a long wait.
+  function automatic bit quiet(int position);
+    if (!settled())
+      return 0;
+    return completions_due(position) == 0;
+  endfunction
+
   task automatic settle(int position, int idle);
     progress = cyc;
-    while ((!settled() || completions_due(position) > 0) && cyc - progress < SETTLE_LIMIT)
+    while (!quiet(position) && cyc - progress < SETTLE_LIMIT)
       @(posedge clk);
     if (cyc - progress >= SETTLE_LIMIT)
       fail($sformatf("hang at record %0d: %0d of %0d placed packets answered, %0d completions missing, ingress queue %0d (current %0d, beat %0d), %0d translation requests open, %0d AW and %0d W beats unpaired, %0d bursts outstanding",
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 7433c05..73ad442 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -2532,6 +2532,57 @@ def case_overrun():
     return case
 
 
+# ----------------------------------------------------------------------
+# wrap: an overrun whose count plus length wraps to exactly 0
+# ----------------------------------------------------------------------
+
+def case_wrap():
+    case = Case("wrap", 24)
+    case.mode(ring=30)
+    handle = case.next_handle
+    case.next_handle += 1
+    keys = [case.page(handle, page) for page in range(8)]
+    warm(case, keys)
+
+    # Fillers of one 16 MB message, up to a count of 2^24 - 4096. The count
+    # is reached by traffic, about 270,000 cycles, because the bench may not
+    # reach inside the block to preload it. Each filler brings one beat and
+    # is padded to 64 (ERRORS_A.LENGTH), so the case file, the model and the
+    # bench hold 64 bytes a packet rather than 4096.
+    msg = 700
+    for offset in range(0, 0xFFF000, BLOCK_BYTES):
+        case.pkt(msg, offset, OPEN, handle, BLOCK_BYTES, beats=1)
+
+    # The overrun takes the count to 2^24 and leaves count 1, length 0. The
+    # packet right behind it finds the errored word on the bypass, and the
+    # one after the sync finds it in the table. Their bursts differ from
+    # every filler's, so a wrong placement names the packet.
+    case.overruns_wanted += 1
+    case.pkt(msg, 0xFFF000, OPEN, handle, BLOCK_BYTES, as_given=True)
+    case.pkt(msg, 0x400, OPEN, handle, 2048)
+    case.sync()
+    case.pkt(msg, 0x800000, OPEN, handle, 1024)
+    case.sync()
+
+    # CLEAR, then a new message with the same ID
+    case.clear(msg)
+    case.sync()
+    send_message(case, msg, keys[0], 6000, sizes=[BLOCK_BYTES, 1904])
+    case.sync()
+    case.counters()
+    case.end()
+    return case
+
+
+# ----------------------------------------------------------------------
+# overruns: wrap and overrun in one run
+# ----------------------------------------------------------------------
+
+def case_overruns():
+    """The wrap goes first, so that on the late RTL it fails before any ID read."""
+    return joined("overruns", case_wrap(), case_overrun())
+
+
 # ----------------------------------------------------------------------
 # Model against itself
 # ----------------------------------------------------------------------
@@ -2974,7 +3025,7 @@ JOINED_BUILDERS = [case_resets, case_port_rules]
 
 BUILDERS = [case_workload, case_directed, case_misses, case_backpressure, case_lengths,
             case_collisions, case_ordering, case_core_reset, case_ring_reset, case_config,
-            case_cache, case_review, case_length_reset, case_overrun]
+            case_cache, case_review, case_length_reset, case_overrun, case_wrap, case_overruns]
 
 
 def main():
