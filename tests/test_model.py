# Reference model tests

import dataclasses
import os
import random
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_edit_vectors  # noqa: E402
import mre_model as model  # noqa: E402
from mre_model import Descriptor, Engine, Node, NodeCopy, Profile  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases", "edit")


def counting_header():
    return bytes(range(128))


def tagged_header(tci=0x0123, ethertype=0x0800):
    header = bytearray(range(128))
    header[12:14] = b"\x81\x00"
    header[14:16] = tci.to_bytes(2, "big")
    header[16:18] = ethertype.to_bytes(2, "big")
    return bytes(header)


def ipv4_header(tagged=False, ttl=64, seed=1):
    rng = random.Random(seed)
    return gen_edit_vectors.make_header(rng, tagged=tagged, ttl=ttl)


def descriptor(length=200, pointer=0x1000, group=1, source=0):
    return Descriptor(group=group, source=source, length=length, pointer=pointer)


def plain_profile(operation=model.KEEP, priority=0, mac=0):
    return Profile(mac=mac, operation=operation, priority=priority)


# Register-map access

def write_group(engine, group, head, valid=True, routed=False):
    entry = model.GroupEntry(head, valid, routed).pack()
    assert engine.write(0x10000 + 4 * group, entry) == model.OKAY


def write_node(engine, number, copy0, copy1=None, next_node=0):
    word = Node(copy0, copy1, next_node).pack()
    assert engine.write(0x20000 + 8 * number, word & 0xFFFFFFFF) == model.OKAY
    assert engine.write(0x20004 + 8 * number, word >> 32) == model.OKAY


def write_vlan(engine, vlan, instance):
    assert engine.write(0x30000 + 4 * vlan, instance) == model.OKAY


def write_port_state(engine, instance, word):
    assert engine.write(0x40000 + 8 * instance, word & 0xFFFFFFFF) == model.OKAY
    assert engine.write(0x40004 + 8 * instance, word >> 32) == model.OKAY


def write_profile(engine, number, profile):
    word = profile.pack()
    assert engine.write(0x50000 + 8 * number, word & 0xFFFFFFFF) == model.OKAY
    assert engine.write(0x50004 + 8 * number, word >> 32) == model.OKAY


def read_register(engine, address):
    response, data = engine.read(address)
    assert response == model.OKAY, hex(address)
    return data


def forwarding_engine():
    """Engine with VLANs 0 to 15 on instance 0, every port forwarding, and profile 0 keep."""
    engine = Engine()
    for vlan in range(16):
        write_vlan(engine, vlan, 0)
    write_port_state(engine, 0, (1 << 64) - 1)
    write_profile(engine, 0, plain_profile())
    return engine


class FormatTest(unittest.TestCase):

    def test_descriptor_fields(self):
        word = Descriptor(group=0xABC, source=0x2A, length=0x1234, pointer=0xDEADBEEF).pack()
        self.assertEqual(word, 0xDEADBEEF48D2AABC)
        self.assertEqual(Descriptor.unpack(word).length, 0x1234)

    def test_group_entry_fields(self):
        entry = model.GroupEntry.unpack(0x1FFF)
        self.assertEqual((entry.head, entry.valid, entry.routed, entry.reserved), (0x7FF, True, True, 0))
        self.assertFalse(model.GroupEntry.unpack(0x07FF).valid)
        self.assertEqual(model.GroupEntry.unpack(0xE000).reserved, 7)

    def test_node_fields(self):
        # copy 0 {3, 0x456, 0x78}, copy 1 valid {0x3F, 0xFFF, 0x01}, next 0x2AB
        word = (3 | 0x456 << 6 | 0x78 << 18 | 1 << 26 | 0x3F << 27 | 0xFFF << 33 | 0x01 << 45 | 0x2AB << 53)
        node = Node.unpack(word)
        self.assertEqual(node.copy0, NodeCopy(3, 0x456, 0x78))
        self.assertEqual(node.copy1, NodeCopy(0x3F, 0xFFF, 0x01))
        self.assertEqual(node.next, 0x2AB)
        self.assertEqual(node.pack(), word)
        self.assertIsNone(Node.unpack(word & ~(1 << 26)).copy1)

    def test_profile_fields(self):
        word = 0x0123456789AB | 2 << 48 | 5 << 50 | 1 << 53 | 0x2A5 << 54
        profile = Profile.unpack(word)
        self.assertEqual((profile.mac, profile.operation, profile.priority, profile.keep_ttl, profile.reserved),
                         (0x0123456789AB, 2, 5, True, 0x2A5))
        self.assertEqual(profile.pack(), word)
        self.assertFalse(Profile.unpack(word & ~(1 << 53)).keep_ttl)
        self.assertEqual(Profile.unpack((1 << 64) - 1).reserved, 0x3FF)
        with self.assertRaises(ValueError):
            Profile(0, model.KEEP, 0, reserved=1 << 10)

    def test_profile_packs_every_bit(self):
        for bit in range(64):
            with self.subTest(bit=bit):
                profile = Profile.unpack(1 << bit)
                self.assertEqual(profile.pack(), 1 << bit)
                self.assertEqual(profile.keep_ttl, bit == 53)
        rng = random.Random(53)
        for _ in range(256):
            word = rng.getrandbits(64)
            self.assertEqual(Profile.unpack(word).pack(), word)

    def test_copy_descriptor_fields(self):
        word = model.CopyDescriptor(0x89ABCDEF, 0x3FFF, 0x2A, 3, True, False, 124).pack()
        self.assertEqual(word & 0xFFFFFFFF, 0x89ABCDEF)
        self.assertEqual(word >> 32 & 0x3FFF, 0x3FFF)
        self.assertEqual(word >> 46 & 0x3F, 0x2A)
        self.assertEqual(word >> 52 & 3, 3)
        self.assertEqual(word >> 54 & 3, 1)
        self.assertEqual(word >> 56, 124)


