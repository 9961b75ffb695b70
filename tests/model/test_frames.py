# ---------------------------------------------------------------------------
# test_frames.py : inner parse, VXLAN encapsulation and decapsulation
# ---------------------------------------------------------------------------
import pytest

from support import (PORT_MAC, UNDERLAY_IPV4, UNDERLAY_IPV6, checksum, ethernet, flow_word, h3_reference,
                     inner_ipv4, inner_ipv6, ipv4_packet, ipv6_packet, mapped,
                     udp_datagram, vxlan_expected)
from vnet import frames

SOURCE4, DESTINATION4 = 0x0A000009, 0x0A000001
SOURCE6 = 0xFD000000000000000000000000000009
DESTINATION6 = 0xFD000000000000000000000000000001
PEER4 = 0xC6336507
PEER6 = 0x20010DB80EE000000000000000001234
NEXTHOP_MAC = 0x02AA00000003


# ===========================================================================
# Inner parse and flow hash
# ===========================================================================

def parsed_tuple(inner):
    return (inner.ipv6, inner.source, inner.destination, inner.protocol, inner.source_port,
            inner.destination_port)


@pytest.mark.parametrize("frame, expected", [
    (inner_ipv4(SOURCE4, DESTINATION4), (False, SOURCE4, DESTINATION4, 17, 1000, 2000)),
    (inner_ipv4(SOURCE4, DESTINATION4, protocol=6, source_port=80, destination_port=33000),
     (False, SOURCE4, DESTINATION4, 6, 80, 33000)),
    (inner_ipv4(SOURCE4, DESTINATION4, vlan=0x0123), (False, SOURCE4, DESTINATION4, 17, 1000, 2000)),
    (inner_ipv4(SOURCE4, DESTINATION4, protocol=1, payload=bytes(30)), (False, SOURCE4, DESTINATION4, 1, 0, 0)),
    (inner_ipv6(SOURCE6, DESTINATION6), (True, SOURCE6, DESTINATION6, 17, 1000, 2000)),
    (inner_ipv6(SOURCE6, DESTINATION6, protocol=6, source_port=22, destination_port=40000),
     (True, SOURCE6, DESTINATION6, 6, 22, 40000)),
    # hop-by-hop header first: ports are not taken
    (inner_ipv6(SOURCE6, DESTINATION6, protocol=0, payload=bytes([17, 0]) + bytes(6) + bytes(12)),
     (True, SOURCE6, DESTINATION6, 0, 0, 0)),
])
def test_parse_inner(frame, expected):
    assert parsed_tuple(frames.parse_inner(frame)) == expected


@pytest.mark.parametrize("flags_offset", [0x2000, 0x0001, 0x3FFF])
def test_ipv4_fragment_has_no_ports(flags_offset):
    udp = udp_datagram(1000, 2000, b"fragment")
    frame = ethernet(1, 2, 0x0800, ipv4_packet(SOURCE4, DESTINATION4, 17, udp, flags_offset=flags_offset))
    assert parsed_tuple(frames.parse_inner(frame))[4:] == (0, 0)


def test_ipv4_ports_follow_options():
    udp = udp_datagram(1111, 2222, b"options")
    frame = ethernet(1, 2, 0x0800, ipv4_packet(SOURCE4, DESTINATION4, 17, udp, version_ihl=0x46,
                                                options=bytes([1, 1, 1, 0])))
    assert parsed_tuple(frames.parse_inner(frame))[4:] == (1111, 2222)


def test_ports_cut_short_count_as_zero():
    frame = ethernet(1, 2, 0x0800, ipv4_packet(SOURCE4, DESTINATION4, 17, b"\x03\xe8\x07"))
    assert parsed_tuple(frames.parse_inner(frame)) == (False, SOURCE4, DESTINATION4, 17, 0, 0)


IP_FIELDS_NOT_CHECKED = pytest.mark.xfail(strict=True, reason="specification 7.1: no IP field is checked beyond "
                                                               "the EtherType and the length, so the IP version "
                                                               "and IHL are not checked")


