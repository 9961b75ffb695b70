# ---------------------------------------------------------------------------
# test_table_numbering.py : applied marks of numbered table messages
# ---------------------------------------------------------------------------
import functools

from cases import PEER, VNI, frame_to
from support import CPL, RESULT, Plan, Run, check_text, header_fields, header_word, keys_in_channel, \
    pack_struct, unpack_struct

REG_TABLE_SEQ = 0x000A
UPDATE, REPLY, REG_WRITE, REG_READ, UPDATE_ACK, REG_DATA = 0x03, 0x04, 0x05, 0x06, 0x85, 0x86


def table_messages(run, after=0):
    return [header_fields(data)["seq"] for time, _, data in run.messages("msg_in")
            if data[0] in (UPDATE, REPLY) and time > after]


def acks(run, after=0):
    return [(header_fields(data)["seq"], header_fields(data)["result"])
            for time, _, data in run.messages("msg_out", UPDATE_ACK) if time > after]


def table_cpls(run):
    return [(cpl["update_seq"], cpl["result"]) for _, _, cpl in run.cpls() if cpl["op"] != 0]


def lookups(run, key):
    return [(time, cpl["value"]) for time, _, cpl in run.cpls() if cpl["op"] == 0 and cpl["key"] == key]


def link_up_after_loss(run):
    down = min(when for when, fields in run.of("link") if fields == ["down"])
    return min(when for when, fields in run.of("link") if fields == ["up"] and when > down)


def table_seq_writes(run, after=0):
    return [header_fields(data)["data"] for time, _, data in run.messages("msg_in", REG_WRITE)
            if time > after and header_fields(data)["addr"] == REG_TABLE_SEQ]


class Record:
    """Record lines that a test changes before the checker reads them."""

    def __init__(self, run):
        self.run = run
        self.lines = run.record_text.splitlines()

    def index(self, kind, predicate=lambda parts: True):
        return [number for number, line in enumerate(self.lines)
                if number and line.split()[1] == kind and predicate(line.split())]

    def messages(self, direction, kind, predicate=lambda fields: True):
        return self.index(direction, lambda parts: int(parts[3][:2], 16) == kind and
                          predicate(header_fields(bytes.fromhex(parts[3]))))

    def table_cpls(self, seq):
        return self.index("cpl", lambda parts: unpack_struct(CPL, int(parts[3], 16))["op"] != 0 and
                          unpack_struct(CPL, int(parts[3], 16))["update_seq"] == seq)

    def time(self, number):
        return int(self.lines[number].split()[0])

    def insert(self, time, kind, *fields):
        """Places a line among the others by its time, moving the end line
        behind it when needed."""
        end = self.lines.pop()
        number = len(self.lines)
        while number > 1 and self.time(number - 1) > time:
            number -= 1
        self.lines.insert(number, " ".join([str(time), kind, *fields]))
        end_time = max(int(end.split()[0]), time + 1000)
        self.lines.append(f"{end_time} end")
        return number

    def set_ack(self, seq, result):
        """Gives the last UPDATE_ACK of a number another result, as sent and
        as received."""
        word = header_word(UPDATE_ACK, 0, seq=seq, result=result).hex()
        for direction in ("msg_out", "host_recv"):
            found = self.messages(direction, UPDATE_ACK, lambda fields: fields["seq"] == seq)
            parts = self.lines[found[-1]].split()
            parts[3] = word
            self.lines[found[-1]] = " ".join(parts)

    def failures(self):
        return check_text(self.run.plan_text, "\n".join(self.lines) + "\n").failures


# ===========================================================================
# Runs
# ===========================================================================

@functools.lru_cache(maxsize=None)
def next_after_link_loss():
    """A DELETE is applied and the link goes down before its acknowledgement
    reaches the host, which has nothing acknowledged above it."""
    plan = Plan("numbering_next_after_link_loss")
    key = keys_in_channel(0, 1, vni=VNI, start=0x0A200000)[0]
    plan.slot(key, PEER[230], 1)
    plan.update(1_000, "delete", 1, key)
    plan.events.append("3000 link_drop 10000")
    return Run(plan.text(end_ns=150_000)), key


@functools.lru_cache(maxsize=None)
def newer_ack_seen():
    """Two INSERTs of one key. The first one's acknowledgement is lost to a
    CRC error, the second one's arrives, and the link goes down before the
    host's resend time. This is the trace of the protocol model."""
    plan = Plan("numbering_newer_ack_seen")
    key = keys_in_channel(1, 1, vni=VNI, start=0x0A210000)[0]
    plan.slot(key, PEER[231], 1)
    plan.events.append("500 crc_error to_host control 1")
    plan.update(1_000, "insert", 1, key, PEER[232], nexthop=2)
    plan.update(1_100, "insert", 2, key, PEER[233], nexthop=3)
    plan.events.append("12000 link_drop 10000")
    plan.tenant(120_000, VNI, frame_to(key, "after the link-up"))
    return Run(plan.text(end_ns=200_000)), key