class FieldRangeTest(unittest.TestCase):
    """Every word format takes each field's maximum and refuses a value outside the field."""

    # Width of each packed word, whose all-ones value unpacks to every field's maximum
    WORDS = {Descriptor: 64, model.GroupEntry: 16, NodeCopy: 26, Node: 64, Profile: 64, model.CopyDescriptor: 64}

    def largest(self, word_class):
        ones = (1 << self.WORDS[word_class]) - 1
        word = word_class.unpack(ones)
        self.assertEqual(word.pack(), ones)
        return word

    def test_every_field_takes_its_maximum(self):
        for word_class in self.WORDS:
            with self.subTest(word=word_class.__name__):
                word = self.largest(word_class)
                fields = {field.name: getattr(word, field.name) for field in dataclasses.fields(word_class)}
                self.assertEqual(word_class(**fields), word)

    def test_every_field_refuses_one_past_its_range(self):
        for word_class in self.WORDS:
            word = self.largest(word_class)
            checked = 0
            for field in dataclasses.fields(word_class):
                maximum = getattr(word, field.name)
                if not isinstance(maximum, int):
                    continue
                checked += 1
                for value in (maximum + 1, -1):
                    with self.subTest(word=word_class.__name__, field=field.name, value=value):
                        with self.assertRaises(ValueError) as raised:
                            dataclasses.replace(word, **{field.name: value})
                        message = str(raised.exception)
                        self.assertTrue(message.startswith(f"{word_class.__name__} {field.name} {value:#x} "), message)
            self.assertGreater(checked, 0, word_class.__name__)

    def test_named_cases(self):
        cases = (
            (lambda: Descriptor(group=4096, source=0, length=0, pointer=0),
             "Descriptor group 0x1000 does not fit its 12-bit field"),
            (lambda: Descriptor(group=0, source=0, length=1 << 14, pointer=0),
             "Descriptor length 0x4000 does not fit its 14-bit field"),
            (lambda: model.GroupEntry(head=0x800, valid=True, routed=False),
             "GroupEntry head 0x800 does not fit its 11-bit field"),
            (lambda: NodeCopy(port=-1, vlan=0, profile=0), "NodeCopy port -0x1 does not fit its 6-bit field"),
            (lambda: Node(NodeCopy(0, 0, 0), None, 2048), "Node next 0x800 does not fit its 11-bit field"),
            (lambda: Profile(mac=1 << 48, operation=0, priority=0),
             "Profile mac 0x1000000000000 does not fit its 48-bit field"),
            (lambda: model.CopyDescriptor(0, 0, 0, 4, False, False, 0),
             "CopyDescriptor operation 0x4 does not fit its 2-bit field"),
        )
        for build, message in cases:
            with self.subTest(message=message):
                with self.assertRaises(ValueError) as raised:
                    build()
                self.assertEqual(str(raised.exception), message)

    def test_flag_above_one_would_set_the_next_bit(self):
        # A valid flag of 2 would pack as the routed bit, so it must be refused
        with self.assertRaises(ValueError):
            model.GroupEntry(head=5, valid=2, routed=False)
        self.assertEqual(model.GroupEntry(head=5, valid=1, routed=0).pack(), 0x805)

    def test_non_integer_field_is_refused(self):
        with self.assertRaises(TypeError):
            Descriptor(group=1.0, source=0, length=0, pointer=0)


class TagTableTest(unittest.TestCase):

    def test_every_row(self):
        rows = {
            (model.KEEP, False): model.KEEP, (model.KEEP, True): model.KEEP,
            (model.INSERT, False): model.INSERT, (model.INSERT, True): model.INSERT,
            (model.REPLACE, False): model.INSERT, (model.REPLACE, True): model.REPLACE,
            (model.STRIP, False): model.KEEP, (model.STRIP, True): model.STRIP,
        }
        for (operation, tagged), expected in rows.items():
            with self.subTest(operation=operation, tagged=tagged):
                self.assertEqual(model.performed_operation(operation, tagged), expected)

    def test_tag_detection(self):
        self.assertTrue(model.is_tagged(tagged_header()))
        self.assertFalse(model.is_tagged(counting_header()))
        header = bytearray(tagged_header())
        header[13] = 0x01
        self.assertFalse(model.is_tagged(bytes(header)))
        header[12:14] = b"\x88\xa8"
        self.assertFalse(model.is_tagged(bytes(header)))


class EditTest(unittest.TestCase):

    def edit(self, header, operation, vlan=0xABC, priority=5, routed=False, mac=0, length=200, pointer=0x1000):
        profile = Profile(mac=mac, operation=operation, priority=priority)
        return model.edit(header, descriptor(length, pointer), 7, vlan, profile, routed)

    def test_insert_moves_bytes(self):
        source = counting_header()
        edited, copy = self.edit(source, model.INSERT)
        self.assertEqual(edited[:12], source[:12])
        self.assertEqual(edited[12:16], bytes((0x81, 0x00, 0xAA, 0xBC)))
        self.assertEqual(edited[16:], source[12:124])
        self.assertEqual(copy.operation, model.INSERT)

    def test_insert_on_tagged_adds_outer_tag(self):
        source = tagged_header(0xF123)
        edited, copy = self.edit(source, model.INSERT, vlan=0x005, priority=1)
        self.assertEqual(edited[12:16], bytes((0x81, 0x00, 0x20, 0x05)))
        self.assertEqual(edited[16:20], bytes((0x81, 0x00, 0xF1, 0x23)))
        self.assertEqual(copy.operation, model.INSERT)

    def test_replace_keeps_dei(self):
        source = tagged_header(0xF123)
        edited, copy = self.edit(source, model.REPLACE, vlan=0x456, priority=2)
        self.assertEqual(edited[14:16], bytes((0x54, 0x56)))
        self.assertEqual(edited[:14], source[:14])
        self.assertEqual(edited[16:], source[16:])
        edited, _ = self.edit(tagged_header(0xE000), model.REPLACE, vlan=0xFFF, priority=0)
        self.assertEqual(edited[14:16], bytes((0x0F, 0xFF)))

    def test_replace_on_untagged_inserts(self):
        source = counting_header()
        replaced, copy = self.edit(source, model.REPLACE)
        inserted, _ = self.edit(source, model.INSERT)
        self.assertEqual(replaced, inserted)
        self.assertEqual(copy.operation, model.INSERT)

    def test_strip_moves_bytes(self):
        source = tagged_header()
        edited, copy = self.edit(source, model.STRIP)
        self.assertEqual(edited[:12], source[:12])
        self.assertEqual(edited[12:124], source[16:128])
        self.assertEqual(edited[124:], bytes(4))
        self.assertEqual(copy.operation, model.STRIP)

    def test_strip_on_untagged_keeps(self):
        source = counting_header()
        edited, copy = self.edit(source, model.STRIP)
        self.assertEqual(edited, source)
        self.assertEqual(copy.operation, model.KEEP)

    def test_keep(self):
        source = tagged_header()
        edited, _ = self.edit(source, model.KEEP)
        self.assertEqual(edited, source)

    def test_routed_mac(self):
        edited, copy = self.edit(counting_header(), model.KEEP, routed=True, mac=0x0A0B0C0D0E0F)
        self.assertEqual(edited[6:12], bytes((0x0A, 0x0B, 0x0C, 0x0D, 0x0E, 0x0F)))
        self.assertTrue(copy.mac_edited)
        edited, copy = self.edit(counting_header(), model.KEEP, routed=False, mac=0x0A0B0C0D0E0F)
        self.assertEqual(edited[6:12], counting_header()[6:12])
        self.assertFalse(copy.mac_edited)

    def test_mac_after_insert_stays_at_bytes_6_to_11(self):
        edited, _ = self.edit(tagged_header(), model.STRIP, routed=True, mac=0x112233445566)
        self.assertEqual(edited[6:12], bytes.fromhex("112233445566"))

    def test_ipv4_detection(self):
        self.assertEqual(model.ipv4_offset(ipv4_header()), 14)
        self.assertEqual(model.ipv4_offset(ipv4_header(tagged=True)), 18)
        header = bytearray(ipv4_header())
        header[14] = 0x65
        self.assertIsNone(model.ipv4_offset(bytes(header)))
        self.assertIsNone(model.ipv4_offset(tagged_header(ethertype=0x86DD)))

        # Untagged headers look only at byte 12
        header = bytearray(tagged_header())
        header[12:14] = b"\x88\xa8"
        header[18] = 0x45
        self.assertIsNone(model.ipv4_offset(bytes(header)))

    def test_ttl_decrement_keeps_a_valid_checksum(self):
        cases = ((False, model.KEEP, 14), (False, model.INSERT, 18), (False, model.REPLACE, 18),
                 (True, model.KEEP, 18), (True, model.INSERT, 22), (True, model.REPLACE, 18),
                 (True, model.STRIP, 14))
        for seed in range(20):
            for tagged, operation, ip in cases:
                with self.subTest(seed=seed, tagged=tagged, operation=operation):
                    source = ipv4_header(tagged, ttl=1 + seed * 12, seed=seed)
                    edited, copy = self.edit(source, operation, routed=True)
                    self.assertTrue(copy.ttl_edited)
                    self.assertEqual(edited[ip] >> 4, 4)
                    self.assertEqual(edited[ip + 8], 1 + seed * 12 - 1)
                    self.assertEqual(gen_edit_vectors.ip_checksum(edited[ip:ip + 20]), 0)

    def test_ttl_zero_is_left(self):
        source = ipv4_header(ttl=0)
        edited, copy = self.edit(source, model.KEEP, routed=True, mac=0)
        self.assertEqual(edited[14:], source[14:])
        self.assertFalse(copy.ttl_edited)
        self.assertTrue(copy.mac_edited)

    def test_unrouted_ipv4_is_not_edited(self):
        source = ipv4_header(ttl=9)
        edited, copy = self.edit(source, model.KEEP, routed=False)
        self.assertEqual(edited, source)
        self.assertFalse(copy.ttl_edited)

    def test_other_ethertype_is_not_edited(self):
        source = tagged_header(ethertype=0x86DD)
        edited, copy = self.edit(source, model.KEEP, routed=True, mac=int.from_bytes(source[6:12], "big"))
        self.assertEqual(edited, source)
        self.assertFalse(copy.ttl_edited)

    def test_checksum_around_the_carry(self):
        expected = {0x1234: 0x1334, 0xFEFE: 0xFFFE, 0xFEFF: 0x0000, 0xFF00: 0x0001,
                    0xFFFF: 0x0100, 0x0000: 0x0100, 0x0100: 0x0200, 0xFDFF: 0xFEFF}
        for checksum, updated in expected.items():
            with self.subTest(checksum=hex(checksum)):
                self.assertEqual(model.update_checksum(checksum), updated)

    def test_pointer_and_length(self):
        cases = (
            (counting_header(), model.INSERT, 200, 0x1000, 0x0FFC, 204, 128),
            (counting_header(), model.INSERT, 124, 0x0000, 0xFFFFFFFC, 128, 128),
            (counting_header(), model.INSERT, 125, 0x0003, 0xFFFFFFFF, 129, 128),
            (counting_header(), model.INSERT, 0x3FFE, 5, 1, 2, 2),
            (counting_header(), model.KEEP, 100, 0x0002, 0x0002, 100, 100),
            (counting_header(), model.KEEP, 128, 7, 7, 128, 128),
            (tagged_header(), model.STRIP, 128, 0x0002, 0x0002, 124, 124),
            (tagged_header(), model.STRIP, 127, 9, 9, 123, 123),
            (tagged_header(), model.STRIP, 2, 9, 9, 0x3FFE, 124),
            (tagged_header(), model.REPLACE, 60, 9, 9, 60, 60),
        )
        for header, operation, length, pointer, new_pointer, new_length, header_bytes in cases:
            with self.subTest(operation=operation, length=length, pointer=pointer):
                _, copy = self.edit(header, operation, length=length, pointer=pointer)
                self.assertEqual(copy.pointer, new_pointer)
                self.assertEqual(copy.length, new_length)
                self.assertEqual(copy.header_bytes, header_bytes)
                self.assertEqual(copy.port, 7)


