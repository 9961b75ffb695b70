# ---------------------------------------------------------------------------
# cases.py : small scenarios for the miss ordering tests
# ---------------------------------------------------------------------------
import functools

from support import (Plan, Run, colliding_keys, inner_ipv4, inner_ipv6, key_of, keys_in_channel,
                     locate_reference, mapped)

VNI = 500
SOURCE = 0x0A000009
SOURCE6 = 0xFD000000000000000000000000000009
PEER = [mapped(0xC6330000 + index) for index in range(300)]


def frame_to(key, text, size=0):
    payload = text.encode() + bytes(size)
    if key >> 135 & 1:
        return inner_ipv6(SOURCE6, key & ((1 << 128) - 1), payload=payload)
    return inner_ipv4(SOURCE, key & 0xFFFFFFFF, payload=payload)


# ===========================================================================
# Merged HOST misses
# ===========================================================================

@functools.lru_cache(maxsize=None)
def merge():
    plan = Plan("merge")
    key = key_of(VNI, 0x0A000100)
    other = key_of(VNI, 0x0A000200)
    plan.overflow(key)
    plan.host(key, PEER[1], 3)
    plan.slot(other, PEER[2], 1)
    frames = [frame_to(key, f"merged miss {index}") for index in range(3)]
    hit = frame_to(other, "other flow hit")
    late = frame_to(key, "after the free")
    plan.tenant(0, VNI, frames[0])
    plan.tenant(100, VNI, frames[1])
    plan.tenant(150, VNI, hit)
    plan.tenant(200, VNI, frames[2])
    plan.tenant(60_000, VNI, late)
    return Run(plan.text(end_ns=120_000)), key, frames, hit, late


# ===========================================================================
# Outbound punt, token, update of the live key
# ===========================================================================

@functools.lru_cache(maxsize=None)
def punt_update(op="insert"):
    plan = Plan("punt_update", punt_ns=40_000)
    fillers = keys_in_channel(0, 16)
    key = keys_in_channel(0, 1, vni=VNI, start=0x0A020000, used=fillers)[0]
    for index, filler in enumerate(fillers):
        plan.slot(filler, PEER[index], 1)
    # delete_host_only: the SDRAM bucket lacks the key, so the DELETE completes NOT_FOUND
    if op != "delete_host_only":
        plan.slot(key, PEER[100], 1)
    plan.host(key, PEER[100], 1)
    plan.reply(key, 3_000)
    plan.route(VNI, 4, 0x0A020000, 16, PEER[102], 4)
    for index, filler in enumerate(fillers):
        plan.tenant(index * 10, 500, frame_to(filler, f"filler {index}"))
    frames = [frame_to(key, f"punted key frame {index}") for index in range(4)]
    returned = b"returned frame of the punt" + bytes(40)
    plan.tenant(160, VNI, frames[0], return_port=0, return_frame=returned)
    plan.tenant(170, VNI, frames[1])
    plan.tenant(180, VNI, frames[2])
    if op == "insert":
        plan.update(25_000, "insert", 1, key, PEER[101], nexthop=4)
    elif op == "insert_prefix":
        plan.update(25_000, "insert", 1, key, PEER[101], nexthop=5, prefix=1)
    else:
        plan.update(25_000, "delete", 1, key)
    plan.tenant(30_000, VNI, frames[3])
    return Run(plan.text(end_ns=120_000)), key, frames, returned


@functools.lru_cache(maxsize=None)
def reply_after_update():
    plan = Plan("reply_after_update")
    key = key_of(VNI, 0x0A000300)
    plan.overflow(key)
    plan.host(key, PEER[110], 1)
    plan.reply(key, 10_000)
    frames = [frame_to(key, f"held across an insert {index}") for index in range(2)]
    plan.tenant(0, VNI, frames[0])
    plan.tenant(100, VNI, frames[1])
    plan.update(5_000, "insert", 1, key, PEER[111], nexthop=2)
    return Run(plan.text(end_ns=60_000)), key, frames


# ===========================================================================
# Reply slot writes and the overflow bit
# ===========================================================================

