# ---------------------------------------------------------------------------
# test_entry_sets.py : set-associative miss entries and DROP_NO_ENTRY
# ---------------------------------------------------------------------------
import functools
import random

from cases import PEER, VNI, frame_to
from support import ACTION, DEC, DROP, H3_ROWS, Plan, Run, check_text, colliding_keys, h3_reference, key_of, \
    locate_reference, pack_struct, unpack_struct
from vnet import tables

SETS = 8
WAYS = 32
HALF = (1 << 80) - 1
PLACE_BITS = 18
IPV6_BASE = key_of(VNI, 0xFD00_0000_0000_0000_0000_0000_0000_0000, ipv6=True)

# ===========================================================================
# Placement, computed from the rule apart from the model
# ===========================================================================


def swapped(key):
    return ((key & HALF) << 80) | (key >> 80)


def place(key):
    """(set, signature) from the tracker hash: H3 over the key with its two
    80-bit halves swapped."""
    tracker = h3_reference(swapped(key))
    return tracker & (SETS - 1), (tracker >> 3) & 0x7FFF


def keys_in_set(number, count, start, used=()):
    """IPv4 keys of one set, with signatures and buckets of their own."""
    keys, signatures, buckets = [], set(), {locate_reference(key)[1] for key in used}
    address = start
    while len(keys) < count:
        key = key_of(VNI, address)
        where, signature = place(key)
        bucket = locate_reference(key)[1]
        if where == number and signature not in signatures and bucket not in buckets:
            keys.append(key)
            signatures.add(signature)
            buckets.add(bucket)
        address += 1
    return keys


def place_kernel(free_bits):
    """Nonzero words over ``free_bits`` whose swapped H3 has bits 17:0 zero,
    so that XOR with one of them keeps a key's set and signature."""
    mask = (1 << PLACE_BITS) - 1
    pivots = {}
    kernel = []
    for bit in free_bits:
        row, combination = h3_reference(swapped(1 << bit)) & mask, 1 << bit
        while row:
            top = row.bit_length() - 1
            if top not in pivots:
                pivots[top] = (row, combination)
                break
            row ^= pivots[top][0]
            combination ^= pivots[top][1]
        if not row:
            kernel.append(combination)
    return kernel


def clashing_key(key, skip=0):
    """Another IPv6 key with the same set and signature and another bucket.
    The free bits are addr[95:32]."""
    for vector in place_kernel(range(32, 96))[skip:]:
        other = key ^ vector
        if locate_reference(other)[1] != locate_reference(key)[1]:
            return other
    raise AssertionError("no clashing key with another bucket")


def entry_way(index):
    return index >> 5, index & 31


# ===========================================================================
# The model's placement
# ===========================================================================

def test_tracker_hash_is_h3_of_swapped_halves():
    generator = random.Random(4321)
    keys = [0, (1 << 160) - 1, 1, 1 << 79, 1 << 80, 1 << 159, IPV6_BASE]
    keys += [generator.getrandbits(160) for _ in range(64)]
    for key in keys:
        assert tables.entry_place(key) == place(key), hex(key)


def test_single_key_bits_use_the_swapped_row():
    for bit, row in ((0, 80), (79, 159), (80, 0), (159, 79)):
        tracker = H3_ROWS[row]
        assert tables.entry_place(1 << bit) == (tracker & 7, (tracker >> 3) & 0x7FFF)


def test_keys_of_one_bucket_spread_over_sets():
    keys = colliding_keys(IPV6_BASE, 8)
    assert len({locate_reference(key) for key in keys}) == 1
    assert len({tables.entry_place(key)[0] for key in keys}) > 1


def test_full_set_blocks_only_its_own_keys():
    number = 5
    keys = keys_in_set(number, WAYS + 1, 0x0A310000)
    other = keys_in_set(number + 1, 1, 0x0A310000)[0]
    sets = tables.EntrySets()
    assert [sets.allocate(key) for key in keys[:WAYS]] == list(range(WAYS * number, WAYS * number + WAYS))
    assert sets.blocked(keys[WAYS])
    assert not sets.blocked(other)
    assert entry_way(sets.allocate(other)) == (number + 1, 0)
    assert tables.set_blocked(keys[WAYS], keys[:WAYS])
    assert not tables.set_blocked(keys[WAYS], keys[:WAYS - 1] + [other])


