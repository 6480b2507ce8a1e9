--- a/model/mre_model.py
+++ b/model/mre_model.py
@@ -141,16 +141,19 @@
     mac: int
     operation: int
     priority: int
+    keep_ttl: bool = False
     reserved: int = 0
 
-    WIDTHS = {"mac": 48, "operation": 2, "priority": 3, "reserved": 11}
+    WIDTHS = {"mac": 48, "operation": 2, "priority": 3, "keep_ttl": 1, "reserved": 10}
 
     @classmethod
     def unpack(cls, word):
-        return cls(bits(word, 0, 48), bits(word, 48, 2), bits(word, 50, 3), bits(word, 53, 11))
+        return cls(bits(word, 0, 48), bits(word, 48, 2), bits(word, 50, 3), bool(bits(word, 53, 1)),
+                   bits(word, 54, 10))
 
     def pack(self):
-        return self.mac | self.operation << 48 | self.priority << 50 | self.reserved << 53
+        return (self.mac | self.operation << 48 | self.priority << 50 | int(self.keep_ttl) << 53
+                | self.reserved << 54)
 
 
 @dataclass(frozen=True)
@@ -240,10 +243,10 @@
     if routed:
         edited[6:12] = profile.mac.to_bytes(6, "big")
 
-    # Decrement TTL on routed IPv4
+    # Decrement TTL on routed IPv4, unless the profile keeps it
     ttl_edited = False
     offset = ipv4_offset(source)
-    if routed and offset is not None:
+    if routed and offset is not None and not profile.keep_ttl:
         shift = {INSERT: 4, STRIP: -4}.get(operation, 0)
         ip = offset + shift
         if edited[ip + 8] != 0:
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -109,6 +109,28 @@
         self.assertEqual(node.pack(), word)
         self.assertIsNone(Node.unpack(word & ~(1 << 26)).copy1)
 
+    def test_profile_fields(self):
+        word = 0x0123456789AB | 2 << 48 | 5 << 50 | 1 << 53 | 0x2A5 << 54
+        profile = Profile.unpack(word)
+        self.assertEqual((profile.mac, profile.operation, profile.priority, profile.keep_ttl, profile.reserved),
+                         (0x0123456789AB, 2, 5, True, 0x2A5))
+        self.assertEqual(profile.pack(), word)
+        self.assertFalse(Profile.unpack(word & ~(1 << 53)).keep_ttl)
+        self.assertEqual(Profile.unpack((1 << 64) - 1).reserved, 0x3FF)
+        with self.assertRaises(ValueError):
+            Profile(0, model.KEEP, 0, reserved=1 << 10)
+
+    def test_profile_packs_every_bit(self):
+        for bit in range(64):
+            with self.subTest(bit=bit):
+                profile = Profile.unpack(1 << bit)
+                self.assertEqual(profile.pack(), 1 << bit)
+                self.assertEqual(profile.keep_ttl, bit == 53)
+        rng = random.Random(53)
+        for _ in range(256):
+            word = rng.getrandbits(64)
+            self.assertEqual(Profile.unpack(word).pack(), word)
+
     def test_copy_descriptor_fields(self):
         word = model.CopyDescriptor(0x89ABCDEF, 0x3FFF, 0x2A, 3, True, False, 124).pack()
         self.assertEqual(word & 0xFFFFFFFF, 0x89ABCDEF)
@@ -354,6 +376,113 @@
                 self.assertEqual(copy.port, 7)
 
 
