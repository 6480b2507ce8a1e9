# Spodumene-MRE reference model

from collections import deque
from dataclasses import dataclass, field as dataclass_field

SLOTS = 64
EG_CREDITS = 16
GROUPS = 4096
NODES = 2048
VLANS = 4096
INSTANCES = 64
PROFILES = 256
PORTS = 64
HEADER_BYTES = 128
BEAT_BYTES = 64
WORD_MASK = 0xFFFFFFFF
LENGTH_MASK = 0x3FFF

KEEP = 0
INSERT = 1
REPLACE = 2
STRIP = 3
OPERATION_NAMES = ("keep", "insert", "replace", "strip")

DROP_CONG = "DROP_CONG"
DROP_SRC = "DROP_SRC"
DROP_STATE = "DROP_STATE"
COUNTER_NAMES = ("PKT_IN", "COPY_OUT", DROP_CONG, DROP_SRC, DROP_STATE, "BEAT_DISCARD")

OKAY = 0
ERROR = 1
IDLE = 0
BUSY = 1
NONSEQ = 2
SEQ = 3
SIZE_WORD = 2

ID_VALUE = 0x4D524501


class Undefined(Exception):
    """Raised where the specification gives no outcome for a sequence."""


class Mismatch(Exception):
    """Raised when an observed copy is not one that the specification allows."""


def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# Word formats

class PackedWord:
    """A word format whose fields must each fit their width, so that pack() never spills into a neighbour."""

    WIDTHS = {}

    def __post_init__(self):
        for name, width in self.WIDTHS.items():
            value = getattr(self, name)
            if not isinstance(value, int):
                raise TypeError(f"{type(self).__name__} {name} {value!r} is not an integer")
            if not 0 <= value < 1 << width:
                raise ValueError(f"{type(self).__name__} {name} {value:#x} does not fit its {width}-bit field")


@dataclass(frozen=True)
class Descriptor(PackedWord):
    group: int
    source: int
    length: int
    pointer: int

    WIDTHS = {"group": 12, "source": 6, "length": 14, "pointer": 32}

    @classmethod
    def unpack(cls, word):
        return cls(bits(word, 0, 12), bits(word, 12, 6), bits(word, 18, 14), bits(word, 32, 32))

    def pack(self):
        return self.group | self.source << 12 | self.length << 18 | self.pointer << 32


@dataclass(frozen=True)
class GroupEntry(PackedWord):
    head: int
    valid: bool
    routed: bool
    reserved: int = 0

    WIDTHS = {"head": 11, "valid": 1, "routed": 1, "reserved": 3}

    @classmethod
    def unpack(cls, entry):
        return cls(bits(entry, 0, 11), bool(bits(entry, 11, 1)), bool(bits(entry, 12, 1)), bits(entry, 13, 3))

    def pack(self):
        return self.head | int(self.valid) << 11 | int(self.routed) << 12 | self.reserved << 13


@dataclass(frozen=True)
class NodeCopy(PackedWord):
    port: int
    vlan: int
    profile: int

    WIDTHS = {"port": 6, "vlan": 12, "profile": 8}

    @classmethod
    def unpack(cls, word):
        return cls(bits(word, 0, 6), bits(word, 6, 12), bits(word, 18, 8))

    def pack(self):
        return self.port | self.vlan << 6 | self.profile << 18


@dataclass(frozen=True)
class Node(PackedWord):
    copy0: NodeCopy
    copy1: NodeCopy | None
    next: int

    WIDTHS = {"next": 11}

    @classmethod
    def unpack(cls, word):
        copy1 = NodeCopy.unpack(bits(word, 27, 26)) if bits(word, 26, 1) else None
        return cls(NodeCopy.unpack(bits(word, 0, 26)), copy1, bits(word, 53, 11))

    def pack(self):
        word = self.copy0.pack() | self.next << 53
        if self.copy1 is not None:
            word |= 1 << 26 | self.copy1.pack() << 27
        return word


