diff --git a/design.json b/design.json
index a2ff520..9b932ed 100644
--- a/design.json
+++ b/design.json
@@ -74,7 +74,8 @@
       "+test=ordering +seed=7",
       "+test=resets +seed=8",
       "+test=cache +seed=11",
-      "+test=review +seed=13"
+      "+test=review +seed=13",
+      "+test=overrun +seed=14"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/rxpe_ref.py b/model/rxpe_ref.py
index dc82595..a0aae20 100644
--- a/model/rxpe_ref.py
+++ b/model/rxpe_ref.py
@@ -57,10 +57,18 @@ CTRL_MASK  = 0x00003F01
 
 STATUS_READY    = 1
 STATUS_FLUSHING = 2
+STATUS_OVERRUN  = 1 << 16
 
-# Completion status of a cleared context
+# Set in every read of the revision that checks overruns
+STATUS_CHECKS   = 1 << 17
+
+# Completion status of an overrun and of a cleared context
+CPL_OVERRUN = 1
 CPL_CLEARED = 3
 
+# Kinds of packet dropped at D3 by the count-update stage
+REFUSED = ("overrun", "errored")
+
 
 def max_bursts(ctrl):
     value = (ctrl >> 8) & 0x3F
@@ -222,6 +230,10 @@ class Context:
     def idle(self):
         return self.count == 0 and self.length == 0
 
+    @property
+    def errored(self):
+        return self.count != 0 and self.length == 0
+
 
 @dataclass
 class Request:
@@ -246,6 +258,7 @@ class Fill:
     evicted: CacheEntry = None
     placed: list = field(default_factory=list)
     dropped: list = field(default_factory=list)
+    refused: list = field(default_factory=list)
     cleared: Completion = None
 
 
@@ -279,6 +292,7 @@ class Rxpe:
         self.host = {}
         self.counters = dict(packets=0, duplicates=0, misses=0, completions=0,
                              malformed=0, length=0, fill=0, write=0)
+        self.overrun_seen = False
 
     def reset_ring(self):
         self.ctrl = CTRL_RESET
@@ -371,6 +385,8 @@ class Rxpe:
         return packet
 
     def _place(self, packet, phys):
+        if self._refused(packet):
+            return
         header = packet.header
         packet.phys = phys
         self._wrap("packets")
@@ -390,6 +406,36 @@ class Rxpe:
             self._wrap("completions")
             self.contexts[header.msg] = Context()
 
+    # ------------------------------------------------------------------
+    # Overrun and errored contexts
+    # ------------------------------------------------------------------
+
+    def _refused(self, packet):
+        """Drop at D3 of a hit or replay that overruns or finds its context errored.
+
+        Neither is placed nor counted, and its slots go to the discard
+        path. An overrun completes the message with status 1, and the
+        context keeps the new count with length 0 until a CLEAR.
+        """
+        header = packet.header
+        context = self.contexts[header.msg]
+        if context.errored:
+            packet.kind = "errored"
+            return True
+        length = header.msglen if context.idle else context.length
+        handle = header.handle if context.idle else context.handle
+        if header.offset + header.length <= length:
+            return False
+        packet.kind = "overrun"
+        packet.burst = self.bursts
+        packet.completion = Completion(header.msg, length, handle, header.reqid, CPL_OVERRUN)
+        self._wrap("completions")
+        self.contexts[header.msg] = Context((context.count + header.length) & M24, 0, handle)
+        if not self.contexts[header.msg].errored:
+            raise ValueError(f"overrun of message {header.msg} leaves a count of zero")
+        self.overrun_seen = True
+        return True
+
     # ------------------------------------------------------------------
     # Translation responses
     # ------------------------------------------------------------------
@@ -420,7 +466,7 @@ class Rxpe:
                 self.fills += 1
             for packet in request.waiting:
                 self._place(packet, phys)
-                fill.placed.append(packet)
+                (fill.refused if packet.kind in REFUSED else fill.placed).append(packet)
         if self.clearing is not None and request in self.clearing.waiting:
             self.clearing.waiting.remove(request)
             if not self.clearing.waiting:
@@ -487,7 +533,8 @@ class Rxpe:
             REG_ID:          ID_VALUE,
             REG_CTRL:        self.ctrl,
             REG_FLUSH:       0,
-            REG_STATUS:      STATUS_READY | (STATUS_FLUSHING if self.flushing else 0),
+            REG_STATUS:      (STATUS_READY | STATUS_CHECKS | (STATUS_FLUSHING if self.flushing else 0) |
+                              (STATUS_OVERRUN if self.overrun_seen else 0)),
             REG_PACKETS:     c["packets"],
             REG_DUPLICATES:  c["duplicates"],
             REG_MISSES:      c["misses"],
@@ -534,19 +581,20 @@ def frame(write, address, data=0, hops=0, done=0):
 def _selftest():
     OPEN = 0x800000
     model = Rxpe()
-    header = Header(msg=3, reqid=0x105, offset=0x200010, msglen=100, handle=0x21, length=100)
+    header = Header(msg=3, reqid=0x105, offset=0x000010, msglen=116, handle=0x21, length=100)
     assert Header.unpack(header.pack()) == header
     first = model.packet(header, 2, seed=7)
     assert first.kind == "miss" and model.counters["misses"] == 1
     again = model.packet(Header(3, 0x105, 0x200074, 100, 0x21, 20), 1)
     assert again.kind == "duplicate"
     fill = model.respond(first.request, 0x1234)
-    assert fill.written and first.completion is not None
-    assert first.completion.pack() >> 52 == 0x105
-    address, last, beats = burst_beats(0x1234, header.offset, 100, 7, 100)
+    assert fill.written and first.completion is None
+    head = model.packet(Header(3, 0x106, 0, 116, 0x21, 16), 1)
+    assert head.kind == "hit" and head.completion.pack() >> 52 == 0x106
+    address, last, beats = burst_beats(0x1234, 0x200010, 100, 7, 100)
     assert address == 0x1234 << 21 | 0 and last == 1
     assert beats[0][1] == (M32 << 32) & ((1 << 64) - 1) | 0xFFFF0000 and beats[1][1] == (1 << 52) - 1
