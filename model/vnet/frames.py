# ---------------------------------------------------------------------------
# frames.py : inner frame parsing, VXLAN encapsulation and decapsulation
# ---------------------------------------------------------------------------
"""Frame bytes of the tunnels.

``parse_inner(frame)`` returns an ``Inner`` or raises ``Malformed``.
``encapsulate(...)`` builds the outer frame of an outbound FORWARD.
``decapsulate(...)`` classifies a frame received on a port and returns an
``Outer`` or raises ``NotVxlan`` or ``Malformed``.
"""
import dataclasses

from . import hashing, pkg

ETH_IPV4 = 0x0800
ETH_IPV6 = 0x86DD
ETH_VLAN = 0x8100
PROTO_TCP = 6
PROTO_UDP = 17
IPV6_FRAGMENT = 44
MAPPED_PREFIX = 0xFFFF << 32


class Malformed(ValueError):
    pass


class NotVxlan(ValueError):
    pass


@dataclasses.dataclass
class Inner:
    ipv6: bool
    source: int
    destination: int
    protocol: int
    source_port: int
    destination_port: int

    def flow_hash(self):
        return hashing.flow_hash(self.source, self.destination, self.source_port,
                                 self.destination_port, self.protocol)


@dataclasses.dataclass
class Outer:
    vni: int
    inner: bytes
    parsed: Inner
    source_value: int     # outer source in the value's form


def _u16(data, offset):
    return int.from_bytes(data[offset:offset + 2], "big")


def _l3_offset(frame, error):
    if len(frame) < 14:
        raise error("frame shorter than an Ethernet header")
    ethertype = _u16(frame, 12)
    offset = 14
    if ethertype == ETH_VLAN:
        if len(frame) < 18:
            raise error("VLAN tag cut short")
        ethertype = _u16(frame, 16)
        offset = 18
    return ethertype, offset


def parse_inner(frame):
    ethertype, l3 = _l3_offset(frame, Malformed)
    if ethertype == ETH_IPV4:
        if len(frame) < l3 + 20:
            raise Malformed("IPv4 header cut short")
        ihl = frame[l3] & 0xF
        l4 = l3 + 4 * ihl
        protocol = frame[l3 + 9]
        flags_offset = _u16(frame, l3 + 6)
        fragment = bool(flags_offset & 0x2000) or bool(flags_offset & 0x1FFF)
        fragment = fragment or ihl < 5
        source = int.from_bytes(frame[l3 + 12:l3 + 16], "big")
        destination = int.from_bytes(frame[l3 + 16:l3 + 20], "big")
        ipv6 = False
    elif ethertype == ETH_IPV6:
        if len(frame) < l3 + 40:
            raise Malformed("IPv6 header cut short")
        protocol = frame[l3 + 6]
        fragment = protocol == IPV6_FRAGMENT
        source = int.from_bytes(frame[l3 + 8:l3 + 24], "big")
        destination = int.from_bytes(frame[l3 + 24:l3 + 40], "big")
        l4 = l3 + 40
        ipv6 = True
    else:
        raise Malformed(f"EtherType {ethertype:#06x}")
    source_port = destination_port = 0
    # no IP field is checked, so an IHL below 5 (counted with the fragments)
    # or ports cut off only give zero ports
    if protocol in (PROTO_TCP, PROTO_UDP) and not fragment and len(frame) >= l4 + 4:
        source_port = _u16(frame, l4)
        destination_port = _u16(frame, l4 + 2)
    return Inner(ipv6, source, destination, protocol, source_port, destination_port)