@dataclass(frozen=True)
class Profile(PackedWord):
    mac: int
    operation: int
    priority: int
    keep_ttl: bool = False
    reserved: int = 0

    WIDTHS = {"mac": 48, "operation": 2, "priority": 3, "keep_ttl": 1, "reserved": 10}

    @classmethod
    def unpack(cls, word):
        return cls(bits(word, 0, 48), bits(word, 48, 2), bits(word, 50, 3), bool(bits(word, 53, 1)),
                   bits(word, 54, 10))

    def pack(self):
        return (self.mac | self.operation << 48 | self.priority << 50 | int(self.keep_ttl) << 53
                | self.reserved << 54)


@dataclass(frozen=True)
class CopyDescriptor(PackedWord):
    pointer: int
    length: int
    port: int
    operation: int
    ttl_edited: bool
    mac_edited: bool
    header_bytes: int

    WIDTHS = {"pointer": 32, "length": 14, "port": 6, "operation": 2, "ttl_edited": 1, "mac_edited": 1,
              "header_bytes": 8}

    @classmethod
    def unpack(cls, word):
        return cls(bits(word, 0, 32), bits(word, 32, 14), bits(word, 46, 6), bits(word, 52, 2),
                   bool(bits(word, 54, 1)), bool(bits(word, 55, 1)), bits(word, 56, 8))

    def pack(self):
        return (self.pointer | self.length << 32 | self.port << 46 | self.operation << 52
                | int(self.ttl_edited) << 54 | int(self.mac_edited) << 55 | self.header_bytes << 56)


def header_to_int(header):
    return int.from_bytes(bytes(header), "little")


def int_to_header(value):
    return value.to_bytes(HEADER_BYTES, "little")


# Editing

def is_tagged(header):
    return header[12] == 0x81 and header[13] == 0x00


def performed_operation(profile_operation, tagged):
    if profile_operation == REPLACE and not tagged:
        return INSERT
    if profile_operation == STRIP and not tagged:
        return KEEP
    return profile_operation


def ipv4_offset(header):
    """Offset of the IP header in the stored header, or None if it is not IPv4."""
    ethertype_at = 16 if is_tagged(header) else 12
    if header[ethertype_at] != 0x08 or header[ethertype_at + 1] != 0x00:
        return None
    if header[ethertype_at + 2] >> 4 != 4:
        return None
    return ethertype_at + 2


def update_checksum(checksum):
    """Incremental checksum for a TTL decrement, HC' = ~(~HC + 0xFEFF)."""
    total = (~checksum & 0xFFFF) + 0xFEFF
    total = (total & 0xFFFF) + (total >> 16)
    total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def edit(header, descriptor, port, vlan, profile, routed):
    """Return the edited header (bytes) and its CopyDescriptor."""
    source = bytes(header)
    if len(source) != HEADER_BYTES:
        raise ValueError("a header has 128 bytes")
    tagged = is_tagged(source)
    operation = performed_operation(profile.operation, tagged)
    edited = bytearray(source)

    # Apply the tag operation
    if operation == INSERT:
        edited[12:16] = bytes((0x81, 0x00, profile.priority << 5 | vlan >> 8, vlan & 0xFF))
        edited[16:128] = source[12:124]
    elif operation == REPLACE:
        edited[14] = profile.priority << 5 | (source[14] & 0x10) | vlan >> 8
        edited[15] = vlan & 0xFF
    elif operation == STRIP:
        edited[12:124] = source[16:128]
        edited[124:128] = bytes(4)

    # Replace the source MAC
    if routed:
        edited[6:12] = profile.mac.to_bytes(6, "big")

    # Decrement TTL on routed IPv4, unless the profile keeps it
    ttl_edited = False
    offset = ipv4_offset(source)
    if routed and offset is not None and not profile.keep_ttl:
        shift = {INSERT: 4, STRIP: -4}.get(operation, 0)
        ip = offset + shift
        if edited[ip + 8] != 0:
            edited[ip + 8] -= 1
            checksum = update_checksum(edited[ip + 10] << 8 | edited[ip + 11])
            edited[ip + 10] = checksum >> 8
            edited[ip + 11] = checksum & 0xFF
            ttl_edited = True

    # Build the copy descriptor
    pointer = descriptor.pointer
    length = descriptor.length
    if operation == INSERT:
        pointer = (pointer - 4) & WORD_MASK
        length = (length + 4) & LENGTH_MASK
    elif operation == STRIP:
        length = (length - 4) & LENGTH_MASK
    header_bytes = min(length, 124 if operation == STRIP else 128)
    copy_descriptor = CopyDescriptor(pointer, length, port, operation, ttl_edited, bool(routed), header_bytes)
    return bytes(edited), copy_descriptor