@functools.lru_cache(maxsize=None)
def two_channels_link_loss():
    """An INSERT on channel 0 and a DELETE that finds nothing on channel 1,
    whose acknowledgement overtakes the INSERT's. The link goes down between
    the two acknowledgements."""
    plan = Plan("numbering_two_channels_link_loss")
    first = keys_in_channel(0, 1, vni=VNI, start=0x0A220000)[0]
    second = keys_in_channel(1, 1, vni=VNI, start=0x0A220000)[0]
    plan.update(1_000, "insert", 1, first, PEER[234], nexthop=2)
    plan.update(1_100, "delete", 2, second)
    plan.events.append("3200 link_drop 10000")
    return Run(plan.text(end_ns=150_000)), first, second


@functools.lru_cache(maxsize=None)
def marked_across_core_reset():
    """An INSERT is applied, its acknowledgement is lost to a CRC error, and
    a clk_core reset comes before the host's resend time."""
    plan = Plan("numbering_marked_across_core_reset")
    key = keys_in_channel(0, 1, vni=VNI, start=0x0A230000)[0]
    plan.slot(key, PEER[235], 1)
    plan.events.append("500 crc_error to_host control 1")
    plan.update(1_000, "insert", 1, key, PEER[236], nexthop=4)
    plan.events.append("15000 reset core 2000")
    plan.tenant(150_000, VNI, frame_to(key, "after the reset"))
    return Run(plan.text(end_ns=220_000)), key


CUT_RUN = 7


@functools.lru_cache(maxsize=None)
def cut_by_core_reset():
    """Six INSERTs queue on channel 0 and one on channel 1. A clk_core reset
    comes while channel 0 is still working through them, after the host has
    seen some acknowledgements and while others are on the link."""
    plan = Plan("numbering_cut_by_core_reset")
    keys = keys_in_channel(0, CUT_RUN - 1, vni=VNI, start=0x0A250000)
    other = keys_in_channel(1, 1, vni=VNI, start=0x0A250000)[0]
    for index, key in enumerate(keys):
        plan.update(1_000 + index, "insert", index + 1, key, PEER[250 + index], nexthop=1)
    plan.update(1_010, "insert", CUT_RUN, other, PEER[260], nexthop=1)
    plan.events.append("5000 reset core 2000")
    return Run(plan.text(end_ns=200_000))


SPACING_NS = 2_300
WINDOW_RUN = 4_100


@functools.lru_cache(maxsize=None)
def through_the_window():
    """INSERTs of one key numbered past 4,096, so every number from 4,096 on
    shares its index with an applied one. The acknowledgement of the last
    one is lost and the link goes down before the host's resend time."""
    plan = Plan("numbering_through_the_window")
    key = keys_in_channel(0, 1, vni=VNI, start=0x0A260000)[0]
    for index in range(WINDOW_RUN):
        plan.update(1_000 + index * SPACING_NS, "insert", index + 1, key, PEER[index % 200], nexthop=1)
    last = 1_000 + (WINDOW_RUN - 1) * SPACING_NS
    plan.events.append(f"{last + 1_800} crc_error to_host control 1")
    plan.events.append(f"{last + 12_000} link_drop 10000")
    return Run(plan.text(end_ns=last + 150_000)), key


# ===========================================================================
# Reference host and reg_block model (specification 3.5, H8)
# ===========================================================================

def test_marked_next_number_is_a_repeat():
    run, key = next_after_link_loss()
    up = link_up_after_loss(run)
    assert table_seq_writes(run, up) == [0]
    assert table_messages(run, up) == [0]
    assert table_cpls(run) == [(0, RESULT["DONE"])]
    assert acks(run, up) == [(0, RESULT["DONE"])]
    assert run.check().failures == []


def test_marked_next_number_advances_table_seq():
    run, key = next_after_link_loss()
    (_, _, data), = run.messages("msg_out", REG_DATA)
    assert header_fields(data)["data"] == 0
    edited = Record(run)
    resend, = edited.messages("msg_in", UPDATE, lambda fields: fields["seq"] == 0)[1:]
    time = edited.time(resend) + 2_000_000
    read = header_word(REG_READ, 0, addr=REG_TABLE_SEQ, tag=0x51)
    answer = header_word(REG_DATA, 0, addr=REG_TABLE_SEQ, data=1, tag=0x51)
    edited.insert(time, "msg_in", "0", read.hex())
    number = edited.insert(time + 200_000, "msg_out", "0", answer.hex())
    assert edited.failures() == []
    edited.lines[number] = edited.lines[number].replace(answer.hex(), header_word(
        REG_DATA, 0, addr=REG_TABLE_SEQ, data=0, tag=0x51).hex())
    assert any("TABLE_SEQ" in failure for failure in edited.failures())


def test_host_restarts_one_past_newest_acknowledged():
    run, first, second = two_channels_link_loss()
    up = link_up_after_loss(run)
    assert table_seq_writes(run, up) == [2]
    (_, _, data), = [item for item in run.messages("msg_out", REG_DATA) if item[0] > up]
    assert header_fields(data)["data"] == 2
    assert table_messages(run, up) == [0]
    assert table_cpls(run) == [(0, RESULT["DONE"]), (1, RESULT["NOT_FOUND"])]
    assert acks(run, up) == [(0, RESULT["DONE"])]
    assert run.check().failures == []