-    assert model.ring_node(frame(0, REG_PACKETS)) & M32 == 1
+    assert model.ring_node(frame(0, REG_PACKETS)) & M32 == 2
     assert model.ring_node(frame(1, REG_CTRL, M32)) & M32 == M32
     assert model.read(REG_CTRL) == CTRL_MASK and max_bursts(model.ctrl) == TOP_BURSTS
     assert model.ring_node(frame(0, REG_ID, hops=2)) == frame(0, REG_ID, hops=1)
@@ -561,11 +609,11 @@ def _selftest():
     # Marked request never joined, fill serves its own packets
     for first in (0, 1):
         model = Rxpe()
-        older = model.packet(Header(9, 0x900, 0x600000, 192, 0x44, 64), 1)
+        older = model.packet(Header(9, 0x900, 0x600000, OPEN, 0x44, 64), 1)
         model.flush()
-        newer = model.packet(Header(9, 0x901, 0x600040, 192, 0x44, 64), 1)
+        newer = model.packet(Header(9, 0x901, 0x600040, OPEN, 0x44, 64), 1)
         assert newer.request is not older.request and model.counters["misses"] == 2
-        later = model.packet(Header(9, 0x902, 0x600080, 192, 0x44, 64), 1)
+        later = model.packet(Header(9, 0x902, 0x600080, OPEN, 0x44, 64), 1)
         assert later.request is newer.request and len(model.requests) == 2
         requests = [older.request, newer.request]
         fill = model.respond(requests[first], 0x100 + first)
@@ -609,15 +657,15 @@ def _selftest():
 
     # Error response drops the waiting packets and writes no cache
     model = Rxpe()
-    opened = model.packet(Header(5, 0xE00, 0x400000, 256, 0x4A, 64), 1)
+    opened = model.packet(Header(5, 0xE00, 0, 256, 0x4A, 64), 1)
     model.respond(opened.request, 0x300)
-    lost = [model.packet(Header(5, 0xE01 + n, 64 + 64 * n, 256, 0x4A, 64), 1) for n in range(2)]
+    lost = [model.packet(Header(5, 0xE01 + n, 0x400040 + 64 * n, 256, 0x4A, 64), 1) for n in range(2)]
     assert lost[0].request is lost[1].request and model.counters["misses"] == 2
     fill = model.respond(lost[0].request, None)
     assert fill.dropped == lost and not fill.written and all(p.kind == "unmapped" for p in lost)
     assert model.counters["fill"] == 1 and model.counters["packets"] == 1
     assert model.packet(Header(5, 0xE01, 64, 256, 0x4A, 64), 1).kind == "duplicate"
-    again = model.packet(Header(5, 0xE03, 192, 256, 0x4A, 64), 1)
+    again = model.packet(Header(5, 0xE03, 192, 256, 0x4B, 64), 1)
     assert again.kind == "miss" and model.counters["misses"] == 3
     assert model.contexts[5].count == 64 and model.contexts[5].length == 256
 
@@ -628,17 +676,52 @@ def _selftest():
     assert again.phys == 0x301 and fill.cleared == Completion(5, 256, 0x4A, 0, CPL_CLEARED)
     assert model.contexts[5].idle and model.counters["completions"] == 1
     assert model.write(REG_CLEAR, 5).pack() == 5 | 3 << 10
-    fresh = model.packet(Header(5, 0xE04, 0x400040, 64, 0x4A, 64), 1)
+    fresh = model.packet(Header(5, 0xE04, 0, 64, 0x4A, 64), 1)
     assert fresh.completion == Completion(5, 64, 0x4A, 0xE04)
 
     # FLUSHING while a marked request is outstanding
-    waiting = model.packet(Header(6, 0xF00, 0x600000, 64, 0x4B, 64), 1)
+    waiting = model.packet(Header(6, 0xF00, 0x600000, 64, 0x4C, 64), 1)
     model.flush()
-    assert model.read(REG_STATUS) == STATUS_READY | STATUS_FLUSHING
+    assert model.read(REG_STATUS) == STATUS_READY | STATUS_CHECKS | STATUS_FLUSHING
     model.respond(waiting.request, None)
-    assert model.read(REG_STATUS) == STATUS_READY and model.read(REG_CLEAR) == 0
+    assert model.read(REG_STATUS) == STATUS_READY | STATUS_CHECKS and model.read(REG_CLEAR) == 0
+    _selftest_overrun()
     print("rxpe_ref self-test passed")
 
 
+def _selftest_overrun():
+    model = Rxpe()
+    model.respond(model.packet(Header(1, 0x100, 0, 64, 0x50, 64), 1).request, 0x400)
+
+    # Overrun of an idle context: status 1 with the header's length
+    first = model.packet(Header(7, 0x700, 64, 128, 0x50, 128), 2)
+    assert first.kind == "overrun" and first.phys is None
+    assert first.completion == Completion(7, 128, 0x50, 0x700, CPL_OVERRUN)
+    assert model.contexts[7] == Context(128, 0, 0x50) and model.contexts[7].errored
+    assert model.read(REG_STATUS) == STATUS_READY | STATUS_CHECKS | STATUS_OVERRUN
+    assert model.counters["packets"] == 1 and model.counters["completions"] == 2
+
+    # Errored until CLEAR, which completes with length 0
+    late = model.packet(Header(7, 0x701, 0, 128, 0x50, 64), 1)
+    assert late.kind == "errored" and late.completion is None and model.bursts == 1
+    assert model.write(REG_CLEAR, 7) == Completion(7, 0, 0x50, 0, CPL_CLEARED)
+    fresh = model.packet(Header(7, 0x702, 0, 64, 0x50, 64), 1)
+    assert fresh.kind == "hit" and fresh.completion.status == 0
+    assert model.read(REG_STATUS) & STATUS_OVERRUN
+
+    # Overrun of an open context takes its length, and a held packet replays as a drop
+    model.packet(Header(8, 0x800, 0, 256, 0x50, 64), 1)
+    held = model.packet(Header(8, 0x801, 0x40, 256, 0x51, 64), 1)
+    over = model.packet(Header(8, 0x802, 128, 999, 0x50, 192), 3)
+    assert over.completion == Completion(8, 256, 0x50, 0x802, CPL_OVERRUN) and over.burst == model.bursts
+    fill = model.respond(held.request, 0x401)
+    assert fill.refused == [held] and held.kind == "errored" and not fill.placed
+    exact = model.packet(Header(9, 0x900, 0, 64, 0x50, 64), 1)
+    assert exact.kind == "hit" and exact.completion.status == 0
+
+    model.reset_core()
+    assert model.read(REG_STATUS) == STATUS_READY | STATUS_CHECKS
+
+
 if __name__ == "__main__":
     _selftest()