def edit_vector(header_word, descriptor_word, profile_word, copy_word):
    """The editor as seen by its vector files: integers in, integers out."""
    routed = bool(bits(copy_word, 18, 1))
    header, copy_descriptor = edit(int_to_header(header_word), Descriptor.unpack(descriptor_word),
                                   bits(copy_word, 0, 6), bits(copy_word, 6, 12),
                                   Profile.unpack(profile_word), routed)
    return header_to_int(header), copy_descriptor.pack()


# Tables

class Tables:
    """Entry-level view of the five tables. None marks an entry never written."""

    def __init__(self, fill=None):
        self.groups = [fill] * GROUPS
        self.nodes = [fill] * NODES
        self.vlans = [fill] * VLANS
        self.port_state = [[fill, fill] for _ in range(INSTANCES)]
        self.profiles = [fill] * PROFILES

    @staticmethod
    def _known(value, what):
        if value is None:
            raise Undefined(f"{what} is read before it was written")
        return value

    def group(self, number):
        return GroupEntry.unpack(self._known(self.groups[number], f"group {number}"))

    def node(self, number):
        return Node.unpack(self._known(self.nodes[number], f"node {number}"))

    def instance(self, vlan):
        return self._known(self.vlans[vlan], f"VLAN {vlan}") & 0x3F

    def forwards(self, instance, port):
        half = self._known(self.port_state[instance][port >> 5], f"port state {instance}")
        return bool(half >> (port & 31) & 1)

    def profile(self, number):
        return Profile.unpack(self._known(self.profiles[number], f"profile {number}"))

    def set_port_state(self, instance, word):
        self.port_state[instance] = [word & WORD_MASK, word >> 32 & WORD_MASK]


# Walk and prune

def prune_reason(copy, source_port, drop_vector, tables):
    """First reason that drops a copy, or None when it is sent."""
    if drop_vector >> copy.port & 1:
        return DROP_CONG
    if copy.port == source_port:
        return DROP_SRC
    if not tables.forwards(tables.instance(copy.vlan), copy.port):
        return DROP_STATE
    return None


@dataclass
class Copy:
    packet: int
    index: int
    port: int
    vlan: int
    profile: int
    routed: bool


@dataclass
class Packet:
    number: int
    descriptor: Descriptor
    beat0: bytes
    beat1: bytes | None = None
    walk: str = "queued"
    routed: bool = False
    next_node: int = 0
    nodes_read: int = 0
    copies_judged: int = 0
    pending: deque = dataclass_field(default_factory=deque)
    sent: list = dataclass_field(default_factory=list)
    dropped: list = dataclass_field(default_factory=list)

    @property
    def header(self):
        return None if self.beat1 is None else self.beat0 + self.beat1

    @property
    def done(self):
        return self.walk == "ended" and not self.pending and self.beat1 is not None


# Block

