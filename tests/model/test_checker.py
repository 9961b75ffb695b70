# ---------------------------------------------------------------------------
# test_checker.py : the checker on correct and corrupted records
# ---------------------------------------------------------------------------
import pytest

import cases
from cases import PEER
from support import ACTION, CPL, DEC, DROP, RESULT, check_text, pack_struct, unpack_struct
from test_miss_ordering import encapsulated
from vnet import check, record

WIDTH = {"cpl": 88, "dec": 85, "rel": 85}


class Lines:
    """Record text as editable lines."""

    def __init__(self, run):
        self.run = run
        self.lines = run.record_text.splitlines()

    def find(self, kind, predicate=lambda fields: True):
        found = []
        for index, line in enumerate(self.lines[1:], start=1):
            parts = line.split()
            if parts[1] != kind:
                continue
            if kind in ("cpl",):
                fields = unpack_struct(CPL, int(parts[3], 16))
            elif kind in ("dec", "rel"):
                fields = unpack_struct(DEC, int(parts[2], 16))
            else:
                fields = parts[2:]
            if predicate(fields):
                found.append((index, fields))
        return found

    def set_struct(self, index, fields):
        parts = self.lines[index].split()
        layout = CPL if parts[1] == "cpl" else DEC
        parts[-1] = f"{pack_struct(layout, **fields):0{WIDTH[parts[1]]}x}"
        self.lines[index] = " ".join(parts)

    def move_before(self, index, target):
        line = self.lines.pop(index)
        target_time = self.lines[target - 1 if index < target else target].split()[0]
        if index < target:
            target -= 1
        parts = line.split()
        parts[0] = self.lines[target - 1].split()[0] if target > 1 else target_time
        self.lines.insert(target, " ".join(parts))

    def text(self):
        return "\n".join(self.lines) + "\n"

    def report(self):
        return check_text(self.run.plan_text, self.text())


def failures(lines):
    report = lines.report()
    return report.failures


# ===========================================================================
# Unchanged records pass
# ===========================================================================

@pytest.mark.parametrize("name", ["merge", "punt_update", "overflow_bit", "absent", "lost_punt", "late_reply",
                                  "fill_line", "list_full", "no_entry"])
def test_reference_records_pass(name):
    run = getattr(cases, name)()[0]
    report = run.check()
    assert report.failures == [] and report.passed > 0


# ===========================================================================
# Frames and messages
# ===========================================================================

def test_flipped_port_byte_fails():
    lines = Lines(cases.merge()[0])
    index, fields = lines.find("port_out")[0]
    parts = lines.lines[index].split()
    data = bytearray.fromhex(parts[3])
    data[40] ^= 0x01
    parts[3] = data.hex()
    lines.lines[index] = " ".join(parts)
    assert failures(lines)


def test_swapped_frames_of_one_flow_fail():
    lines = Lines(cases.merge()[0])
    (first, _), (second, _) = lines.find("port_out", lambda fields: fields[0] == "3")[:2]
    first_parts, second_parts = lines.lines[first].split(), lines.lines[second].split()
    first_parts[3], second_parts[3] = second_parts[3], first_parts[3]
    lines.lines[first], lines.lines[second] = " ".join(first_parts), " ".join(second_parts)
    assert failures(lines)


def test_missing_port_frame_fails():
    lines = Lines(cases.merge()[0])
    index, _ = lines.find("port_out")[-1]
    del lines.lines[index]
    assert failures(lines)


def test_duplicate_request_fails():
    lines = Lines(cases.merge()[0])
    index, _ = [(i, f) for i, f in lines.find("msg_out") if f[1].startswith("84")][0]
    lines.lines.insert(index + 1, lines.lines[index])
    assert failures(lines)


@pytest.mark.xfail(strict=True, reason="specification 3.5: every REPLY is numbered and acknowledged as well, so "
                                      "the third UPDATE_ACK of this run is no longer the NOT_FOUND of the DELETE")
