#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py : traffic scenarios for the top-level testbench
# ---------------------------------------------------------------------------
"""Writes the project's scenarios into tests/cases/.

    python3 scripts/gen_cases.py            # CI set (short) into tests/cases/
    python3 scripts/gen_cases.py --check    # fail if a committed case differs
    python3 scripts/gen_cases.py --long NAME --frames N --seed S --out FILE

Every output is generated and says so in its header. The generator is
deterministic for a given seed.
"""
import argparse
import ipaddress
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from vnet import frames, hashing, pkg, tables  # noqa: E402
from vnet.prefix import PrefixTable  # noqa: E402
from vnet.scenario import Scenario  # noqa: E402

CASES = ROOT / "tests" / "cases"
GENERATOR = "scripts/gen_cases.py"

PORT_MACS = {port: 0x02_00_5E_00_0A_00 | port for port in range(4)}
UNDERLAY_IPV4 = int(ipaddress.IPv4Address("192.0.2.1"))
UNDERLAY_IPV6 = int(ipaddress.IPv6Address("2001:db8:ff::1"))
MAPPED = 0xFFFF << 32
HOST_LINK_NS_PER_BYTE = 0.84      # 9.6 Gb/s with framing
PORT_NS_PER_BYTE = 8
RATED_FRAME_BYTES = 256           # on the wire, FCS included
FCS_BYTES = 4
OUTER_IPV4_BYTES = 50             # Ethernet, IPv4, UDP and VXLAN headers

# 24 held frames of 1,400 bytes fill the 2,048 words: 23 of them reserve 89
# words each (88 of frame and the descriptor word) and leave 1 free. They are
# sent at the link rate, which the hold copy outruns, so that each copy has
# ended before the next decision, and the next step waits COPY_SETTLE_NS for
# the last copies.
HOLD_FILL = 24
COPY_SETTLE_NS = 5_000

# H9 allows 2 updates in any 4.5 us. An update is placed at least 5 us after
# the one two before it, which leaves the link 0.5 us of queueing.
H9_WINDOW_NS = 4_500
H9_SPACING_NS = 5_000

# Bad cells go in bursts well under a class's credits, each burst followed by
# enough good cells of the class to return every credit it took, and one
# burst more than the credits cover.
CREDITS = {"control": 32, "frame": 64, "punt": 32}
CRC_BURST_CELLS = 8

# ===========================================================================
# Key collisions
# ===========================================================================


def _kernel(bits):
    """Key bit combinations over ``bits`` whose H3 hash is zero."""
    basis = []
    kernel = []
    for bit in bits:
        hash_value, combination = hashing.h3(1 << bit), 1 << bit
        for base_hash, base_combination in basis:
            if hash_value ^ base_hash < hash_value:
                hash_value ^= base_hash
                combination ^= base_combination
        if hash_value == 0:
            kernel.append(combination)
        else:
            basis.append((hash_value, combination))
            basis.sort(reverse=True)
    return kernel


KERNEL_IPV6 = _kernel(range(0, 64))
KERNEL_IPV4 = _kernel(list(range(0, 32)) + list(range(136, 160)))


def colliding(key, count, rng):
    """``count`` further keys with the hash of ``key`` (same channel, bucket
    and cache line). IPv4 keys differ in VNI as well as address."""
    kernel = KERNEL_IPV6 if pkg.key_ipv6(key) else KERNEL_IPV4
    found = []
    while len(found) < count:
        delta = 0
        for vector in kernel:
            if rng.random() < 0.5:
                delta ^= vector
        other = key ^ delta
        if delta and other not in found and pkg.key_vni(other) != 0:
            found.append(other)
    return found


# ===========================================================================
# Frames
# ===========================================================================


def ip_text_to_int(text):
    return int(ipaddress.ip_address(text))


def inner_frame(ipv6, source, destination, sequence, size=128, protocol=17, vlan=None,
                source_port=None, destination_port=4000, fragment=False):
    """Inner Ethernet frame with a unique payload (the sequence number)."""
    ethernet = bytes.fromhex("020000aa0001020000bb0002")
    if vlan is not None:
        ethernet += b"\x81\x00" + vlan.to_bytes(2, "big")
    source_port = 10000 + sequence % 50000 if source_port is None else source_port
    header_bytes = (40 if ipv6 else 20) + 8
    payload_length = max(8, size - len(ethernet) - 2 - header_bytes)
    payload = sequence.to_bytes(8, "big") + bytes((sequence + index) & 0xFF for index in range(payload_length - 8))
    l4 = source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")
    l4 += (8 + len(payload)).to_bytes(2, "big") + b"\x00\x00" if protocol == 17 else \
        (0).to_bytes(4, "big")
    l4 += payload
    if ipv6:
        ip = (6 << 28).to_bytes(4, "big") + len(l4).to_bytes(2, "big") + bytes([protocol, 64])
        ip += source.to_bytes(16, "big") + destination.to_bytes(16, "big")
        return ethernet + b"\x86\xdd" + ip + l4
    ip = bytearray(20)
    ip[0] = 0x45
    ip[2:4] = (20 + len(l4)).to_bytes(2, "big")
    ip[4:6] = (sequence & 0xFFFF).to_bytes(2, "big")
    ip[6] = 0x20 if fragment else 0x40
    ip[8] = 64
    ip[9] = protocol
    ip[12:16] = source.to_bytes(4, "big")
    ip[16:20] = destination.to_bytes(4, "big")
    ip[10:12] = frames.ipv4_checksum(bytes(ip)).to_bytes(2, "big")
    return ethernet + b"\x08\x00" + bytes(ip) + l4


# ===========================================================================
# Scenario builder
# ===========================================================================