diff --git a/tb/rxpe_tb.sv b/tb/rxpe_tb.sv
index bbd0666..766c2ee 100644
--- a/tb/rxpe_tb.sv
+++ b/tb/rxpe_tb.sv
@@ -56,6 +56,10 @@ module rxpe_tb;
   localparam logic [7:0]  REG_STATUS = 8'h03;
   localparam logic [7:0]  REG_CLEAR  = 8'h0A;
 
+  // FLUSHING reads leave out STATUS.OVERRUN and the revision bit, which
+  // the case's own reads check
+  localparam logic [31:0] FLUSH_MASK = 32'hFFFC_FFFF;
+
   localparam int FATE_DROPPED = 0;
   localparam int FATE_PLACED  = 1;
   localparam int FATE_MAYBE   = 2;
@@ -321,6 +325,11 @@ module rxpe_tb;
   logic [63:0]  exp_mask [longint];
   logic [63:0]  opt_mask [longint];
 
+  // Bytes that several packets place, where messages on one buffer start
+  // at offset 0. Such bytes are checked on the W channel only.
+  bit           host_reuse;
+  logic [63:0]  reuse_mask [longint];
+
   // ====================================================================
   // Partner settings
   // ====================================================================
@@ -878,7 +887,7 @@ module rxpe_tb;
         mem_data[line] = '0;
       end
       if (exp_mask[line][lane])
-        fail($sformatf("case file places host byte %h twice", address));
+        note_reuse(line, lane, address);
       exp_mask[line][lane] = 1'b1;
       if (p.fate == FATE_MAYBE || optional)
         opt_mask[line][lane] = 1'b1;
@@ -886,6 +895,18 @@ module rxpe_tb;
     end
   endtask
 
+  task automatic note_reuse(longint line, int lane, longint address);
+    if (!host_reuse)
+      fail($sformatf("case file places host byte %h twice", address));
+    if (!reuse_mask.exists(line))
+      reuse_mask[line] = '0;
+    reuse_mask[line][lane] = 1'b1;
+  endtask
+
+  function automatic logic [63:0] reused(longint line);
+    return reuse_mask.exists(line) ? reuse_mask[line] : '0;
+  endfunction
+
   task automatic mark_optional(int index);
     longint base;
     longint line;
@@ -939,6 +960,22 @@ module rxpe_tb;
     return strobes;
   endfunction
 
+  // Messages on one buffer can place alike bursts, which the payload of
+  // the first beat tells apart
+  function automatic bit first_beat_matches(int index);
+    int          k;
+    logic [31:0] word;
+    for (int lane = 0; lane < 64; lane++) begin
+      k = lane - int'(packets[index].offset[5:0]);
+      if (w_strb_queue[0][lane] && k >= 0) begin
+        word = payload_word(packets[index].seed, k >> 2);
+        if (w_data_queue[0][8*lane +: 8] !== word[8*(k & 3) +: 8])
+          return 0;
+      end
+    end
+    return 1;
+  endfunction
+
   task automatic check_burst(aw_entry_t aw);
     int          candidates[$];
     int          index;
@@ -976,9 +1013,11 @@ module rxpe_tb;
     index = awaiting_burst[candidates[0]];
     if (candidates.size() > 1)
       foreach (candidates[n])
-        if (expected_strobes(awaiting_burst[candidates[n]], 0) == w_strb_queue[0]) begin
+        if (expected_strobes(awaiting_burst[candidates[n]], 0) == w_strb_queue[0] &&
+            first_beat_matches(awaiting_burst[candidates[n]])) begin
           index = awaiting_burst[candidates[n]];
           candidates[0] = candidates[n];
+          break;
         end
     awaiting_burst.delete(candidates[0]);
     packets[index].burst_seen = 1;
@@ -1062,9 +1101,9 @@ module rxpe_tb;
       if ((w_strb_queue[beat] & ~exp_mask[line]) != 0)
         fail($sformatf("host line %h written at bytes %h that no placed packet covers (4.1)",
                        line << 6, w_strb_queue[beat] & ~exp_mask[line]));
-      if ((w_strb_queue[beat] & mem_done[line]) != 0)
+      if ((w_strb_queue[beat] & mem_done[line] & ~reused(line)) != 0)
         fail($sformatf("host line %h bytes %h written twice", line << 6,
-                       w_strb_queue[beat] & mem_done[line]));
+                       w_strb_queue[beat] & mem_done[line] & ~reused(line)));
       for (int lane = 0; lane < 64; lane++)
         if (w_strb_queue[beat][lane])
           mem_data[line][8*lane +: 8] = data[8*lane +: 8];
@@ -1806,6 +1845,15 @@ module rxpe_tb;
     wait_core(idle);
   endtask
 
+  function automatic bit overwritten(int index);
+    longint base;
+    base = longint'({packets[index].phys_written, 21'b0}) | longint'(packets[index].offset[20:0]);
+    for (longint line = base >>> 6; line <= (base + packets[index].received - 1) >>> 6; line++)
+      if (reused(line) != 0)
+        return 1;
+    return 0;
+  endfunction
+
   task automatic final_checks();
     logic [63:0] missing;
     logic [31:0] total;
@@ -1820,7 +1868,7 @@ module rxpe_tb;
       end
     end
     foreach (packets[n])
-      if (packets[n].fate == FATE_PLACED && packets[n].has_checksum) begin
+      if (packets[n].fate == FATE_PLACED && packets[n].has_checksum && !overwritten(n)) begin
         base = longint'({packets[n].phys_written, 21'b0}) | longint'(packets[n].offset[20:0]);
         total = 32'h811C_9DC5;
         for (int k = 0; k < packets[n].received; k++) begin
@@ -1866,6 +1914,7 @@ module rxpe_tb;
       return;
     end
     script_count = int'(word[31:0]);
+    host_reuse = word[96];
     if (script_count > RECORDS) begin
       fail($sformatf("%s has %0d records, more than %0d", case_path, script_count, RECORDS));
       return;
@@ -2015,7 +2064,7 @@ module rxpe_tb;
             p.tuser = '0;
             p.tuser[9:0] = 10'(int'(word[57:48]) + n / per);
             p.tuser[41:10] = word[47:16] + 32'(n);
