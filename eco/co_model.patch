diff --git a/model/rcn_model.py b/model/rcn_model.py
--- a/model/rcn_model.py
+++ b/model/rcn_model.py
@@ -17,6 +17,9 @@
 EVICT_LATENCY = 9
 EVICT_LIMIT = 9
 TOP_MERGE_LIMIT = 8
+SPARE_BIT = 0x8
+STARVATION_LIMIT = 15
+SECOND_CLASS_WAIT = STARVATION_LIMIT + SLICES - 1
 
 OP_ADD = 0
 OP_SMIN = 1
@@ -27,6 +30,8 @@
 CAUSE_EVICT = 0
 CAUSE_TIMEOUT = 1
 CAUSE_FENCE = 2
+CAUSE_PASS = 3
+FLUSH_CAUSES = 3
 
 
 def signed(value):
@@ -49,7 +54,7 @@
 
 
 def decode_opcode(opcode):
-    # bit 3 is ignored in the base design, codes 5 to 7 are dropped
+    # bit 3 selects no operation of its own, codes 5 to 7 are dropped
     op = opcode & 0x7
     if op > OP_UMAX:
         return None
@@ -189,7 +194,7 @@
         self.timeout = 8
         self.fence_req = 0
         self.fence_ack = 0
-        self.flushes = [[0] * EGRESS_PORTS for _ in range(3)]
+        self.flushes = [[0] * EGRESS_PORTS for _ in range(FLUSH_CAUSES)]
         self.merges = [0] * EGRESS_PORTS
         self.accepts = [0] * SLICES
         self.combines = [0] * SLICES
@@ -202,7 +207,9 @@
         return (value + 1) & LANE_MASK
 
     def count_flush(self, cause, egress):
-        self.flushes[cause][egress] = self.bump(self.flushes[cause][egress])
+        # a passed request has no counter
+        if cause < FLUSH_CAUSES:
+            self.flushes[cause][egress] = self.bump(self.flushes[cause][egress])
 
     def count_merge(self, egress):
         self.merges[egress] = self.bump(self.merges[egress])
@@ -266,6 +273,14 @@
         operands = mask_operands(request.mask, request.data)
 
         held = self.copies.get(request.addr)
+        if request.opcode & SPARE_BIT:
+            # the held copy leaves first, then the request on its own, and nothing is evicted
+            if held is not None:
+                flushes.append(self.take(request.addr, CAUSE_EVICT))
+            flushes.append(Flush(self.index, request.addr, request.opcode, request.mask, operands, CAUSE_PASS,
+                                 [request.ident]))
+            return flushes
+
         if held is not None and held.op == op:
             held.mask, held.data = self.merge(op, held.mask, held.data, request.mask, operands)
             held.last_update = cycle
@@ -361,11 +376,10 @@
 
 
 def check_transfer(egress, addr, opcode, mask, data):
+    # bit 3 is allowed, since a passed request keeps it
     errors = []
     if egress_of(addr) != egress:
         errors.append(f"sector {addr:#x} on egress {egress}, hash gives {egress_of(addr)}")
-    if opcode & 0x8:
-        errors.append(f"sector {addr:#x} sent with opcode bit 3 set")
     if decode_opcode(opcode) is None:
         errors.append(f"sector {addr:#x} sent with reserved opcode {opcode}")
     if mask == 0:
@@ -389,11 +403,12 @@
     return errors
 
 
-def check_counters(registers, transfers_per_egress):
+def check_counters(registers, transfers_per_egress, passes_per_egress=(0, 0)):
+    # the flush counters leave out passed requests, which the sender counts
     errors = []
     for egress in range(EGRESS_PORTS):
-        flushed = sum(registers.flushes[cause][egress] for cause in range(3))
-        expected = (flushed - registers.merges[egress]) & LANE_MASK
+        flushed = sum(registers.flushes[cause][egress] for cause in range(FLUSH_CAUSES))
+        expected = (flushed - registers.merges[egress] + passes_per_egress[egress]) & LANE_MASK
         if transfers_per_egress[egress] & LANE_MASK != expected:
             errors.append(f"egress {egress}: {transfers_per_egress[egress]} transfers, counters give {expected}")
     return errors
@@ -430,6 +445,13 @@
     return accept_cycle + TICK_CYCLES * timeout + 2 + SLICE_TO_EGRESS
 
 
+def check_second_class_wait(offers):
+    # offers made before a waiting timeout or eviction flush is offered, with fence and pass flushes always waiting
+    if offers > SECOND_CLASS_WAIT:
+        return [f"timeout or eviction flush waited {offers} offers, limit {SECOND_CLASS_WAIT}"]
+    return []
+
+
 def check_eviction_latency(accept_cycle, valid_cycle, contended=False):
     if contended:
         return []