class KeepTtlTest(unittest.TestCase):
    """Profile bit 53 (keep TTL) of release 2.2."""

    MAC = 0x02AABBCCDDEE

    def edit(self, header, operation, keep_ttl, routed=True):
        profile = Profile(mac=self.MAC, operation=operation, priority=3, keep_ttl=keep_ttl)
        return model.edit(header, descriptor(), 7, 0x123, profile, routed)

    @staticmethod
    def ip_offsets(tagged, operation):
        """Offset of the IP header before and after the edit."""
        before = 18 if tagged else 14
        performed = model.performed_operation(operation, tagged)
        return before, before + {model.INSERT: 4, model.STRIP: -4}.get(performed, 0)

    def test_routed_ipv4_keeps_ttl_and_checksum(self):
        for tagged in (False, True):
            for operation in range(4):
                for ttl in (1, 16, 64, 255):
                    with self.subTest(tagged=tagged, operation=operation, ttl=ttl):
                        source = ipv4_header(tagged, ttl=ttl, seed=ttl)
                        before, after = self.ip_offsets(tagged, operation)
                        kept, kept_copy = self.edit(source, operation, True)
                        edited, edited_copy = self.edit(source, operation, False)

                        # Check that only the TTL and the checksum differ from the TTL edit
                        self.assertEqual(kept[after:after + 20], source[before:before + 20])
                        changed = {index for index in range(128) if kept[index] != edited[index]}
                        self.assertIn(after + 8, changed)
                        self.assertLessEqual(changed, {after + 8, after + 10, after + 11})
                        self.assertEqual(kept[6:12], self.MAC.to_bytes(6, "big"))

                        # Check the copy descriptor: bit 54 clear, every other field as edited
                        self.assertFalse(kept_copy.ttl_edited)
                        self.assertTrue(edited_copy.ttl_edited)
                        self.assertEqual(kept_copy, dataclasses.replace(edited_copy, ttl_edited=False))
                        self.assertEqual(kept_copy.pack() >> 54 & 1, 0)
                        self.assertEqual(kept_copy.pack() ^ edited_copy.pack(), 1 << 54)

    def test_tag_insert_keeps_ttl(self):
        for tagged in (False, True):
            with self.subTest(tagged=tagged):
                source = ipv4_header(tagged, ttl=16)
                kept, copy = self.edit(source, model.INSERT, True)
                before, after = self.ip_offsets(tagged, model.INSERT)
                self.assertEqual(after, before + 4)
                self.assertEqual(kept[12:16], bytes((0x81, 0x00, 0x61, 0x23)))
                self.assertEqual(kept[16:128], source[12:124])
                self.assertEqual(kept[after + 8], 16)
                self.assertEqual(copy.operation, model.INSERT)
                self.assertFalse(copy.ttl_edited)

    def test_clear_bit_decrements_as_before(self):
        for tagged in (False, True):
            for operation in range(4):
                for ttl in (1, 16, 255):
                    with self.subTest(tagged=tagged, operation=operation, ttl=ttl):
                        source = ipv4_header(tagged, ttl=ttl, seed=ttl)
                        before, after = self.ip_offsets(tagged, operation)
                        edited, copy = self.edit(source, operation, False)
                        checksum = model.update_checksum(source[before + 10] << 8 | source[before + 11])
                        self.assertEqual(edited[after + 8], ttl - 1)
                        self.assertEqual(edited[after + 10] << 8 | edited[after + 11], checksum)
                        self.assertEqual(gen_edit_vectors.ip_checksum(edited[after:after + 20]), 0)
                        self.assertTrue(copy.ttl_edited)
                        default = Profile(mac=self.MAC, operation=operation, priority=3)
                        self.assertEqual(model.edit(source, descriptor(), 7, 0x123, default, True), (edited, copy))

    def test_bit_is_ignored_without_a_ttl_edit(self):
        version_6 = bytearray(ipv4_header())
        version_6[14] = 0x65
        headers = {
            "bridged IPv4": (ipv4_header(ttl=16), False),
            "bridged tagged IPv4": (ipv4_header(True, ttl=16), False),
            "routed TTL 0": (ipv4_header(ttl=0), True),
            "routed tagged TTL 0": (ipv4_header(True, ttl=0), True),
            "routed IPv6": (tagged_header(ethertype=0x86DD), True),
            "routed version 6": (bytes(version_6), True),
            "routed counting header": (counting_header(), True),
        }
        for name, (source, routed) in headers.items():
            for operation in range(4):
                with self.subTest(header=name, operation=operation):
                    kept = self.edit(source, operation, True, routed)
                    edited = self.edit(source, operation, False, routed)
                    self.assertEqual(kept, edited)
                    self.assertFalse(kept[1].ttl_edited)
                    self.assertEqual(kept[1].mac_edited, routed)

    def test_engine_keeps_ttl_per_profile(self):
        engine = forwarding_engine()
        write_profile(engine, 2, Profile(mac=self.MAC, operation=model.INSERT, priority=0, keep_ttl=True))
        write_profile(engine, 3, Profile(mac=self.MAC, operation=model.INSERT, priority=0))
        write_node(engine, 1, NodeCopy(1, 4, 2), NodeCopy(2, 4, 3))
        write_group(engine, 1, head=1, routed=True)
        write_group(engine, 2, head=1)
        for group, ttls, edited_bits in ((1, [16, 15], [0, 1]), (2, [16, 16], [0, 0])):
            with self.subTest(group=group):
                engine.accept_packet(descriptor(group=group, source=40).pack(), ipv4_header(ttl=16))
                engine.run_walks()
                sent = [engine.send() for _ in range(2)]
                self.assertEqual([header[26] for _, header, _ in sent], ttls)
                self.assertEqual([copy_descriptor.pack() >> 54 & 1 for _, _, copy_descriptor in sent], edited_bits)
                self.assertEqual([copy_descriptor.mac_edited for _, _, copy_descriptor in sent], [group == 1] * 2)