def test_freed_way_is_reused_lowest_first():
    number = 3
    keys = keys_in_set(number, WAYS + 3, 0x0A320000)
    sets = tables.EntrySets()
    for key in keys[:WAYS]:
        sets.allocate(key)
    sets.free(WAYS * number + 5)
    sets.free(WAYS * number + 2)
    assert not sets.blocked(keys[WAYS])
    assert sets.allocate(keys[WAYS]) == WAYS * number + 2
    assert sets.allocate(keys[WAYS + 1]) == WAYS * number + 5
    assert sets.blocked(keys[WAYS + 2])


def test_signature_clash_takes_its_own_way():
    key = IPV6_BASE | 0x1234
    clash = clashing_key(key)
    assert clash != key and place(clash) == place(key)
    number, _ = place(key)
    sets = tables.EntrySets()
    index = sets.allocate(key)
    assert entry_way(index) == (number, 0)
    assert not sets.blocked(clash)
    assert entry_way(sets.allocate(clash)) == (number, 1)
    assert not tables.set_blocked(clash, [key])
    assert not tables.set_blocked(key, [key])


def test_set_counts_other_keys_only():
    number = 2
    keys = keys_in_set(number, WAYS + 1, 0x0A350000)
    assert tables.set_blocked(keys[WAYS], keys[:WAYS])
    assert not tables.set_blocked(keys[0], keys[:WAYS])
    assert not tables.set_blocked(keys[WAYS], keys[:WAYS - 1])


# ===========================================================================
# Runs
# ===========================================================================

@functools.lru_cache(maxsize=None)
def full_set():
    """32 HOST misses of one set wait for their replies. A 33rd key of
    the set misses, then a key of the next set, and the 33rd key again
    after the replies have freed the set."""
    number = 6
    keys = keys_in_set(number, WAYS + 1, 0x0A330000)
    other = keys_in_set(number + 1, 1, 0x0A340000, used=keys)[0]
    plan = Plan("entry_sets_full_set", reply_ns=60_000)
    for key in keys + [other]:
        plan.overflow(key)
        plan.host(key, PEER[240], 2)
    for index, key in enumerate(keys[:WAYS]):
        plan.tenant(index * 500, VNI, frame_to(key, f"set {number} way {index}"))
    plan.tenant(17_000, VNI, frame_to(keys[WAYS], "33rd key of the set"))
    plan.tenant(18_000, VNI, frame_to(other, "key of the next set"))
    plan.tenant(150_000, VNI, frame_to(keys[WAYS], "33rd key after the free"))
    return Run(plan.text(end_ns=300_000)), number, keys, other


@functools.lru_cache(maxsize=None)
def signature_clash():
    """Two IPv6 keys share set and signature. The second one misses while
    the first one's entry is live, then again after both have been freed.
    A key of the same set with another signature misses in between."""
    key = IPV6_BASE | 0x5678
    clash = clashing_key(key)
    number, signature = place(key)
    neighbour = next(candidate for candidate in (key ^ (1 << bit) for bit in range(32, 96))
                     if place(candidate)[0] == number and place(candidate)[1] != signature and
                     locate_reference(candidate)[1] not in (locate_reference(key)[1], locate_reference(clash)[1]))
    plan = Plan("entry_sets_signature_clash", reply_ns=40_000)
    for item in (key, clash, neighbour):
        plan.overflow(item)
        plan.host(item, PEER[241], 3)
    plan.tenant(0, VNI, frame_to(key, "first key"))
    plan.tenant(3_000, VNI, frame_to(clash, "clash while live"))
    plan.tenant(4_000, VNI, frame_to(neighbour, "same set, other signature"))
    plan.tenant(120_000, VNI, frame_to(clash, "clash after the free"))
    return Run(plan.text(end_ns=250_000)), number, key, clash, neighbour


def decisions_of(run, key):
    return [(time, dec) for time, dec in run.decs() if dec["key"] == key]


def action(dec):
    return dec["action"], dec["reason"]