diff --git a/model/test_rcn_model.py b/model/test_rcn_model.py
--- a/model/test_rcn_model.py
+++ b/model/test_rcn_model.py
@@ -79,14 +79,30 @@
         block.drain()
         self.assertEqual(block.l2.snapshot(), {0x40: lanes(9)})
 
-    def test_spare_bit_is_ignored(self):
+    def test_spare_bit_flushes_then_passes(self):
         block = rcn.Block()
         block.request(1, 0x81, 0, 0x01, lanes(2))
         block.request(1, 0x81, 8, 0x01, lanes(3))
+        block.request(1, 0x81, 8, 0x03, lanes(4, 5))
+        block.request(1, 0x81, 0, 0x01, lanes(6))
         block.drain()
-        self.assertEqual(block.registers.combines[1], 1)
-        self.assertEqual([flush.opcode for flush in block.flushes], [0])
-        self.assertEqual(rcn.check_transfer(rcn.egress_of(0x81), 0x81, 0, 1, lanes(5)), [])
+        self.assertEqual(block.registers.combines[1], 0)
+        self.assertEqual([(flush.opcode, flush.cause) for flush in block.flushes],
+                         [(0, rcn.CAUSE_EVICT), (8, rcn.CAUSE_PASS), (8, rcn.CAUSE_PASS), (0, rcn.CAUSE_FENCE)])
+        self.assertEqual([flush.data[:2] for flush in block.flushes], [[2, 0], [3, 0], [4, 5], [6, 0]])
+        self.assertEqual(rcn.check_slice_order(block.flushes), [])
+        self.assertEqual(block.l2.snapshot(), {0x81: lanes(15, 5)})
+        self.assertEqual(rcn.check_transfer(rcn.egress_of(0x81), 0x81, 8, 1, lanes(3)), [])
+
+    def test_spare_bit_evicts_nothing(self):
+        block = rcn.Block()
+        for way in range(rcn.WAYS):
+            block.request(3, way << 6 | 5, rcn.OP_UMAX, 1, lanes(1))
+        block.request(3, rcn.WAYS << 6 | 5, 8 | rcn.OP_UMAX, 1, lanes(7))
+        self.assertEqual([flush.cause for flush in block.flushes], [rcn.CAUSE_PASS])
+        self.assertEqual(len(block.slices[3].copies), rcn.WAYS)
+        self.assertEqual((block.registers.flushes[rcn.CAUSE_EVICT][rcn.egress_of(rcn.WAYS << 6 | 5)],
+                          block.registers.accepts[3]), (0, 5))
 
     def test_conflict_flushes_the_old_copy_first(self):
         block = rcn.Block()
@@ -128,16 +144,20 @@
     def test_counters_match_transfers(self):
         block, _, _ = run_workload(3, 100, 20)
         transfers = []
+        passes = []
         for egress in range(rcn.EGRESS_PORTS):
             merged, merges = rcn.top_merge(block.egress_stream(egress))
             for _ in range(merges):
                 block.registers.count_merge(egress)
             transfers.append(len(merged))
+            passes.append(sum(flush.cause == rcn.CAUSE_PASS for flush in block.egress_stream(egress)))
             for flush in merged:
                 self.assertEqual(rcn.check_transfer(egress, flush.addr, flush.opcode, flush.mask, flush.data), [])
-        self.assertEqual(rcn.check_counters(block.registers, transfers), [])
-        transfers[0] += 1
+        self.assertGreater(min(passes), 0)
+        self.assertEqual(rcn.check_counters(block.registers, transfers, passes), [])
         self.assertNotEqual(rcn.check_counters(block.registers, transfers), [])
+        transfers[0] += 1
+        self.assertNotEqual(rcn.check_counters(block.registers, transfers, passes), [])
 
 
 class RegisterMap(unittest.TestCase):
@@ -178,6 +198,11 @@
         self.assertEqual(rcn.check_timeout(100, 63, 100 + 1024 + 2116, waits=1), [])
         self.assertEqual(rcn.timeout_port_earliest(10, 8), 10 + 128 + 6)
 
+    def test_second_class_wait(self):
+        self.assertEqual(rcn.SECOND_CLASS_WAIT, 22)
+        self.assertEqual(rcn.check_second_class_wait(22), [])
+        self.assertNotEqual(rcn.check_second_class_wait(23), [])
+
     def test_eviction_latency(self):
         self.assertEqual(rcn.check_eviction_latency(0, rcn.EVICT_LATENCY), [])
         self.assertEqual(rcn.check_eviction_latency(0, 9), [])