-            p.tuser[65:42] = word[175:152] + 24'(64 * n);
+            p.tuser[65:42] = word[175:152] + 24'(64 * (word[225] ? n % per : n));
             p.tuser[89:66] = 24'(per * 64);
             p.tuser[105:90] = word[89:74];
             p.tuser[118:106] = 13'd64;
@@ -2092,12 +2141,12 @@ module rxpe_tb;
           while (rcyc < flush_seen + 24)
             @(posedge ring_clk);
           if (!word[0])
-            ring_access({1'b0, 1'b0, 6'd0, REG_STATUS, 32'h0}, 32'h3, 32'hFFFF_FFFF, 0);
+            ring_access({1'b0, 1'b0, 6'd0, REG_STATUS, 32'h0}, 32'h3, FLUSH_MASK, 0);
           else begin
             ring_read_value = 32'h2;
             start = rcyc;
             while (ring_read_value[1] && rcyc - start < longint'(word[16:1])) begin
-              ring_access({1'b0, 1'b0, 6'd0, REG_STATUS, 32'h0}, 32'h1, 32'hFFFF_FFFD, 0);
+              ring_access({1'b0, 1'b0, 6'd0, REG_STATUS, 32'h0}, 32'h1, FLUSH_MASK & 32'hFFFF_FFFD, 0);
               if (ring_read_value[1])
                 repeat (6) @(posedge ring_clk);
             end
@@ -2574,7 +2623,7 @@ module rxpe_tb;
     ring_read_value = 32'h2;
     start = rcyc;
     while (ring_read_value[1] && rcyc - start < limit) begin
-      ring_access({1'b0, 1'b0, 6'd0, REG_STATUS, 32'h0}, 32'h1, 32'hFFFF_FFFD, 0);
+      ring_access({1'b0, 1'b0, 6'd0, REG_STATUS, 32'h0}, 32'h1, FLUSH_MASK & 32'hFFFF_FFFD, 0);
       if (ring_read_value[1])
         repeat (6) @(posedge ring_clk);
     end
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 847f143..7433c05 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -15,8 +15,8 @@ sys.path.insert(0, str(ROOT / "model"))
 from rxpe_ref import (  # noqa: E402
     BLOCK_BYTES, CTRL_MASK, CTRL_RESET, HOLDING_ENTRIES, ID_VALUE, M32, MISS_DEPTH,
     REG_CLEAR, REG_COMPLETIONS, REG_CTRL, REG_DUPLICATES, REG_ERRORS_A, REG_ERRORS_B,
-    REG_FLUSH, REG_ID, REG_MISSES, REG_PACKETS, REG_STATUS, CacheEntry, Header, Rxpe, beats_of,
-    cache_set, checksum, frame, payload_byte,
+    REG_FLUSH, REG_ID, REG_MISSES, REG_PACKETS, REG_STATUS, REFUSED, STATUS_CHECKS, STATUS_READY,
+    CacheEntry, Completion, Header, Rxpe, beats_of, cache_set, checksum, frame, payload_byte,
 )
 
 CASES = ROOT / "tests" / "cases"
@@ -104,10 +104,14 @@ class PacketRecord:
         self.phys_hint = 0
         self.index = 0
         self.admissible = True
+        self.member = True
+        self.either = False
 
     @property
     def fate(self):
-        if self.packet.kind in ("malformed", "duplicate", "unmapped"):
+        if self.either:
+            return FATE_MAYBE
+        if self.packet.kind in ("malformed", "duplicate", "unmapped", *REFUSED):
             return FATE_DROPPED
         return FATE_MAYBE if self.maybe else FATE_PLACED
 
@@ -119,9 +123,10 @@ class PacketRecord:
         total = 0
         if self.fate == FATE_PLACED:
             total = checksum(payload_byte(packet.seed, k) for k in range(packet.received))
+        completion = self.completion if self.fate != FATE_DROPPED and self.member else 0
         return pack(OP_PKT, [(packet.header.pack(), 160), (packet.beats, 8), (packet.seed, 32),
                              (self.gap, 16), (self.fate, 2), (phys, 27), (self.group, 16),
-                             (self.completion, 16), (total, 32)])
+                             (completion, 16), (total, 32)])
 
 
 class CompletionRecord:
@@ -181,6 +186,9 @@ class Case:
         self.last_record = None
         self.next_handle = 0x0100 + 0x1000 * (seed % 8)
         self.records = {}
+        self.overruns_sent = 0
+        self.overruns_wanted = 0
+        self.cursors = {}
         self.new_phase()
 
     # ------------------------------------------------------------------
@@ -221,8 +229,18 @@ class Case:
             self.emit(OP_PAGE, [(handle, 16), (page, 3), (value, 27), (number, 8), (int(error), 1)])
         return key
 
-    def new_key(self, *phys, page=None):
-        """A key whose cache set no other key of the case uses."""
+    def new_key(self, *phys, page=None, fixed=False):
+        """A key whose cache set no other key of the case uses.
+
+        The key is on page 0 while such sets last, unless fixed keeps the
+        page asked for.
+        """
+        if not fixed and any(cache_set((handle, 0)) not in self.sets for handle in range(32)):
+            while True:
+                handle = self.next_handle
+                self.next_handle += 1
+                if cache_set((handle, 0)) not in self.sets:
+                    return self.page(handle, 0, *phys)
         while True:
             handle = self.next_handle
             self.next_handle += 1
@@ -244,7 +262,15 @@ class Case:
     # ------------------------------------------------------------------
 
     def region(self, key, size, align=64):
+        """Start of a new message's bytes on key.
+
+        On page 0 each message starts at offset 0, so messages on one key
+        write the same host bytes again. On other pages the messages take
+        consecutive regions of the buffer and are sent open (see pkt).
+        """
         handle, page = key
+        if page == 0:
+            return 0
         start = self.regions.get(key, 0)
         start = (start + align - 1) // align * align
         if size <= BLOCK_BYTES and (start & 0xFFF) + size > BLOCK_BYTES:
@@ -256,6 +282,8 @@ class Case:
 
     def message(self, key, length, largest=BLOCK_BYTES, skew=0, sizes=None):
         """(offset, length) pieces of a new message, none crossing a 4 KB block."""
+        if key[1] == 0:
+            skew = 0
         base = self.region(key, length + skew) + skew
         pieces = []
         done = 0
@@ -269,6 +297,22 @@ class Case:
             done += size
         return pieces
 