def test_changed_ack_result_fails():
    lines = Lines(cases.overflow_bit()[0])
    index, fields = [(i, f) for i, f in lines.find("msg_out") if f[1].startswith("85")][2]
    parts = lines.lines[index].split()
    word = int(parts[3][:32], 16)
    assert (word >> 85) & 0x7 == RESULT["NOT_FOUND"]
    word = (word & ~(0x7 << 85)) | (RESULT["DONE"] << 85)
    parts[3] = f"{word:032x}" + parts[3][32:]
    lines.lines[index] = " ".join(parts)
    assert failures(lines)


# ===========================================================================
# Lookup results and decisions
# ===========================================================================

def test_hit_turned_into_overload_fails():
    run, key, frames, hit, late = cases.merge()
    lines = Lines(run)
    index, fields = lines.find("cpl", lambda cpl: cpl["result"] == RESULT["HIT"])[0]
    fields.update(result=RESULT["OVERLOAD"], value=0, nexthop=0)
    lines.set_struct(index, fields)
    assert failures(lines)


def test_hit_turned_into_prefix_fails():
    lines = Lines(cases.merge()[0])
    index, fields = lines.find("cpl", lambda cpl: cpl["result"] == RESULT["HIT"])[0]
    fields.update(result=RESULT["PREFIX"], value=0, nexthop=0)
    lines.set_struct(index, fields)
    assert failures(lines)


def test_later_hit_forwarded_ahead_fails():
    run, key, frames, returned = cases.punt_update()
    lines = Lines(run)
    index, fields = lines.find("dec", lambda dec: dec["key"] == key)[-1]
    fields.update(action=ACTION["FORWARD"], value=PEER[101], nexthop=4, entry=0, gen=0)
    lines.set_struct(index, fields)
    assert failures(lines)


def test_second_punt_of_live_key_fails():
    run, key, frames, returned = cases.punt_update()
    lines = Lines(run)
    index, fields = lines.find("dec", lambda dec: dec["key"] == key)[1]
    fields.update(action=ACTION["PUNT"])
    lines.set_struct(index, fields)
    assert failures(lines)


def test_list_full_drop_without_cause_fails():
    run, key, frames, hit, late = cases.merge()
    lines = Lines(run)
    index, fields = lines.find("dec", lambda dec: dec["key"] == key)[1]
    fields.update(action=ACTION["DROP"], reason=DROP["LIST_FULL"], entry=0, gen=0)
    lines.set_struct(index, fields)
    assert failures(lines)


def test_no_entry_drop_without_cause_fails():
    run, key, frames, hit, late = cases.merge()
    lines = Lines(run)
    index, fields = lines.find("dec", lambda dec: dec["frame_tag"] == 2)[0]
    fields.update(action=ACTION["DROP"], reason=DROP["NO_ENTRY"], value=0, nexthop=0)
    lines.set_struct(index, fields)
    assert failures(lines)


# ===========================================================================
# Table contents behind the results
# ===========================================================================

def lookup_lines(lines):
    return lines.find("cpl", lambda cpl: cpl["op"] == 0)


def test_fill_line_image_is_used():
    run, key, frames = cases.fill_line()
    lines = Lines(run)
    index, _ = [(i, f) for i, f in lines.find("msg_in") if f[1].startswith("04")][0]
    parts = lines.lines[index].split()
    data = bytearray.fromhex(parts[3])
    value_offset = 16 + 48 + 2 * 40 + 20
    assert data[value_offset:value_offset + 16] == PEER[90].to_bytes(16, "big")
    data[value_offset + 15] ^= 0x01
    parts[3] = data.hex()
    lines.lines[index] = " ".join(parts)
    problems = failures(lines)
    assert any("lookup" in problem for problem in problems)


def test_write_slot_reply_reaches_table():
    lines = Lines(cases.overflow_bit()[0])
    index, fields = lookup_lines(lines)[1]
    assert fields["result"] == RESULT["HIT"]
    fields.update(result=RESULT["HOST"], value=0, nexthop=0)
    lines.set_struct(index, fields)
    assert any("lookup" in problem for problem in failures(lines))


