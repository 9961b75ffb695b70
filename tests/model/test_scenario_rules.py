# ---------------------------------------------------------------------------
# test_scenario_rules.py : host rules kept by the generated scenarios
# ---------------------------------------------------------------------------
import sys

import pytest

from support import ROOT
from vnet import scenario

sys.path.insert(0, str(ROOT / "scripts"))
import gen_cases  # noqa: E402

CASES = sorted((ROOT / "tests" / "cases").glob("*.scn"))

# cells of credit per class, from the credits table of the host link chapter
CREDITS = {"control": 32, "frame": 64, "punt": 32}


def updates_at(*times):
    plan = scenario.Scenario(name="h9")
    key = 0x0001F4000000000000000000000000000A000001
    for time in times:
        plan.add(time, "update", op="delete", seq=0, key=key, value=0, meta=0)
    return plan


# ===========================================================================
# H9: at most 2 UPDATE messages in any 4.5 us
# ===========================================================================

def test_three_updates_in_one_window_break_h9():
    assert gen_cases.h9_breaches(updates_at(0, 2_000, 4_500)) == [(0, 4_500)]


def test_third_update_after_the_window_keeps_h9():
    assert gen_cases.h9_breaches(updates_at(0, 60, 4_501, 4_561, 9_002)) == []


def test_generator_refuses_a_scenario_that_breaks_h9(monkeypatch, capsys):
    broken = updates_at(1_000, 1_060, 1_120)
    monkeypatch.setattr(gen_cases, "ci_set", lambda: [broken])
    monkeypatch.setattr(sys, "argv", ["gen_cases.py", "--check"])
    assert gen_cases.main() == 1
    assert "break H9" in capsys.readouterr().err


def test_builder_spaces_updates_for_h9():
    builder = gen_cases.Builder("spacing", 1, "updates back to back")
    key = 0x0001F4000000000000000000000000000A000001
    for _ in range(7):
        builder.update("insert", key, 1, 1)
    plan = builder.finish(tail=0)
    times = [event.time for event in plan.events if event.kind == "update"]
    assert len(times) == 7 and gen_cases.h9_breaches(plan) == []
    assert times[2] - times[0] == gen_cases.H9_SPACING_NS


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_committed_scenario_keeps_h9(path):
    assert gen_cases.h9_breaches(scenario.read(path)) == []


# ===========================================================================
# DR-06: more bad cells than credits, never a whole class's worth at once
# ===========================================================================

def test_generator_credits_match_the_test():
    assert gen_cases.CREDITS == CREDITS


def test_crc_scenario_spreads_bad_cells():
    plan = scenario.read(ROOT / "tests" / "cases" / "dr06_crc_errors.scn")
    totals = {}
    for event in plan.events:
        if event.kind == "crc_error":
            cls = event.fields["cls"]
            assert event.fields["count"] <= CREDITS[cls] // 4
            name = (event.fields["direction"], cls)
            totals[name] = totals.get(name, 0) + event.fields["count"]
    covered = {("to_core", "frame"), ("to_host", "frame"), ("to_core", "control"), ("to_host", "control"),
               ("to_core", "punt")}
    assert set(totals) == covered
    assert all(count > CREDITS[cls] for (_, cls), count in totals.items())


def test_crc_bursts_are_separated_by_traffic():
    # each burst of a class toward the engine is followed by more messages
    # of that class than it has bad cells, before the next burst
    plan = scenario.read(ROOT / "tests" / "cases" / "dr06_crc_errors.scn")
    carriers = {"frame": "tenant", "control": "update", "punt": "direct"}
    pending = {}
    for event in plan.events:
        if event.kind == "crc_error" and event.fields["direction"] == "to_core":
            cls = event.fields["cls"]
            assert pending.get(cls, 0) <= 0, f"{cls} burst at {event.time} ns follows another too closely"
            pending[cls] = event.fields["count"] + 1
        for cls, kind in carriers.items():
            if event.kind == kind and cls in pending:
                pending[cls] -= 1
    assert all(count <= 0 for count in pending.values())