@functools.lru_cache(maxsize=None)
def overflow_bit():
    plan = Plan("overflow_bit")
    base = key_of(VNI, 0xFD000000000000000000000000000101, ipv6=True)
    first, second, third, fourth, fifth = [base] + colliding_keys(base, 4)
    assert len({locate_reference(key) for key in (first, second, third, fourth, fifth)}) == 1
    plan.overflow(first)
    plan.host(first, PEER[10], 2, slot=0)
    for key in (second, third, fourth, fifth):
        plan.key(key)
    plan.route(VNI, 6, 0xFD000000000000000000000000000000, 16, PEER[11], 5)
    steps = [
        (0, "tenant", first, "refill of slot zero"),
        (40_000, "tenant", first, "hit after refill"),
        (41_000, "tenant", second, "other key after refill"),
        (45_000, "update", ("insert", 1, third, PEER[12], 6), None),
        (50_000, "tenant", second, "other key after insert"),
        (51_000, "tenant", third, "inserted key"),
        (55_000, "update", ("delete", 2, first, 0, 0), None),
        (60_000, "tenant", second, "other key after delete"),
        (61_000, "update", ("delete", 3, fourth, 0, 0), None),
        (65_000, "update", ("clear_ovf", 4, second, 0, 0), None),
        (70_000, "tenant", second, "other key after clear"),
        (75_000, "update", ("set_ovf", 5, fourth, 0, 0), None),
        (80_000, "tenant", fourth, "other key after set"),
        (85_000, "update", ("insert", 6, second, PEER[13], 1), None),
        (86_000, "update", ("insert", 7, fourth, PEER[14], 1), None),
        (87_000, "update", ("insert", 8, first, PEER[15], 3), None),
        (88_000, "update", ("insert", 9, fifth, PEER[16], 1), None),
        (95_000, "tenant", fifth, "fifth key in a full bucket"),
        (96_000, "tenant", first, "first key in slot three"),
    ]
    sent = []
    for time, kind, what, text in steps:
        if kind == "tenant":
            frame = frame_to(what, text)
            plan.tenant(time, VNI, frame)
            sent.append((text, what, frame))
        else:
            op, seq, key, value, nexthop = what
            plan.update(time, op, seq, key, value, nexthop)
    return Run(plan.text(end_ns=200_000)), (first, second, third, fourth, fifth), sent


# ===========================================================================
# Absent replies
# ===========================================================================

@functools.lru_cache(maxsize=None)
def absent():
    plan = Plan("absent")
    routed = key_of(VNI, 0x0A300001)
    unrouted = key_of(VNI, 0x0B300001)
    flagged = key_of(VNI, 0x0A300002)
    for key in (routed, unrouted, flagged):
        plan.overflow(key)
    plan.host(flagged, PEER[31], 6, prefix=1)
    plan.route(VNI, 4, 0x0A300000, 16, PEER[30], 7)
    frames = [frame_to(routed, "absent routed 0"), frame_to(routed, "absent routed 1"),
              frame_to(unrouted, "absent unrouted"), frame_to(flagged, "reply with prefix flag")]
    plan.tenant(0, VNI, frames[0])
    plan.tenant(100, VNI, frames[1])
    plan.tenant(200, VNI, frames[2])
    plan.tenant(300, VNI, frames[3])
    return Run(plan.text(end_ns=80_000)), routed, unrouted, flagged, frames


# ===========================================================================
# Drops
# ===========================================================================

@functools.lru_cache(maxsize=None)
def no_entry():
    plan = Plan("no_entry", reply_ns=150_000)
    keys = [key_of(VNI, 0x0A400000 + index) for index in range(258)]
    for key in keys:
        plan.overflow(key)
        plan.host(key, PEER[5], 1)
    frames = [frame_to(key, f"entry {index}") for index, key in enumerate(keys)]
    for index, frame in enumerate(frames[:257]):
        plan.tenant(index * 500, VNI, frame)
    plan.tenant(400_000, VNI, frames[257])
    return Run(plan.text(end_ns=700_000)), keys, frames


@functools.lru_cache(maxsize=None)
def list_full():
    plan = Plan("list_full", reply_ns=100_000)
    key = key_of(VNI, 0x0A500001)
    other = key_of(VNI, 0x0A500002)
    for item in (key, other):
        plan.overflow(item)
        plan.host(item, PEER[50], 2)
    frames = [frame_to(key, f"large held frame {index:02d}", size=1350) for index in range(30)]
    for index, frame in enumerate(frames):
        plan.tenant(index * 2_000, VNI, frame)
    late = frame_to(other, "new miss while hold space is full")
    plan.tenant(61_000, VNI, late)
    return Run(plan.text(end_ns=250_000)), key, other, frames, late


@functools.lru_cache(maxsize=None)
def small_held():
    plan = Plan("small_held", reply_ns=150_000)
    key = key_of(VNI, 0x0A600001)
    plan.overflow(key)
    plan.host(key, PEER[60], 2)
    frames = [frame_to(key, f"small held frame {index:02d}") for index in range(40)]
    for index, frame in enumerate(frames):
        plan.tenant(index * 1_000, VNI, frame)
    return Run(plan.text(end_ns=300_000)), key, frames


# ===========================================================================
# Hold bound, lost punt, late reply
# ===========================================================================

