#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_vectors.py : table writes and expected routes for the testbench
# ---------------------------------------------------------------------------
"""Writes the prefix_engine testbench inputs for one seed.

Random per-network tables are compiled by prefix_image.py, and every
expected answer comes from the model's PrefixTable, not from the image.
Each output file holds lines of two kinds:

    W <address> <data> <group> <side>
    L <port> <vni> <ipv6> <address> <found> <value> <nexthop>
      <found'> <value'> <nexthop'> <group>

A W line of a nonzero group switches that group's network to the tables of
one side (0 or 1). An L line of a group expects the answer of the side of
the group's last switch before it was taken (side 0 before any), or of a
switch taken later (group 0: one answer throughout). Port 0 is the
decision stream, port 1 the miss_tracker port.
"""
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
from vnet.prefix import PrefixTable  # noqa: E402
from vnet.prefix_image import PrefixImage  # noqa: E402


def random_prefix(rng, family):
    bits = 32 if family == 4 else 128
    length = rng.choice([0, bits // 4, bits // 2, 3 * bits // 4, bits, rng.randrange(bits + 1),
                         rng.randrange(bits + 1)])
    return rng.getrandbits(bits) & (((1 << length) - 1) << (bits - length)), length


def nested_prefix(rng, family, parent):
    bits = 32 if family == 4 else 128
    prefix, length = parent
    if length == bits:
        return parent
    extra = rng.randrange(1, bits - length + 1)
    inside = rng.getrandbits(bits - length) & (((1 << extra) - 1) << (bits - length - extra))
    return prefix | inside, length + extra


def random_routes(rng, networks, count4, count6, targets):
    routes = []
    for family, count in ((4, count4), (6, count6)):
        made = {}
        for _ in range(count):
            vni = rng.choice(networks)
            if made.get(vni) and rng.random() < 0.5:
                prefix, length = nested_prefix(rng, family, rng.choice(made[vni]))
            else:
                prefix, length = random_prefix(rng, family)
            made.setdefault(vni, []).append((prefix, length))
            routes.append((vni, family, prefix, length) + rng.choice(targets))
    return routes


def probe_addresses(rng, routes, vni, family, count):
    """Addresses at and around the prefix edges of a network, and random ones."""
    bits = 32 if family == 4 else 128
    edges = []
    for route_vni, route_family, prefix, length, _, _ in routes:
        if route_vni == vni and route_family == family:
            end = prefix + (1 << (bits - length))
            edges += [prefix, prefix - 1, end - 1, end]
    picks = [rng.choice(edges) if edges and rng.random() < 0.7 else rng.getrandbits(bits)
             for _ in range(count)]
    return [address % (1 << bits) for address in picks]


def lookup_line(port, vni, ipv6, address, old, new, switch):
    def part(answer):
        if answer is None:
            return "0 0 0"
        return f"1 {answer[0]:032x} {answer[1]:x}"
    return f"L {port} {vni:x} {int(ipv6)} {address:032x} {part(old)} {part(new)} {switch}"


def write_lines(writes, switches=None):
    switches = switches or {}
    return [f"W {address:x} {data:072x} {switches.get(position, (0, 0))[0]} {switches.get(position, (0, 0))[1]}"
            for position, (address, data) in enumerate(writes)]


def main():
    seed = int(sys.argv[1])
    out = pathlib.Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(seed)

    targets = [(rng.getrandbits(128), rng.randrange(1024)) for _ in range(400)]
    networks = rng.sample(range(1 << 24), 120)
    routes = random_routes(rng, networks, 1024, 256, targets)
    model = PrefixTable(routes)
    image = PrefixImage()

    # full load and lookups against it
    writes = image.load(routes)
    absent = [vni for vni in rng.sample(range(1 << 24), 8) if vni not in networks]
    lines = write_lines(writes)
    for _ in range(3000):
        vni = rng.choice(networks + absent)
        ipv6 = rng.random() < 0.4
        address = probe_addresses(rng, routes, vni, 6 if ipv6 else 4, 1)[0]
        answer = model.match(vni, ipv6, address)
        lines.append(lookup_line(rng.randrange(2), vni, ipv6, address, answer, answer, 0))
    (out / "load.txt").write_text("\n".join(lines) + "\n")
    print(f"load: {len(writes)} writes, {image.used_rows()} node rows in use")

    # root switch of one network, then a new network in the freed space
    busy = max(networks, key=lambda vni: sum(r[0] == vni for r in routes))
    fresh = next(vni for vni in absent)
    old_busy = [r for r in routes if r[0] == busy]
    new_busy = random_routes(rng, [busy], 40, 12, targets)
    new_fresh = random_routes(rng, [fresh], 30, 8, targets)

    busy_network = image.network_index[busy]
    root_before = image.roots[busy_network]
    switch_writes = image.set_network(busy, [r[1:] for r in new_busy])
    root_after = image.roots[busy_network]
    switch_at = {next(i for i, (address, _) in enumerate(switch_writes)
                      if 0x600 <= address < 0x800): (1, 1)}

    # Both tables stay whole until the new network is written, so the
    # root is switched back and forth in between.
    for flip in range(24):
        switch_at[len(switch_writes)] = (1, flip % 2)
        switch_writes.append((0x600 + busy_network, root_after if flip % 2 else root_before))
    fresh_writes = image.set_network(fresh, [r[1:] for r in new_fresh])
    last_way = max(i for i, (address, _) in enumerate(fresh_writes) if address >= 0x800)
    switch_at[len(switch_writes) + last_way] = (2, 1)

    before, after = PrefixTable(old_busy), PrefixTable(new_busy)
    fresh_model = PrefixTable(new_fresh)
    lines = write_lines(switch_writes + fresh_writes, switch_at)
    for _ in range(1500):
        ipv6 = rng.random() < 0.4
        family = 6 if ipv6 else 4
        if rng.random() < 0.7:
            address = probe_addresses(rng, old_busy + new_busy, busy, family, 1)[0]
            lines.append(lookup_line(rng.randrange(2), busy, ipv6, address, before.match(busy, ipv6, address),
                                     after.match(busy, ipv6, address), 1))
        else:
            address = probe_addresses(rng, new_fresh, fresh, family, 1)[0]
            lines.append(lookup_line(rng.randrange(2), fresh, ipv6, address, None,
                                     fresh_model.match(fresh, ipv6, address), 2))
    (out / "switch.txt").write_text("\n".join(lines) + "\n")
    print(f"switch: {len(switch_writes)} + {len(fresh_writes)} writes")

    # the image itself must answer like the model after every update
    model_after = PrefixTable([r for r in routes if r[0] != busy] + new_busy + new_fresh)
    for vni in networks + [fresh]:
        for ipv6 in (False, True):
            for address in probe_addresses(rng, routes + new_busy + new_fresh, vni, 6 if ipv6 else 4, 20):
                if image.lookup(vni, ipv6, address) != model_after.match(vni, ipv6, address):
                    sys.exit(f"image disagrees with the model at vni {vni:x} {address:x}")


if __name__ == "__main__":
    main()