class Builder:
    """Keeps the host's view of the table while events are added, so that
    every tenant event carries the frame the host would return."""

    def __init__(self, name, seed, description):
        self.rng = random.Random(seed)
        self.scenario = Scenario(name=name)
        self.scenario.comments = [
            f"Generated by {GENERATOR} (seed {seed}); do not edit.",
            description,
        ]
        self.scenario.port_macs = dict(PORT_MACS)
        self.scenario.underlay_ipv4 = UNDERLAY_IPV4
        self.scenario.underlay_ipv6 = UNDERLAY_IPV6
        self.sequence = 0
        self.seq = 0
        self.host = {}                 # key -> (value, meta)
        self.mirror = {}               # (channel, bucket) -> image
        self.routes = PrefixTable()
        self.time = 0
        self.port_free = [0, 0, 0, 0]
        self.update_times = []
        for index in range(16):
            self.scenario.nexthops[index] = (index % 4, 0x02_AA_00_00_00_00 | index)

    # -- configuration ------------------------------------------------------

    def place(self, key, value, nexthop, in_sdram=True, prefix_flag=False, overflow=True):
        """Adds an entry to the host table and, when it fits, to SDRAM.
        An entry left out of SDRAM sets its bucket's overflow bit unless
        ``overflow`` is clear (a scenario whose table stays lost)."""
        channel, bucket = self.scenario.note_key(key)
        meta = pkg.make_meta(valid=1, nexthop=nexthop, prefix_flag=int(prefix_flag))
        self.host[key] = (value, meta)
        self.scenario.host[key] = (value, meta, None)
        image = self.mirror.get((channel, bucket), tables.EMPTY_BUCKET)
        if in_sdram:
            result, slot, image = tables.insert(image, key, value, meta)
            if result == pkg.RES_DONE:
                self.mirror[(channel, bucket)] = image
                self.scenario.slots[(channel, bucket, slot)] = (key, value, tables.insert_meta(meta))
                return slot
        if overflow:
            self.set_overflow(key)
        return None

    def set_overflow(self, key):
        channel, bucket = self.scenario.note_key(key)
        image = self.mirror.get((channel, bucket), tables.EMPTY_BUCKET)
        self.mirror[(channel, bucket)] = tables.set_overflow(image, 1)
        self.scenario.overflows.add((channel, bucket))

    def route(self, vni, family, prefix, length, value, nexthop):
        self.scenario.routes.append((vni, family, prefix, length, value, nexthop))
        self.routes.add(vni, family, prefix, length, value, nexthop)

    # -- host view ----------------------------------------------------------

    def host_target(self, key):
        entry = self.host.get(key)
        if entry is not None and not pkg.meta_prefix(entry[1]):
            return entry[0], pkg.meta_nexthop(entry[1])
        return self.routes.match(pkg.key_vni(key), pkg.key_ipv6(key), pkg.key_addr(key))

    def returned(self, inner, vni, key, parsed):
        target = self.host_target(key)
        if target is None:
            return None, b""
        value, nexthop = target
        port, mac = self.scenario.nexthops[nexthop]
        data = frames.encapsulate(inner, vni, value, mac, PORT_MACS[port], UNDERLAY_IPV4, UNDERLAY_IPV6,
                                  self.scenario.vxlan_port, parsed.flow_hash())
        return port, data

    # -- events ---------------------------------------------------------------

    def at(self, time):
        self.time = max(self.time, int(time))
        return self

    def tenant(self, vni, ipv6, destination, size=128, source=None, vlan=None, protocol=17, gap=None):
        self.sequence += 1
        if source is None:
            source = (0x20010DB8_00AA << 80 | self.sequence) if ipv6 else (0x0A640000 | (self.sequence & 0xFFFF))
        data = inner_frame(ipv6, source, destination, self.sequence, size, protocol, vlan)
        parsed = frames.parse_inner(data)
        key = frames.key_of(vni, parsed, outbound=True)
        self.scenario.note_key(key)
        port, back = self.returned(data, vni, key, parsed)
        self.scenario.add(self.time, "tenant", vni=vni, frame=data, return_port=port, return_frame=back)
        self.time += int(gap if gap is not None else (len(data) + 16) * HOST_LINK_NS_PER_BYTE + 1)
        return key

    def inbound(self, port, vni, ipv6, source, value, size=160, spoof=False, destination=None, gap=None):
        """VXLAN frame from the remote endpoint ``value`` to this engine."""
        self.sequence += 1
        destination = destination if destination is not None else (
            (0x20010DB8_00BB << 80 | 1) if ipv6 else 0x0A650001)
        data = inner_frame(ipv6, source, destination, self.sequence, size)
        parsed = frames.parse_inner(data)
        key = frames.key_of(vni, parsed, outbound=False)
        self.scenario.note_key(key)
        remote = value
        if spoof:
            remote = value ^ 0x1
        if frames.is_mapped(remote):
            local, remote_v4, remote_v6 = MAPPED | UNDERLAY_IPV4, remote & 0xFFFFFFFF, 0
        else:
            local, remote_v4, remote_v6 = UNDERLAY_IPV6, 0, remote
        outer = frames.encapsulate(data, vni, local, PORT_MACS[port], 0x02_BB_00_00_00_01 + port,
                                   remote_v4, remote_v6, self.scenario.vxlan_port, parsed.flow_hash())
        start = max(self.time, self.port_free[port])
        self.scenario.add(start, "port_in", port=port, frame=outer, flags=None)
        self.port_free[port] = start + (len(outer) + 24) * PORT_NS_PER_BYTE
        self.time = start + int(gap if gap is not None else 10)
        return key

    def raw_port(self, port, data, flags=None):
        start = max(self.time, self.port_free[port])
        self.scenario.add(start, "port_in", port=port, frame=data, flags=flags)
        self.port_free[port] = start + (len(data) + 24) * PORT_NS_PER_BYTE
        self.time = start + 10

    def direct(self, port, size=64):
        """Host frame sent straight to a port (not a returned punt)."""
        self.sequence += 1
        data = inner_frame(False, 0x0A630000 | (self.sequence & 0xFFFF), 0x0A630001, self.sequence, size)
        self.scenario.add(self.time, "direct", port=port, frame=data)
        self.time += int((len(data) + 16) * HOST_LINK_NS_PER_BYTE + 1)

    def update(self, op, key, value=0, nexthop=0, prefix_flag=False):
        if len(self.update_times) >= 2:
            self.at(self.update_times[-2] + H9_SPACING_NS)
        self.update_times.append(self.time)
        self.seq = (self.seq + 1) & 0xFFFF
        channel, bucket = self.scenario.note_key(key)
        meta = pkg.make_meta(valid=1, nexthop=nexthop, prefix_flag=int(prefix_flag))
        code = {"insert": pkg.OP_INSERT, "delete": pkg.OP_DELETE, "set_ovf": pkg.OP_SET_OVF,
                "clear_ovf": pkg.OP_CLEAR_OVF}[op]
        image = self.mirror.get((channel, bucket), tables.EMPTY_BUCKET)
        result, image = tables.apply_update(image, code, key, value, meta)
        self.mirror[(channel, bucket)] = image
        # host lines keep the table at the start, and the host applies updates as it sends them
        if op == "insert":
            self.host[key] = (value, meta)
        elif op == "delete":
            self.host.pop(key, None)
        self.scenario.add(self.time, "update", op=op, seq=self.seq, key=key, value=value if op == "insert" else 0,
                          meta=meta if op == "insert" else 0)
        self.time += 60
        return result

    def event(self, kind, **fields):
        self.scenario.add(self.time, kind, **fields)

    def finish(self, tail=400_000):
        self.time += tail
        self.scenario.add(self.time, "end")
        return self.scenario


