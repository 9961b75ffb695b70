# ---------------------------------------------------------------------------
# test_reset_cut_frames.py : port frames cut by a reset
# ---------------------------------------------------------------------------
import functools

import pytest

from support import Plan, Run, check_text, inner_ipv4, key_of, mapped

VNI = 500
NS = 1_000            # ps
BYTE = 8 * NS
EPOCH = 10_000 * NS

# Specification 9.2: a transmit MAC that loses its frame in mid-transmission
# ends it with an inverted FCS. The checker takes a frame as cut when a
# clk_core or clk_tx125 reset is asserted from 160 ns (gap, preamble and SFD)
# before its SFD to the end of the bytes received.
LEAD = 160 * NS
CUT_BYTES = 250

KEY = key_of(VNI, 0x0AD00001)
LONG = inner_ipv4(0x0A000009, 0x0AD00001, payload=b"long frame cut on the wire" + bytes(900))
SHORT = inner_ipv4(0x0A000009, 0x0AD00001, payload=b"second frame" + bytes(100))


def plan_text(reset=None):
    plan = Plan("cut_frame")
    plan.slot(KEY, mapped(0xC6330401), 1)
    plan.tenant(0, VNI, LONG)
    plan.tenant(100, VNI, SHORT)
    if reset is not None:
        domain, time_ns = reset
        plan.events.append(f"{time_ns} reset {domain} 2000")
    return plan.text(end_ns=200_000)


@functools.lru_cache(maxsize=None)
def sfd_time():
    """SFD time of the long frame, which does not depend on a later reset."""
    run = Run(plan_text())
    return run.port_out(1)[0][0]


@functools.lru_cache(maxsize=None)
def reset_run(domain, after_sfd_ns):
    """A run with a reset of ``domain`` ``after_sfd_ns`` after the long
    frame's SFD (negative for before it)."""
    time_ns = (sfd_time() - EPOCH) // NS + after_sfd_ns
    run = Run(plan_text((domain, time_ns)))
    assert run.port_out(1)[0][0] == sfd_time()
    return run


def is_long(line):
    """The encapsulated long frame on port 1."""
    parts = line.split()
    return parts[1] == "port_out" and len(parts[3]) > 2 * len(LONG)


class Cut:
    """The run's record with the long frame replaced by a cut copy."""

    def __init__(self, run, length=CUT_BYTES, flags="bad_fcs", sfd=None, data=None):
        self.run = run
        lines = run.record_text.splitlines()
        self.header, self.lines = lines[0], lines[1:]
        index = next(index for index, line in enumerate(self.lines) if is_long(line))
        parts = self.lines[index].split()
        frame = bytes.fromhex(parts[3])
        cut = frame[:length] if data is None else data
        parts[0] = str(sfd if sfd is not None else int(parts[0]))
        parts[3], parts[4] = cut.hex() if cut else "-", flags
        self.lines[index] = " ".join(parts)
        self.lines.sort(key=lambda line: int(line.split()[0]))

    def report(self):
        return check_text(self.run.plan_text, "\n".join([self.header] + self.lines) + "\n")

    def failures(self):
        return self.report().failures


def reset_time(run, domain):
    return next(time for time, fields in run.of("reset") if fields == [domain, "assert"])


# ===========================================================================
# Frames cut by a clk_core reset
# ===========================================================================

def test_frame_cut_by_core_reset_passes():
    run = reset_run("core", 2_000)
    report = Cut(run).report()
    assert report.failures == []
    assert report.counters["port frames cut by core reset"] == 1


def test_cut_frame_is_not_delivered():
    run = reset_run("core", 2_000)
    cut = Cut(run)
    without = Cut(run)
    without.lines = [line for line in without.lines if not is_long(line) and "bad_fcs" not in line]
    assert cut.report().passed == without.report().passed


def test_cut_frame_with_good_fcs_fails():
    assert Cut(reset_run("core", 2_000), flags="-").failures()


def test_cut_frame_with_changed_byte_fails():
    run = reset_run("core", 2_000)
    frame = bytes.fromhex(next(fields[1] for _, fields in run.of("port_out") if len(fields[1]) > 2 * len(LONG)))
    changed = bytearray(frame[:CUT_BYTES])
    changed[40] ^= 0x01
    failures = Cut(run, data=bytes(changed)).failures()
    assert any("begin no frame predicted" in failure for failure in failures)


def test_bad_fcs_without_reset_fails():
    failures = Cut(Run(plan_text())).failures()
    assert any("that no clk_core or clk_tx125 reset cut" in failure for failure in failures)


def test_cut_frame_ended_before_the_reset_fails():
    # 250 bytes and the FCS end 2,000 ns after the SFD, before a reset at 3,000 ns
    failures = Cut(reset_run("core", 3_000)).failures()
    assert any("that no clk_core or clk_tx125 reset cut" in failure for failure in failures)


@pytest.mark.parametrize("late, passes", [(0, True), (1, False)])
def test_window_ends_with_the_last_byte(late, passes):
    run = reset_run("core", 2_000)
    # the window takes in the byte after the cut bytes and their FCS
    sfd = reset_time(run, "core") - (CUT_BYTES + 5) * BYTE - late
    failures = Cut(run, sfd=sfd).failures()
    assert (failures == []) == passes


@pytest.mark.parametrize("late, passes", [(0, True), (1, False)])
def test_window_starts_before_the_preamble(late, passes):
    run = reset_run("core", -300)
    sfd = reset_time(run, "core") + LEAD + late
    failures = Cut(run, sfd=sfd).failures()
    assert (failures == []) == passes


# ===========================================================================
# Frames cut by a clk_tx125 reset
# ===========================================================================

def test_frame_cut_by_tx125_reset_passes():
    report = Cut(reset_run("tx125", 2_000)).report()
    assert report.failures == []
    assert report.counters["port frames cut by tx125 reset"] == 1


def test_bad_fcs_long_after_tx125_reset_fails():
    run = reset_run("tx125", 15_000)
    failures = Cut(run).failures()
    assert any("that no clk_core or clk_tx125 reset cut" in failure for failure in failures)


@pytest.mark.parametrize("domain", ["sdram", "rxc1", "link_tx"])
def test_other_resets_cut_no_port_frame(domain):
    failures = Cut(reset_run(domain, 2_000)).failures()
    assert any("that no clk_core or clk_tx125 reset cut" in failure for failure in failures)