def test_full_set_drops_33rd_key():
    run, number, keys, other = full_set()
    allocated = [decisions_of(run, key)[0][1] for key in keys[:WAYS]]
    assert [action(dec) for dec in allocated] == [(ACTION["HOLD"], DROP["NONE"])] * WAYS
    assert [entry_way(dec["entry"]) for dec in allocated] == [(number, way) for way in range(WAYS)]
    (_, extra), (_, again) = decisions_of(run, keys[WAYS])
    assert action(extra) == (ACTION["DROP"], DROP["NO_ENTRY"])
    assert action(again) == (ACTION["HOLD"], DROP["NONE"])
    assert entry_way(again["entry"]) == (number, 0)


def test_other_set_allocates_while_one_set_is_full():
    run, number, keys, other = full_set()
    (_, dec), = decisions_of(run, other)
    assert action(dec) == (ACTION["HOLD"], DROP["NONE"])
    assert entry_way(dec["entry"]) == (number + 1, 0)
    requests = [data for _, _, data in run.messages("msg_out", 0x84)]
    assert len(requests) == WAYS + 2


def test_full_set_record_passes_checker():
    run, number, keys, other = full_set()
    assert run.check().failures == []


def test_clash_takes_its_own_way():
    run, number, key, clash, neighbour = signature_clash()
    (_, first), = decisions_of(run, key)
    (_, during), (_, after) = decisions_of(run, clash)
    (_, beside), = decisions_of(run, neighbour)
    assert action(first) == (ACTION["HOLD"], DROP["NONE"]) and entry_way(first["entry"]) == (number, 0)
    assert action(during) == (ACTION["HOLD"], DROP["NONE"]) and entry_way(during["entry"]) == (number, 1)
    assert action(beside) == (ACTION["HOLD"], DROP["NONE"]) and entry_way(beside["entry"]) == (number, 2)
    assert action(after) == (ACTION["HOLD"], DROP["NONE"])
    assert entry_way(after["entry"]) == (number, 0)
    assert run.check().failures == []


# ===========================================================================
# The checker on corrupted decisions
# ===========================================================================

class Lines:
    """Record lines with their decisions open to change."""

    def __init__(self, run):
        self.run = run
        self.lines = run.record_text.splitlines()

    def decision(self, key, occurrence=0):
        found = [(number, unpack_struct(DEC, int(line.split()[2], 16)))
                 for number, line in enumerate(self.lines) if number and line.split()[1] == "dec" and
                 unpack_struct(DEC, int(line.split()[2], 16))["key"] == key]
        return found[occurrence]

    def set_decision(self, number, fields):
        parts = self.lines[number].split()
        parts[2] = f"{pack_struct(DEC, **fields):0{len(parts[2])}x}"
        self.lines[number] = " ".join(parts)

    def failures(self):
        return check_text(self.run.plan_text, "\n".join(self.lines) + "\n").failures


def test_drop_with_room_in_the_set_fails():
    run, number, keys, other = full_set()
    lines = Lines(run)
    position, fields = lines.decision(other)
    fields.update(action=ACTION["DROP"], reason=DROP["NO_ENTRY"], entry=0, gen=0)
    lines.set_decision(position, fields)
    assert any("NO_ENTRY" in failure for failure in lines.failures())


def test_allocation_outside_the_key_set_fails():
    run, number, keys, other = full_set()
    lines = Lines(run)
    position, fields = lines.decision(other)
    fields.update(entry=WAYS * ((number + 5) % SETS))
    lines.set_decision(position, fields)
    assert any("set" in failure for failure in lines.failures())


def test_allocation_above_the_lowest_free_way_fails():
    run, number, keys, other = full_set()
    lines = Lines(run)
    position, fields = lines.decision(other)
    fields.update(entry=WAYS * (number + 1) + 3)
    lines.set_decision(position, fields)
    assert any("lowest free way" in failure for failure in lines.failures())


def test_clash_dropped_with_free_ways_fails():
    run, number, key, clash, neighbour = signature_clash()
    lines = Lines(run)
    position, fields = lines.decision(clash)
    fields.update(action=ACTION["DROP"], reason=DROP["NO_ENTRY"], entry=0, gen=0, desc=0)
    lines.set_decision(position, fields)
    assert any("DROP/NO_ENTRY" in failure and "permitted HOLD" in failure for failure in lines.failures())