+class KeepTtlTest(unittest.TestCase):
+    """Profile bit 53 (keep TTL) of release 2.2."""
+
+    MAC = 0x02AABBCCDDEE
+
+    def edit(self, header, operation, keep_ttl, routed=True):
+        profile = Profile(mac=self.MAC, operation=operation, priority=3, keep_ttl=keep_ttl)
+        return model.edit(header, descriptor(), 7, 0x123, profile, routed)
+
+    @staticmethod
+    def ip_offsets(tagged, operation):
+        """Offset of the IP header before and after the edit."""
+        before = 18 if tagged else 14
+        performed = model.performed_operation(operation, tagged)
+        return before, before + {model.INSERT: 4, model.STRIP: -4}.get(performed, 0)
+
+    def test_routed_ipv4_keeps_ttl_and_checksum(self):
+        for tagged in (False, True):
+            for operation in range(4):
+                for ttl in (1, 16, 64, 255):
+                    with self.subTest(tagged=tagged, operation=operation, ttl=ttl):
+                        source = ipv4_header(tagged, ttl=ttl, seed=ttl)
+                        before, after = self.ip_offsets(tagged, operation)
+                        kept, kept_copy = self.edit(source, operation, True)
+                        edited, edited_copy = self.edit(source, operation, False)
+
+                        # Check that only the TTL and the checksum differ from the TTL edit
+                        self.assertEqual(kept[after:after + 20], source[before:before + 20])
+                        changed = {index for index in range(128) if kept[index] != edited[index]}
+                        self.assertIn(after + 8, changed)
+                        self.assertLessEqual(changed, {after + 8, after + 10, after + 11})
+                        self.assertEqual(kept[6:12], self.MAC.to_bytes(6, "big"))
+
+                        # Check the copy descriptor: bit 54 clear, every other field as edited
+                        self.assertFalse(kept_copy.ttl_edited)
+                        self.assertTrue(edited_copy.ttl_edited)
+                        self.assertEqual(kept_copy, dataclasses.replace(edited_copy, ttl_edited=False))
+                        self.assertEqual(kept_copy.pack() >> 54 & 1, 0)
+                        self.assertEqual(kept_copy.pack() ^ edited_copy.pack(), 1 << 54)
+
+    def test_tag_insert_keeps_ttl(self):
+        for tagged in (False, True):
+            with self.subTest(tagged=tagged):
+                source = ipv4_header(tagged, ttl=16)
+                kept, copy = self.edit(source, model.INSERT, True)
+                before, after = self.ip_offsets(tagged, model.INSERT)
+                self.assertEqual(after, before + 4)
+                self.assertEqual(kept[12:16], bytes((0x81, 0x00, 0x61, 0x23)))
+                self.assertEqual(kept[16:128], source[12:124])
+                self.assertEqual(kept[after + 8], 16)
+                self.assertEqual(copy.operation, model.INSERT)
+                self.assertFalse(copy.ttl_edited)
+
+    def test_clear_bit_decrements_as_before(self):
+        for tagged in (False, True):
+            for operation in range(4):
+                for ttl in (1, 16, 255):
+                    with self.subTest(tagged=tagged, operation=operation, ttl=ttl):
+                        source = ipv4_header(tagged, ttl=ttl, seed=ttl)
+                        before, after = self.ip_offsets(tagged, operation)
+                        edited, copy = self.edit(source, operation, False)
+                        checksum = model.update_checksum(source[before + 10] << 8 | source[before + 11])
+                        self.assertEqual(edited[after + 8], ttl - 1)
+                        self.assertEqual(edited[after + 10] << 8 | edited[after + 11], checksum)
+                        self.assertEqual(gen_edit_vectors.ip_checksum(edited[after:after + 20]), 0)
+                        self.assertTrue(copy.ttl_edited)
+                        default = Profile(mac=self.MAC, operation=operation, priority=3)
+                        self.assertEqual(model.edit(source, descriptor(), 7, 0x123, default, True), (edited, copy))
+
+    def test_bit_is_ignored_without_a_ttl_edit(self):
+        version_6 = bytearray(ipv4_header())
+        version_6[14] = 0x65
+        headers = {
+            "bridged IPv4": (ipv4_header(ttl=16), False),
+            "bridged tagged IPv4": (ipv4_header(True, ttl=16), False),
+            "routed TTL 0": (ipv4_header(ttl=0), True),
+            "routed tagged TTL 0": (ipv4_header(True, ttl=0), True),
+            "routed IPv6": (tagged_header(ethertype=0x86DD), True),
+            "routed version 6": (bytes(version_6), True),
+            "routed counting header": (counting_header(), True),
+        }
+        for name, (source, routed) in headers.items():
+            for operation in range(4):
+                with self.subTest(header=name, operation=operation):
+                    kept = self.edit(source, operation, True, routed)
+                    edited = self.edit(source, operation, False, routed)
+                    self.assertEqual(kept, edited)
+                    self.assertFalse(kept[1].ttl_edited)
+                    self.assertEqual(kept[1].mac_edited, routed)
+
+    def test_engine_keeps_ttl_per_profile(self):
+        engine = forwarding_engine()
+        write_profile(engine, 2, Profile(mac=self.MAC, operation=model.INSERT, priority=0, keep_ttl=True))
+        write_profile(engine, 3, Profile(mac=self.MAC, operation=model.INSERT, priority=0))
+        write_node(engine, 1, NodeCopy(1, 4, 2), NodeCopy(2, 4, 3))
+        write_group(engine, 1, head=1, routed=True)
+        write_group(engine, 2, head=1)
+        for group, ttls, edited_bits in ((1, [16, 15], [0, 1]), (2, [16, 16], [0, 0])):
+            with self.subTest(group=group):
+                engine.accept_packet(descriptor(group=group, source=40).pack(), ipv4_header(ttl=16))
+                engine.run_walks()
+                sent = [engine.send() for _ in range(2)]
+                self.assertEqual([header[26] for _, header, _ in sent], ttls)
+                self.assertEqual([copy_descriptor.pack() >> 54 & 1 for _, _, copy_descriptor in sent], edited_bits)
+                self.assertEqual([copy_descriptor.mac_edited for _, _, copy_descriptor in sent], [group == 1] * 2)
+
+
 class WalkTest(unittest.TestCase):
 
     def setUp(self):