@pytest.mark.parametrize("position", [3, 5])
def test_overflow_bit_kept_by_insert_and_delete(position):
    lines = Lines(cases.overflow_bit()[0])
    index, fields = lookup_lines(lines)[position]
    assert fields["result"] == RESULT["HOST"]
    fields.update(result=RESULT["PREFIX"])
    lines.set_struct(index, fields)
    assert any("lookup" in problem for problem in failures(lines))


# ===========================================================================
# Release, token, expiry and generations
# ===========================================================================

def test_release_before_reply_fails():
    run, key, frames, hit, late = cases.merge()
    lines = Lines(run)
    refill_index, _ = lines.find("cpl", lambda cpl: cpl["op"] == 3)[0]
    release_index, _ = lines.find("rel")[0]
    lines.move_before(release_index, refill_index)
    assert failures(lines)


def test_release_before_token_fails():
    run, key, frames, returned = cases.punt_update()
    lines = Lines(run)
    token_index, _ = lines.find("token")[0]
    release_index, _ = lines.find("rel")[0]
    lines.move_before(release_index, token_index)
    assert failures(lines)


def test_release_with_value_replaced_by_update_fails():
    run, key, frames, returned = cases.punt_update()
    lines = Lines(run)
    index, fields = lines.find("rel")[0]
    fields.update(value=PEER[100], nexthop=1)
    lines.set_struct(index, fields)
    assert failures(lines)


def test_release_ignoring_update_not_done_fails():
    # the frames leave with the reply's value as if the NOT_FOUND DELETE changed nothing
    run, key, frames, returned = cases.punt_update("delete_host_only")
    lines = Lines(run)
    for index, fields in lines.find("rel", lambda fields: fields["key"] == key):
        fields.update(value=PEER[100], nexthop=1)
        lines.set_struct(index, fields)
    for frame in frames[1:]:
        routed = encapsulated(frame, PEER[102], 4)[1].hex()
        index, = [i for i, line in enumerate(lines.lines) if line.split()[1:2] == ["port_out"]
                  and line.split()[3] == routed]
        parts = lines.lines[index].split()
        port, data = encapsulated(frame, PEER[100], 1)
        parts[2], parts[3] = str(port), data.hex()
        lines.lines[index] = " ".join(parts)
    found = failures(lines)
    assert sum(f"release decision FORWARD value {PEER[100]:x} nexthop 1" in failure for failure in found) == 3


def test_reply_with_other_generation_fails_to_release():
    run, key, frames, hit, late = cases.merge()
    lines = Lines(run)
    index, fields = lines.find("cpl", lambda cpl: cpl["op"] == 3)[0]
    fields.update(gen=(fields["gen"] + 1) & 0xFF)
    lines.set_struct(index, fields)
    message_index, _ = [(i, f) for i, f in lines.find("msg_in") if f[1].startswith("04")][0]
    parts = lines.lines[message_index].split()
    word = int(parts[3][:32], 16)
    gen = (word >> 88) & 0xFF
    word = (word & ~(0xFF << 88)) | (((gen + 1) & 0xFF) << 88)
    parts[3] = f"{word:032x}" + parts[3][32:]
    lines.lines[message_index] = " ".join(parts)
    assert failures(lines)


def test_early_free_fails():
    run, key, frames, hit, late = cases.merge()
    lines = Lines(run)
    free_index, _ = lines.find("free")[0]
    release_index, _ = lines.find("rel")[0]
    lines.move_before(free_index, release_index)
    assert failures(lines)


def test_expire_with_wrong_count_fails():
    lines = Lines(cases.lost_punt()[0])
    index, fields = lines.find("expire")[0]
    parts = lines.lines[index].split()
    parts[4] = str(int(parts[4]) - 1)
    lines.lines[index] = " ".join(parts)
    assert failures(lines)