class WalkTest(unittest.TestCase):

    def setUp(self):
        self.engine = forwarding_engine()

    def test_list_order_and_absent_copy(self):
        engine = self.engine
        write_group(engine, 1, head=5)
        write_node(engine, 5, NodeCopy(1, 2, 0), NodeCopy(2, 3, 0), next_node=9)
        write_node(engine, 9, NodeCopy(3, 4, 0))
        packet = engine.accept_packet(descriptor(group=1, source=40).pack(), counting_header())
        judged = engine.run_walk(packet)
        self.assertEqual([(copy.port, reason) for copy, reason in judged], [(1, None), (2, None), (3, None)])
        ports = [engine.send()[0].port for _ in range(3)]
        self.assertEqual(ports, [1, 2, 3])
        self.assertEqual(engine.free_slots, model.SLOTS)
        self.assertEqual(engine.counters["COPY_OUT"], 3)
        self.assertEqual(sum(engine.counters[name] for name in (model.DROP_CONG, model.DROP_SRC,
                                                                model.DROP_STATE)), 0)

    def test_invalid_group_has_no_copies(self):
        engine = self.engine
        write_group(engine, 2, head=5, valid=False)
        packet = engine.accept_packet(descriptor(group=2).pack(), counting_header())
        self.assertEqual(engine.run_walk(packet), [])
        self.assertEqual(engine.free_slots, model.SLOTS)
        self.assertEqual(engine.counters["PKT_IN"], 1)

    def test_node_zero_heads_a_list(self):
        engine = self.engine
        write_group(engine, 3, head=0)
        write_node(engine, 0, NodeCopy(4, 1, 0))
        packet = engine.accept_packet(descriptor(group=3).pack(), counting_header())
        self.assertEqual([copy.port for copy, _ in engine.run_walk(packet)], [4])

    def test_prune_order(self):
        engine = self.engine
        write_vlan(engine, 100, 5)
        write_port_state(engine, 5, 0)
        write_group(engine, 1, head=1)
        write_node(engine, 1, NodeCopy(8, 100, 0), NodeCopy(9, 100, 0), next_node=2)
        write_node(engine, 2, NodeCopy(10, 100, 0), NodeCopy(11, 1, 0))
        engine.drop_vector = 1 << 8 | 1 << 9
        packet = engine.accept_packet(descriptor(group=1, source=9).pack(), counting_header())
        reasons = [reason for _, reason in engine.run_walk(packet)]
        self.assertEqual(reasons, [model.DROP_CONG, model.DROP_CONG, model.DROP_STATE, None])
        engine.drop_vector = 0
        packet = engine.accept_packet(descriptor(group=1, source=9).pack(), counting_header())
        reasons = [reason for _, reason in engine.run_walk(packet)]
        self.assertEqual(reasons, [model.DROP_STATE, model.DROP_SRC, model.DROP_STATE, None])
        self.assertEqual(read_register(engine, 0x00118), 2)
        self.assertEqual(read_register(engine, 0x0011C), 1)
        self.assertEqual(read_register(engine, 0x00120), 3)

    def test_drop_vector_is_read_at_the_node_read(self):
        engine = self.engine
        write_group(engine, 1, head=1)
        write_node(engine, 1, NodeCopy(8, 0, 0), next_node=2)
        write_node(engine, 2, NodeCopy(8, 0, 0))
        packet = engine.accept_packet(descriptor(group=1).pack(), counting_header())
        engine.step_walk(packet)
        self.assertEqual(engine.step_walk(packet)[0][1], None)
        engine.drop_vector = 1 << 8
        self.assertEqual(engine.step_walk(packet)[0][1], model.DROP_CONG)
        engine.drop_vector = 0
        self.assertEqual(len(packet.pending), 1)

    def test_vlan_map_uses_low_six_bits(self):
        engine = self.engine
        write_vlan(engine, 200, 0xC3)
        write_port_state(engine, 3, 1 << 12)
        write_group(engine, 1, head=1)
        write_node(engine, 1, NodeCopy(12, 200, 0), NodeCopy(13, 200, 0))
        packet = engine.accept_packet(descriptor(group=1).pack(), counting_header())
        self.assertEqual([reason for _, reason in engine.run_walk(packet)], [None, model.DROP_STATE])
        self.assertEqual(read_register(engine, 0x30000 + 4 * 200), 0xC3)

    def test_loop_is_undefined(self):
        engine = self.engine
        write_group(engine, 1, head=1)
        write_node(engine, 1, NodeCopy(8, 0, 0), next_node=2)
        write_node(engine, 2, NodeCopy(8, 0, 0), next_node=1)
        engine.drop_vector = 1 << 8
        packet = engine.accept_packet(descriptor(group=1).pack(), counting_header())
        with self.assertRaises(model.Undefined):
            engine.run_walk(packet)

    def test_unwritten_table_is_undefined(self):
        engine = Engine()
        write_group(engine, 1, head=1)
        packet = engine.accept_packet(descriptor(group=1).pack(), counting_header())
        with self.assertRaises(model.Undefined):
            engine.run_walk(packet)


