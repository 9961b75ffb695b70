# ---------------------------------------------------------------------------
# test_entry_set_review.py : failing cases of the entry set rule
# ---------------------------------------------------------------------------
import functools

from cases import PEER, VNI, frame_to
from support import ACTION, CPL, DEC, DROP, Plan, Run, key_of, locate_reference, unpack_struct
from vnet import pkg, play, rates, tables
from vnet.h3_matrix import H3_ROWS

NS = 1_000
CYCLE = play.CYCLE
PLACE_BITS = (1 << 21) - 1


# ===========================================================================
# Keys by set and signature
# ===========================================================================

def tracker_row(bit):
    # the tracker hash swaps the key's 80-bit halves
    return H3_ROWS[(bit + 80) % 160] & PLACE_BITS


def clash_vectors(bits):
    """Nonzero key differences over ``bits`` that leave set and signature
    unchanged, by Gaussian elimination over GF(2)."""
    pivots, kernel = {}, []
    for bit in bits:
        row, combination = tracker_row(bit), 1 << bit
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


def keys_in_set(place, count, start, channel=None):
    """IPv4 keys of VNI whose set is ``place``, each with its own signature."""
    keys, signatures, address = [], set(), start
    while len(keys) < count:
        key = key_of(VNI, address)
        address += 1
        entry_set, signature = tables.entry_place(key)
        if entry_set != place or signature in signatures:
            continue
        if channel is not None and locate_reference(key)[0] != channel:
            continue
        signatures.add(signature)
        keys.append(key)
    return keys


# ===========================================================================
# Record editing
# ===========================================================================

class Edit:
    """Record text as lines that a test moves in time."""

    def __init__(self, text):
        self.lines = text.splitlines()

    def find(self, kind, predicate=lambda fields: True):
        for index, line in enumerate(self.lines[1:], start=1):
            parts = line.split()
            if parts[1] == kind and predicate(parts[2:]):
                return index
        raise LookupError(kind)

    def time(self, index):
        return int(self.lines[index].split()[0])

    def move(self, index, time):
        """Take a line out and put it back at ``time``, after every line of
        that time or earlier."""
        body = self.lines.pop(index).split(maxsplit=1)[1]
        position = next(number for number, line in enumerate(self.lines[1:], start=1)
                        if line.split()[1] == "end" or int(line.split()[0]) > time)
        self.lines.insert(position, f"{time} {body}")

    def move_before(self, index, target, time):
        """Put a line immediately ahead of line ``target`` at ``time``."""
        body = self.lines.pop(index).split(maxsplit=1)[1]
        if index < target:
            target -= 1
        self.lines.insert(target, f"{time} {body}")

    def text(self):
        return "\n".join(self.lines) + "\n"


def cpl_of(key):
    return lambda fields: len(fields) == 2 and unpack_struct(CPL, int(fields[1], 16))["key"] == key


def dec_of(key):
    return lambda fields: unpack_struct(DEC, int(fields[0], 16))["key"] == key


def completion_time(run, key):
    """Time of the last lookup completion of ``key``."""
    return [time for time, _, cpl in run.cpls() if cpl["key"] == key and cpl["op"] == pkg.OP_LOOKUP][-1]


def arrival_for(build, key, target):
    """Scenario time (ns) at which a frame of ``key`` must arrive for its
    completion to land at ``target`` (ps). The completion follows the
    arrival one for one while the channel is idle."""
    probe = 20_000
    arrival = probe + (target - completion_time(build(probe), key)) // NS
    run = build(arrival)
    return arrival, run


# ===========================================================================
# Sets fill at the rated load
# ===========================================================================

RATED = rates.Mix(size=114, keys=100_000, zipf=0.0, sdram_fraction=1.0, host_fraction=0.0,
                  duration_ms=3.0)


def fully_associative(key, live_keys):
    return len(live_keys) >= 256


def test_fully_associative_table_drops_nothing_at_rated_load(monkeypatch):
    monkeypatch.setattr(tables, "set_blocked", fully_associative)
    result = rates.run(RATED)
    assert result["overload"] > 0.4
    assert result["drop_no_entry"] == 0


