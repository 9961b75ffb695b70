# ---------------------------------------------------------------------------
# support.py : reference formats, frames and scenarios for model tests
# ---------------------------------------------------------------------------
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
if str(ROOT / "model") not in sys.path:
    sys.path.insert(0, str(ROOT / "model"))

from vnet import engine, play, record, scenario          # noqa: E402
from vnet.h3_matrix import H3_ROWS                       # noqa: E402

BUCKETS = 419_430
MAPPED = 0xFFFF << 32

# ===========================================================================
# Packed structs, typed from vnet_pkg.sv (first field in the top bits)
# ===========================================================================

CPL = [("op", 3), ("result", 3), ("key", 160), ("value", 128), ("nexthop", 10), ("prefix_flag", 1),
       ("ingress", 3), ("frame_tag", 8), ("frame_words", 8), ("update_seq", 16), ("entry", 8),
       ("gen", 8), ("reply", 5)]
DEC = [("ingress", 3), ("frame_tag", 8), ("action", 3), ("reason", 3), ("key", 160),
       ("value", 128), ("nexthop", 10), ("desc", 9), ("entry", 8), ("gen", 8),
       ("overload", 1)]

# header fields by message type: (name, msb, lsb) of the 128-bit header word
HEADERS = {
    0x01: [("vni", 103, 80)],
    0x02: [("port", 103, 102), ("returned", 101, 101), ("entry", 100, 93), ("gen", 92, 85)],
    0x03: [("op", 103, 101), ("seq", 100, 85)],
    0x04: [("entry", 103, 96), ("gen", 95, 88), ("absent", 87, 87), ("write_slot", 86, 86),
           ("fill_line", 85, 85), ("slot", 84, 83), ("seq", 82, 67)],
    0x05: [("addr", 103, 88), ("data", 87, 56), ("tag", 55, 40)],
    0x06: [("addr", 103, 88), ("data", 87, 56), ("tag", 55, 40)],
    0x07: [("entry", 103, 96), ("gen", 95, 88), ("returned", 87, 87)],
    0x81: [("port", 103, 102), ("vni", 101, 78)],
    0x82: [("ingress", 103, 101), ("reason", 100, 97), ("vni", 96, 73)],
    0x83: [("ingress", 103, 101), ("entry", 100, 93), ("gen", 92, 85), ("overload", 84, 84)],
    0x84: [("ingress", 103, 101), ("entry", 100, 93), ("gen", 92, 85), ("overload", 84, 84)],
    0x85: [("seq", 103, 88), ("result", 87, 85)],
    0x86: [("addr", 103, 88), ("data", 87, 56), ("tag", 55, 40)],
    0x88: [("ingress", 103, 101), ("entry", 100, 93), ("gen", 92, 85), ("overload", 84, 84)],
}

RESULT = {"HIT": 0, "PREFIX": 1, "HOST": 2, "OVERLOAD": 3, "DONE": 4, "FULL": 5, "NOT_FOUND": 6}
ACTION = {"FORWARD": 0, "PREFIX": 1, "HOLD": 2, "PUNT": 3, "DROP": 4, "NOROUTE": 5}
DROP = {"NONE": 0, "LIST_FULL": 1, "NO_ENTRY": 2, "LINK_DOWN": 3, "EXPIRED": 4, "RESET": 5}


def pack_struct(layout, **fields):
    value = 0
    for name, bits in layout:
        field = fields.get(name, 0)
        assert 0 <= field < (1 << bits), name
        value = (value << bits) | field
    return value


def unpack_struct(layout, value):
    total = sum(bits for _, bits in layout)
    fields = {}
    for name, bits in layout:
        total -= bits
        fields[name] = (value >> total) & ((1 << bits) - 1)
    return fields


def header_word(kind, length, **fields):
    word = (kind << 120) | (length << 104)
    for name, msb, lsb in HEADERS[kind]:
        value = fields.pop(name, 0)
        assert value < (1 << (msb - lsb + 1)), name
        word |= value << lsb
    assert not fields, fields
    return word.to_bytes(16, "big")


def header_fields(data):
    word = int.from_bytes(data[:16], "big")
    fields = {"kind": word >> 120, "length": (word >> 104) & 0xFFFF}
    used = (0xFFFFFF << 104)
    for name, msb, lsb in HEADERS.get(fields["kind"], []):
        mask = (1 << (msb - lsb + 1)) - 1
        fields[name] = (word >> lsb) & mask
        used |= mask << lsb
    fields["zero_bits"] = word & ~used & ((1 << 128) - 1)
    return fields


