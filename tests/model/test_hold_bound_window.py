# ---------------------------------------------------------------------------
# test_hold_bound_window.py : expiry window of the hold bound
# ---------------------------------------------------------------------------
import functools

import pytest

from support import Plan, Run, check_text, inner_ipv4, key_of, keys_in_channel, mapped

VNI = 500
US = 1_000_000        # ps
NS = 1_000

# Specification 4.7: an entry passes the bound no earlier than one bound and
# no later than 1.25 bounds plus 12 us after it starts to age, and a punted
# entry starts to age at most 12 us after its punt-sent report.
SWEEP = 12 * US
PICKUP = 12 * US


def latest(bound):
    return bound + bound // 4 + SWEEP


def latest_punted(bound):
    return latest(bound) + PICKUP


class Timed:
    """Record lines whose times a test may change, kept in time order."""

    def __init__(self, run):
        self.run = run
        lines = run.record_text.splitlines()
        self.header, self.lines = lines[0], lines[1:]

    def time(self, kind):
        """Time of the first line of ``kind``."""
        return next(int(line.split()[0]) for line in self.lines if line.split()[1] == kind)

    def shift_from(self, kind, time):
        """Moves the line of ``kind`` to ``time``, and every later line by
        the same amount, so that what follows the expiry still follows it."""
        origin = self.time(kind)
        shifted = []
        for line in self.lines:
            parts = line.split()
            if int(parts[0]) >= origin:
                parts[0] = str(int(parts[0]) + time - origin)
            shifted.append(" ".join(parts))
        self.lines = sorted(shifted, key=lambda line: int(line.split()[0]))

    def drop(self, kind):
        self.lines = [line for line in self.lines if line.split()[1] != kind]

    def failures(self):
        return check_text(self.run.plan_text, "\n".join([self.header] + self.lines) + "\n").failures


def expire_at(run, age_start_kind, age):
    """The record with its expiry ``age`` after the line that starts the
    entry's age."""
    timed = Timed(run)
    timed.shift_from("expire", timed.time(age_start_kind) + age)
    return timed


# ===========================================================================
# Held miss without a punt: age from the completion that allocated it
# ===========================================================================

HELD_BOUND = 40 * US


@functools.lru_cache(maxsize=None)
def held():
    plan = Plan("held_expiry", hold_bound_ns=HELD_BOUND // NS)
    key = key_of(VNI, 0x0AC00001)
    plan.overflow(key)
    plan.host(key, mapped(0xC6330101), 2)
    plan.reply(key, 100_000)
    plan.tenant(0, VNI, inner_ipv4(0x0A000009, 0x0AC00001, payload=b"held until the bound"))
    return Run(plan.text(end_ns=200_000))


def test_held_reference_expires_in_window():
    run = held()
    timed = Timed(run)
    age = timed.time("expire") - timed.time("cpl")
    assert HELD_BOUND <= age <= latest(HELD_BOUND)
    assert timed.failures() == []


@pytest.mark.parametrize("age", [HELD_BOUND, HELD_BOUND + 7 * US, latest(HELD_BOUND)])
def test_held_expiry_inside_window_passes(age):
    assert expire_at(held(), "cpl", age).failures() == []


def test_held_expiry_one_ns_early_fails():
    failures = expire_at(held(), "cpl", HELD_BOUND - NS).failures()
    assert any("expired after" in failure for failure in failures)


def test_held_expiry_one_ns_late_fails():
    failures = expire_at(held(), "cpl", latest(HELD_BOUND) + NS).failures()
    assert any("expired after" in failure for failure in failures)


def test_held_entry_never_expiring_fails():
    timed = Timed(held())
    timed.drop("expire")
    timed.drop("free")
    assert any("without expiring" in failure for failure in timed.failures())


# ===========================================================================
# Outbound punt the host loses: age from the punt-sent report
# ===========================================================================

PUNT_BOUND = 50 * US


@functools.lru_cache(maxsize=None)
def lost():
    plan = Plan("lost_punt_expiry", hold_bound_ns=PUNT_BOUND // NS, punt_ns=5_000, query_ns=90_000)
    fillers = keys_in_channel(1, 16)
    key = keys_in_channel(1, 1, vni=VNI, start=0x0A0C0000, used=fillers)[0]
    for index, filler in enumerate(fillers):
        plan.slot(filler, mapped(0xC6330200 + index), 1)
        plan.host(filler, mapped(0xC6330200 + index), 1)
    plan.slot(key, mapped(0xC6330300), 2)
    plan.host(key, mapped(0xC6330300), 2)
    plan.reply(key, 3_000, lose=1)
    for index, filler in enumerate(fillers):
        plan.tenant(index * 10, VNI, inner_ipv4(0x0A000009, filler & 0xFFFFFFFF, payload=b"filler %d" % index))
    plan.tenant(160, VNI, inner_ipv4(0x0A000009, key & 0xFFFFFFFF, payload=b"punt the host loses"))
    return Run(plan.text(end_ns=300_000))


def test_lost_punt_reference_expires_in_window():
    run = lost()
    timed = Timed(run)
    assert run.record_text.count(" sent ") == 1 and run.record_text.count(" expire ") == 1
    age = timed.time("expire") - timed.time("sent")
    assert PUNT_BOUND <= age <= latest_punted(PUNT_BOUND)
    assert timed.failures() == []


@pytest.mark.parametrize("age", [PUNT_BOUND, latest_punted(PUNT_BOUND)])
def test_punted_expiry_inside_window_passes(age):
    assert expire_at(lost(), "sent", age).failures() == []


@pytest.mark.parametrize("age", [PUNT_BOUND - NS, latest_punted(PUNT_BOUND) + NS])
def test_punted_expiry_outside_window_fails(age):
    failures = expire_at(lost(), "sent", age).failures()
    assert any("expired after" in failure for failure in failures)


def test_punted_expiry_one_bound_after_allocation_fails():
    # the allocation precedes the punt-sent report, so one bound from it is early
    timed = Timed(lost())
    allocation = max(int(line.split()[0]) for line in timed.lines
                     if line.split()[1] == "cpl" and int(line.split()[0]) < timed.time("sent"))
    assert allocation < timed.time("sent")
    failures = expire_at(lost(), "sent", allocation + PUNT_BOUND - timed.time("sent")).failures()
    assert any("expired after" in failure for failure in failures)