class SourcePortTest(unittest.TestCase):
    """One list read by a routed group (1) and a bridged group (2), with copies to source port 9."""

    def setUp(self):
        engine = forwarding_engine()
        write_vlan(engine, 100, 5)
        write_port_state(engine, 5, ((1 << 64) - 1) ^ 1 << 9)
        write_profile(engine, 1, plain_profile(mac=0x020000000001))
        write_node(engine, 1, NodeCopy(9, 1, 1), NodeCopy(4, 2, 1), next_node=2)
        write_node(engine, 2, NodeCopy(5, 3, 0), NodeCopy(9, 100, 0), next_node=3)
        write_node(engine, 3, NodeCopy(9, 2, 1), NodeCopy(9, 100, 1))
        write_group(engine, 1, head=1, routed=True)
        write_group(engine, 2, head=1)
        self.engine = engine

    def walk(self, group, source=9):
        packet = self.engine.accept_packet(descriptor(group=group, source=source).pack(), ipv4_header(ttl=9))
        return [(copy.port, copy.vlan, reason) for copy, reason in self.engine.run_walk(packet)]

    def counts(self):
        return [read_register(self.engine, address) for address in (0x00114, 0x00118, 0x0011C, 0x00120)]

    def test_prune_reason_order(self):
        tables = self.engine.tables
        self.assertEqual(model.prune_reason(NodeCopy(9, 1, 0), 9, 0, tables), model.DROP_SRC)
        self.assertEqual(model.prune_reason(NodeCopy(9, 100, 0), 9, 0, tables), model.DROP_SRC)
        self.assertEqual(model.prune_reason(NodeCopy(9, 100, 0), 8, 0, tables), model.DROP_STATE)
        self.assertEqual(model.prune_reason(NodeCopy(9, 1, 0), 9, 1 << 9, tables), model.DROP_CONG)
        self.assertIsNone(model.prune_reason(NodeCopy(9, 1, 0), 8, 0, tables))

    def test_routed_copies_to_the_source_are_dropped(self):
        engine = self.engine
        judged = self.walk(1)
        self.assertEqual(judged, [(9, 1, model.DROP_SRC), (4, 2, None), (5, 3, None), (9, 100, model.DROP_SRC),
                                  (9, 2, model.DROP_SRC), (9, 100, model.DROP_SRC)])
        self.assertEqual([engine.send()[0].port for _ in range(2)], [4, 5])
        self.assertEqual(self.counts(), [2, 0, 4, 0])
        self.assertEqual(engine.free_slots, model.SLOTS)

    def test_routed_copies_to_other_ports_are_edited(self):
        engine = self.engine
        self.walk(1)
        copy, header, copy_descriptor = engine.send()
        self.assertEqual(copy.port, 4)
        self.assertEqual(header[6:12], bytes.fromhex("020000000001"))
        self.assertEqual(header[22], 8)
        self.assertTrue(copy_descriptor.mac_edited)
        self.assertTrue(copy_descriptor.ttl_edited)

    def test_routed_copies_follow_the_port_state_from_another_source(self):
        judged = self.walk(1, source=4)
        self.assertEqual(judged, [(9, 1, None), (4, 2, model.DROP_SRC), (5, 3, None), (9, 100, model.DROP_STATE),
                                  (9, 2, None), (9, 100, model.DROP_STATE)])

    def test_bridged_copies_to_the_source_are_dropped(self):
        engine = self.engine
        judged = self.walk(2)
        self.assertEqual(judged, [(9, 1, model.DROP_SRC), (4, 2, None), (5, 3, None), (9, 100, model.DROP_SRC),
                                  (9, 2, model.DROP_SRC), (9, 100, model.DROP_SRC)])
        self.assertEqual([engine.send()[0].port for _ in range(2)], [4, 5])
        self.assertEqual(self.counts(), [2, 0, 4, 0])
        self.assertEqual(engine.free_slots, model.SLOTS)

    def test_congestion_comes_first(self):
        engine = self.engine
        engine.drop_vector = 1 << 9
        for group in (1, 2):
            with self.subTest(group=group):
                judged = self.walk(group)
                self.assertEqual([reason for _, _, reason in judged],
                                 [model.DROP_CONG, None, None, model.DROP_CONG, model.DROP_CONG, model.DROP_CONG])
        self.assertEqual(self.counts()[1:], [8, 0, 0])

    def test_both_lanes_on_the_source_port(self):
        engine = self.engine
        write_node(engine, 3, NodeCopy(9, 2, 0), NodeCopy(9, 3, 0))
        routed = self.walk(1)
        bridged = self.walk(2)
        self.assertEqual(routed[4:], [(9, 2, model.DROP_SRC), (9, 3, model.DROP_SRC)])
        self.assertEqual(bridged[4:], [(9, 2, model.DROP_SRC), (9, 3, model.DROP_SRC)])

    def test_routed_and_bridged_groups_alternating(self):
        engine = forwarding_engine()
        write_node(engine, 11, NodeCopy(5, 1, 0), NodeCopy(9, 2, 0), next_node=12)
        write_node(engine, 12, NodeCopy(12, 3, 0), NodeCopy(5, 2, 0), next_node=13)
        write_node(engine, 13, NodeCopy(5, 3, 0))
        write_group(engine, 20, head=11, routed=True)
        write_group(engine, 21, head=11)
        sent = []
        for number in range(40):
            group = 20 + number % 2
            source = 5 if group == 20 or number % 4 == 1 else 7
            packet = engine.accept_packet(descriptor(group=group, source=source).pack(), ipv4_header(ttl=9))
            engine.run_walk(packet)
            while engine.ready_packets():
                sent.append((source, engine.send()[0].port))
                engine.credit_return()
        self.assertNotIn((5, 5), sent)
        self.assertEqual(sorted(port for source, port in sent if source == 5), [9] * 30 + [12] * 30)
        self.assertEqual(sorted(port for source, port in sent if source == 7), [5] * 30 + [9] * 10 + [12] * 10)
        counts = [read_register(engine, address) for address in (0x00114, 0x00118, 0x0011C, 0x00120)]
        self.assertEqual(counts, [110, 0, 90, 0])


class IngressTest(unittest.TestCase):

    def setUp(self):
        self.engine = forwarding_engine()
        write_group(self.engine, 1, head=1, valid=False)
        self.beat0 = counting_header()[:64]
        self.beat1 = counting_header()[64:]

    def test_beat_one_when_beat_zero_expected_is_discarded(self):
        engine = self.engine
        self.assertEqual(engine.beat(True, self.beat1), "discarded")
        self.assertEqual(engine.beat(True, self.beat1), "discarded")
        self.assertEqual(read_register(engine, 0x00124), 2)
        self.assertEqual(read_register(engine, 0x00110), 0)
        self.assertEqual(engine.free_slots, model.SLOTS)

    def test_beat_one_is_taken_whatever_last_says(self):
        engine = self.engine
        self.assertEqual(engine.beat(False, self.beat0, descriptor(group=1).pack()), "beat0")
        self.assertEqual(engine.beat(False, self.beat1), "beat1")
        self.assertEqual(engine.packets[0].header, counting_header())
        self.assertEqual(read_register(engine, 0x00110), 1)

    def test_ready_follows_free_slots(self):
        engine = self.engine
        for _ in range(model.SLOTS - 1):
            self.assertIsNotNone(engine.accept_packet(descriptor(group=1).pack(), counting_header()))
        self.assertEqual(engine.beat(False, self.beat0, descriptor(group=1).pack()), "beat0")
        self.assertEqual(engine.free_slots, 0)
        self.assertTrue(engine.ing_ready())
        self.assertEqual(engine.beat(True, self.beat1), "beat1")
        self.assertFalse(engine.ing_ready())
        self.assertIsNone(engine.beat(False, self.beat0, descriptor(group=1).pack()))
        engine.step_walk(engine.packets[0])
        self.assertTrue(engine.ing_ready())

    def test_slot_is_held_until_the_header_is_written(self):
        engine = self.engine
        engine.beat(False, self.beat0, descriptor(group=1).pack())
        engine.run_walks()
        self.assertEqual(engine.free_slots, model.SLOTS - 1)
        engine.beat(True, self.beat1)
        self.assertEqual(engine.free_slots, model.SLOTS)