@pytest.mark.parametrize("frame", [
    ethernet(1, 2, 0x0806, bytes(28)),                                             # ARP
    ethernet(1, 2, 0x0800, bytes([0x45]) + bytes(10)),                             # IPv4 cut short
    pytest.param(ethernet(1, 2, 0x0800, ipv4_packet(SOURCE4, DESTINATION4, 17, bytes(8), version_ihl=0x44)),
                 marks=IP_FIELDS_NOT_CHECKED),
    pytest.param(ethernet(1, 2, 0x0800, ipv4_packet(SOURCE4, DESTINATION4, 17, bytes(8), version_ihl=0x65)),
                 marks=IP_FIELDS_NOT_CHECKED),
    ethernet(1, 2, 0x86DD, ipv6_packet(SOURCE6, DESTINATION6, 17, bytes(8))[:30]),  # IPv6 cut short
    pytest.param(ethernet(1, 2, 0x86DD, bytes([0x40]) + ipv6_packet(SOURCE6, DESTINATION6, 17, bytes(8))[1:]),
                 marks=IP_FIELDS_NOT_CHECKED),
    ethernet(1, 2, 0x0800, ipv4_packet(SOURCE4, DESTINATION4, 17, bytes(8)), vlan=1)[:12]
    + b"\x81\x00\x00\x01\x81\x00\x00\x02\x08\x00" + bytes(40),                       # two tags
    bytes(10),
])
def test_parse_inner_malformed(frame):
    with pytest.raises(frames.Malformed):
        frames.parse_inner(frame)


@pytest.mark.parametrize("frame, word", [
    (inner_ipv4(SOURCE4, DESTINATION4), flow_word(SOURCE4, DESTINATION4, 1000, 2000, 17)),
    (inner_ipv6(SOURCE6, DESTINATION6, protocol=6, source_port=5, destination_port=7),
     flow_word(SOURCE6, DESTINATION6, 5, 7, 6)),
])
def test_flow_hash(frame, word):
    assert frames.parse_inner(frame).flow_hash() == h3_reference(word)


# ===========================================================================
# Encapsulation
# ===========================================================================

INNERS = {
    "inner4": inner_ipv4(SOURCE4, DESTINATION4, payload=b"outbound ipv4 inner frame"),
    "inner6": inner_ipv6(SOURCE6, DESTINATION6, payload=b"outbound ipv6 inner frame", protocol=6,
                         source_port=443, destination_port=50123),
}
VALUES = {"outer4": mapped(PEER4), "outer6": PEER6}


def encapsulate(inner, value, vni=0x00ABCD, vxlan_port=4789):
    hash_value = frames.parse_inner(inner).flow_hash()
    frame = frames.encapsulate(inner, vni, value, NEXTHOP_MAC, PORT_MAC[2], UNDERLAY_IPV4, UNDERLAY_IPV6,
                               vxlan_port, hash_value)
    return frame, hash_value


@pytest.mark.parametrize("inner_name", sorted(INNERS))
@pytest.mark.parametrize("value_name", sorted(VALUES))
def test_encapsulation_bytes(inner_name, value_name):
    inner, value = INNERS[inner_name], VALUES[value_name]
    frame, hash_value = encapsulate(inner, value)
    expected = vxlan_expected(inner, 0x00ABCD, value, NEXTHOP_MAC, PORT_MAC[2], UNDERLAY_IPV4, UNDERLAY_IPV6,
                              hash_value)
    assert frame == expected


def test_ipv4_outer_fields():
    inner = INNERS["inner6"]
    frame, hash_value = encapsulate(inner, VALUES["outer4"])
    count = len(inner)
    ip = frame[14:34]

    assert len(frame) == count + 50
    assert frame[12:14] == b"\x08\x00"
    assert ip[0] == 0x45 and ip[1] == 0
    assert int.from_bytes(ip[2:4], "big") == count + 36
    assert ip[4:6] == b"\x00\x00" and ip[6:8] == b"\x40\x00"
    assert ip[8] == 64 and ip[9] == 17
    assert checksum(ip) == 0
    assert ip[12:16] == UNDERLAY_IPV4.to_bytes(4, "big")
    assert ip[16:20] == PEER4.to_bytes(4, "big")

    udp = frame[34:42]
    assert int.from_bytes(udp[0:2], "big") == 0xC000 | (hash_value & 0x3FFF)
    assert int.from_bytes(udp[2:4], "big") == 4789
    assert int.from_bytes(udp[4:6], "big") == count + 16
    assert udp[6:8] == b"\x00\x00"
    assert frame[42:50] == bytes([0x08, 0, 0, 0, 0x00, 0xAB, 0xCD, 0])
    assert frame[50:] == inner


