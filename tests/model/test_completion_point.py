# ---------------------------------------------------------------------------
# test_completion_point.py : hand-over and S3 lines of a completion
# ---------------------------------------------------------------------------
import functools

import cases
from cases import PEER, VNI, frame_to
from support import CPL, DEC, RESULT, Plan, Run, check_text, key_of, pack_struct, unpack_struct


class Lines:

    def __init__(self, run):
        self.run = run
        self.lines = run.record_text.splitlines()

    def where(self, kind, predicate=lambda fields: True):
        found = []
        for index, line in enumerate(self.lines[1:], start=1):
            parts = line.split()
            if parts[1] != kind:
                continue
            if kind in ("cpl", "decide"):
                fields = unpack_struct(CPL, int(parts[3], 16))
            elif kind in ("dec", "rel"):
                fields = unpack_struct(DEC, int(parts[2], 16))
            else:
                fields = parts[2:]
            if predicate(fields):
                found.append(index)
        return found

    def move_after(self, index, target):
        """Put line ``index`` right behind line ``target``, at its time."""
        parts = self.lines[index].split()
        parts[0] = self.lines[target].split()[0]
        del self.lines[index]
        if index < target:
            target -= 1
        self.lines.insert(target + 1, " ".join(parts))

    def failures(self):
        return check_text(self.run.plan_text, "\n".join(self.lines) + "\n").failures


def lookup(fields):
    return fields["op"] == 0


def refill(fields):
    return fields["op"] == 3


# ===========================================================================
# Pairing of decide with cpl
# ===========================================================================

def test_reference_record_has_one_decide_per_completion():
    lines = Lines(cases.merge()[0])
    assert len(lines.where("decide")) == len(lines.where("cpl")) > 0
    assert lines.failures() == []


def test_decide_with_other_result_fails():
    lines = Lines(cases.merge()[0])
    index = lines.where("decide", lookup)[0]
    parts = lines.lines[index].split()
    fields = unpack_struct(CPL, int(parts[3], 16))
    fields.update(result=RESULT["PREFIX"])
    parts[3] = f"{pack_struct(CPL, **fields):0{len(parts[3])}x}"
    lines.lines[index] = " ".join(parts)
    assert any("differs from the oldest one handed over" in failure and failure.endswith("in result")
               for failure in lines.failures())


def test_missing_decide_fails():
    lines = Lines(cases.merge()[0])
    del lines.lines[lines.where("decide", lookup)[-1]]
    assert any("never decided" in failure for failure in lines.failures())


def test_decide_without_hand_over_fails():
    lines = Lines(cases.merge()[0])
    index = lines.where("decide", lookup)[-1]
    lines.lines.insert(index + 1, lines.lines[index])
    assert any("without one handed over" in failure for failure in lines.failures())


# ===========================================================================
# Entry effects wait for decide
# ===========================================================================

def test_reply_resolves_its_entry_at_decide():
    lines = Lines(cases.merge()[0])
    lines.move_after(lines.where("decide", refill)[0], lines.where("rel")[0])
    assert any("release" in failure and "before its reply" in failure for failure in lines.failures())


LIVE = key_of(VNI, 0x0A000500)


@functools.lru_cache(maxsize=None)
def live_update():
    """40 held frames of one key, with an INSERT of the key decided while
    they are being released, so the later ones leave with its value."""
    plan = Plan("live_update", reply_ns=20_000)
    plan.overflow(LIVE)
    plan.host(LIVE, PEER[1], 3)
    for number in range(40):
        plan.tenant(number * 100, VNI, frame_to(LIVE, f"held {number}"))
    plan.update(25_000, "insert", 0, LIVE, PEER[101], nexthop=4)
    return Run(plan.text(end_ns=200_000))


def insert_lines(lines):
    def insert(fields):
        return fields["op"] == 1 and fields["key"] == LIVE
    return lines.where("cpl", insert)[0], lines.where("decide", insert)[0]


def test_live_update_reference_record_passes():
    lines = Lines(live_update())
    _, decide = insert_lines(lines)
    released = lines.where("rel")
    assert released[0] < decide < released[-1]
    assert lines.failures() == []


def test_live_update_decided_late_fails():
    lines = Lines(live_update())
    _, decide = insert_lines(lines)
    lines.move_after(decide, lines.where("rel")[-1])
    assert any("release decision" in failure for failure in lines.failures())


def test_live_update_handed_over_early_passes():
    lines = Lines(live_update())
    handed, decide = insert_lines(lines)
    taken = lines.where("msg_in", lambda fields: fields[1].startswith("03"))[0]
    lines.move_after(handed, taken)
    assert any(taken < index < decide for index in lines.where("rel"))
    assert lines.failures() == []
