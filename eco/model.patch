--- a/model/mre_model.py
+++ b/model/mre_model.py
@@ -288,11 +288,11 @@
 
 # Walk and prune
 
-def prune_reason(copy, source_port, drop_vector, tables):
+def prune_reason(copy, source_port, routed, drop_vector, tables):
     """First reason that drops a copy, or None when it is sent."""
     if drop_vector >> copy.port & 1:
         return DROP_CONG
-    if copy.port == source_port:
+    if copy.port == source_port and not routed:
         return DROP_SRC
     if not tables.forwards(tables.instance(copy.vlan), copy.port):
         return DROP_STATE
@@ -455,7 +455,8 @@
             copy = Copy(packet.number, packet.copies_judged, node_copy.port, node_copy.vlan,
                         node_copy.profile, packet.routed)
             packet.copies_judged += 1
-            reason = prune_reason(node_copy, packet.descriptor.source, self.drop_vector, self.tables)
+            reason = prune_reason(node_copy, packet.descriptor.source, packet.routed, self.drop_vector,
+                                  self.tables)
             if reason is None:
                 packet.pending.append(copy)
             else:
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -380,6 +380,85 @@
             engine.run_walk(packet)
 
 
+class SourcePortTest(unittest.TestCase):
+    """One list read by a routed group (1) and a bridged group (2), with copies to source port 9."""
+
+    def setUp(self):
+        engine = forwarding_engine()
+        write_vlan(engine, 100, 5)
+        write_port_state(engine, 5, ((1 << 64) - 1) ^ 1 << 9)
+        write_profile(engine, 1, plain_profile(mac=0x020000000001))
+        write_node(engine, 1, NodeCopy(9, 1, 1), NodeCopy(4, 2, 0), next_node=2)
+        write_node(engine, 2, NodeCopy(5, 3, 0), NodeCopy(9, 100, 0), next_node=3)
+        write_node(engine, 3, NodeCopy(9, 2, 1), NodeCopy(9, 100, 1))
+        write_group(engine, 1, head=1, routed=True)
+        write_group(engine, 2, head=1)
+        self.engine = engine
+
+    def walk(self, group):
+        packet = self.engine.accept_packet(descriptor(group=group, source=9).pack(), ipv4_header(ttl=9))
+        return [(copy.port, copy.vlan, reason) for copy, reason in self.engine.run_walk(packet)]
+
+    def counts(self):
+        return [read_register(self.engine, address) for address in (0x00114, 0x00118, 0x0011C, 0x00120)]
+
+    def test_prune_reason_reads_the_routed_bit(self):
+        tables = self.engine.tables
+        self.assertIsNone(model.prune_reason(NodeCopy(9, 1, 0), 9, True, 0, tables))
+        self.assertEqual(model.prune_reason(NodeCopy(9, 1, 0), 9, False, 0, tables), model.DROP_SRC)
+        self.assertEqual(model.prune_reason(NodeCopy(9, 100, 0), 9, True, 0, tables), model.DROP_STATE)
+        self.assertEqual(model.prune_reason(NodeCopy(9, 100, 0), 9, False, 0, tables), model.DROP_SRC)
+        self.assertEqual(model.prune_reason(NodeCopy(9, 1, 0), 9, True, 1 << 9, tables), model.DROP_CONG)
+
+    def test_routed_copies_to_the_source_follow_the_port_state(self):
+        engine = self.engine
+        judged = self.walk(1)
+        self.assertEqual(judged, [(9, 1, None), (4, 2, None), (5, 3, None), (9, 100, model.DROP_STATE),
+                                  (9, 2, None), (9, 100, model.DROP_STATE)])
+        sent = [engine.send() for _ in range(4)]
+        self.assertEqual([(copy.port, copy.vlan) for copy, _, _ in sent], [(9, 1), (4, 2), (5, 3), (9, 2)])
+        self.assertEqual(self.counts(), [4, 0, 0, 2])
+        self.assertEqual(engine.free_slots, model.SLOTS)
+
+    def test_routed_copy_to_the_source_is_edited(self):
+        engine = self.engine
+        self.walk(1)
+        copy, header, copy_descriptor = engine.send()
+        self.assertEqual(copy.port, 9)
+        self.assertEqual(header[6:12], bytes.fromhex("020000000001"))
+        self.assertEqual(header[22], 8)
+        self.assertTrue(copy_descriptor.mac_edited)
+        self.assertTrue(copy_descriptor.ttl_edited)
+        self.assertEqual(copy_descriptor.port, 9)
+
+    def test_bridged_copies_to_the_source_are_dropped(self):
+        engine = self.engine
+        judged = self.walk(2)
+        self.assertEqual(judged, [(9, 1, model.DROP_SRC), (4, 2, None), (5, 3, None), (9, 100, model.DROP_SRC),
+                                  (9, 2, model.DROP_SRC), (9, 100, model.DROP_SRC)])
+        self.assertEqual([engine.send()[0].port for _ in range(2)], [4, 5])
+        self.assertEqual(self.counts(), [2, 0, 4, 0])
+        self.assertEqual(engine.free_slots, model.SLOTS)
+
+    def test_congestion_comes_first(self):
+        engine = self.engine
+        engine.drop_vector = 1 << 9
+        for group in (1, 2):
+            with self.subTest(group=group):
+                judged = self.walk(group)
+                self.assertEqual([reason for _, _, reason in judged],
+                                 [model.DROP_CONG, None, None, model.DROP_CONG, model.DROP_CONG, model.DROP_CONG])
+        self.assertEqual(self.counts()[1:], [8, 0, 0])
+
+    def test_both_lanes_on_the_source_port(self):
+        engine = self.engine
+        write_node(engine, 3, NodeCopy(9, 2, 0), NodeCopy(9, 3, 0))
+        routed = self.walk(1)
+        bridged = self.walk(2)
+        self.assertEqual(routed[4:], [(9, 2, None), (9, 3, None)])
+        self.assertEqual(bridged[4:], [(9, 2, model.DROP_SRC), (9, 3, model.DROP_SRC)])
+
+
 class IngressTest(unittest.TestCase):
 
     def setUp(self):