# ===========================================================================
# Keys, metadata, slots
# ===========================================================================

def key_of(vni, address, ipv6=False):
    return (vni << 136) | (int(ipv6) << 135) | address


def meta_of(valid=1, prefix=0, nexthop=0, overflow=0):
    return (valid << 31) | (prefix << 30) | (nexthop << 8) | overflow


def slot_bytes(key, value, meta):
    return key.to_bytes(20, "big") + value.to_bytes(16, "big") + meta.to_bytes(4, "big")


def mapped(ipv4):
    return MAPPED | ipv4


# ===========================================================================
# H3 and range reduction
# ===========================================================================

def h3_reference(word):
    hash_value = 0
    for bit in range(160):
        if (word >> bit) & 1:
            hash_value ^= H3_ROWS[bit]
    return hash_value


def bucket_reference(hash_value):
    return ((hash_value >> 1) * BUCKETS) >> 31


def locate_reference(key):
    hash_value = h3_reference(key)
    return hash_value & 1, bucket_reference(hash_value)


def kernel_vectors(free_bits):
    """Nonzero words over ``free_bits`` whose H3 is zero, one per kernel
    dimension, found by Gaussian elimination over GF(2)."""
    pivots = {}          # pivot bit of hash -> (row value, combination)
    kernel = []
    for bit in free_bits:
        row, combination = H3_ROWS[bit], 1 << bit
        while row:
            top = row.bit_length() - 1
            if top not in pivots:
                pivots[top] = (row, combination)
                break
            pivot_row, pivot_combination = pivots[top]
            row ^= pivot_row
            combination ^= pivot_combination
        if not row:
            kernel.append(combination)
    return kernel


def colliding_keys(key, count, free_bits=range(32, 96)):
    """Keys with the hash of ``key`` (so the same channel and bucket).
    The default free bits are addr[95:32], so an IPv6 base key is expected."""
    kernel = kernel_vectors(free_bits)
    keys = []
    for vector in kernel[:count]:
        keys.append(key ^ vector)
    assert len(keys) == count
    return keys


def keys_in_channel(channel, count, vni=500, start=0x0a010000, used=()):
    """IPv4 keys of one channel, each in its own bucket."""
    keys, buckets = [], {locate_reference(k)[1] for k in used}
    address = start
    while len(keys) < count:
        key = key_of(vni, address)
        where = locate_reference(key)
        if where[0] == channel and where[1] not in buckets:
            keys.append(key)
            buckets.add(where[1])
        address += 1
    return keys


# ===========================================================================
# Frames
# ===========================================================================

