# ---------------------------------------------------------------------------
# test_prefix_image.py : compiled prefix image against the model
# ---------------------------------------------------------------------------
import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from gen_vectors import probe_addresses, random_routes  # noqa: E402
from vnet.prefix import PrefixTable  # noqa: E402
from vnet import prefix_image  # noqa: E402
from vnet.prefix_image import CapacityError, PrefixImage, register_writes  # noqa: E402


def disagreements(image, model, routes, networks, rng, count=40):
    bad = []
    for vni in networks:
        for ipv6 in (False, True):
            for address in probe_addresses(rng, routes, vni, 6 if ipv6 else 4, count):
                if image.lookup(vni, ipv6, address) != model.match(vni, ipv6, address):
                    bad.append((vni, ipv6, address))
    return bad


def targets_for(rng, count):
    return [(rng.getrandbits(128), rng.randrange(1024)) for _ in range(count)]


@pytest.mark.parametrize("seed", range(6))
def test_random_tables_match_model(seed):
    rng = random.Random(seed)
    networks = rng.sample(range(1 << 24), rng.choice([1, 10, 150, 400]))
    routes = random_routes(rng, networks, 1024, 256, targets_for(rng, 500))
    image = PrefixImage()
    image.load(routes)
    assert not disagreements(image, PrefixTable(routes), routes, networks, rng)


def test_unknown_network_has_no_route():
    rng = random.Random(7)
    routes = random_routes(rng, [5], 20, 5, targets_for(rng, 10))
    image = PrefixImage()
    image.load(routes)
    assert image.lookup(6, False, 0x01020304) is None
    assert image.lookup(6, True, 1 << 100) is None


@pytest.mark.parametrize("seed", range(3))
def test_replacements_match_model(seed):
    rng = random.Random(100 + seed)
    targets = targets_for(rng, 300)
    networks = rng.sample(range(1 << 24), 60)
    routes = random_routes(rng, networks, 600, 150, targets)
    image = PrefixImage()
    image.load(routes)
    current = {vni: [r for r in routes if r[0] == vni] for vni in networks}
    for step in range(80):
        vni = rng.choice(networks)
        if step % 9 == 8:
            image.remove_network(vni)
            current[vni] = []
        else:
            current[vni] = random_routes(rng, [vni], rng.randrange(1, 30), rng.randrange(0, 8), targets)
            image.set_network(vni, [r[1:] for r in current[vni]])
        everything = [r for table in current.values() for r in table]
        assert not disagreements(image, PrefixTable(everything), everything, networks, rng, 8)


def test_switch_is_one_write_after_the_table():
    rng = random.Random(3)
    targets = targets_for(rng, 50)
    image = PrefixImage()
    image.load(random_routes(rng, [9], 30, 10, targets))
    writes = image.set_network(9, [r[1:] for r in random_routes(rng, [9], 30, 10, targets)])
    roots = [i for i, (address, _) in enumerate(writes) if prefix_image.ROOT_BASE <= address < prefix_image.WAY_A_BASE]
    assert len(roots) == 1
    assert roots[0] == len(writes) - 1


def test_new_network_directory_written_last():
    rng = random.Random(4)
    image = PrefixImage()
    writes = image.set_network(11, [r[1:] for r in random_routes(rng, [11], 5, 2, targets_for(rng, 5))])
    assert writes[-1][0] >= prefix_image.WAY_A_BASE
    assert all(address < prefix_image.WAY_A_BASE for address, _ in writes[:-1])


def test_worst_case_load_leaves_room_for_any_replacement():
    # 256 networks of four IPv4 prefixes (two rows each) and one network
    # holding every IPv6 prefix, then that network replaced whole
    rng = random.Random(5)
    targets = targets_for(rng, 400)
    routes = []
    for vni in range(256):
        for index in range(4):
            routes.append((vni, 4, (vni << 24) | (index << 16) | (1 << 8), 24) + rng.choice(targets))
    for index in range(256):
        routes.append((1000, 6, ((index * 2 + 1) << 100), 28) + rng.choice(targets))
    image = PrefixImage()
    image.load(routes)
    assert image.used_rows() == 256 * 2 + 256
    replacement = [(6, ((index * 2 + 1) << 101), 27) + rng.choice(targets) for index in range(256)]
    image.set_network(1000, replacement)
    everything = [r for r in routes if r[0] != 1000] + [(1000,) + r for r in replacement]
    assert not disagreements(image, PrefixTable(everything), everything, [0, 17, 255, 1000], rng)


def test_full_ipv4_network_replaced_at_full_load():
    rng = random.Random(6)
    targets = targets_for(rng, 500)
    routes = random_routes(rng, [1], 1024, 0, targets) + random_routes(rng, [2], 0, 256, targets)
    image = PrefixImage()
    image.load(routes)
    image.set_network(1, [r[1:] for r in random_routes(rng, [1], 1024, 0, targets)])


@pytest.mark.parametrize("seed", range(5))
def test_directory_places_480_networks(seed):
    rng = random.Random(200 + seed)
    image = PrefixImage()
    for vni in rng.sample(range(1 << 24), 480):
        image.set_network(vni, [(4, 0x0A000000, 8, 1, 1)])
    assert len(image.network_index) == 480
    assert image.lookup(vni, False, 0x0A010203) == (1, 1)


def test_capacity_error_when_full():
    rng = random.Random(8)
    image = PrefixImage()
    with pytest.raises(CapacityError):
        for vni in range(2000):
            image.set_network(vni, [(6, rng.getrandbits(128) & ~((1 << 64) - 1), 64, 1, 1),
                                    (6, rng.getrandbits(128) & ~((1 << 64) - 1), 64, 2, 2),
                                    (6, rng.getrandbits(128) & ~((1 << 64) - 1), 64, 3, 3)])


def test_corrupted_row_is_detected():
    # the comparison itself must be able to fail
    rng = random.Random(9)
    routes = random_routes(rng, [3], 200, 0, targets_for(rng, 50))
    image = PrefixImage()
    image.load(routes)
    record = image.tables[(3, 4)]
    image.nodes[record["base"]] ^= 1 << 9
    assert disagreements(image, PrefixTable(routes), routes, [3], rng, 2000)


def test_register_writes_use_the_staging_registers():
    accesses = register_writes([(0x612, (5 << 256) | 7), (0x613, (5 << 256) | 8)])
    first = accesses[:accesses.index((prefix_image.REG_PREFIX_COMMAND, 1)) + 1]
    assert (0x0030, 7) in first and (0x0038, 5) in first and (0x0028, 0x612) in first
    second = accesses[len(first):]
    assert second == [(0x0030, 8), (0x0028, 0x613), (0x0029, 1)]