@@ -735,6 +864,18 @@
         self.assertEqual(engine.tables.profile(255), Profile(0x123489ABCDEF, 3, 0))
         self.assertEqual(read_register(engine, 0x50004 + 8 * 255), 0x00031234)
 
+    def test_profile_reads_back_every_bit(self):
+        engine = self.engine
+        words = [1 << bit for bit in range(64)] + [(1 << 64) - 1, 1 << 53 | 0x3FF << 54]
+        for number, word in enumerate(words):
+            with self.subTest(word=hex(word)):
+                engine.write(0x50000 + 8 * number, word & 0xFFFFFFFF)
+                engine.write(0x50004 + 8 * number, word >> 32)
+                self.assertEqual(read_register(engine, 0x50000 + 8 * number), word & 0xFFFFFFFF)
+                self.assertEqual(read_register(engine, 0x50004 + 8 * number), word >> 32)
+                self.assertEqual(engine.tables.profile(number).pack(), word)
+                self.assertEqual(engine.tables.profile(number).keep_ttl, bool(word >> 53 & 1))
+
     def test_port_state_halves(self):
         engine = self.engine
         engine.write(0x40000 + 8 * 63, 0x00000001)
@@ -909,6 +1050,55 @@
                 self.assertEqual(model.edit_vector(*inputs), expected[index])
                 self.assertEqual(inputs[3] >> 19, 0)
 
+    def test_vectors_follow_the_keep_ttl_rule(self):
+        headers = self.read_words("edit_hdr_in.hex")
+        descriptors = self.read_words("edit_desc_in.hex")
+        profiles = self.read_words("edit_prof.hex")
+        copies = self.read_words("edit_copy.hex")
+        expected = list(zip(self.read_words("edit_hdr_out.hex"), self.read_words("edit_desc_out.hex")))
+        kept = []
+        edited = []
+        for index, inputs in enumerate(zip(headers, descriptors, profiles, copies)):
+            header = model.int_to_header(inputs[0])
+            offset = model.ipv4_offset(header)
+            live = bool(inputs[3] >> 18 & 1) and offset is not None and header[offset + 8] != 0
+            keep_ttl = bool(inputs[2] >> 53 & 1)
+
+            # Release 2.1 ignores bit 53, so its output is that of the same profile with the bit clear
+            release_2_1 = model.edit_vector(inputs[0], inputs[1], inputs[2] & ~(1 << 53), inputs[3])
+            with self.subTest(vector=index):
+                if live and keep_ttl:
+                    self.assertNotEqual(expected[index], release_2_1)
+                    self.assertEqual(expected[index][1] ^ release_2_1[1], 1 << 54)
+                    difference = expected[index][0] ^ release_2_1[0]
+                    changed = {byte for byte in range(128) if difference >> 8 * byte & 0xFF}
+                    place = offset + {model.INSERT: 4, model.STRIP: -4}.get(expected[index][1] >> 52 & 3, 0)
+                    self.assertLessEqual(changed, {place + 8, place + 10, place + 11})
+                    kept.append(index)
+                else:
+                    self.assertEqual(expected[index], release_2_1)
+                    if live:
+                        edited.append(index)
+        print(f"\n  {len(kept)} of {len(kept) + len(edited)} routed IPv4 vectors with a live TTL keep it: "
+              f"{' '.join(map(str, kept))}")
+        self.assertGreaterEqual(len(kept), 4)
+        self.assertGreaterEqual(len(edited), 4)
+
+    def test_keep_ttl_bins_need_both_states(self):
+        cleared = [dict(vector, profile=dataclasses.replace(vector["profile"], keep_ttl=False))
+                   for vector in self.vectors]
+        misses = gen_edit_vectors.coverage_misses(cleared)
+        for name in ("routed keep TTL", "keep TTL, IP header at byte 22", "routed TTL 0, keep TTL",
+                     "unrouted IPv4, keep TTL"):
+            self.assertIn(name, misses)
+        self.assertNotIn("routed TTL edited", misses)
+        kept = [dict(vector, profile=dataclasses.replace(vector["profile"], keep_ttl=True))
+                for vector in self.vectors]
+        misses = gen_edit_vectors.coverage_misses(kept)
+        self.assertIn("routed TTL edited", misses)
+        self.assertIn("TTL edited, IP header at byte 22", misses)
+        self.assertNotIn("routed keep TTL", misses)
+
     def test_full_set_covers_every_bin(self):
         self.assertEqual(gen_edit_vectors.coverage_misses(self.vectors), [])
 