def checksum(data):
    if len(data) % 2:
        data += b"\x00"
    total = 0
    for index in range(0, len(data), 2):
        total += (data[index] << 8) | data[index + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def ethernet(destination, source, ethertype, payload, vlan=None):
    header = destination.to_bytes(6, "big") + source.to_bytes(6, "big")
    if vlan is not None:
        header += b"\x81\x00" + vlan.to_bytes(2, "big")
    return header + ethertype.to_bytes(2, "big") + payload


def ipv4_packet(source, destination, protocol, payload, flags_offset=0x4000, ttl=64,
                identification=0, version_ihl=0x45, options=b""):
    length = 20 + len(options) + len(payload)
    header = bytes([version_ihl, 0]) + length.to_bytes(2, "big") + identification.to_bytes(2, "big")
    header += flags_offset.to_bytes(2, "big") + bytes([ttl, protocol]) + b"\x00\x00"
    header += source.to_bytes(4, "big") + destination.to_bytes(4, "big") + options
    header = header[:10] + checksum(header).to_bytes(2, "big") + header[12:]
    return header + payload


def ipv6_packet(source, destination, next_header, payload, flow_label=0, hop_limit=64):
    first = (6 << 28) | flow_label
    return (first.to_bytes(4, "big") + len(payload).to_bytes(2, "big") + bytes([next_header, hop_limit])
            + source.to_bytes(16, "big") + destination.to_bytes(16, "big") + payload)


def udp_datagram(source_port, destination_port, payload, checksum_value=0):
    return (source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")
            + (8 + len(payload)).to_bytes(2, "big") + checksum_value.to_bytes(2, "big") + payload)


def tcp_segment(source_port, destination_port, payload):
    return (source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big") + bytes(8)
            + bytes([0x50, 0x10]) + b"\xff\xff" + bytes(4) + payload)


TENANT_DST_MAC = 0x020000000001
TENANT_SRC_MAC = 0x020000000002


def inner_ipv4(source, destination, payload=b"payload-0", source_port=1000, destination_port=2000,
               protocol=17, vlan=None):
    if protocol == 17:
        l4 = udp_datagram(source_port, destination_port, payload)
    elif protocol == 6:
        l4 = tcp_segment(source_port, destination_port, payload)
    else:
        l4 = payload
    return ethernet(TENANT_DST_MAC, TENANT_SRC_MAC, 0x0800, ipv4_packet(source, destination, protocol, l4),
                    vlan=vlan)


def inner_ipv6(source, destination, payload=b"payload-0", source_port=1000, destination_port=2000,
               protocol=17):
    if protocol == 17:
        l4 = udp_datagram(source_port, destination_port, payload)
    elif protocol == 6:
        l4 = tcp_segment(source_port, destination_port, payload)
    else:
        l4 = payload
    return ethernet(TENANT_DST_MAC, TENANT_SRC_MAC, 0x86DD, ipv6_packet(source, destination, protocol, l4))


def flow_word(source, destination, source_port, destination_port, protocol):
    return ((source ^ destination) << 32) | ((source_port ^ destination_port) << 16) | (protocol << 8)


def ipv6_udp_checksum(source, destination, udp):
    pseudo = (source.to_bytes(16, "big") + destination.to_bytes(16, "big") + len(udp).to_bytes(4, "big")
              + bytes([0, 0, 0, 17]))
    value = checksum(pseudo + udp)
    return 0xFFFF if value == 0 else value


def vxlan_expected(inner, vni, value, destination_mac, source_mac, underlay_ipv4, underlay_ipv6,
                   flow_hash, vxlan_port=4789):
    """Outer frame built field by field from the encapsulation table."""
    vxlan = bytes([0x08, 0, 0, 0]) + vni.to_bytes(3, "big") + b"\x00"
    source_port = 0xC000 | (flow_hash & 0x3FFF)
    udp_length = 8 + len(vxlan) + len(inner)
    if value >> 32 == 0xFFFF:
        udp = (source_port.to_bytes(2, "big") + vxlan_port.to_bytes(2, "big") + udp_length.to_bytes(2, "big")
               + b"\x00\x00" + vxlan + inner)
        header = bytearray([0x45, 0x00]) + (20 + udp_length).to_bytes(2, "big") + bytes([0, 0, 0x40, 0x00, 64, 17, 0, 0])
        header += underlay_ipv4.to_bytes(4, "big") + (value & 0xFFFFFFFF).to_bytes(4, "big")
        header[10:12] = checksum(bytes(header)).to_bytes(2, "big")
        return ethernet(destination_mac, source_mac, 0x0800, bytes(header) + udp)
    udp = (source_port.to_bytes(2, "big") + vxlan_port.to_bytes(2, "big") + udp_length.to_bytes(2, "big")
           + b"\x00\x00" + vxlan + inner)
    udp = udp[:6] + ipv6_udp_checksum(underlay_ipv6, value, udp).to_bytes(2, "big") + udp[8:]
    first = (6 << 28) | ((flow_hash >> 12) & 0xFFFFF)
    header = (first.to_bytes(4, "big") + udp_length.to_bytes(2, "big") + bytes([17, 64])
              + underlay_ipv6.to_bytes(16, "big") + value.to_bytes(16, "big"))
    return ethernet(destination_mac, source_mac, 0x86DD, header + udp)


# ===========================================================================
# Scenarios and records
# ===========================================================================

PORT_MAC = [0x02005E000A00 + port for port in range(4)]
UNDERLAY_IPV4 = 0xC0000201
UNDERLAY_IPV6 = 0x20010DB800FF00000000000000000001
NEXTHOP_MAC = [0x02AA00000000 + index for index in range(8)]


class Plan:
    """Scenario text assembled line by line."""

    def __init__(self, name="test", hold_bound_ns=200_000, reply_ns=20_000, punt_ns=20_000,
                 query_ns=5_000):
        self.config = [f"name {name}"]
        for port in range(4):
            self.config.append(f"port_mac {port} {PORT_MAC[port]:012x}")
        self.config += [f"underlay_ipv4 {UNDERLAY_IPV4:08x}", f"underlay_ipv6 {UNDERLAY_IPV6:032x}",
                        "vxlan_port 4789", f"hold_bound_ns {hold_bound_ns}",
                        f"host_reply_ns {reply_ns}", f"host_punt_ns {punt_ns}",
                        f"host_query_ns {query_ns}", "host_retry_ns 0"]
        for index in range(8):
            self.config.append(f"nexthop {index} {index % 4} {NEXTHOP_MAC[index]:012x}")
        self.keys = set()
        self.events = []

    def key(self, key):
        if key not in self.keys:
            self.keys.add(key)
            channel, bucket = locate_reference(key)
            self.config.append(f"key {key:040x} {channel} {bucket}")
        return locate_reference(key)

    def slot(self, key, value, nexthop, slot=0, prefix=0):
        channel, bucket = self.key(key)
        self.config.append(f"slot {channel} {bucket} {slot} {key:040x} {value:032x} "
                           f"{meta_of(1, prefix, nexthop):08x}")

    def overflow(self, key):
        channel, bucket = self.key(key)
        self.config.append(f"overflow {channel} {bucket}")

    def host(self, key, value, nexthop, slot=None, prefix=0):
        self.key(key)
        self.config.append(f"host {key:040x} {value:032x} {meta_of(1, prefix, nexthop):08x} "
                           f"{'-' if slot is None else slot}")

    def route(self, vni, family, prefix, length, value, nexthop):
        self.config.append(f"route {vni} {family} {prefix:032x} {length} {value:032x} {nexthop}")

    def reply(self, key, delay_ns, lose=0):
        self.key(key)
        self.config.append(f"reply {key:040x} {delay_ns} {lose}")

    def tenant(self, time, vni, frame, return_port=None, return_frame=b""):
        port = "-" if return_port is None else str(return_port)
        self.events.append(f"{time} tenant {vni} {frame.hex()} {port} {return_frame.hex() or '-'}")

    def port_in(self, time, port, frame):
        self.events.append(f"{time} port_in {port} {frame.hex()} -")

    def update(self, time, op, seq, key, value=0, nexthop=0, prefix=0):
        self.key(key)
        self.events.append(f"{time} update {op} {seq} {key:040x} {value:032x} "
                           f"{meta_of(1, prefix, nexthop):08x}")

    def text(self, end_ns=None):
        last = max([int(event.split()[0]) for event in self.events] + [0])
        end = f"{end_ns if end_ns is not None else last + 1000} end"
        events = sorted(self.events, key=lambda event: int(event.split()[0]))
        return "vnet-scenario 1\n" + "\n".join(self.config + events + [end]) + "\n"


class Run:
    """A scenario played by the reference run, with its record decoded."""

    def __init__(self, plan_text):
        self.plan_text = plan_text
        self.scenario = scenario.parse(plan_text)
        self.record_text = play.Play(self.scenario).run()
        self.lines = []
        for raw in self.record_text.splitlines()[1:]:
            parts = raw.split()
            time, kind, fields = int(parts[0]), parts[1], parts[2:]
            self.lines.append((time, kind, fields))

    def of(self, kind):
        return [(time, fields) for time, line_kind, fields in self.lines if line_kind == kind]

    def cpls(self):
        return [(time, int(fields[0]), unpack_struct(CPL, int(fields[1], 16))) for time, fields in self.of("cpl")]

    def decs(self, kind="dec"):
        return [(time, unpack_struct(DEC, int(fields[0], 16))) for time, fields in self.of(kind)]

    def messages(self, direction, kind=None):
        found = []
        for time, fields in self.of(direction):
            data = bytes.fromhex(fields[1])
            if kind is None or data[0] == kind:
                found.append((time, int(fields[0]), data))
        return found

    def port_out(self, port=None):
        return [(time, int(fields[0]), bytes.fromhex(fields[1])) for time, fields in self.of("port_out")
                if port is None or int(fields[0]) == port]

    def check(self, text=None):
        return engine.Checker(self.scenario, record.parse(text or self.record_text)).run()


def check_text(plan_text, record_text):
    return engine.Checker(scenario.parse(plan_text), record.parse(record_text)).run()