def test_acknowledged_update_is_not_undone():
    run, key = newer_ack_seen()
    up = link_up_after_loss(run)
    assert table_seq_writes(run, up) == [2]
    assert table_messages(run, up) == [0]
    assert table_cpls(run) == [(0, RESULT["DONE"]), (1, RESULT["DONE"])]
    assert acks(run, up) == [(0, RESULT["DONE"])]
    assert [value for time, value in lookups(run, key)] == [PEER[233]]
    assert run.check().failures == []


def test_mark_and_result_survive_core_reset():
    run, key = marked_across_core_reset()
    up = link_up_after_loss(run)
    assert table_seq_writes(run, up) == [0]
    assert table_messages(run, up) == [0]
    assert table_cpls(run) == [(0, RESULT["DONE"])]
    assert acks(run, up) == [(0, RESULT["DONE"])]
    assert [value for time, value in lookups(run, key)] == [PEER[236]]
    assert run.check().failures == []


def test_reset_keeps_marks_and_cut_messages_apply_late():
    run = cut_by_core_reset()
    reset = min(time for time, fields in run.of("reset") if fields[0] == "core")
    up = link_up_after_loss(run)
    completed = [cpl["update_seq"] for time, _, cpl in run.cpls() if cpl["op"] != 0 and time < reset]
    sent = {header_fields(data)["seq"] for time, _, data in run.messages("msg_out", UPDATE_ACK) if time < reset}
    seen = {header_fields(data)["seq"] for time, _, data in run.messages("host_recv", UPDATE_ACK)
            if time < reset}
    newest = max(seen)
    cut = [seq for seq in range(CUT_RUN) if seq not in completed]
    marked = sorted(sent - seen)
    assert cut and marked and newest > min(marked)
    assert table_seq_writes(run, up) == [newest + 1]
    assert table_messages(run, up) == sorted(set(range(newest + 1)) - seen)
    assert [seq for seq, _ in table_cpls(run)] == completed + cut
    assert [seq for seq, _ in acks(run, up)] == marked + cut
    assert run.check().failures == []


def test_number_above_the_window_is_applied():
    run, key = through_the_window()
    up = link_up_after_loss(run)
    assert [seq for seq, _ in table_cpls(run)] == list(range(WINDOW_RUN))
    assert table_seq_writes(run, up) == [WINDOW_RUN - 1]
    assert table_messages(run, up) == [WINDOW_RUN - 1]
    assert acks(run, up) == [(WINDOW_RUN - 1, RESULT["DONE"])]
    assert run.check().failures == []


# ===========================================================================
# The checker on the engine's side of the rule
# ===========================================================================

def test_marked_next_number_applied_again_fails():
    # the record that the rule before the marks gives: the copy is applied,
    # finds nothing to delete and is acknowledged with NOT_FOUND
    run, key = next_after_link_loss()
    edited = Record(run)
    first, = edited.table_cpls(0)
    resend = edited.messages("msg_in", UPDATE, lambda fields: fields["seq"] == 0)[-1]
    parts = edited.lines[first].split()
    fields = unpack_struct(CPL, int(parts[3], 16))
    parts[3] = f"{pack_struct(CPL, **dict(fields, result=RESULT['NOT_FOUND'])):0{len(parts[3])}x}"
    edited.insert(edited.time(resend) + 50_000, *parts[1:])
    edited.set_ack(0, RESULT["NOT_FOUND"])
    assert edited.failures()


def test_repeat_acknowledged_with_another_result_fails():
    run, first, second = two_channels_link_loss()
    edited = Record(run)
    edited.set_ack(0, RESULT["FULL"])
    assert edited.failures()


def late_record():
    """The run whose first UPDATE is lost to a CRC error, with TABLE_SEQ set
    past both numbers before the resend, so both arrive as earlier numbers
    with clear marks."""
    plan = Plan("numbering_late")
    first, second = keys_in_channel(0, 2, vni=VNI, start=0x0A240000)
    plan.slot(first, PEER[237], 1)
    plan.slot(second, PEER[238], 2)
    plan.events.append("1000 crc_error to_core control 1")
    plan.update(1_000, "insert", 1, first, PEER[239], nexthop=3)
    plan.update(1_100, "insert", 2, second, PEER[240], nexthop=4)
    run = Run(plan.text(end_ns=150_000))
    edited = Record(run)
    resend = edited.messages("msg_in", UPDATE, lambda fields: fields["seq"] == 0)[0]
    write = header_word(REG_WRITE, 0, addr=REG_TABLE_SEQ, data=2)
    edited.insert(edited.time(resend) - 1_000, "msg_in", "0", write.hex())
    return run, edited


def test_late_numbers_with_clear_marks_are_applied():
    run, edited = late_record()
    assert table_messages(run) == [1, 0, 1]
    assert table_cpls(run) == [(0, RESULT["DONE"]), (1, RESULT["DONE"])]
    assert edited.failures() == []


def test_late_number_left_unapplied_fails():
    run, edited = late_record()
    completion, = edited.table_cpls(0)
    del edited.lines[completion]
    assert edited.failures()