def test_entry_sets_drop_nothing_at_rated_load():
    result = rates.run(RATED)
    assert result["overload"] > 0.4
    assert result["drop_no_entry"] == 0


# ===========================================================================
# Two host-only flows whose keys clash
# ===========================================================================

CLASH = clash_vectors(range(32))[0]
FIRST = key_of(VNI, 0x0A000101)


def two_flows(first, second, period=2_000, count=100):
    plan = Plan("clash_pair")
    for index, key in enumerate((first, second)):
        plan.overflow(key)
        plan.host(key, PEER[index], 1)
    for number in range(count):
        plan.tenant(number * period, VNI, frame_to(first, f"first flow {number}"))
        plan.tenant(number * period + period // 2, VNI, frame_to(second, f"second flow {number}"))
    return Run(plan.text(end_ns=count * period + 100_000))


def drops_no_entry(run):
    return sum(1 for _, decision in run.decs()
               if decision["action"] == ACTION["DROP"] and decision["reason"] == DROP["NO_ENTRY"])


def test_clash_vector_keeps_set_and_signature():
    assert CLASH < 1 << 19
    assert tables.entry_place(FIRST) == tables.entry_place(FIRST ^ CLASH)
    other = key_of(VNI + 1, 0xC0A80001)
    assert tables.entry_place(other) == tables.entry_place(other ^ CLASH)


def test_two_host_only_flows_with_own_signatures_are_held():
    run = two_flows(FIRST, FIRST ^ 1)
    assert tables.entry_place(FIRST)[1] != tables.entry_place(FIRST ^ 1)[1]
    assert run.check().failures == []
    assert drops_no_entry(run) == 0


def test_two_host_only_flows_that_clash_are_held():
    run = two_flows(FIRST, FIRST ^ CLASH)
    assert run.check().failures == []
    assert drops_no_entry(run) == 0


# ===========================================================================
# Checker: the key's own entry freed before the decision
# ===========================================================================

OWN = key_of(VNI, 0x0A000100)


def own_entry(arrival=None):
    plan = Plan("own_free")
    plan.overflow(OWN)
    plan.host(OWN, PEER[1], 3, slot=0)
    for number in range(3):
        plan.tenant(number * 100, VNI, frame_to(OWN, f"held {number}"))
    if arrival is not None:
        plan.tenant(arrival, VNI, frame_to(OWN, "completes at the free"))
    return Run(plan.text(end_ns=120_000))


@functools.lru_cache(maxsize=None)
def own_free_case():
    free_time = own_entry().of("free")[0][0]

    # completion times move in steps, so aim a little later until one lands
    for offset in range(40):
        _, run = arrival_for(own_entry, OWN, free_time + CYCLE + offset * NS)
        if 0 < completion_time(run, OWN) - free_time <= 4 * CYCLE:
            break
    return run, free_time


def test_own_free_reference_record_passes():
    run, free_time = own_free_case()
    assert 0 < completion_time(run, OWN) - free_time <= 4 * CYCLE
    assert run.decs()[-1][1]["action"] == ACTION["FORWARD"]
    assert run.check().failures == []


def test_own_entry_freed_before_decision_accepted():
    run, _ = own_free_case()
    record = Edit(run.record_text)
    free = record.find("free")
    late = max(index for index, line in enumerate(record.lines) if line.split()[1] == "cpl")
    record.move_before(late, free, record.time(free) - 3 * CYCLE)
    assert run.check(record.text()).failures == []


# ===========================================================================
# Checker: the two channels' completions in turn
# ===========================================================================

CROSS_SET = 7


@functools.lru_cache(maxsize=None)
def cross_channel_case():
    fillers = keys_in_set(CROSS_SET, tables.ENTRY_WAYS - 1, 0x0A200000)
    channel_a = keys_in_set(CROSS_SET, 1, 0x0A210000, channel=0)[0]
    channel_b = keys_in_set(CROSS_SET, 1, 0x0A220000, channel=1)[0]
    signatures = {tables.entry_place(key)[1] for key in fillers + [channel_a, channel_b]}
    assert len(signatures) == tables.ENTRY_WAYS + 1
    plan = Plan("slot_turns", reply_ns=150_000)
    for index, key in enumerate(fillers + [channel_a, channel_b]):
        plan.overflow(key)
        plan.host(key, PEER[index], 1)
    for index, key in enumerate(fillers):
        plan.tenant(index * 500, VNI, frame_to(key, f"filler {index}"))
    plan.tenant(20_000, VNI, frame_to(channel_b, "channel B first"))
    plan.tenant(20_000, VNI, frame_to(channel_a, "channel A second"))
    return Run(plan.text(end_ns=400_000)), channel_a, channel_b


def test_slot_turns_reference_record_passes():
    run, channel_a, channel_b = cross_channel_case()
    assert completion_time(run, channel_b) < completion_time(run, channel_a)
    outcome = {decision["key"]: decision["reason"] for _, decision in run.decs()}
    assert outcome[channel_b] == DROP["NONE"] and outcome[channel_a] == DROP["NO_ENTRY"]
    assert run.check().failures == []


def test_slot_turns_accepted():
    run, channel_a, channel_b = cross_channel_case()
    record = Edit(run.record_text)
    first = record.find("cpl", cpl_of(channel_b))
    second = record.find("cpl", cpl_of(channel_a))
    record.move_before(second, first, record.time(first))
    assert run.check(record.text()).failures == []


# ===========================================================================
# Checker: a live entry allocated while its decision waits
# ===========================================================================

VICTIM_SET = 1
SET_KEYS = keys_in_set(VICTIM_SET, tables.ENTRY_WAYS + 1, 0x0A300000)
VICTIM, EXTRA = SET_KEYS[3], SET_KEYS[-1]


def victim_plan(arrival):
    plan = Plan("victim", reply_ns=150_000)
    for index, key in enumerate(SET_KEYS):
        plan.overflow(key)
        plan.host(key, PEER[index], 1)
    plan.reply(VICTIM, 20_000)
    for index, key in enumerate(SET_KEYS[:-1]):
        plan.tenant(index * 200, VNI, frame_to(key, f"fills the set {index}"))
    plan.tenant(arrival, VNI, frame_to(EXTRA, "one key more than the set holds"))
    return plan.text(end_ns=400_000)


def faulty_play(text):
    """The reference run with a way choice that takes the victim's way
    while the victim is live, as a wrong free-way encoder would."""
    original = play.Play.decide

    def decide(self, time, frame, result, value, nexthop):
        if frame["key"] == EXTRA:
            index = next(entry["index"] for entry in self.entries.values() if entry["key"] == VICTIM)
            self.entry_sets.blocked = lambda key: False
            self.entry_sets.allocate = lambda key: index
        try:
            return original(self, time, frame, result, value, nexthop)
        finally:
            self.entry_sets.__dict__.pop("blocked", None)
            self.entry_sets.__dict__.pop("allocate", None)

    play.Play.decide = decide
    try:
        return Run(text)
    finally:
        play.Play.decide = original


@functools.lru_cache(maxsize=None)
def victim_case():
    free_time = Run(victim_plan(300_000)).of("free")[0][0]
    arrival, run = arrival_for(lambda when: Run(victim_plan(when)), EXTRA, free_time - 5 * CYCLE)
    assert 0 < free_time - completion_time(run, EXTRA) <= 8 * CYCLE
    return faulty_play(victim_plan(arrival))


def queued_past_free(run):
    """The faulty record with the extra key's decision leaving the decision
    queue after the victim's free, and its copy after that."""
    record = Edit(run.record_text)
    decision = record.find("dec", dec_of(EXTRA))
    descriptor = unpack_struct(DEC, int(record.lines[decision].split()[2], 16))["desc"]
    free = record.find("free")
    free_time = record.time(free)
    record.move(decision, free_time)
    record.move(record.find("copy", lambda fields: fields[0] == str(descriptor)), free_time + CYCLE)
    return record.text()


def test_live_allocation_caught_when_decision_leaves_at_once():
    run = victim_case()
    failures = run.check().failures
    assert any("permitted DROP/NO_ENTRY" in failure for failure in failures)


def test_live_allocation_caught_when_decision_waits():
    run = victim_case()
    assert run.check(queued_past_free(run)).failures != []