def ones_sum(data):
    if len(data) % 2:
        data = data + b"\x00"
    total = 0
    for index in range(0, len(data), 2):
        total += (data[index] << 8) | data[index + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ipv4_checksum(header):
    return ~ones_sum(header) & 0xFFFF


def is_mapped(value):
    return (value >> 32) == 0xFFFF


def encapsulate(inner_frame, vni, value, destination_mac, source_mac, underlay_ipv4,
                underlay_ipv6, vxlan_port, flow_hash):
    """Outer frame of an outbound FORWARD (no FCS, no padding)."""
    source_port = 0xC000 | (flow_hash & 0x3FFF)
    udp_length = 8 + 8 + len(inner_frame)
    vxlan = bytes([0x08, 0, 0, 0]) + vni.to_bytes(3, "big") + b"\x00"
    ethernet = destination_mac.to_bytes(6, "big") + source_mac.to_bytes(6, "big")

    if is_mapped(value):
        ip = bytearray(20)
        ip[0] = 0x45
        ip[2:4] = (20 + udp_length).to_bytes(2, "big")
        ip[6] = 0x40
        ip[8] = 64
        ip[9] = PROTO_UDP
        ip[12:16] = underlay_ipv4.to_bytes(4, "big")
        ip[16:20] = (value & 0xFFFFFFFF).to_bytes(4, "big")
        ip[10:12] = ipv4_checksum(bytes(ip)).to_bytes(2, "big")
        udp = (source_port.to_bytes(2, "big") + vxlan_port.to_bytes(2, "big")
               + udp_length.to_bytes(2, "big") + b"\x00\x00")
        return ethernet + ETH_IPV4.to_bytes(2, "big") + bytes(ip) + udp + vxlan + inner_frame

    flow_label = (flow_hash >> 12) & 0xFFFFF
    ip = ((6 << 28) | flow_label).to_bytes(4, "big") + udp_length.to_bytes(2, "big")
    ip += bytes([PROTO_UDP, 64]) + underlay_ipv6.to_bytes(16, "big") + value.to_bytes(16, "big")
    udp = source_port.to_bytes(2, "big") + vxlan_port.to_bytes(2, "big") + udp_length.to_bytes(2, "big")
    pseudo = (underlay_ipv6.to_bytes(16, "big") + value.to_bytes(16, "big")
              + udp_length.to_bytes(4, "big") + bytes([0, 0, 0, PROTO_UDP]))
    checksum = ~ones_sum(pseudo + udp + b"\x00\x00" + vxlan + inner_frame) & 0xFFFF
    if checksum == 0:
        checksum = 0xFFFF
    udp += checksum.to_bytes(2, "big")
    return ethernet + ETH_IPV6.to_bytes(2, "big") + ip + udp + vxlan + inner_frame


def decapsulate(frame, port_mac, underlay_ipv4, underlay_ipv6, vxlan_port):
    """Classify a port frame. A frame that is not VXLAN to this engine
    raises NotVxlan. The inner frame runs to the end of the received frame,
    whatever the IP and UDP lengths say. An inner frame that is neither IPv4
    nor IPv6 raises Malformed."""
    if len(frame) < 14 or int.from_bytes(frame[0:6], "big") != port_mac:
        raise NotVxlan("destination MAC")
    ethertype, l3 = _l3_offset(frame, NotVxlan)
    if ethertype == ETH_IPV4:
        if len(frame) < l3 + 20 + 8 + 8:
            raise NotVxlan("short IPv4")
        if frame[l3] != 0x45:
            raise NotVxlan("IPv4 version or IHL")
        if _u16(frame, l3 + 6) & 0x3FFF:
            raise NotVxlan("IPv4 fragment")
        if frame[l3 + 9] != PROTO_UDP:
            raise NotVxlan("not UDP")
        if int.from_bytes(frame[l3 + 16:l3 + 20], "big") != underlay_ipv4:
            raise NotVxlan("IPv4 destination")
        source_value = MAPPED_PREFIX | int.from_bytes(frame[l3 + 12:l3 + 16], "big")
        udp = l3 + 20
    elif ethertype == ETH_IPV6:
        if len(frame) < l3 + 40 + 8 + 8:
            raise NotVxlan("short IPv6")
        if frame[l3] >> 4 != 6:
            raise NotVxlan("IPv6 version")
        if frame[l3 + 6] != PROTO_UDP:
            raise NotVxlan("next header")
        if int.from_bytes(frame[l3 + 24:l3 + 40], "big") != underlay_ipv6:
            raise NotVxlan("IPv6 destination")
        source_value = int.from_bytes(frame[l3 + 8:l3 + 24], "big")
        udp = l3 + 40
    else:
        raise NotVxlan(f"EtherType {ethertype:#06x}")
    if _u16(frame, udp + 2) != vxlan_port:
        raise NotVxlan("UDP port")
    if not frame[udp + 8] & 0x08:
        raise NotVxlan("VXLAN I flag")
    vni = int.from_bytes(frame[udp + 12:udp + 15], "big")
    inner = frame[udp + 16:]
    try:
        parsed = parse_inner(inner)
    except Malformed as error:
        error.vni = vni
        raise
    return Outer(vni, inner, parsed, source_value)


def key_of(vni, parsed, outbound):
    address = parsed.destination if outbound else parsed.source
    return pkg.make_key(vni, parsed.ipv6, address)


def pad(frame):
    if len(frame) < pkg.MIN_FRAME_BYTES:
        return frame + bytes(pkg.MIN_FRAME_BYTES - len(frame))
    return frame