# ===========================================================================
# Tenants
# ===========================================================================


def remote_value(rng, ipv6_outer):
    if ipv6_outer:
        return (0x20010DB8_0EE0 << 80) | rng.getrandbits(32)
    return MAPPED | (0xC6330000 | rng.getrandbits(16))


def tenant_address(rng, vni, ipv6, host):
    if ipv6:
        return (0xFD00 << 112) | (vni << 64) | host
    return 0x0A000000 | ((vni & 0xFF) << 16) | (host & 0xFFFF)


class Population:
    """Tenants with entries in SDRAM, entries at the host only (in
    overflowed buckets), prefix routes and keys unknown everywhere."""

    def __init__(self, builder, tenants, hosts_per_tenant, overflow_buckets, host_only_per_bucket):
        rng = builder.rng
        self.sdram = []
        self.host_only = []
        self.routed = []
        self.unknown = []
        self.values = {}
        self.vnis = [1000 + 7 * index for index in range(tenants)]
        for index, vni in enumerate(self.vnis):
            ipv6 = index % 3 == 2
            for host in range(1, hosts_per_tenant + 1):
                key = pkg.make_key(vni, ipv6, tenant_address(rng, vni, ipv6, host))
                value = remote_value(rng, ipv6_outer=host % 2 == 0)
                slot = builder.place(key, value, rng.randrange(16))
                if slot is not None:
                    self.sdram.append(key)
                    self.values[key] = value
            family = 6 if ipv6 else 4
            prefix = tenant_address(rng, vni, ipv6, 0x8000) if ipv6 else tenant_address(rng, vni, ipv6, 0x8000) & ~0xFF
            length = 112 if ipv6 else 24
            builder.route(vni, family, prefix, length, remote_value(rng, ipv6_outer=ipv6), rng.randrange(16))
            self.routed.append(pkg.make_key(vni, ipv6, prefix | 0x42))
            self.unknown.append(pkg.make_key(vni, ipv6, tenant_address(rng, vni, ipv6, 0x4000 + index)))
        for key in self.routed + self.unknown:
            builder.scenario.note_key(key)

        # overflowed buckets: four entries in SDRAM, more at the host
        for index in range(overflow_buckets):
            vni = self.vnis[(index * 5) % len(self.vnis)]
            ipv6 = index % 2 == 1
            base = pkg.make_key(vni, ipv6, tenant_address(rng, vni, ipv6, 0x6000 + index))
            others = colliding(base, 3 + host_only_per_bucket + 1, rng)
            for key in [base] + others[:3]:
                value = remote_value(rng, ipv6_outer=rng.random() < 0.5)
                builder.place(key, value, rng.randrange(16))
                self.sdram.append(key)
                self.values[key] = value
            for key in others[3:3 + host_only_per_bucket]:
                value = remote_value(rng, ipv6_outer=rng.random() < 0.5)
                builder.place(key, value, rng.randrange(16), in_sdram=False)
                self.host_only.append(key)
                self.values[key] = value
            absent = others[-1]
            builder.scenario.note_key(absent)
            self.unknown.append(absent)
            builder.set_overflow(base)


def address_of(key):
    return pkg.key_addr(key)


def send_to(builder, key, size=128, gap=None):
    return builder.tenant(pkg.key_vni(key), pkg.key_ipv6(key), address_of(key), size=size, gap=gap)


def receive_from(builder, port, key, value, size=160, spoof=False, gap=None):
    return builder.inbound(port, pkg.key_vni(key), pkg.key_ipv6(key), address_of(key), value, size=size,
                           spoof=spoof, gap=gap)


# ===========================================================================
# Scenarios
# ===========================================================================