def test_ipv6_outer_fields():
    inner = INNERS["inner4"]
    frame, hash_value = encapsulate(inner, VALUES["outer6"], vxlan_port=8472)
    count = len(inner)
    ip = frame[14:54]

    assert len(frame) == count + 70
    assert frame[12:14] == b"\x86\xdd"
    first = int.from_bytes(ip[0:4], "big")
    assert first >> 28 == 6
    assert (first >> 20) & 0xFF == 0
    assert first & 0xFFFFF == hash_value >> 12
    assert int.from_bytes(ip[4:6], "big") == count + 16
    assert ip[6] == 17 and ip[7] == 64
    assert ip[8:24] == UNDERLAY_IPV6.to_bytes(16, "big")
    assert ip[24:40] == PEER6.to_bytes(16, "big")

    udp = frame[54:]
    assert int.from_bytes(udp[2:4], "big") == 8472
    assert int.from_bytes(udp[4:6], "big") == count + 16
    pseudo = (UNDERLAY_IPV6.to_bytes(16, "big") + PEER6.to_bytes(16, "big") + len(udp).to_bytes(4, "big")
              + bytes([0, 0, 0, 17]))
    assert checksum(pseudo + udp) == 0


def test_ipv6_udp_checksum_zero_is_sent_as_ffff():
    # choose the last inner word so that the computed checksum is zero
    base = inner_ipv4(SOURCE4, DESTINATION4, payload=b"zero checksum search" + b"\x00\x00")
    hash_value = frames.parse_inner(base).flow_hash()
    first = vxlan_expected(base, 5, PEER6, NEXTHOP_MAC, PORT_MAC[0], UNDERLAY_IPV4, UNDERLAY_IPV6, hash_value)
    udp = first[54:]
    udp_zeroed = udp[:6] + b"\x00\x00" + udp[8:]
    pseudo = (UNDERLAY_IPV6.to_bytes(16, "big") + PEER6.to_bytes(16, "big") + len(udp).to_bytes(4, "big")
              + bytes([0, 0, 0, 17]))
    total = (~checksum(pseudo + udp_zeroed)) & 0xFFFF
    word = 0xFFFF - total
    inner = base[:-2] + word.to_bytes(2, "big")
    assert len(udp) % 2 == 0

    frame = frames.encapsulate(inner, 5, PEER6, NEXTHOP_MAC, PORT_MAC[0], UNDERLAY_IPV4, UNDERLAY_IPV6, 4789,
                               hash_value)
    udp = frame[54:60] + b"\x00\x00" + frame[62:]
    assert checksum(pseudo + udp) == 0
    assert frame[60:62] == b"\xff\xff"


def test_value_outside_mapped_prefix_gives_ipv6():
    # ::fffe:c633:6507 is not IPv4-mapped
    frame, _ = encapsulate(INNERS["inner4"], (0xFFFE << 32) | PEER4)
    assert frame[12:14] == b"\x86\xdd"


# ===========================================================================
# Decapsulation
# ===========================================================================

def outer_frame(inner, vni=0x000321, source=mapped(PEER4), port=1, vxlan_port=4789, flags=0x08,
                ip_edit=None, destination_mac=None, vlan=None, trailer=b"", udp_edit=None):
    """A VXLAN frame as a peer sends it to port ``port`` of the engine."""
    vxlan = bytes([flags, 0, 0, 0]) + vni.to_bytes(3, "big") + b"\x00"
    udp = udp_datagram(0xC123, vxlan_port, vxlan + inner)
    if udp_edit:
        udp = udp_edit(udp)
    mac = PORT_MAC[port] if destination_mac is None else destination_mac
    if source >> 32 == 0xFFFF:
        ip = ipv4_packet(source & 0xFFFFFFFF, UNDERLAY_IPV4, 17, udp)
        if ip_edit:
            ip = ip_edit(ip)
        return ethernet(mac, 0x02BB00000001, 0x0800, ip, vlan=vlan) + trailer
    ip = ipv6_packet(source, UNDERLAY_IPV6, 17, udp)
    if ip_edit:
        ip = ip_edit(ip)
    return ethernet(mac, 0x02BB00000001, 0x86DD, ip, vlan=vlan) + trailer