def test_missing_expire_fails():
    lines = Lines(cases.lost_punt()[0])
    index, fields = lines.find("expire")[0]
    del lines.lines[index]
    assert failures(lines)


def reply_left_in_channel(lines):
    """Removes the last refill completion, its decision and its
    acknowledgement, as if that REPLY never left its channel."""
    index, fields = lines.find("cpl", lambda cpl: cpl["op"] == 3)[-1]
    seq = fields["update_seq"]
    time = lines.lines[index].split()[0]
    gone = [index, next(i for i, line in enumerate(lines.lines) if line.split()[:2] == [time, "decide"])]
    for position, line in enumerate(lines.lines[1:], start=1):
        parts = line.split()
        if parts[1] in ("msg_out", "host_recv") and parts[3][:2] == "85" and int(parts[3][6:10], 16) == seq:
            gone.append(position)
    for position in sorted(gone, reverse=True):
        del lines.lines[position]
    return seq


def never_completed(lines, seq):
    return [failure for failure in failures(lines) if f"REPLY seq {seq} " in failure and "never completed" in failure]


def test_reply_never_completed_fails():
    lines = Lines(cases.merge()[0])
    seq = reply_left_in_channel(lines)
    assert never_completed(lines, seq)


@pytest.mark.parametrize("after_us, exempt", [(1, True), (25, False)])
def test_reply_cut_by_link_down(after_us, exempt):
    lines = Lines(cases.merge()[0])
    seq = reply_left_in_channel(lines)
    taken = [int(line.split()[0]) for line in lines.lines[1:]
             if line.split()[1] == "msg_in" and line.split()[3].startswith("04")][-1]
    down = taken + after_us * 1_000_000
    end = len(lines.lines) - 1
    position = next((index for index, line in enumerate(lines.lines[1:end], start=1) if int(line.split()[0]) > down),
                    end)
    lines.lines.insert(position, f"{down} link down")
    lines.lines[-1] = f"{max(down, int(lines.lines[-1].split()[0]))} end"
    assert bool(never_completed(lines, seq)) != exempt


# ===========================================================================
# Broken records and the command line
# ===========================================================================

def write_pair(tmp_path, run, text):
    scenario_path = tmp_path / "case.scn"
    record_path = tmp_path / "case.rec"
    scenario_path.write_text(run.plan_text)
    if text is not None:
        record_path.write_text(text)
    return str(scenario_path), str(record_path)


def last_line(capsys):
    return capsys.readouterr().out.strip().splitlines()[-1]


def test_command_line_passes_good_record(tmp_path, capsys):
    run = cases.merge()[0]
    assert check.main(list(write_pair(tmp_path, run, run.record_text))) == 0
    assert last_line(capsys).endswith(" passed, 0 failed")


@pytest.mark.parametrize("breakage", ["missing", "cut", "unparsable", "empty", "flipped"])
def test_command_line_fails_broken_record(tmp_path, capsys, breakage):
    run = cases.merge()[0]
    text = run.record_text
    if breakage == "missing":
        text = None
    elif breakage == "cut":
        text = "\n".join(text.splitlines()[:-1]) + "\n"
    elif breakage == "unparsable":
        lines = text.splitlines()
        lines.insert(5, lines[5].split()[0] + " cpl 0 zz")
        text = "\n".join(lines) + "\n"
    elif breakage == "empty":
        text = ""
    elif breakage == "flipped":
        lines = Lines(run)
        index, _ = lines.find("port_out")[0]
        parts = lines.lines[index].split()
        parts[3] = parts[3][:-2] + f"{int(parts[3][-2:], 16) ^ 0xFF:02x}"
        lines.lines[index] = " ".join(parts)
        text = lines.text()
    assert check.main(list(write_pair(tmp_path, run, text))) == 1
    line = last_line(capsys)
    assert line.endswith("failed") and not line.endswith(" 0 failed")


def test_record_parser_rejects_cut_record():
    run = cases.merge()[0]
    with pytest.raises(record.RecordError):
        record.parse("\n".join(run.record_text.splitlines()[:-1]))