class CreditTest(unittest.TestCase):

    def setUp(self):
        engine = forwarding_engine()
        write_group(engine, 1, head=1)
        write_node(engine, 1, NodeCopy(1, 0, 0), NodeCopy(2, 0, 0))
        self.engine = engine

    def load(self, packets):
        for _ in range(packets):
            self.engine.accept_packet(descriptor(group=1).pack(), counting_header())
        self.engine.run_walks()

    def test_credits_bound_the_copies(self):
        engine = self.engine
        self.load(10)
        self.assertEqual(read_register(engine, 0x00104), model.EG_CREDITS)
        sent = 0
        while engine.send() is not None:
            sent += 1
        self.assertEqual(sent, model.EG_CREDITS)
        self.assertEqual(read_register(engine, 0x00104), 0)
        engine.credit_return()
        self.assertIsNotNone(engine.send())
        self.assertIsNone(engine.send())

    def test_credit_and_copy_in_one_cycle(self):
        engine = self.engine
        self.load(1)
        engine.send()
        engine.credit_return()
        self.assertEqual(engine.credits, model.EG_CREDITS)

    def test_extra_credit_is_undefined(self):
        with self.assertRaises(model.Undefined):
            self.engine.credit_return()

    def test_credit_ignored_in_reset(self):
        engine = self.engine
        self.load(1)
        engine.send()
        engine.assert_core_reset()
        engine.credit_return()
        engine.release_core_reset()
        self.assertEqual(engine.credits, model.EG_CREDITS)


class OrderTest(unittest.TestCase):

    def setUp(self):
        engine = forwarding_engine()
        write_group(engine, 1, head=1)
        write_node(engine, 1, NodeCopy(3, 10, 0), NodeCopy(4, 10, 0))
        self.engine = engine
        self.first = engine.accept_packet(descriptor(group=1, pointer=0x100).pack(), counting_header())
        self.second = engine.accept_packet(descriptor(group=1, pointer=0x200).pack(), counting_header())
        engine.run_walks()

    def expected(self, packet, index):
        copy = packet.pending[index]
        header, copy_descriptor = model.edit(packet.header, packet.descriptor, copy.port, copy.vlan,
                                             plain_profile(), False)
        return header, copy_descriptor.pack()

    def test_in_order_is_accepted(self):
        engine = self.engine
        first = [self.expected(self.first, index) for index in range(2)]
        second = [self.expected(self.second, index) for index in range(2)]
        for header, word in (first[0], first[1], second[0], second[1]):
            engine.match(header, word)
        self.assertEqual(engine.free_slots, model.SLOTS)

    def test_packet_passing_on_one_port_is_rejected(self):
        with self.assertRaises(model.Mismatch):
            self.engine.match(*self.expected(self.second, 0))

    def test_copies_of_one_packet_keep_list_order(self):
        with self.assertRaises(model.Mismatch):
            self.engine.match(*self.expected(self.first, 1))

    def test_other_groups_may_interleave(self):
        engine = self.engine
        write_group(engine, 2, head=2)
        write_node(engine, 2, NodeCopy(3, 10, 0))
        third = engine.accept_packet(descriptor(group=2, pointer=0x300).pack(), counting_header())
        engine.run_walks()
        engine.match(*self.expected(third, 0))
        self.assertEqual(engine.departures[0].packet, third.number)

    def test_list_change_keeps_acceptance_order(self):
        engine = forwarding_engine()
        write_node(engine, 1, NodeCopy(40, 7, 0), NodeCopy(40, 7, 0), next_node=2)
        write_node(engine, 2, NodeCopy(9, 7, 0), NodeCopy(10, 7, 0))
        write_group(engine, 5, head=1)
        older = engine.accept_packet(descriptor(group=5, pointer=0x100, source=63).pack(), counting_header())
        engine.step_walk(older)
        engine.step_walk(older)
        write_group(engine, 5, head=2)
        newer = engine.accept_packet(descriptor(group=5, pointer=0x200, source=63).pack(), counting_header())
        engine.run_walks()
        self.assertEqual([(copy.port, copy.vlan) for copy in newer.pending], [(9, 7), (10, 7)])
        self.assertEqual([copy.port for copy in older.pending], [40, 40, 9, 10])
        with self.assertRaises(model.Mismatch):
            engine.send(newer)
        for _ in range(4):
            self.assertEqual(engine.send(older)[0].packet, older.number)
            engine.credit_return()
        self.assertEqual([engine.send(newer)[0].port for _ in range(2)], [9, 10])

    def test_unknown_copy_is_rejected(self):
        header, word = self.expected(self.first, 0)
        with self.assertRaises(model.Mismatch):
            self.engine.match(header, word ^ 1)