+    def next_piece(self, msg, msglen, length):
+        """Offset of the next piece of msg on a page-0 key, after the pieces sent so far.
+
+        A new message starts at 0. Pieces that would pass the length start
+        again at 0, so a count past the length stays an open message.
+        """
+        context = self.model.contexts[msg]
+        waiting = any(packet.header.msg == msg for packet in self.model.held())
+        start = self.cursors.get(msg, 0) if waiting or not context.idle else 0
+        if (start & 0xFFF) + length > BLOCK_BYTES:
+            start = (start + BLOCK_BYTES - 1) // BLOCK_BYTES * BLOCK_BYTES
+        if start + length > msglen:
+            start = 0
+        self.cursors[msg] = start + length
+        return start
+
     def in_filter(self, reqid):
         return (reqid >> 7) in self.model.filter[reqid & 0x7F]
 
@@ -283,9 +327,13 @@ class Case:
     # Packets
     # ------------------------------------------------------------------
 
-    def pkt(self, msg, offset, msglen, handle, length, reqid=None, beats=None, gap=0, seed=None):
+    def pkt(self, msg, offset, msglen, handle, length, reqid=None, beats=None, gap=0, seed=None,
+            as_given=False):
         reqid = self.fresh_id() if reqid is None else reqid
         self.used_ids.add(reqid)
+        # Bytes above page 0 cannot lie within a message that completes
+        if msglen and offset >> 21 and offset + length > msglen and not as_given:
+            msglen = OPEN
         header = Header(msg, reqid, offset, msglen, handle, length, self.rng.randrange(1 << 41))
         beats = max(1, min(beats_of(length), 255)) if beats is None else beats
         if not 1 <= beats <= 255:
@@ -337,6 +385,8 @@ class Case:
                 record.group = group
             if self.maybe:
                 self.unsure_occurrence.add(key)
+        elif packet.kind in REFUSED:
+            self._refused(record, replay=False)
         if self.racing and packet.kind != "malformed":
             self._racing(record)
         return record
@@ -357,10 +407,7 @@ class Case:
         base = phys << 21 | (packet.header.offset & 0x1FFFFF)
         for k in range(packet.received):
             line, lane = divmod(base + k, 64)
-            mask = self.host_lines.get(line, 0)
-            if mask >> lane & 1:
-                raise CaseError(f"host byte {base + k:#x} placed twice")
-            self.host_lines[line] = mask | 1 << lane
+            self.host_lines[line] = self.host_lines.get(line, 0) | 1 << lane
 
     def _placed(self, record, replay):
         packet = record.packet
@@ -381,6 +428,23 @@ class Case:
                 alternatives.append(sure[-1].packet.header.reqid)
         self._completed(completion, incarnation, ordered, packet.burst, alternatives)
 
+    def _refused(self, record, replay):
+        """An overrun or a packet of an errored context, dropped at D3."""
+        packet = record.packet
+        if packet.kind == "overrun":
+            self.overruns_sent += 1
+        if packet.completion is None:
+            return
+        incarnation = self.messages.pop(packet.header.msg, [])
+        ordered = not replay and not self.phase_missed and not self.maybe and not self.order_free
+        self._completed(packet.completion, incarnation, ordered, packet.burst, [])
+
+    def may_complete(self, completion):
+        """A completion that the timing may or may not produce, outside the model."""
+        self.completions += 1
+        self.items.append(CompletionRecord(completion, self.epoch_completions, False, True,
+                                           self.model.bursts, []))
+
     def _completed(self, completion, incarnation, ordered, bursts, alternatives):
         self.completions += 1
         for item in incarnation:
@@ -416,6 +480,8 @@ class Case:
                 self.phase_fills.append((fill, before, len(self.phase_packets)))
             for packet in fill.placed:
                 self._placed(self.records[id(packet)], replay=True)
+            for packet in fill.refused:
+                self._refused(self.records[id(packet)], replay=True)
             if fill.cleared is not None:
                 self._cleared(fill.cleared, ordered=False)
 
@@ -704,7 +770,7 @@ class Case:
         self.pushed += count
         for number in range(count):
             message, piece = divmod(number, per)
-            header = Header((msg + message) % 1024, reqid + number, offset + number * 64,
+            header = Header((msg + message) % 1024, reqid + number, offset + piece * 64,
                             per * 64, handle, 64)
             self.events.append(("pkt", header, 1, (seed + number) & M32, False))
             packet = self.model.packet(header, 1, (seed + number) & M32)
@@ -717,7 +783,7 @@ class Case:
                 self.epoch_completions += 1
         self.emit(OP_STREAM, [(count, 16), (reqid, 32), (msg, 10), (per, 16), (handle, 16),
                               (page, 3), (self.pages[key][0], 27), (seed, 32), (offset, 24),
-                              (int(ordered), 1), (first_index & 0xFFFF, 16), (first_burst, 32)])
+                              (int(ordered), 1), (first_index & 0xFFFF, 16), (first_burst, 32), (1, 1)])
 
     def bulk(self, count, msg, offset, msglen, handle, length, reqid, beats):
         """count copies of one packet that the model drops."""
@@ -745,10 +811,12 @@ class Case:
                 body.extend(item.words())
             else:
                 body.append(item)
-        head = pack(OP_HEAD, [(len(body) + 1, 32), (MAGIC, 32), (self.seed, 32)])
+        head = pack(OP_HEAD, [(len(body) + 1, 32), (MAGIC, 32), (self.seed, 32), (1, 1)])
         return [head] + body
 
     def save(self):