class Engine:
    """Transaction-level model of the block, its registers and both resets."""

    def __init__(self, tables=None, eg_credits=EG_CREDITS):
        self.tables = tables if tables is not None else Tables()
        self.eg_credits = eg_credits
        self.drop_vector = 0
        self.core_in_reset = False
        self.held_node_low = None
        self.held_profile_low = None
        self.packet_count = 0
        self._clear_core()

    def _clear_core(self):
        self.credits = self.eg_credits
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.packets = []
        self.open_packet = None
        self.drain_walks = set()
        self.departures = []

    def _count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & WORD_MASK

    # Resets

    def assert_core_reset(self):
        self.core_in_reset = True
        self._clear_core()

    def release_core_reset(self):
        self.core_in_reset = False

    def core_reset(self):
        self.assert_core_reset()
        self.release_core_reset()

    def fabric_reset(self):
        self.held_node_low = None
        self.held_profile_low = None

    # Ingress

    @property
    def free_slots(self):
        return SLOTS - len(self.packets)

    @property
    def expecting_beat1(self):
        return self.open_packet is not None

    def ing_ready(self):
        if self.core_in_reset:
            return False
        return self.expecting_beat1 or self.free_slots > 0

    def beat(self, last, data, descriptor=0):
        """Offer one beat. Returns None if not accepted, else 'beat0', 'beat1' or 'discarded'."""
        if not self.ing_ready():
            return None
        data = bytes(data)
        if len(data) != BEAT_BYTES:
            raise ValueError("a beat has 64 bytes")

        # Close an open packet whatever ing_last says
        if self.expecting_beat1:
            self.open_packet.beat1 = data
            self.open_packet = None
            self._retire()
            return "beat1"

        # Discard a beat 1 that arrives when beat 0 is expected
        if last:
            self._count("BEAT_DISCARD")
            return "discarded"

        packet = Packet(self.packet_count, Descriptor.unpack(descriptor), data)
        self.packet_count += 1
        self.packets.append(packet)
        self.open_packet = packet
        self._count("PKT_IN")
        return "beat0"

    def accept_packet(self, descriptor, header):
        """Offer both beats of one packet; returns the Packet, or None if beat 0 was refused."""
        header = bytes(header)
        if self.beat(False, header[:BEAT_BYTES], descriptor) != "beat0":
            return None
        packet = self.packets[-1]
        self.beat(True, header[BEAT_BYTES:])
        return packet

    # Walker

    def active_walks(self):
        return {packet.number for packet in self.packets if packet.walk == "active"}

    def step_walk(self, packet):
        """One walker access for a packet: its group read, or its next node read."""
        if packet.walk == "ended":
            return []
        if packet.walk == "queued":
            entry = self.tables.group(packet.descriptor.group)
            packet.routed = entry.routed
            packet.next_node = entry.head
            packet.walk = "active" if entry.valid else "ended"
            self._retire()
            return []

        if packet.nodes_read >= NODES:
            raise Undefined(f"the list of group {packet.descriptor.group} does not end")
        node = self.tables.node(packet.next_node)
        packet.nodes_read += 1
        judged = []
        for node_copy in (node.copy0, node.copy1):
            if node_copy is None:
                continue
            copy = Copy(packet.number, packet.copies_judged, node_copy.port, node_copy.vlan,
                        node_copy.profile, packet.routed)
            packet.copies_judged += 1
            reason = prune_reason(node_copy, packet.descriptor.source, self.drop_vector, self.tables)
            if reason is None:
                packet.pending.append(copy)
            else:
                packet.dropped.append((copy, reason))
                self._count(reason)
            judged.append((copy, reason))
        packet.next_node = node.next
        if node.next == 0:
            packet.walk = "ended"
        self._retire()
        return judged

    def run_walk(self, packet):
        judged = []
        while packet.walk != "ended":
            judged += self.step_walk(packet)
        return judged

    def run_walks(self):
        for packet in list(self.packets):
            self.run_walk(packet)

    def _retire(self):
        self.packets = [packet for packet in self.packets if not packet.done]

    # Editor and credits

    def _edit(self, packet, copy):
        profile = self.tables.profile(copy.profile)
        return edit(packet.header, packet.descriptor, copy.port, copy.vlan, profile, copy.routed)

    def ready_packets(self):
        return [packet for packet in self.packets if packet.pending and packet.header is not None]

    def send(self, packet=None):
        """Send one copy: the given packet's next, or the oldest ready one. Returns (copy, header, descriptor)."""
        if self.core_in_reset or self.credits == 0:
            return None
        if packet is None:
            ready = self.ready_packets()
            if not ready:
                return None
            packet = ready[0]
        elif not packet.pending or packet.header is None:
            return None
        self._check_order(packet, packet.pending[0])
        return self._depart(packet)

    def _check_order(self, packet, copy):
        for earlier in self.packets:
            if earlier.number >= packet.number:
                break
            if earlier.descriptor.group != packet.descriptor.group:
                continue
            if earlier.walk != "ended":
                raise Undefined(f"packet {earlier.number} of the same group has not finished its walk")
            for waiting in earlier.pending:
                if (waiting.port, waiting.vlan) == (copy.port, copy.vlan):
                    raise Mismatch(f"packet {packet.number} passes packet {earlier.number} "
                                   f"on port {copy.port}, VLAN {copy.vlan}")

    def _depart(self, packet):
        copy = packet.pending[0]
        header, copy_descriptor = self._edit(packet, copy)
        packet.pending.popleft()
        packet.sent.append(copy)
        self.credits -= 1
        self._count("COPY_OUT")
        self.departures.append(copy)
        self._retire()
        return copy, header, copy_descriptor

    def match(self, header, copy_descriptor_word):
        """Scoreboard: consume the copy that the block sent, or raise Mismatch."""
        if self.core_in_reset:
            raise Mismatch("a copy left while the core was in reset")
        if self.credits == 0:
            raise Mismatch("a copy left with no credit")
        self.run_walks()
        header = bytes(header)
        for packet in self.ready_packets():
            expected_header, expected_descriptor = self._edit(packet, packet.pending[0])
            if expected_header == header and expected_descriptor.pack() == copy_descriptor_word:
                self._check_order(packet, packet.pending[0])
                return self._depart(packet)
        raise Mismatch("no packet in flight has this copy next")

    def credit_return(self):
        if self.core_in_reset:
            return
        if self.credits >= self.eg_credits:
            raise Undefined("the egress queue returned more credits than it took copies")
        self.credits += 1

    # Control registers

    REGISTERS = (
        ("ID", 0x00000, 1, 4, "RO", "hclk", "hclk"),
        ("STATUS", 0x00004, 1, 4, "RO", "hclk", "hclk"),
        ("DRAIN", 0x00100, 1, 4, "RW", "core", "core"),
        ("CREDITS", 0x00104, 1, 4, "RO", "core", "core"),
        ("PKT_IN", 0x00110, 1, 4, "RO", "core", "core"),
        ("COPY_OUT", 0x00114, 1, 4, "RO", "core", "core"),
        ("DROP_CONG", 0x00118, 1, 4, "RO", "core", "core"),
        ("DROP_SRC", 0x0011C, 1, 4, "RO", "core", "core"),
        ("DROP_STATE", 0x00120, 1, 4, "RO", "core", "core"),
        ("BEAT_DISCARD", 0x00124, 1, 4, "RO", "core", "core"),
        ("GROUP", 0x10000, GROUPS, 4, "RW", "core", "core"),
        ("NODE_LO", 0x20000, NODES, 8, "RW", "hclk", "core"),
        ("NODE_HI", 0x20004, NODES, 8, "RW", "core", "core"),
        ("VLAN", 0x30000, VLANS, 4, "RW", "core", "core"),
        ("PSTATE_LO", 0x40000, INSTANCES, 8, "RW", "hclk", "core"),
        ("PSTATE_HI", 0x40004, INSTANCES, 8, "RW", "hclk", "core"),
        ("PROF_LO", 0x50000, PROFILES, 8, "RW", "hclk", "core"),
        ("PROF_HI", 0x50004, PROFILES, 8, "RW", "core", "core"),
    )

    @classmethod
    def decode(cls, address):
        """Register name, index, access and the sides that serve a write and a read."""
        offset = address & 0xFFFFF
        for name, base, count, stride, access, write_side, read_side in cls.REGISTERS:
            if base <= offset < base + count * stride and (offset - base) % stride == 0:
                return name, (offset - base) // stride, access, write_side, read_side
        return None

    def ahb(self, trans, write, address, size=SIZE_WORD, wdata=0, done_in_reset=False):
        """One AHB-Lite transfer. Returns (hresp, hrdata). done_in_reset picks the outcome of a
        core-side write answered with ERROR during a core reset."""
        if trans in (IDLE, BUSY):
            return OKAY, 0
        if size != SIZE_WORD or address & 3:
            return ERROR, 0
        decoded = self.decode(address)
        if decoded is None:
            return ERROR, 0
        name, index, access, write_side, read_side = decoded
        side = write_side if write else read_side
        if side == "core" and self.core_in_reset:
            if write and access == "RW" and done_in_reset:
                self._write(name, index, wdata & WORD_MASK)
            return ERROR, 0
        if write:
            if access == "RW":
                self._write(name, index, wdata & WORD_MASK)
            return OKAY, 0
        return OKAY, self._read(name, index)

    def write(self, address, data, **options):
        return self.ahb(NONSEQ, True, address, wdata=data, **options)[0]

    def read(self, address):
        return self.ahb(NONSEQ, False, address)

    def _write(self, name, index, data):
        tables = self.tables
        if name == "DRAIN":
            self.drain_walks = self.active_walks()
        elif name == "GROUP":
            tables.groups[index] = data & 0xFFFF
        elif name == "NODE_LO":
            self.held_node_low = data
        elif name == "NODE_HI":
            if self.held_node_low is None:
                raise Undefined("NODE_HI written with no low word held")
            tables.nodes[index] = data << 32 | self.held_node_low
        elif name == "VLAN":
            tables.vlans[index] = data & 0xFF
        elif name == "PSTATE_LO":
            tables.port_state[index][0] = data
        elif name == "PSTATE_HI":
            tables.port_state[index][1] = data
        elif name == "PROF_LO":
            self.held_profile_low = data
        elif name == "PROF_HI":
            if self.held_profile_low is None:
                raise Undefined("PROF_HI written with no low word held")
            tables.profiles[index] = data << 32 | self.held_profile_low

    def _read(self, name, index):
        tables = self.tables
        if name == "ID":
            return ID_VALUE
        if name == "STATUS":
            return int(self.core_in_reset)
        if name == "DRAIN":
            return int(bool(self.drain_walks & self.active_walks()))
        if name == "CREDITS":
            return self.credits & 0x1F
        if name in self.counters:
            return self.counters[name]
        if name == "GROUP":
            return tables._known(tables.groups[index], f"group {index}")
        if name in ("NODE_LO", "NODE_HI"):
            word = tables._known(tables.nodes[index], f"node {index}")
            return word & WORD_MASK if name == "NODE_LO" else word >> 32
        if name == "VLAN":
            return tables._known(tables.vlans[index], f"VLAN {index}")
        if name in ("PSTATE_LO", "PSTATE_HI"):
            half = 0 if name == "PSTATE_LO" else 1
            return tables._known(tables.port_state[index][half], f"port state {index}")
        if name in ("PROF_LO", "PROF_HI"):
            word = tables._known(tables.profiles[index], f"profile {index}")
            return word & WORD_MASK if name == "PROF_LO" else word >> 32
        raise AssertionError(name)