class RegisterTest(unittest.TestCase):

    def setUp(self):
        self.engine = Engine()

    def test_hclk_registers(self):
        self.assertEqual(read_register(self.engine, 0x00000), 0x4D524501)
        self.assertEqual(read_register(self.engine, 0x00004), 0)
        self.assertEqual(read_register(self.engine, 0xABC00000), 0x4D524501)

    def test_idle_and_busy_are_okay(self):
        for trans in (model.IDLE, model.BUSY):
            self.assertEqual(self.engine.ahb(trans, True, 0x10000, wdata=5), (model.OKAY, 0))
        self.assertIsNone(self.engine.tables.groups[0])

    def test_size_alignment_and_map_errors(self):
        engine = self.engine
        self.assertEqual(engine.ahb(model.NONSEQ, False, 0x00000, size=0)[0], model.ERROR)
        self.assertEqual(engine.ahb(model.NONSEQ, False, 0x00000, size=1)[0], model.ERROR)
        self.assertEqual(engine.ahb(model.SEQ, False, 0x00002)[0], model.ERROR)
        for address in (0x00008, 0x000FC, 0x00108, 0x00128, 0x14000, 0x24000, 0x34000, 0x40200,
                        0x50800, 0x60000, 0xFFFFC):
            with self.subTest(address=hex(address)):
                self.assertEqual(engine.read(address)[0], model.ERROR)
                self.assertEqual(engine.write(address, 0), model.ERROR)

    def test_read_only_writes_are_ignored(self):
        engine = self.engine
        for address in (0x00000, 0x00004, 0x00104, 0x00110, 0x00124):
            self.assertEqual(engine.write(address, 0x55), model.OKAY)
        self.assertEqual(read_register(engine, 0x00000), 0x4D524501)
        self.assertEqual(read_register(engine, 0x00104), model.EG_CREDITS)
        self.assertEqual(read_register(engine, 0x00110), 0)

    def test_group_entry_keeps_its_neighbours(self):
        engine = self.engine
        for group in range(4, 8):
            engine.write(0x10000 + 4 * group, 0x1000 + group)
        engine.write(0x10000 + 4 * 6, 0xFFFFE123)
        values = [read_register(engine, 0x10000 + 4 * group) for group in range(4, 8)]
        self.assertEqual(values, [0x1004, 0x1005, 0xE123, 0x1007])

    def test_vlan_entry_keeps_its_neighbours(self):
        engine = self.engine
        for vlan in range(96, 112):
            engine.write(0x30000 + 4 * vlan, vlan)
        engine.write(0x30000 + 4 * 100, 0x1C5)
        values = [read_register(engine, 0x30000 + 4 * vlan) for vlan in range(96, 112)]
        self.assertEqual(values, [vlan for vlan in range(96, 100)] + [0xC5] + list(range(101, 112)))

    def test_node_takes_two_writes(self):
        engine = self.engine
        engine.tables.nodes[7] = 0x1111111122222222
        engine.write(0x20000 + 8 * 7, 0xAAAA5555)
        self.assertEqual(engine.tables.nodes[7], 0x1111111122222222)
        engine.write(0x20004 + 8 * 7, 0x0123ABCD)
        self.assertEqual(engine.tables.nodes[7], 0x0123ABCDAAAA5555)
        self.assertEqual(read_register(engine, 0x20000 + 8 * 7), 0xAAAA5555)
        self.assertEqual(read_register(engine, 0x20004 + 8 * 7), 0x0123ABCD)

    def test_profile_takes_two_writes(self):
        engine = self.engine
        engine.write(0x50000 + 8 * 255, 0x89ABCDEF)
        engine.write(0x50004 + 8 * 255, 0x00031234)
        self.assertEqual(engine.tables.profile(255), Profile(0x123489ABCDEF, 3, 0))
        self.assertEqual(read_register(engine, 0x50004 + 8 * 255), 0x00031234)

    def test_profile_reads_back_every_bit(self):
        engine = self.engine
        words = [1 << bit for bit in range(64)] + [(1 << 64) - 1, 1 << 53 | 0x3FF << 54]
        for number, word in enumerate(words):
            with self.subTest(word=hex(word)):
                engine.write(0x50000 + 8 * number, word & 0xFFFFFFFF)
                engine.write(0x50004 + 8 * number, word >> 32)
                self.assertEqual(read_register(engine, 0x50000 + 8 * number), word & 0xFFFFFFFF)
                self.assertEqual(read_register(engine, 0x50004 + 8 * number), word >> 32)
                self.assertEqual(engine.tables.profile(number).pack(), word)
                self.assertEqual(engine.tables.profile(number).keep_ttl, bool(word >> 53 & 1))

    def test_port_state_halves(self):
        engine = self.engine
        engine.write(0x40000 + 8 * 63, 0x00000001)
        engine.write(0x40004 + 8 * 63, 0x80000000)
        self.assertTrue(engine.tables.forwards(63, 0))
        self.assertTrue(engine.tables.forwards(63, 63))
        self.assertFalse(engine.tables.forwards(63, 32))
        engine.write(0x40000 + 8 * 63, 0)
        self.assertTrue(engine.tables.forwards(63, 63))
        self.assertEqual(read_register(engine, 0x40004 + 8 * 63), 0x80000000)

    def test_counters_wrap(self):
        engine = forwarding_engine()
        engine.counters["BEAT_DISCARD"] = 0xFFFFFFFF
        engine.beat(True, bytes(64))
        self.assertEqual(read_register(engine, 0x00124), 0)


class ResetTest(unittest.TestCase):

    def setUp(self):
        engine = forwarding_engine()
        write_group(engine, 1, head=1)
        write_node(engine, 1, NodeCopy(1, 0, 0), NodeCopy(2, 0, 0))
        self.engine = engine

    def test_core_reset(self):
        engine = self.engine
        for _ in range(3):
            engine.accept_packet(descriptor(group=1).pack(), counting_header())
        engine.run_walks()
        engine.send()
        engine.beat(False, bytes(64), descriptor(group=1).pack())
        engine.write(0x00100, 1)

        engine.assert_core_reset()
        self.assertFalse(engine.ing_ready())
        self.assertEqual(read_register(engine, 0x00004), 1)
        self.assertEqual(read_register(engine, 0x00000), 0x4D524501)
        for address in (0x00100, 0x00104, 0x00110, 0x10004, 0x20008, 0x20000, 0x40000, 0x50000):
            with self.subTest(address=hex(address)):
                self.assertEqual(engine.read(address)[0], model.ERROR)
        self.assertEqual(engine.write(0x10004, 0), model.ERROR)
        self.assertEqual(engine.write(0x00110, 0), model.ERROR)

        # Port-state and held low-word writes are served on hclk
        self.assertEqual(engine.write(0x40008, 0x0F), model.OKAY)
        self.assertEqual(engine.write(0x20000, 0x1234), model.OKAY)
        self.assertIsNone(engine.send())

        engine.release_core_reset()
        self.assertEqual(read_register(engine, 0x00004), 0)
        self.assertEqual(read_register(engine, 0x40008), 0x0F)
        self.assertEqual(read_register(engine, 0x00104), model.EG_CREDITS)
        for address in (0x00110, 0x00114, 0x00100):
            self.assertEqual(read_register(engine, address), 0)
        self.assertEqual(engine.free_slots, model.SLOTS)
        self.assertEqual(engine.tables.group(1).head, 1)
        self.assertEqual(engine.beat(True, bytes(64)), "discarded")

    def test_access_right_after_core_reset(self):
        engine = self.engine
        engine.core_reset()
        self.assertEqual(engine.write(0x10008, 0x0805), model.OKAY)
        self.assertEqual(read_register(engine, 0x10008), 0x0805)

    def test_write_answered_error_is_whole_if_done(self):
        engine = self.engine
        engine.assert_core_reset()
        engine.write(0x20000 + 8 * 3, 0x01234567)
        self.assertEqual(engine.write(0x20004 + 8 * 3, 0x89ABCDEF), model.ERROR)
        self.assertIsNone(engine.tables.nodes[3])
        self.assertEqual(engine.write(0x20004 + 8 * 3, 0x89ABCDEF, done_in_reset=True), model.ERROR)
        self.assertEqual(engine.tables.nodes[3], 0x89ABCDEF01234567)

    def test_fabric_reset(self):
        engine = self.engine
        packet = engine.accept_packet(descriptor(group=1).pack(), counting_header())
        engine.write(0x20000 + 8 * 4, 0x01234567)
        engine.fabric_reset()
        self.assertEqual(read_register(engine, 0x00000), 0x4D524501)
        with self.assertRaises(model.Undefined):
            engine.write(0x20004 + 8 * 4, 0x89ABCDEF)
        engine.run_walk(packet)
        self.assertEqual([engine.send()[0].port for _ in range(2)], [1, 2])
        self.assertEqual(read_register(engine, 0x00114), 2)