+        if self.overruns_sent != self.overruns_wanted:
+            raise CaseError(f"{self.name}: {self.overruns_sent} overruns sent, {self.overruns_wanted} meant")
         words = self.words()
         path = CASES / f"{self.name}.hex"
         lines = [f"// Generated by tests/gen_cases.py from the reference model; do not edit",
@@ -781,8 +849,18 @@ def send_message(case, msg, key, length, order="forward", largest=BLOCK_BYTES, s
     return [case.pkt(msg, offset, length, key[0], size, gap=gap) for offset, size in pieces]
 
 
+def lead_in(case, msg, key, start, length):
+    """The bytes below a message's first packet, sent ahead of it, and the message's length."""
+    if start:
+        case.pkt(msg, 0, start + length, key[0], start)
+    return start + length
+
+
 def single(case, msg, key, msglen=64, reqid=None, length=64):
-    return case.pkt(msg, case.region(key, length), msglen, key[0], length, reqid=reqid)
+    offset = case.region(key, length)
+    if key[1] == 0:
+        offset = case.next_piece(msg, msglen, length)
+    return case.pkt(msg, offset, msglen, key[0], length, reqid=reqid)
 
 
 def resend(case, record, beats=None, msg=None):
@@ -826,7 +904,7 @@ def case_directed():
     case.read(REG_ID, ID_VALUE)
     case.read(REG_CTRL, CTRL_RESET)
     case.read(REG_FLUSH, 0)
-    case.read(REG_STATUS, 1)
+    case.read(REG_STATUS, STATUS_READY | STATUS_CHECKS)
     for address in (REG_PACKETS, REG_DUPLICATES, REG_MISSES, REG_COMPLETIONS, REG_ERRORS_A,
                     REG_ERRORS_B, 0x0A, 0x3C, 0x80, 0xFF):
         case.read(address, 0)
@@ -834,7 +912,7 @@ def case_directed():
         case.write(address, 0xA5A5_5A5A)
     case.clear(0xA5A5_5A5A)
     case.read(REG_ID, ID_VALUE)
-    case.read(REG_STATUS, 1)
+    case.read(REG_STATUS, STATUS_READY | STATUS_CHECKS)
     case.read(REG_PACKETS, 0)
     case.read(0x0A, 0)
     case.read(0xFF, 0)
@@ -851,7 +929,8 @@ def case_directed():
         key = keys[lane % 4]
         length = 1 + (lane * 37) % 190
         offset = case.region(key, 256, align=256) + lane
-        case.pkt(200 + lane, offset, length, key[0], length)
+        msglen = lead_in(case, 200 + lane, key, offset, length)
+        case.pkt(200 + lane, offset, msglen, key[0], length)
     case.sync()
 
     # Sizes up to a whole block
@@ -860,11 +939,12 @@ def case_directed():
                                              (64, 4032), (4032, 63), (3000, 1096))):
         key = keys[number % 4]
         offset = case.region(key, BLOCK_BYTES) + skew
-        case.pkt(300 + number, offset, length, key[0], length)
+        msglen = lead_in(case, 300 + number, key, offset, length)
+        case.pkt(300 + number, offset, msglen, key[0], length)
     case.sync()
 
     # Offset bits above the page
-    far = case.new_key(page=6)
+    far = case.new_key(page=6, fixed=True)
     case.regions[far] = 0x1ABC0
     send_message(case, 400, far, 3000, largest=700, skew=0x2A)
     case.sync()
@@ -905,9 +985,9 @@ def case_directed():
     case.pkt(514, bad, 64, keys[2][0], 5000, beats=79)
     case.pkt(515, bad, 64, keys[2][0], 8191, beats=2)
     lone = case.page(keys[3][0], 7)
-    single(case, 516, lone, msglen=192)
-    single(case, 516, keys[3], msglen=192)
-    single(case, 516, lone, msglen=192)
+    single(case, 516, lone, msglen=OPEN)
+    single(case, 516, keys[3], msglen=OPEN)
+    single(case, 516, lone, msglen=OPEN)
     case.sync()
 
     case.counters()
@@ -1072,7 +1152,8 @@ def case_lengths():
                                                     (130, 2, 39), (4000, 40, 52), (3000, 1, 63))):
         key = keys[number % 4]
         offset = case.region(key, BLOCK_BYTES) + skew
-        case.pkt(10 + number, offset, length, key[0], length, beats=beats)
+        msglen = lead_in(case, 10 + number, key, offset, length)
+        case.pkt(10 + number, offset, msglen, key[0], length, beats=beats)
     case.sync()
 
     # Long packets, surplus beats dropped
@@ -1133,8 +1214,8 @@ def case_lengths():
 
     # A miss with too few and one with too many beats
     short = case.new_key()
-    case.pkt(150, case.region(short, BLOCK_BYTES), 700, short[0], 700, beats=4)
-    case.pkt(151, case.region(short, BLOCK_BYTES), 700, short[0], 700, beats=30)
+    case.pkt(150, 0, 1400, short[0], 700, beats=4)
+    case.pkt(150, 700, 1400, short[0], 700, beats=30)
     case.sync()
 
     case.counters()
@@ -1855,16 +1936,21 @@ def case_review():
     case.mode(ring=30)
     case.sync()
 
+    # Keys off page 0 for traffic that needs no completion, which leaves the
+    # page-0 cache sets to later blocks
+    def aside():
+        return case.new_key(case.rng.randrange(1, 1 << 27), page=1 + case.rng.randrange(7), fixed=True)
+
     # CLEAR amid misses, swept so that some are taken just after the drain starts
     for lead in range(0, 80, 10):
-        slow = fresh(0)
+        slow = aside()
         case.hold()