def decapsulate(frame, port=1):
    return frames.decapsulate(frame, PORT_MAC[port], UNDERLAY_IPV4, UNDERLAY_IPV6, 4789)


@pytest.mark.parametrize("source", [mapped(PEER4), PEER6])
@pytest.mark.parametrize("inner_name", sorted(INNERS))
def test_decapsulate(source, inner_name):
    inner = INNERS[inner_name]
    outer = decapsulate(outer_frame(inner, source=source))
    assert outer.vni == 0x000321
    assert outer.inner == inner
    assert outer.source_value == source
    assert parsed_tuple(outer.parsed) == parsed_tuple(frames.parse_inner(inner))


INNER_TO_FRAME_END = pytest.mark.xfail(strict=True, reason="specification 7.2: the inner frame runs to the end of "
                                                           "the received frame and no IP or UDP length field is "
                                                           "checked")


@INNER_TO_FRAME_END
def test_decapsulate_one_vlan_tag_and_trailer():
    inner = INNERS["inner4"]
    outer = decapsulate(outer_frame(inner, vlan=0x0064, trailer=bytes(11)))
    assert outer.inner == inner


def set_byte(offset, value):
    def edit(data):
        return data[:offset] + bytes([value]) + data[offset + 1:]
    return edit


def set_word(offset, value):
    def edit(data):
        return data[:offset] + value.to_bytes(2, "big") + data[offset + 2:]
    return edit


NOT_VXLAN = {
    "other_mac": dict(destination_mac=0x02005E000AFF),
    "broadcast": dict(destination_mac=0xFFFFFFFFFFFF),
    "multicast": dict(destination_mac=0x01005E000001),
    "ipv4_ihl6": dict(ip_edit=set_byte(0, 0x46)),
    "ipv4_more_fragments": dict(ip_edit=set_word(6, 0x2000)),
    "ipv4_offset": dict(ip_edit=set_word(6, 0x0008)),
    "ipv4_tcp": dict(ip_edit=set_byte(9, 6)),
    "ipv4_destination": dict(ip_edit=set_byte(19, 0x02)),
    "ipv6_next_header": dict(source=PEER6, ip_edit=set_byte(6, 0)),
    "ipv6_destination": dict(source=PEER6, ip_edit=set_byte(39, 0x02)),
    "udp_port": dict(vxlan_port=4790),
    "i_flag": dict(flags=0x00),
    "ipv4_length_past_frame": dict(ip_edit=set_word(2, 400)),
    "ipv6_length_past_frame": dict(source=PEER6, ip_edit=set_word(4, 400)),
}


@pytest.mark.parametrize("case", [pytest.param(name, marks=INNER_TO_FRAME_END)
                                  if name.endswith("_length_past_frame") else name for name in sorted(NOT_VXLAN)])
def test_not_vxlan(case):
    frame = outer_frame(INNERS["inner4"], **NOT_VXLAN[case])
    with pytest.raises(frames.NotVxlan):
        decapsulate(frame)


def test_not_vxlan_two_vlan_tags():
    frame = outer_frame(INNERS["inner4"], vlan=5)
    frame = frame[:12] + b"\x81\x00\x00\x06" + frame[12:]
    with pytest.raises(frames.NotVxlan):
        decapsulate(frame)


def test_not_vxlan_arp():
    with pytest.raises(frames.NotVxlan):
        decapsulate(ethernet(PORT_MAC[1], 0x02BB00000001, 0x0806, bytes(46)))


def test_malformed_inner_keeps_vni():
    inner = ethernet(1, 2, 0x0806, bytes(46))
    with pytest.raises(frames.Malformed) as error:
        decapsulate(outer_frame(inner, vni=0x0BEEF1))
    assert error.value.vni == 0x0BEEF1


def test_pad_to_minimum():
    assert frames.pad(bytes(20)) == bytes(60)
    assert frames.pad(bytes(range(61))) == bytes(range(61))