class DrainTest(unittest.TestCase):
    """A node reused while a stalled walk still holds a pointer to it."""

    def setUp(self):
        engine = forwarding_engine()
        write_group(engine, 1, head=10)
        write_node(engine, 10, NodeCopy(1, 0, 0), next_node=11)
        write_node(engine, 11, NodeCopy(2, 0, 0))
        write_group(engine, 2, head=20)
        write_node(engine, 20, NodeCopy(40, 0, 0))
        self.engine = engine
        self.packet = engine.accept_packet(descriptor(group=1).pack(), counting_header())

        # Stall the walk after node 10, then unlink node 11
        engine.step_walk(self.packet)
        engine.step_walk(self.packet)
        write_node(engine, 10, NodeCopy(1, 0, 0))

    def ports(self):
        self.engine.run_walk(self.packet)
        return [copy.port for copy in self.packet.pending]

    def test_reuse_without_drain_misdelivers(self):
        write_node(self.engine, 11, NodeCopy(41, 0, 0))
        self.assertEqual(self.ports(), [1, 41])

    def test_reuse_after_drain(self):
        engine = self.engine
        engine.write(0x00100, 1)
        self.assertEqual(read_register(engine, 0x00100), 1)

        # Walks that start after the drain write are not waited for
        later = engine.accept_packet(descriptor(group=2).pack(), counting_header())
        engine.step_walk(later)
        self.assertEqual(later.walk, "active")
        self.assertEqual(self.ports(), [1, 2])
        self.assertEqual(read_register(engine, 0x00100), 0)
        write_node(engine, 11, NodeCopy(41, 0, 0))
        self.assertEqual(later.walk, "active")

    def test_core_reset_clears_drain(self):
        engine = self.engine
        engine.write(0x00100, 1)
        engine.core_reset()
        self.assertEqual(read_register(engine, 0x00100), 0)


class VectorFileTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.vectors = gen_edit_vectors.build_vectors()

    def read_words(self, name):
        with open(os.path.join(CASES, name)) as handle:
            lines = handle.read().splitlines()
        self.assertEqual(lines[0], gen_edit_vectors.BANNER)
        return [int(line, 16) for line in lines[1:]]

    def test_files_match_the_generator(self):
        for name, text in gen_edit_vectors.file_lines(self.vectors).items():
            with self.subTest(name=name):
                with open(os.path.join(CASES, name)) as handle:
                    self.assertEqual(handle.read(), text, f"{name} is stale: rerun model/gen_edit_vectors.py")

    def test_file_shape(self):
        widths = {"edit_hdr_in.hex": 256, "edit_desc_in.hex": 16, "edit_prof.hex": 16, "edit_copy.hex": 16,
                  "edit_hdr_out.hex": 256, "edit_desc_out.hex": 16}
        for name, digits in widths.items():
            with self.subTest(name=name):
                with open(os.path.join(CASES, name)) as handle:
                    lines = handle.read().splitlines()[1:]
                self.assertEqual(len(lines), 64)
                self.assertTrue(all(len(line) == digits for line in lines))

    def test_outputs_follow_from_inputs(self):
        headers = self.read_words("edit_hdr_in.hex")
        descriptors = self.read_words("edit_desc_in.hex")
        profiles = self.read_words("edit_prof.hex")
        copies = self.read_words("edit_copy.hex")
        expected = list(zip(self.read_words("edit_hdr_out.hex"), self.read_words("edit_desc_out.hex")))
        for index, inputs in enumerate(zip(headers, descriptors, profiles, copies)):
            with self.subTest(vector=index):
                self.assertEqual(model.edit_vector(*inputs), expected[index])
                self.assertEqual(inputs[3] >> 19, 0)

    def test_vectors_follow_the_keep_ttl_rule(self):
        headers = self.read_words("edit_hdr_in.hex")
        descriptors = self.read_words("edit_desc_in.hex")
        profiles = self.read_words("edit_prof.hex")
        copies = self.read_words("edit_copy.hex")
        expected = list(zip(self.read_words("edit_hdr_out.hex"), self.read_words("edit_desc_out.hex")))
        kept = []
        edited = []
        for index, inputs in enumerate(zip(headers, descriptors, profiles, copies)):
            header = model.int_to_header(inputs[0])
            offset = model.ipv4_offset(header)
            live = bool(inputs[3] >> 18 & 1) and offset is not None and header[offset + 8] != 0
            keep_ttl = bool(inputs[2] >> 53 & 1)

            # Release 2.1 ignores bit 53, so its output is that of the same profile with the bit clear
            release_2_1 = model.edit_vector(inputs[0], inputs[1], inputs[2] & ~(1 << 53), inputs[3])
            with self.subTest(vector=index):
                if live and keep_ttl:
                    self.assertNotEqual(expected[index], release_2_1)
                    self.assertEqual(expected[index][1] ^ release_2_1[1], 1 << 54)
                    difference = expected[index][0] ^ release_2_1[0]
                    changed = {byte for byte in range(128) if difference >> 8 * byte & 0xFF}
                    place = offset + {model.INSERT: 4, model.STRIP: -4}.get(expected[index][1] >> 52 & 3, 0)
                    self.assertLessEqual(changed, {place + 8, place + 10, place + 11})
                    kept.append(index)
                else:
                    self.assertEqual(expected[index], release_2_1)
                    if live:
                        edited.append(index)
        print(f"\n  {len(kept)} of {len(kept) + len(edited)} routed IPv4 vectors with a live TTL keep it: "
              f"{' '.join(map(str, kept))}")
        self.assertGreaterEqual(len(kept), 4)
        self.assertGreaterEqual(len(edited), 4)

    def test_keep_ttl_bins_need_both_states(self):
        cleared = [dict(vector, profile=dataclasses.replace(vector["profile"], keep_ttl=False))
                   for vector in self.vectors]
        misses = gen_edit_vectors.coverage_misses(cleared)
        for name in ("routed keep TTL", "keep TTL, IP header at byte 22", "routed TTL 0, keep TTL",
                     "unrouted IPv4, keep TTL"):
            self.assertIn(name, misses)
        self.assertNotIn("routed TTL edited", misses)
        kept = [dict(vector, profile=dataclasses.replace(vector["profile"], keep_ttl=True))
                for vector in self.vectors]
        misses = gen_edit_vectors.coverage_misses(kept)
        self.assertIn("routed TTL edited", misses)
        self.assertIn("TTL edited, IP header at byte 22", misses)
        self.assertNotIn("routed keep TTL", misses)

    def test_full_set_covers_every_bin(self):
        self.assertEqual(gen_edit_vectors.coverage_misses(self.vectors), [])

    def test_coverage_check_fails_on_a_partial_set(self):
        misses = gen_edit_vectors.coverage_misses(self.vectors[:8])
        self.assertIn("routed TTL 0", misses)
        self.assertIn("length wrap", misses)

    def test_generator_writes_the_same_files(self):
        with tempfile.TemporaryDirectory() as folder:
            saved = sys.argv
            sys.argv = ["gen_edit_vectors.py", "--out", folder]
            try:
                self.assertEqual(gen_edit_vectors.main(), 0)
            finally:
                sys.argv = saved
            for name in gen_edit_vectors.FILES:
                with open(os.path.join(folder, name)) as fresh, open(os.path.join(CASES, name)) as kept:
                    self.assertEqual(fresh.read(), kept.read())


if __name__ == "__main__":
    unittest.main()