@functools.lru_cache(maxsize=None)
def lost_punt():
    plan = Plan("lost_punt", hold_bound_ns=50_000, punt_ns=5_000, query_ns=70_000)
    fillers = keys_in_channel(1, 16)
    key = keys_in_channel(1, 1, vni=VNI, start=0x0A070000, used=fillers)[0]
    for index, filler in enumerate(fillers):
        plan.slot(filler, PEER[index], 1)
        plan.host(filler, PEER[index], 1)
    plan.slot(key, PEER[70], 2)
    plan.host(key, PEER[70], 2)
    plan.reply(key, 3_000, lose=1)
    for index, filler in enumerate(fillers):
        plan.tenant(index * 10, VNI, frame_to(filler, f"filler {index}"))
    frames = [frame_to(key, f"lost punt key {index}") for index in range(6)]
    plan.tenant(160, VNI, frames[0])
    plan.tenant(170, VNI, frames[1])
    plan.tenant(180, VNI, frames[2])
    plan.tenant(60_000, VNI, frames[3])
    plan.tenant(110_000, VNI, frames[4])
    plan.tenant(180_000, VNI, frames[5])
    return Run(plan.text(end_ns=260_000)), key, frames


@functools.lru_cache(maxsize=None)
def late_reply():
    plan = Plan("late_reply", hold_bound_ns=20_000)
    key = key_of(VNI, 0x0A800001)
    plan.overflow(key)
    plan.host(key, PEER[80], 3)
    plan.reply(key, 30_000)
    frames = [frame_to(key, f"late reply key {index}") for index in range(3)]
    plan.tenant(0, VNI, frames[0])
    plan.tenant(25_000, VNI, frames[1])
    plan.tenant(25_100, VNI, frames[2])
    return Run(plan.text(end_ns=150_000)), key, frames


# ===========================================================================
# Cache line filled from a reply image
# ===========================================================================

@functools.lru_cache(maxsize=None)
def fill_line():
    plan = Plan("fill_line", punt_ns=5_000)
    fillers = keys_in_channel(0, 16)
    key = keys_in_channel(0, 1, vni=VNI, start=0x0A090000, used=fillers)[0]
    for index, filler in enumerate(fillers):
        plan.slot(filler, PEER[index], 1)
    plan.slot(key, PEER[90], 2, slot=2)
    plan.host(key, PEER[90], 2)
    for index, filler in enumerate(fillers):
        plan.tenant(index * 10, VNI, frame_to(filler, f"filler {index}"))
    frames = [frame_to(key, "punted for a line fill"), frame_to(key, "hit in the filled line")]
    plan.tenant(160, VNI, frames[0])
    plan.tenant(60_000, VNI, frames[1])
    return Run(plan.text(end_ns=100_000)), key, frames


# ===========================================================================
# Link down
# ===========================================================================

@functools.lru_cache(maxsize=None)
def link_down():
    plan = Plan("link_down")
    missing = key_of(VNI, 0x0AA00001)
    present = key_of(VNI, 0x0AA00002)
    plan.overflow(missing)
    plan.host(missing, PEER[120], 1)
    plan.slot(present, PEER[121], 2)
    frames = [frame_to(present, "before the drop"),
              inner_ipv4(missing & 0xFFFFFFFF, SOURCE, payload=b"miss while the link is down"),
              inner_ipv4(present & 0xFFFFFFFF, SOURCE, payload=b"hit while the link is down")]
    plan.tenant(0, VNI, frames[0])
    plan.events.append("5000 link_drop 20000")
    plan.port_in(10_000, 2, _inbound(missing, frames[1]))
    plan.port_in(11_000, 2, _inbound(present, frames[2]))
    return Run(plan.text(end_ns=150_000)), missing, present, frames


def _inbound(key, inner):
    from support import PORT_MAC, UNDERLAY_IPV4, ethernet, ipv4_packet, udp_datagram
    vxlan = bytes([0x08, 0, 0, 0]) + (key >> 136).to_bytes(3, "big") + b"\x00"
    udp = udp_datagram(0xC001, 4789, vxlan + inner)
    return ethernet(PORT_MAC[2], 0x02CC00000002, 0x0800, ipv4_packet(0xC6330078, UNDERLAY_IPV4, 17, udp))


# ===========================================================================
# Inbound punt
# ===========================================================================

@functools.lru_cache(maxsize=None)
def inbound_punt():
    plan = Plan("inbound_punt", punt_ns=5_000)
    key = key_of(VNI, 0x0AB00001)
    fillers = keys_in_channel(locate_reference(key)[0], 60, used=[key])
    for index, filler in enumerate(fillers):
        plan.slot(filler, PEER[index], 1)
    plan.slot(key, mapped(0xC6330078), 1)
    plan.host(key, mapped(0xC6330078), 1)
    for index, filler in enumerate(fillers):
        plan.tenant(index * 10, VNI, frame_to(filler, f"filler {index}"))
    inners = [inner_ipv4(0x0AB00001, SOURCE, payload=b"inbound punt %d" % index) for index in range(2)]
    wire = [_inbound(key, inner) for inner in inners]
    plan.port_in(500, 2, wire[0])
    plan.port_in(1_500, 2, wire[1])
    return Run(plan.text(end_ns=100_000)), key, inners, wire