def mixed(name, seed, frames_total, description, tenants=210, link_drops=1):
    builder = Builder(name, seed, description)
    rng = builder.rng
    population = Population(builder, tenants=tenants, hosts_per_tenant=3, overflow_buckets=12,
                            host_only_per_bucket=3)
    for key in population.host_only[::2]:
        builder.scenario.replies[key] = (rng.choice((5_000, 15_000, 40_000)), 0)
    hot = rng.sample(population.sdram, 8)
    builder.at(2_000)
    drop_at = {frames_total * (index + 1) // (link_drops + 1) for index in range(link_drops)}
    for index in range(frames_total):
        pick = rng.random()
        if pick < 0.25:
            key = rng.choice(hot)
        elif pick < 0.55:
            key = rng.choice(population.sdram)
        elif pick < 0.70:
            key = rng.choice(population.routed)
        elif pick < 0.85:
            key = rng.choice(population.host_only)
        else:
            key = rng.choice(population.unknown)
        if rng.random() < 0.6:
            send_to(builder, key, size=rng.choice((64, 128, 256, 512, 1400)), gap=rng.randrange(50, 800))
        else:
            value = population.values.get(key)
            if value is None:
                target = builder.routes.match(pkg.key_vni(key), pkg.key_ipv6(key), pkg.key_addr(key))
                value = target[0] if target else remote_value(rng, False)
            receive_from(builder, rng.randrange(4), key, value, size=rng.choice((96, 160, 600)),
                         spoof=rng.random() < 0.03, gap=rng.randrange(50, 400))
        if rng.random() < 0.04:
            target = rng.choice(population.sdram + population.host_only)
            if rng.random() < 0.7:
                builder.update("insert", target, remote_value(rng, rng.random() < 0.5), rng.randrange(16))
            else:
                builder.update("delete", target)
            send_to(builder, target, gap=20)
        if index in drop_at:
            builder.event("link_drop", duration=30_000)
            builder.at(builder.time + 40_000)
    return builder.finish()


def dr01():
    builder = Builder("dr01_update_lookup", 101, "DR-01: update and lookup of one bucket, uncached and cached.")
    rng = builder.rng
    population = Population(builder, tenants=8, hosts_per_tenant=2, overflow_buckets=0, host_only_per_bucket=0)
    builder.at(2_000)
    cold, warm = population.sdram[0], population.sdram[5]
    neighbour = colliding(cold, 1, rng)[0]
    builder.scenario.note_key(neighbour)

    # uncached: another read queued, then INSERT, then a lookup of the key
    send_to(builder, population.sdram[3], gap=0)
    builder.update("insert", cold, remote_value(rng, False), 3)
    send_to(builder, cold, gap=0)
    builder.update("insert", neighbour, remote_value(rng, True), 4)
    send_to(builder, cold, gap=0)
    send_to(builder, neighbour, gap=0)
    builder.at(builder.time + 20_000)

    # cached: warm the line, then update and look up back to back
    for _ in range(3):
        send_to(builder, warm, gap=200)
    builder.at(builder.time + 5_000)
    builder.update("insert", warm, remote_value(rng, True), 5)
    send_to(builder, warm, gap=0)
    builder.update("delete", warm)
    send_to(builder, warm, gap=0)
    receive_from(builder, 1, warm, population.values[warm], gap=0)
    builder.update("insert", warm, remote_value(rng, False), 6)
    send_to(builder, warm, gap=0)
    return builder.finish()


def hold_pressure(name, seed, description, keys, frames_per_key, reply_delay, size, extra=None, spare=0):
    builder = Builder(name, seed, description)
    population = Population(builder, tenants=40, hosts_per_tenant=1, overflow_buckets=(keys + spare) // 4 + 1,
                            host_only_per_bucket=4)
    chosen = population.host_only[:keys]
    for key in population.host_only:
        builder.scenario.replies[key] = (reply_delay, 0)
    builder.scenario.host_punt_ns = reply_delay
    builder.at(2_000)
    for round_index in range(frames_per_key):
        for key in chosen:
            send_to(builder, key, size=size, gap=0)
    builder.at(builder.time + COPY_SETTLE_NS)
    for index, key in enumerate(chosen[:4]):
        receive_from(builder, index, key, population.values[key], size=size, gap=0)
    if extra:
        extra(builder, population)
    return builder.finish(tail=2 * reply_delay + 300_000)


def dr02():
    def new_misses(builder, population):
        for key in population.host_only[6:9]:
            send_to(builder, key, size=300, gap=0)
            send_to(builder, key, size=300, gap=0)
    return hold_pressure("dr02_hold_full", 102,
                         "DR-02: hold buffer full while a key is already held, then a new miss is punted.",
                         keys=6, frames_per_key=5, reply_delay=120_000, size=1400, extra=new_misses, spare=4)


def dr04():
    def flood(builder, population):
        for key in population.host_only[22:]:
            send_to(builder, key, size=64, gap=0)
    return hold_pressure("dr04_entries_full", 104,
                         "DR-04: the sets of the entry table fill, so a further miss is dropped (DROP_NO_ENTRY).",
                         keys=22, frames_per_key=1, reply_delay=150_000, size=1400, extra=flood, spare=250)


def dr03():
    builder = Builder("dr03_punt_port_full", 103,
                      "DR-03: outbound punt returned to a full port queue while its reply has completed and "
                      "frames of its key are held.")
    population = Population(builder, tenants=20, hosts_per_tenant=4, overflow_buckets=8, host_only_per_bucket=4)
    nexthops = builder.scenario.nexthops

    def port_of(key):
        return nexthops[pkg.meta_nexthop(builder.host[key][1])][0]

    port0 = [key for key in population.sdram if port_of(key) == 0][:6]
    target = next(key for key in population.host_only if port_of(key) == 0)
    fill = [key for key in population.host_only if key != target][:HOLD_FILL - 1]
    for key in population.host_only:
        builder.scenario.replies[key] = (60_000, 0)
    # the reply completes before the returned frame reaches the full queue,
    # so only the token holds the key's frames back
    builder.scenario.replies[target] = (5_000, 0)
    builder.scenario.host_punt_ns = 10_000

    # hold space left for the three held frames of the target, not its first
    fill_sizes = [1400] * (len(fill) - 1) + [600]
    free = pkg.HOLD_WORDS - sum(pkg.copy_words(size, True) for size in fill_sizes)
    assert 3 * pkg.copy_words(200, True) <= free < pkg.copy_words(1400, True)
    builder.at(2_000)
    for key, size in zip(fill, fill_sizes):
        send_to(builder, key, size=size)
    builder.at(builder.time + COPY_SETTLE_NS)

    # punt, held frames, then port 0 fills before the returned frame arrives
    send_to(builder, target, size=1400, gap=0)
    for _ in range(3):
        send_to(builder, target, size=200, gap=0)
    for index in range(12):
        send_to(builder, port0[index % len(port0)], size=1400, gap=0)
    return builder.finish(tail=600_000)


def overload_burst(name, seed, description, burst, follow=None, lose_first=False):
    builder = Builder(name, seed, description)
    rng = builder.rng
    population = Population(builder, tenants=220, hosts_per_tenant=3, overflow_buckets=4, host_only_per_bucket=2)
    builder.scenario.host_punt_ns = 15_000
    builder.at(2_000)
    keys = rng.sample(population.sdram, min(burst, len(population.sdram)))
    flow_key = keys[0]
    if lose_first:
        builder.scenario.replies[flow_key] = (10_000, 1)
    for key in keys:
        send_to(builder, key, size=64, gap=0)
    for _ in range(follow or 0):
        send_to(builder, flow_key, size=256, gap=2_000)
    return builder.finish(tail=builder.scenario.hold_bound_ns * 3 + 100_000)


def dr05():
    return overload_burst("dr05_overload_flow", 105,
                          "DR-05: a burst of uncached lookups causes OVERLOAD, then one flow runs on.",
                          burst=400, follow=60)


def crc_bursts(cls):
    return CREDITS[cls] // CRC_BURST_CELLS + 1


def dr06():
    builder = Builder("dr06_crc_errors", 106,
                      "DR-06: more bad cells than a class has credits, in bursts among good cells, so that "
                      "every class keeps flowing.")
    population = Population(builder, tenants=30, hosts_per_tenant=2, overflow_buckets=2, host_only_per_bucket=2)
    rng = builder.rng
    hits = population.sdram[:60]
    per_burst = 3 * CRC_BURST_CELLS // 2
    builder.at(2_000)

    # frame class: TENANT toward the engine, INBOUND toward the host
    for burst in range(crc_bursts("frame")):
        builder.event("crc_error", direction="to_core", cls="frame", count=CRC_BURST_CELLS)
        builder.event("crc_error", direction="to_host", cls="frame", count=CRC_BURST_CELLS)
        for index in range(per_burst):
            send_to(builder, hits[(burst * per_burst + index) % len(hits)], gap=100)
        for index in range(per_burst):
            key = hits[(burst * 7 + index) % len(hits)]
            receive_from(builder, index % 4, key, population.values[key], gap=100)
        builder.at(builder.time + 10_000)

    # control class: UPDATE toward the engine, UPDATE_ACK toward the host,
    # with room for a resend of each after 50 us
    for burst in range(crc_bursts("control")):
        builder.event("crc_error", direction="to_core", cls="control", count=CRC_BURST_CELLS)
        builder.event("crc_error", direction="to_host", cls="control", count=CRC_BURST_CELLS)
        for index in range(per_burst):
            key = hits[(burst * per_burst + index) % len(hits)]
            builder.update("insert", key, remote_value(rng, rng.random() < 0.5), rng.randrange(16))
            send_to(builder, key, gap=100)
        builder.at(builder.time + 200_000)

    # punt class toward the engine: DIRECT frames
    for burst in range(crc_bursts("punt")):
        builder.event("crc_error", direction="to_core", cls="punt", count=CRC_BURST_CELLS)
        for index in range(3 * CRC_BURST_CELLS):
            builder.direct(index % 4)
        builder.at(builder.time + 10_000)

    # every class afterwards
    for index, key in enumerate(population.sdram[:40] + population.host_only):
        send_to(builder, key, gap=200)
        if index % 4 == 0:
            receive_from(builder, index // 4 % 4, key, population.values[key], gap=200)
            builder.direct(index // 4 % 4)
    builder.update("insert", population.sdram[1], remote_value(rng, True), 3)
    builder.update("delete", population.sdram[2])
    return builder.finish()


def dr07():
    builder = Builder("dr07_late_reply", 107, "DR-07: a reply arrives after the bound and after entry reuse.")
    builder.scenario.hold_bound_ns = 50_000
    population = Population(builder, tenants=40, hosts_per_tenant=1, overflow_buckets=40, host_only_per_bucket=4)
    late = population.host_only[0]
    builder.scenario.replies[late] = (90_000, 0)
    for key in population.host_only[1:]:
        builder.scenario.replies[key] = (5_000, 0)
    builder.at(2_000)
    send_to(builder, late, gap=0)
    send_to(builder, late, gap=0)
    builder.at(builder.time + 60_000)
    # many short-lived entries so that the expired entry's index comes round again
    for key in population.host_only[1:]:
        send_to(builder, key, gap=300)
    builder.at(builder.time + 40_000)
    send_to(builder, late, gap=0)
    return builder.finish(tail=300_000)


def dr08(domain, duration):
    builder = Builder(f"dr08_reset_{domain}", 108, f"DR-08: reset of {domain} alone in mid-traffic, "
                                                     "with traffic in the first cycle after it ends.")
    population = Population(builder, tenants=20, hosts_per_tenant=3, overflow_buckets=3, host_only_per_bucket=2)
    rng = builder.rng
    builder.at(2_000)

    def traffic(count):
        for index in range(count):
            key = rng.choice(population.sdram + population.host_only)
            if index % 2:
                send_to(builder, key, gap=150)
            else:
                value = population.values[key]
                receive_from(builder, index % 4, key, value, gap=150)

    traffic(80)
    builder.update("insert", population.sdram[1], remote_value(rng, True), 2)
    builder.event("reset", domain=domain, duration=duration)
    traffic(20)
    builder.at(builder.time + duration)
    traffic(80)
    return builder.finish(tail=600_000)


def a1():
    return overload_burst("a1_overload_refill", 201,
                          "A1: OVERLOAD punts are answered with fill_line images; later lookups hit the line.",
                          burst=300, follow=20)


def a2():
    builder = Builder("a2_reply_order", 202, "A2: replies and updates in control-class order, release after "
                                             "reply and token, updates of a live key.")
    population = Population(builder, tenants=20, hosts_per_tenant=2, overflow_buckets=9, host_only_per_bucket=4)
    rng = builder.rng
    keys = population.host_only
    delays = (40_000, 10_000, 25_000, 5_000)
    for index, key in enumerate(keys):
        builder.scenario.replies[key] = (delays[index % 4], 0)
    builder.at(2_000)
    for key in keys[:8]:
        for _ in range(3):
            send_to(builder, key, gap=100)
    # updates while the keys are live change the value of their held frames
    builder.at(builder.time + 2_000)
    builder.update("insert", keys[0], remote_value(rng, True), 7)
    builder.update("delete", keys[1])
    send_to(builder, keys[0], gap=0)
    send_to(builder, keys[1], gap=0)
    # outbound punt with the hold space full, then frames of its key held
    # once the first replies of the fill have released some of the space
    for key in keys[8:8 + HOLD_FILL]:
        builder.scenario.replies[key] = (40_000, 0)
        send_to(builder, key, size=1400)
    builder.at(builder.time + COPY_SETTLE_NS)
    send_to(builder, keys[-1], gap=0)
    builder.at(builder.time + 15_000)
    send_to(builder, keys[-1], gap=0)
    send_to(builder, keys[-1], gap=0)
    return builder.finish(tail=300_000)


def a3():
    builder = Builder("a3_lost_punt", 203, "A3: a punt is lost by the host, the entry passes the bound and "
                                           "is freed by PUNT_ANSWER.")
    builder.scenario.hold_bound_ns = 60_000
    population = Population(builder, tenants=10, hosts_per_tenant=1, overflow_buckets=8, host_only_per_bucket=4)
    lost = population.host_only[-1]
    builder.scenario.replies[lost] = (10_000, 1)
    for key in population.host_only[:-1]:
        builder.scenario.replies[key] = (100_000, 0)
    builder.at(2_000)
    for key in population.host_only[:HOLD_FILL]:
        send_to(builder, key, size=1400)
    builder.at(builder.time + COPY_SETTLE_NS)
    send_to(builder, lost, gap=0)
    builder.at(builder.time + 20_000)
    send_to(builder, lost, gap=0)
    builder.at(builder.time + 60_000)
    for _ in range(5):
        send_to(builder, lost, gap=20_000)
    return builder.finish(tail=400_000)


def a4():
    builder = Builder("a4_overflow_bit", 204, "A4: slot writes keep the overflow bit, SET_OVF and CLEAR_OVF "
                                              "change it.")
    population = Population(builder, tenants=10, hosts_per_tenant=1, overflow_buckets=2, host_only_per_bucket=2)
    rng = builder.rng
    base = population.sdram[-4]
    absent = population.unknown[-1]
    builder.at(2_000)
    send_to(builder, absent, gap=5_000)
    builder.update("delete", base)
    send_to(builder, absent, gap=5_000)
    builder.update("insert", base, remote_value(rng, False), 9)
    send_to(builder, absent, gap=5_000)
    builder.update("clear_ovf", base)
    send_to(builder, absent, gap=5_000)
    send_to(builder, population.host_only[-1], gap=5_000)
    builder.update("set_ovf", base)
    send_to(builder, absent, gap=5_000)
    send_to(builder, population.host_only[-1], gap=5_000)
    return builder.finish()


def a5():
    builder = Builder("a5_ack_after_write", 205, "A5: acknowledgements after the SDRAM write, FULL and "
                                                 "NOT_FOUND in channel order, updates resent after link-up.")
    population = Population(builder, tenants=10, hosts_per_tenant=1, overflow_buckets=2, host_only_per_bucket=2)
    rng = builder.rng
    full_bucket_key = population.host_only[0]
    builder.at(2_000)
    builder.update("insert", full_bucket_key, remote_value(rng, False), 1)
    builder.update("delete", population.unknown[0])
    for key in population.sdram[:6]:
        builder.update("insert", key, remote_value(rng, True), 2)
        send_to(builder, key, gap=0)
    builder.event("link_drop", duration=50_000)
    for key in population.sdram[6:10]:
        builder.update("insert", key, remote_value(rng, False), 3)
    builder.at(builder.time + 200_000)
    for key in population.sdram[:10]:
        send_to(builder, key, gap=500)
    return builder.finish()


def a6():
    builder = Builder("a6_core_reset_punt", 206, "A6: clk_core reset with a punt outstanding takes the link "
                                                 "down and retrains it.")
    population = Population(builder, tenants=10, hosts_per_tenant=1, overflow_buckets=8, host_only_per_bucket=4)
    for key in population.host_only:
        builder.scenario.replies[key] = (60_000, 0)
    builder.scenario.host_punt_ns = 40_000
    builder.at(2_000)
    for key in population.host_only[:24]:
        send_to(builder, key, size=1400, gap=0)
    builder.at(builder.time + 30_000)
    builder.event("reset", domain="core", duration=2_000)
    builder.at(builder.time + 300_000)
    for key in population.host_only[:10] + population.sdram[:10]:
        send_to(builder, key, gap=500)
    return builder.finish()


def same_channel(keys, count):
    """The first ``count`` keys of the channel that holds the most of them."""
    by_channel = ([], [])
    for key in keys:
        by_channel[hashing.locate(key)[0]].append(key)
    chosen = max(by_channel, key=len)
    return chosen[:count]


def dr21():
    builder = Builder("dr21_lost_table_message", 121,
                      "DR-21: an UPDATE, a write_slot REPLY and an UPDATE_ACK lost to CRC errors; the later "
                      "messages are discarded as a gap and everything is sent again from the lost one.")
    population = Population(builder, tenants=12, hosts_per_tenant=2, overflow_buckets=2, host_only_per_bucket=2)
    rng = builder.rng
    first, second = same_channel(population.sdram, 2)
    builder.at(2_000)
    send_to(builder, first, gap=2_000)

    # the INSERT of the first key is lost, the second one is ahead of TABLE_SEQ
    builder.event("crc_error", direction="to_core", cls="control", count=1)
    builder.update("insert", first, remote_value(rng, False), 5)
    builder.update("insert", second, remote_value(rng, True), 6)
    send_to(builder, first, gap=1_000)
    send_to(builder, second, gap=80_000)
    send_to(builder, first, gap=1_000)
    send_to(builder, second, gap=5_000)

    # a lost acknowledgement makes the host send a repeat
    builder.event("crc_error", direction="to_host", cls="control", count=1)
    builder.update("delete", second)
    builder.at(builder.time + 80_000)
    send_to(builder, second, gap=5_000)

    # a write_slot reply lost on its way to the engine
    missing = population.host_only[0]
    channel, bucket = builder.scenario.keys[missing]
    value, meta = builder.host[missing]
    builder.scenario.host[missing] = (value, meta, 3)
    builder.scenario.replies[missing] = (10_000, 0)
    send_to(builder, missing, gap=0)
    send_to(builder, missing, gap=5_000)
    builder.event("crc_error", direction="to_core", cls="control", count=1)
    builder.at(builder.time + 100_000)
    send_to(builder, missing, gap=1_000)
    return builder.finish()


def dr22():
    builder = Builder("dr22_inbound_punt_order", 122,
                      "DR-22: inbound flows run through a burst of uncached lookups, so some of their frames "
                      "are punted in the frame class between INBOUND frames of the same flow.")
    rng = builder.rng
    population = Population(builder, tenants=220, hosts_per_tenant=3, overflow_buckets=4, host_only_per_bucket=2)
    builder.scenario.host_punt_ns = 15_000
    flows = rng.sample(population.sdram, 4)
    burst = [key for key in rng.sample(population.sdram, 320) if key not in flows]
    builder.at(2_000)
    for index, key in enumerate(burst):
        send_to(builder, key, size=64, gap=0)
        if index % 10 == 9:
            port = (index // 10) % 4
            receive_from(builder, port, flows[port], population.values[flows[port]], size=96, gap=0)
    for round_index in range(6):
        for port, key in enumerate(flows):
            receive_from(builder, port, key, population.values[key], size=96, gap=0)
    return builder.finish()


def dr24():
    builder = Builder("dr24_reset_stale_reply", 124,
                      "DR-24: replies in flight and unacknowledged at a clk_core reset are sent again after "
                      "link-up and must not match the entries allocated after the reset.")
    population = Population(builder, tenants=10, hosts_per_tenant=1, overflow_buckets=4, host_only_per_bucket=4)
    keys = population.host_only[:12]
    for index, key in enumerate(keys):
        builder.scenario.replies[key] = (19_000 + 300 * index, 0)
    builder.at(2_000)
    for key in keys:
        send_to(builder, key, gap=0)
    builder.at(builder.time + 30_000)
    builder.event("reset", domain="core", duration=2_000)
    builder.at(builder.time + 120_000)
    for key in keys:
        send_to(builder, key, gap=0)
    for index, key in enumerate(keys[:6]):
        receive_from(builder, index % 4, key, population.values[key], gap=0)
    return builder.finish()


def dr26():
    builder = Builder("dr26_sdram_reset_update", 126,
                      "DR-26 and DR-31: updates outstanding at a clk_sdram reset and an UPDATE soon after it; "
                      "lookups go on completing as HOST and nothing waits for the SDRAM clear.")
    population = Population(builder, tenants=20, hosts_per_tenant=2, overflow_buckets=2, host_only_per_bucket=2)
    rng = builder.rng
    builder.at(2_000)
    builder.update("insert", population.sdram[20], remote_value(rng, False), 2)
    for key in population.sdram[:20]:
        send_to(builder, key, gap=300)

    # two updates in flight at the reset, the next one as soon as H9 allows
    for key in population.sdram[21:23]:
        builder.update("insert", key, remote_value(rng, False), 2)
    builder.event("reset", domain="sdram", duration=1_000)
    builder.at(builder.time + 2_000)
    builder.update("insert", population.sdram[23], remote_value(rng, True), 3)
    for index, key in enumerate(population.sdram[:40]):
        if index % 2:
            send_to(builder, key, gap=300)
        else:
            receive_from(builder, index % 4, key, population.values[key], gap=300)
    return builder.finish()


def dr27():
    builder = Builder("dr27_link_loss_punt", 127,
                      "DR-27: an outbound punt is outstanding when the host link is lost for longer than the "
                      "hold bound; its key must be served again right after link-up.")
    builder.scenario.hold_bound_ns = 50_000
    population = Population(builder, tenants=10, hosts_per_tenant=1, overflow_buckets=8, host_only_per_bucket=4)
    for key in population.host_only:
        builder.scenario.replies[key] = (40_000, 0)
    builder.scenario.host_punt_ns = 40_000
    punted = population.host_only[HOLD_FILL]
    builder.at(2_000)
    for key in population.host_only[:HOLD_FILL]:
        send_to(builder, key, size=1400)
    builder.at(builder.time + COPY_SETTLE_NS)
    send_to(builder, punted, gap=0)
    send_to(builder, punted, gap=2_000)
    builder.event("link_drop", duration=150_000)
    builder.at(builder.time + 260_000)
    for _ in range(3):
        send_to(builder, punted, gap=500)
    for key in population.sdram[:4]:
        send_to(builder, key, gap=500)
    return builder.finish()


def dr28():
    builder = Builder("dr28_absent_fill_line", 128,
                      "DR-28: keys routed by prefix get OVERLOAD; the absent reply still fills the line, so "
                      "their later frames end in PREFIX from the cache.")
    rng = builder.rng
    population = Population(builder, tenants=220, hosts_per_tenant=3, overflow_buckets=4, host_only_per_bucket=2)
    builder.scenario.host_punt_ns = 15_000
    routed = population.routed[:20]
    burst = rng.sample(population.sdram, 300)
    builder.at(2_000)
    for index, key in enumerate(burst):
        send_to(builder, key, size=64, gap=0)
        if index % 15 == 14:
            send_to(builder, routed[index // 15], size=64, gap=0)
    builder.at(builder.time + 60_000)
    for key in routed:
        send_to(builder, key, size=64, gap=300)
    return builder.finish()


def dr29():
    builder = Builder("dr29_hold_exact", 129,
                      "DR-29: held frames reserve exactly their copy: a burst of small held frames, then "
                      "inbound maximum frames that fill the hold buffer to its last word.")
    builder.scenario.hold_bound_ns = 1_000_000
    population = Population(builder, tenants=10, hosts_per_tenant=1, overflow_buckets=6, host_only_per_bucket=4)
    small = population.host_only[:4]
    large = [key for key in population.host_only[4:] if frames.is_mapped(population.values[key])][:4]
    for key in population.host_only:
        builder.scenario.replies[key] = (150_000, 0)
    builder.at(2_000)
    for round_index in range(60):
        for key in small:
            send_to(builder, key, size=60, gap=0)
    builder.at(builder.time + 200_000)

    # inbound copies of the largest frame behind an IPv4 outer header, then
    # one that takes the last words and one that finds no room
    outer = 50
    words = pkg.copy_words(pkg.INNER_MAX_BYTES + outer, outbound=False)
    count = pkg.HOLD_WORDS // words
    for index in range(count):
        key = large[index % 4]
        receive_from(builder, index % 4, key, population.values[key], size=pkg.INNER_MAX_BYTES, gap=0)
    rest = pkg.HOLD_WORDS - count * words
    last = (rest - pkg.COPY_EXTRA_WORDS[False]) * pkg.WORD_BYTES - outer
    receive_from(builder, 0, large[0], population.values[large[0]], size=last, gap=0)
    receive_from(builder, 1, large[1], population.values[large[1]], size=100, gap=0)
    return builder.finish(tail=600_000)



def dr36():
    builder = Builder("dr36_clash_pair", 136,
                      "DR-36: two host-only flows whose keys share the miss_tracker's set and signature, "
                      "so each lookup is compared with the other key's entry; every frame is held.")
    first = pkg.make_key(1500, False, 0x0A000101)
    second = first ^ 0x68CB1
    assert tables.entry_place(first) == tables.entry_place(second)
    for key in (first, second):
        builder.place(key, remote_value(builder.rng, ipv6_outer=False), builder.rng.randrange(16), in_sdram=False)
    for number in range(40):
        builder.at(2_000 + 2_000 * number)
        send_to(builder, first, gap=0)
        builder.at(3_000 + 2_000 * number)
        send_to(builder, second, gap=0)
    return builder.finish(tail=200_000)


# ===========================================================================
# Release backlog
# ===========================================================================
# Misses that keep the release engine busy while later lookups wait for
# their decisions: every lookup ends HOST, the host answers each request
# after a fixed delay, and one more key arrives at the end to show that the
# engine still takes new misses.

def lost_table_keys(builder, vnis, per_vni, ipv6_of=lambda vni: False):
    """Entries that only the host holds, for a scenario whose table stays
    lost, so no bucket needs its overflow bit."""
    keys, values = [], {}
    for vni in vnis:
        ipv6 = ipv6_of(vni)
        for host in range(1, per_vni + 1):
            key = pkg.make_key(vni, ipv6, tenant_address(builder.rng, vni, ipv6, host))
            value = remote_value(builder.rng, ipv6_outer=ipv6)
            builder.place(key, value, builder.rng.randrange(16), in_sdram=False, overflow=False)
            keys.append(key)
            values[key] = value
    return keys, values


def miss_backlog_inbound():
    builder = Builder("miss_backlog_inbound", 301,
                      "Inbound misses at the rated size: table lost, 50 VXLAN frames of 256 bytes a port back "
                      "to back on all four ports over 24 host-only keys, replies after 2 us.")
    builder.scenario.table_loaded = 0
    builder.scenario.host_reply_ns = 2_000
    keys, values = lost_table_keys(builder, range(0xE00001, 0xE00005), 6)
    fresh, fresh_values = lost_table_keys(builder, [0xE00005], 1)
    inner = RATED_FRAME_BYTES - FCS_BYTES - OUTER_IPV4_BYTES
    builder.at(2_000)
    for _ in range(50):
        for port in range(4):
            key = builder.rng.choice(keys)
            receive_from(builder, port, key, values[key], size=inner, gap=0)
    builder.at(max(builder.port_free) + 20_000)
    for port in range(4):
        receive_from(builder, port, fresh[0], fresh_values[fresh[0]], size=inner, gap=0)
    return builder.finish(tail=30_000)


def miss_backlog_outbound():
    builder = Builder("miss_backlog_outbound", 302,
                      "Outbound misses: table lost, 300 tenant frames of 200 bytes as fast as the frame class "
                      "takes them over 32 host-only keys, replies after 20 us.")
    builder.scenario.table_loaded = 0
    builder.scenario.host_reply_ns = 20_000
    keys, _ = lost_table_keys(builder, range(0xE00011, 0xE00015), 8, ipv6_of=lambda vni: vni % 2 == 0)
    fresh, _ = lost_table_keys(builder, [0xE00015], 1)
    builder.at(2_000)
    for _ in range(300):
        send_to(builder, builder.rng.choice(keys), size=200, gap=0)
    builder.at(builder.time + 150_000)
    send_to(builder, fresh[0], size=200, gap=0)
    return builder.finish(tail=60_000)


def miss_backlog_cached():
    builder = Builder("miss_backlog_cached", 303,
                      "Cached misses: 32 host-only keys, each in an overflowed bucket of its own cache line "
                      "that a hit has cached, 300 tenant frames of 60 to 160 bytes, replies after 2 us.")
    builder.scenario.host_reply_ns = 2_000
    rng = builder.rng
    residents, keys, lines = [], [], set()
    vni, host = 0xE00021, 1
    while len(keys) < 33:
        resident = pkg.make_key(vni, False, tenant_address(rng, vni, False, host))
        channel, bucket = hashing.locate(resident)
        host += 1
        if (channel, bucket & 0xFF) in lines:
            continue
        lines.add((channel, bucket & 0xFF))

        # four entries in SDRAM and a fifth at the host, so the bucket overflows (H1)
        others = colliding(resident, 4, rng)
        for key in [resident] + others[:3]:
            builder.place(key, remote_value(rng, ipv6_outer=False), rng.randrange(16))
        missing = others[3]
        builder.place(missing, remote_value(rng, ipv6_outer=False), rng.randrange(16), in_sdram=False)
        residents.append(resident)
        keys.append(missing)
    fresh = keys.pop()
    builder.at(2_000)
    for resident in residents[:-1]:
        send_to(builder, resident, size=60)
    builder.at(builder.time + 10_000)
    for _ in range(300):
        send_to(builder, rng.choice(keys), size=rng.randrange(60, 161), gap=0)
    builder.at(builder.time + 60_000)
    send_to(builder, fresh, size=60, gap=0)
    return builder.finish(tail=30_000)


def ci_set():
    cases = [
        mixed("ci_mixed", 1, 400, "Mixed traffic of 210 tenants, IPv4 and IPv6 inner and outer, with "
                                  "updates and one link drop."),
        dr01(), dr02(), dr03(), dr04(), dr05(), dr06(), dr07(),
        a1(), a2(), a3(), a4(), a5(), a6(),
        dr21(), dr22(), dr24(), dr26(), dr27(), dr28(), dr29(), dr36(),
        miss_backlog_inbound(), miss_backlog_outbound(), miss_backlog_cached(),
    ]
    for domain, duration in (("core", 2_000), ("sdram", 2_000), ("tx125", 1_000), ("rxc0", 1_000),
                             ("rxc2", 1_000), ("link_rx", 5_000), ("link_tx", 5_000)):
        cases.append(dr08(domain, duration))
    return cases


# ===========================================================================
# Host rules
# ===========================================================================


def h9_breaches(scenario):
    """Update events that make three in one 4.5 us window (H9), as pairs
    of the first and third start times in ns."""
    times = [event.time for event in scenario.events if event.kind == "update"]
    return [(times[index], times[index + 2]) for index in range(len(times) - 2)
            if times[index + 2] - times[index] <= H9_WINDOW_NS]


def rules_kept(scenarios):
    kept = True
    for scenario in scenarios:
        for first, third in h9_breaches(scenario):
            print(f"gen_cases: {scenario.name}: three updates from {first} ns to {third} ns break H9 "
                  f"(2 in any {H9_WINDOW_NS} ns)", file=sys.stderr)
            kept = False
    return kept


# ===========================================================================
# Main
# ===========================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="fail when a committed case differs")
    parser.add_argument("--long", metavar="NAME", help="write one long mixed scenario")
    parser.add_argument("--frames", type=int, default=100_000)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--out", type=pathlib.Path)
    args = parser.parse_args()

    if args.long:
        scenario = mixed(args.long, args.seed, args.frames,
                         f"Long mixed traffic, {args.frames} frames.", link_drops=max(1, args.frames // 50_000))
        if not rules_kept([scenario]):
            return 1
        out = args.out or ROOT / "build" / "cases" / f"{args.long}.scn"
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text(scenario.text())
        print(f"gen_cases: wrote {out}")
        return 0

    stale = []
    scenarios = ci_set()
    if not rules_kept(scenarios):
        return 1
    for scenario in scenarios:
        path = CASES / f"{scenario.name}.scn"
        text = scenario.text()
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(path)
        else:
            CASES.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
    if stale:
        for path in stale:
            print(f"gen_cases: {path.relative_to(ROOT)} differs from generator output", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