-        single(case, 33, hot[lead // 10 % 4], msglen=1024)
-        single(case, 33, slow, msglen=1024)
+        single(case, 33, hot[lead // 10 % 4], msglen=OPEN)
+        single(case, 33, slow, msglen=OPEN)
         case.miss_wait(1)
         case.clear(33, race=True, lead=lead)
         for number in range(4):
-            key = fresh(0)
+            key = aside()
             case.pkt(34 + number, case.region(key, 64), 64, key[0], 64, gap=9)
         case.release(count=1, delay=100)
         case.release()
@@ -1980,7 +2066,8 @@ def mixed_traffic(case, keys, phases, base):
             for number, (offset, size) in enumerate(pieces):
                 where = key
                 if number == lost:
-                    where = case.new_key(UNMAPPED, rng.randrange(1, 1 << 27))
+                    where = case.new_key(UNMAPPED, rng.randrange(1, 1 << 27), page=1 + rng.randrange(7),
+                                         fixed=True)
                     offset = case.region(where, size)
                 sent.append(case.pkt(msg, offset, length, where[0], size, gap=gap))
             if lost is not None:
@@ -2127,6 +2214,324 @@ def flush_window(case, starts, msg, least=1):
     case.emit(OP_WINDOW, [(least, 8)])
 
 
+# ----------------------------------------------------------------------
+# overrun: the late change's overrun check and errored contexts
+# ----------------------------------------------------------------------
+
+def case_overrun():
+    case = Case("overrun", 23)
+    case.mode(ring=30)
+    hot = [case.new_key() for n in range(4)]
+    warm(case, hot)
+
+    def send(msg, key, offset, length, msglen, over=False, **options):
+        if key[1] != offset >> 21:
+            raise CaseError(f"offset {offset:#x} is not on the page of {key}")
+        case.overruns_wanted += int(over)
+        return case.pkt(msg, offset, msglen, key[0], length, **options)
+
+    def either(record):
+        """A packet that the timing may place or drop, and no completion waits for."""
+        record.either = True
+        record.member = False
+
+    # Overrun alone, on an idle context, with a beat too many
+    send(5, hot[0], 0xC00, 1024, 3000, over=True, beats=17)
+    case.sync()
+    case.counters()
+
+    # Slots of two dropped 4 KB overruns come back for two held 4 KB packets
+    for number in range(2):
+        send(6 + number, hot[1 + number], 0, BLOCK_BYTES, 2048, over=True)
+    big = [case.new_key() for number in range(2)]
+    case.hold()
+    for number, key in enumerate(big):
+        send(8 + number, key, 0, BLOCK_BYTES, BLOCK_BYTES)
+    case.miss_wait(2)
+    case.release()
+    case.sync()
+
+    # An overrun that would also complete its message, then a follower
+    send(10, hot[0], 0, 1024, 2048)
+    send(10, hot[0], 1536, 1024, 2048, over=True)
+    send(10, hot[0], 1024, 512, 2048)
+    case.sync()
+
+    # Offset plus length equal to the expected length, then one byte more
+    send(11, hot[1], 0, 1024, 3000)
+    send(11, hot[1], 1976, 1024, 3000)
+    send(11, hot[1], 1024, 952, 3000)
+    send(12, hot[2], 0, 1024, 3000)
+    send(12, hot[2], 1977, 1024, 3000, over=True)
+    case.sync()
+
+    # Offset plus length past 2^24
+    top = case.new_key(page=7, fixed=True)
+    send(13, top, 0xFFF000, BLOCK_BYTES, 0xFFFFFF, over=True, as_given=True)
+    send(14, top, 0xFFF000, BLOCK_BYTES, 0xFFF000, over=True, as_given=True)
+    case.sync()
+
+    # Zero lengths against an idle and an errored context
+    send(15, hot[3], 0, 512, 0)
+    send(15, hot[3], 0, 0, 3000)
+    send(15, hot[3], 2048, 2048, 3000, over=True)
+    send(15, hot[3], 0, 512, 0)
+    send(15, hot[3], 0, 0, 3000)
+    send(15, hot[3], 0, 512, 3000)
+    case.sync()
+    case.counters()
+
+    # CLEAR of the errored context keeps the flag, then a new message with its ID
+    case.clear(15)
+    case.sync()
+    case.read(REG_STATUS)
+    send_message(case, 15, hot[0], 2048, sizes=[1024, 1024])
+    case.sync()
+
+    # Packets held before an overrun and replayed after its completion: a
+    # page, an error response, and a page while the completion waits
+    for variant in range(3):
+        msg = 16 + variant
+        key = case.new_key(*([UNMAPPED] if variant == 1 else []))
+        if variant == 1:
+            unmapped = key
+        if variant == 2:
+            case.mode(cpl=0, ring=30)
+        case.hold()
+        send(msg, key, 0, 1024, 4000)
+        case.miss_wait(1)
+        send(msg, hot[variant], 3584, 512, 4000, over=True)
+        case.idle(60)
+        case.release()
+        case.idle(200)
+        case.mode(ring=30)
+        case.sync()
+    send(16, hot[3], 1024, 64, 4000)
+    case.sync()
+    case.counters()
+
+    # Overruns behind a burst still waiting for its write response, of
+    # another message and of the same one, with followers between
+    case.write(REG_CTRL, 0x0000_0101)
+    case.mode(b=(300, 300), ring=30)
+    send(20, hot[0], 0, BLOCK_BYTES, 8192)
+    send(21, hot[1], 0, 512, 256, over=True)
+    send(21, hot[1], 0, 64, 256)
+    send(22, hot[2], 0, 64, 64)
+    case.sync()
+    case.mode(b=(300, 300), cpl=0, ring=30)
+    send(23, hot[3], 0, 1024, 2048)
+    send(23, hot[3], 1536, 1024, 2048, over=True)
+    send(23, hot[3], 1024, 64, 2048)
+    send(24, hot[0], 0, 64, 64)
+    case.idle(100)
+    case.mode(b=(300, 300), ring=30)
+    case.sync()
+    case.mode(ring=30)
+    case.write(REG_CTRL, CTRL_RESET)
+
+    # Overrun and follower 1 to 3 headers behind the packet ahead. Each
+    # header names a length that only the stored context overrules.
+    for distance in (1, 2, 3):
+        msg = 30 + distance
+        send(msg, hot[0], 0, 64, 192)
+        for filler in range(distance - 1):
+            send(40 + filler, hot[1], 0, 64, OPEN)
+        send(msg, hot[0], 160, 64, 999, over=True)
+        for filler in range(distance - 1):
+            send(40 + filler, hot[1], 0, 64, OPEN)
+        send(msg, hot[0], 64, 64, 999)
+    case.sync()
+
+    # The overrun packet itself misses, and its message completes first
+    key = case.new_key()
+    case.hold()
+    send(60, key, 1536, 1024, 2048, over=True)
+    case.miss_wait(1)
+    send(60, hot[0], 0, 1024, 2048)
+    send(60, hot[0], 1024, 1024, 2048)
+    case.idle(100)
+    case.release()
+    case.sync()
+
+    # A late packet after its message completed, with a new message started
+    # after it and, once cleared, before it
+    send_message(case, 61, hot[1], 2048, sizes=[1024, 1024])
+    case.sync()
+    send(61, hot[1], 1536, 1024, 2048, over=True)
+    send(61, hot[1], 0, 512, 8192)
+    case.sync()
+    case.clear(61)
+    case.sync()
+    send(61, hot[1], 0, 512, 8192)
+    send(61, hot[1], 1536, 1024, 2048)
+    case.sync()
+    case.clear(61)
+    case.sync()
+
+    # Retransmissions of an overrun packet, while its context is errored and
+    # after a CLEAR and a new message
+    first = send(62, hot[2], 2048, 2048, 3000, over=True)
+    resend(case, first)
+    case.sync()
+    case.clear(62)
+    case.sync()
+    send(62, hot[2], 0, 512, 8192)
+    resend(case, first)
+    case.sync()
+
+    # Overlapping packets pass the length without an overrun, and CLEAR
+    # returns the context
+    send(65, hot[0], 0, 600, 1000)
+    send(65, hot[0], 0, 600, 1000)
+    case.sync()
+    case.clear(65)
+    case.sync()
+    case.counters()
+
+    # Flush with a packet of an errored context held, and with a held
+    # overrun on a marked request
+    key = case.new_key()
+    case.hold()
+    send(63, key, 0, 64, 256)
+    case.miss_wait(1)
+    send(63, hot[3], 224, 64, 256, over=True)
+    case.idle(60)
+    case.flush()
+    case.flushing(1)
+    case.release()
+    case.flushing(0)
+    key = case.new_key()
+    case.hold()
+    send(64, key, 224, 64, 256, over=True)
+    case.miss_wait(1)
+    case.flush()
+    case.release()
+    case.flushing(0)
+    case.sync()
+    warm(case, hot)
+
+    # Ring reset: the flag comes back with the next status transfer
+    case.ring_reset(20, 6, address=REG_ID)
+    case.ring_wait()
+    case.idle(300)
+    case.read(REG_CTRL, CTRL_RESET)
+    case.read(REG_STATUS)
+
+    # A held packet's replay swept around an overrun of its message, then
+    # a held overrun's replay swept around a follower
+    swept = []
+    for delay in range(8):
+        msg = 100 + delay
+        key = case.new_key()
+        swept.append(key)
+        send(msg, hot[1], 0, 64, 256)
+        case.hold()
+        held = send(msg, key, 64, 64, 256)
+        case.miss_wait(1)
+        marker = case.pkt(0x3FF, 0, 64, hot[0][0], 0)
+        send(msg, hot[1], 224, 64, 256, over=True, gap=8)
+        case.release(count=1, anchor=marker, delay=delay)
+        case.release()
+        case.sync()
+        either(held)
+    for delay in range(8):
+        msg = 120 + delay
+        key = case.new_key()
+        swept.append(key)
+        send(msg, hot[2], 0, 64, 256)
+        case.hold()
+        send(msg, key, 224, 64, 256, over=True)
+        case.miss_wait(1)
+        marker = case.pkt(0x3FF, 0, 64, hot[0][0], 0)
+        follower = send(msg, hot[2], 64, 64, 256, gap=8)
+        case.release(count=1, anchor=marker, delay=delay)
+        case.release()
+        case.sync()
+        either(follower)
+
+    # CLEAR written before the overrun of a held packet, with a packet of
+    # the message admitted after the write. That packet may be decided
+    # before the overrun, after it, or after the clear as a new message.
+    for gap in (60, 120, 180):
+        msg = 66
+        key = case.new_key()
+        send(msg, hot[1], 0, 64, 256)
+        case.sync()
+        case.hold()
+        send(msg, key, 224, 64, 256, over=True)
+        case.miss_wait(1)
+        case.clear(msg, race=True)
+        after = send(msg, hot[1], 0, 64, 64, gap=gap)
+        case.release(count=1, delay=100)
+        case.release()
+        case.flush_wait()
+        case.sync()
+        either(after)
+        header = after.packet.header
+        case.may_complete(Completion(msg, 64, header.handle, header.reqid))
+
+    # Core reset amid overruns and errored contexts
+    case.mode(w=50, cpl=30, b=(40, 80), ring=30)
+    case.core_reset(200, 12)
+    for number in range(6):
+        send(70 + number, hot[number % 4], 2048, 2048, 3000, over=True)
+        send(70 + number, hot[number % 4], 0, 512, 3000)
+    case.core_wait()
+    case.mode(ring=30)
+    single(case, 5, hot[0])
+    case.sync()
+    case.idle(400)
+    case.read(REG_STATUS)
+    warm(case, hot)
+
+    # CLEAR of an idle and an open context with another message held sets no
+    # flag. The reset emptied the cache, so keys of earlier misses miss again.
+    for msg, opened in ((80, False), (81, True)):
+        if opened:
+            send(msg, hot[0], 0, 64, 256)
+        key = swept.pop()
+        case.hold()
+        send(90 + msg % 2, key, 0, 64, 64)
+        case.miss_wait(1)
+        case.clear(msg)
+        case.idle(200)
+        case.release()
+        case.sync()
+    case.read(REG_STATUS)
+
+    # Error response to a held packet that lies past its message: no overrun
+    case.hold()
+    send(82, unmapped, 3584, 512, 4000)
+    case.miss_wait(1)
+    case.release()
+    case.sync()
+    send(82, hot[1], 0, 64, 64)
+    case.sync()
+    case.counters()
+
+    # CLEAR of an errored context with another message held
+    send(83, hot[2], 2048, 2048, 3000, over=True)
+    key = swept.pop()
+    case.hold()
+    send(84, key, 0, 64, 64)
+    case.miss_wait(1)
+    case.clear(83)
+    case.idle(200)
+    case.release()
+    case.sync()
+    case.counters()
+
+    # Core reset while idle clears the flag
+    case.core_reset(10, 8)
+    case.core_wait()
+    case.idle(400)
+    case.read(REG_STATUS)
+    case.counters()
+    case.end()
+    return case
+
+
 # ----------------------------------------------------------------------
 # Model against itself
 # ----------------------------------------------------------------------
@@ -2143,7 +2548,7 @@ def replay(case, rng):
 
     def answer(request):
         fill = model.respond(request, phys_of.pop(id(request)))
-        for packet in fill.placed:
+        for packet in fill.placed + fill.refused:
             if packet.completion:
                 completions.append(packet.completion)
         if fill.cleared:
@@ -2546,6 +2951,8 @@ def joined(name, first, *rest):
         first.pages.update(second.pages)
         first.completions += second.completions
         first.next_group += second.next_group - 2
+        first.overruns_sent += second.overruns_sent
+        first.overruns_wanted += second.overruns_wanted
     first.name = name
     return first
 
@@ -2567,7 +2974,7 @@ JOINED_BUILDERS = [case_resets, case_port_rules]
 
 BUILDERS = [case_workload, case_directed, case_misses, case_backpressure, case_lengths,
             case_collisions, case_ordering, case_core_reset, case_ring_reset, case_config,
-            case_cache, case_review, case_length_reset]
+            case_cache, case_review, case_length_reset, case_overrun]
 
 
 def main():
