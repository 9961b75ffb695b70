# ---------------------------------------------------------------------------
# test_table_messages.py : numbered table messages and acknowledgements
# ---------------------------------------------------------------------------
import functools

import pytest

from cases import PEER, VNI, frame_to
from support import (CPL, RESULT, Plan, Run, check_text, header_fields, header_word, keys_in_channel,
                     pack_struct, unpack_struct)

REG_TABLE_SEQ = 0x000A


class Edit:
    """Record text as lines that a test may change."""

    def __init__(self, run):
        self.run = run
        self.lines = run.record_text.splitlines()

    def where(self, kind, predicate=lambda parts: True):
        return [index for index, line in enumerate(self.lines)
                if index and line.split()[1] == kind and predicate(line.split())]

    def message_lines(self, direction, kind, predicate=lambda fields: True):
        return self.where(direction, lambda parts: int(parts[3][:2], 16) == kind and
                          predicate(header_fields(bytes.fromhex(parts[3]))))

    def set_message(self, index, data):
        parts = self.lines[index].split()
        parts[3] = data.hex()
        self.lines[index] = " ".join(parts)

    def failures(self):
        return check_text(self.run.plan_text, "\n".join(self.lines) + "\n").failures


def table_messages(run, direction="msg_in"):
    found = []
    for time, cls, data in run.messages(direction):
        if data[0] in (0x03, 0x04):
            found.append((time, data[0], header_fields(data)["seq"]))
    return found


def acks(run):
    return [(time, header_fields(data)["seq"], header_fields(data)["result"])
            for time, _, data in run.messages("msg_out", 0x85)]


def table_cpls(run):
    return [(time, channel, cpl) for time, channel, cpl in run.cpls() if cpl["op"] != 0]


# ===========================================================================
# Runs
# ===========================================================================

@functools.lru_cache(maxsize=None)
def lost_update():
    """The first of two UPDATEs of one channel is lost to a CRC error."""
    plan = Plan("lost_update")
    first, second = keys_in_channel(0, 2, vni=VNI, start=0x0A0C0000)
    plan.slot(first, PEER[200], 1)
    plan.slot(second, PEER[201], 2)
    frames = [frame_to(first, "before the updates"), frame_to(first, "update still lost"),
              frame_to(first, "after the resend"), frame_to(second, "second key after the resend")]
    plan.tenant(0, VNI, frames[0])
    plan.events.append("1000 crc_error to_core control 1")
    plan.update(1_000, "insert", 1, first, PEER[202], nexthop=3)
    plan.update(1_100, "insert", 2, second, PEER[203], nexthop=4)
    plan.tenant(3_000, VNI, frames[1])
    plan.tenant(100_000, VNI, frames[2])
    plan.tenant(100_100, VNI, frames[3])
    return Run(plan.text(end_ns=150_000)), first, second, frames


@functools.lru_cache(maxsize=None)
def lost_ack():
    """The acknowledgement of a DELETE is lost, so the host sends it again."""
    plan = Plan("lost_ack")
    key = keys_in_channel(1, 1, vni=VNI, start=0x0A0D0000)[0]
    plan.slot(key, PEER[210], 1)
    plan.events.append("500 crc_error to_host control 1")
    plan.update(1_000, "delete", 1, key)
    return Run(plan.text(end_ns=120_000)), key


@functools.lru_cache(maxsize=None)
def first_ack_lost():
    """Of two UPDATEs, only the first one's acknowledgement is lost."""
    plan = Plan("first_ack_lost")
    first, second = keys_in_channel(0, 2, vni=VNI, start=0x0A0F0000)
    plan.slot(first, PEER[215], 1)
    plan.events.append("500 crc_error to_host control 1")
    plan.update(1_000, "insert", 1, first, PEER[216], nexthop=2)
    plan.update(1_100, "insert", 2, second, PEER[217], nexthop=3)
    return Run(plan.text(end_ns=120_000)), first, second


@functools.lru_cache(maxsize=None)
def ack_lost_with_link():
    """The link goes down between the DELETE's completion and the arrival
    of its acknowledgement at the host."""
    plan = Plan("ack_lost_with_link")
    key = keys_in_channel(0, 1, vni=VNI, start=0x0A0E0000)[0]
    plan.slot(key, PEER[220], 1)
    plan.update(1_000, "delete", 1, key)
    plan.events.append("3000 link_drop 10000")
    return Run(plan.text(end_ns=150_000)), key


@functools.lru_cache(maxsize=None)
def acks_across_channels_lost():
    """An INSERT on channel 0 and a DELETE that finds nothing on channel 1.
    The DELETE's acknowledgement overtakes the INSERT's (interface O3), and
    the link goes down between the two."""
    plan = Plan("acks_across_channels_lost")
    first = keys_in_channel(0, 1, vni=VNI, start=0x0A100000)[0]
    second = keys_in_channel(1, 1, vni=VNI, start=0x0A100000)[0]
    plan.update(1_000, "insert", 1, first, PEER[225], nexthop=2)
    plan.update(1_100, "delete", 2, second)
    plan.events.append("3200 link_drop 10000")
    return Run(plan.text(end_ns=150_000)), first, second


# ===========================================================================
# Numbering and acknowledgement (specification 3.5, H8)
# ===========================================================================

def test_replies_and_updates_share_one_counter():
    from cases import overflow_bit
    run, keys, sent = overflow_bit()
    sent_numbers = [seq for _, _, seq in table_messages(run)]
    kinds = [kind for _, kind, _ in table_messages(run)]
    assert 0x04 in kinds and 0x03 in kinds
    assert sent_numbers == list(range(len(sent_numbers)))


def test_every_table_message_acknowledged_once():
    from cases import overflow_bit
    run, keys, sent = overflow_bit()
    numbers = [seq for _, _, seq in table_messages(run)]
    assert sorted(seq for _, seq, _ in acks(run)) == numbers
    reply_numbers = [seq for _, kind, seq in table_messages(run) if kind == 0x04]
    assert all(result == RESULT["DONE"] for _, seq, result in acks(run) if seq in reply_numbers)


def test_ack_follows_its_completion_in_channel_order():
    from cases import overflow_bit
    run, keys, sent = overflow_bit()
    completed = {cpl["update_seq"]: (time, channel) for time, channel, cpl in table_cpls(run)}
    last = {}
    for time, seq, _ in acks(run):
        cpl_time, channel = completed[seq]
        assert time > cpl_time
        assert time > last.get(channel, 0)
        last[channel] = time


def test_gap_is_discarded_and_resent_in_order():
    run, first, second, frames = lost_update()
    received = table_messages(run)
    assert [seq for _, _, seq in received] == [1, 0, 1]
    completions = table_cpls(run)
    assert [cpl["update_seq"] for _, _, cpl in completions] == [0, 1]
    assert completions[0][0] > received[1][0]
    assert [(seq, result) for _, seq, result in acks(run)] == [(0, RESULT["DONE"]), (1, RESULT["DONE"])]
    assert received[1][0] - received[0][0] >= 49_000_000


def test_lost_update_takes_effect_only_after_the_resend():
    run, first, second, frames = lost_update()
    lookups = [cpl for _, _, cpl in run.cpls() if cpl["op"] == 0]
    assert [(cpl["key"], cpl["value"], cpl["nexthop"]) for cpl in lookups] == [
        (first, PEER[200], 1), (first, PEER[200], 1), (first, PEER[202], 3), (second, PEER[203], 4)]
    assert run.check().failures == []


def test_repeat_acknowledged_with_its_first_result():
    run, key = lost_ack()
    received = table_messages(run)
    assert [seq for _, _, seq in received] == [0, 0]
    assert [cpl["update_seq"] for _, _, cpl in table_cpls(run)] == [0]
    assert [(seq, result) for _, seq, result in acks(run)] == [(0, RESULT["DONE"])] * 2
    assert acks(run)[1][0] > received[1][0]
    assert run.check().failures == []


def test_ack_confirms_its_own_message_only():
    run, first, second = first_ack_lost()
    assert [seq for _, _, seq in table_messages(run)] == [0, 1, 0]
    assert [cpl["update_seq"] for _, _, cpl in table_cpls(run)] == [0, 1]
    assert [(seq, result) for _, seq, result in acks(run)] == [(0, RESULT["DONE"]), (1, RESULT["DONE"]),
                                                              (0, RESULT["DONE"])]
    assert run.check().failures == []


@pytest.mark.xfail(strict=True, reason="specification 3.5 and H8 (DR-32): the DELETE is applied and its mark is "
                   "set, so the copy sent after link-up is a repeat acknowledged with the first result, not a "
                   "second application")
def test_ack_lost_with_link_is_applied_again_from_table_seq():
    run, key = ack_lost_with_link()
    (up_time, _), = [(time, fields) for time, fields in run.of("link") if fields == ["up"] and time > 6_000_000]
    writes = [data for time, _, data in run.messages("msg_in", 0x05) if time > up_time]
    reads = [data for time, _, data in run.messages("msg_in", 0x06) if time > up_time]
    assert [header_fields(data)["addr"] for data in writes] == [REG_TABLE_SEQ]
    assert header_fields(writes[0])["data"] == 0
    assert [header_fields(data)["addr"] for data in reads] == [REG_TABLE_SEQ]
    (_, _, data_message), = run.messages("msg_out", 0x86)
    assert header_fields(data_message)["data"] == 0
    assert [(cpl["update_seq"], cpl["result"]) for _, _, cpl in table_cpls(run)] == [
        (0, RESULT["DONE"]), (0, RESULT["NOT_FOUND"])]
    resent = [time for time, _, seq in table_messages(run) if time > up_time]
    assert len(resent) == 1 and resent[0] > run.messages("msg_out", 0x86)[0][0]
    assert acks(run)[-1][1:] == (0, RESULT["NOT_FOUND"])
    assert run.check().failures == []


@pytest.mark.xfail(strict=True, reason="specification 3.5 and H8 (DR-32): after link-up TABLE_SEQ is set one past "
                   "the newest acknowledged number and only unacknowledged messages are sent again")
def test_link_up_resend_keeps_acknowledged_messages_after_the_oldest():
    # TABLE_SEQ goes back to the oldest unacknowledged number, so every later
    # message must be sent again, acknowledged or not, or the engine would
    # wait for it as a gap
    run, first, second = acks_across_channels_lost()
    (up_time, _), = [(time, fields) for time, fields in run.of("link") if fields == ["up"] and time > 6_000_000]
    before = [(time, seq, result) for time, seq, result in acks(run) if time < up_time]
    assert [seq for _, seq, _ in before] == [1, 0]
    assert [seq for time, _, seq in table_messages(run) if time > up_time] == [0, 1]
    assert [(cpl["update_seq"], cpl["result"]) for _, _, cpl in table_cpls(run)] == [
        (0, RESULT["DONE"]), (1, RESULT["NOT_FOUND"]), (0, RESULT["DONE"]), (1, RESULT["NOT_FOUND"])]
    assert run.check().failures == []


@functools.lru_cache(maxsize=None)
def reset_before_ack():
    """A clk_core reset falls between an INSERT's completion and its
    acknowledgement, so whether its mark was written is not seen."""
    plan = Plan("reset_before_ack")
    key = keys_in_channel(0, 1, vni=VNI, start=0x0A110000)[0]
    plan.slot(key, PEER[230], 1)
    plan.update(1_000, "insert", 1, key, PEER[231], nexthop=3)
    plan.events.append("3000 reset core 2000")
    return Run(plan.text(end_ns=200_000)), key


def without_line(edit, index):
    del edit.lines[index]
    return edit


def test_reset_between_completion_and_ack_applied_again():
    run, key = reset_before_ack()
    completions = table_cpls(run)
    assert [cpl["update_seq"] for _, _, cpl in completions] == [0, 0]
    assert [seq for _, seq, _ in acks(run)] == [0]
    report = run.check()
    assert report.failures == []
    assert report.counters["unsure table message applied again"] == 1


def test_reset_between_completion_and_ack_repeat_accepted():
    # the acknowledgement was taken, and the mark written, just before the reset
    run, key = reset_before_ack()
    edit = Edit(run)
    second = edit.where("cpl", lambda parts: unpack_struct(CPL, int(parts[3], 16))["op"] == 1)[1]
    decided = second + 1
    assert edit.lines[decided].split()[1] == "decide"
    assert without_line(without_line(edit, decided), second).failures() == []


def test_reset_between_completion_and_ack_neither_fails():
    run, key = reset_before_ack()
    edit = Edit(run)
    second = edit.where("cpl", lambda parts: unpack_struct(CPL, int(parts[3], 16))["op"] == 1)[1]
    assert edit.lines[second + 1].split()[1] == "decide"
    without_line(without_line(edit, second + 1), second)
    without_line(edit, edit.message_lines("msg_out", 0x85)[-1])
    assert any("neither applied again nor acknowledged" in failure for failure in edit.failures())


# ===========================================================================
# The checker on the engine's side of the rule
# ===========================================================================

def test_completion_of_a_gap_fails():
    run, first, second, frames = lost_update()
    edit = Edit(run)
    gap_index = edit.message_lines("msg_in", 0x03)[0]
    cpl_index = edit.where("cpl", lambda parts: unpack_struct(CPL, int(parts[3], 16))["op"] == 1)[1]
    parts = edit.lines[cpl_index].split()
    parts[0] = edit.lines[gap_index].split()[0]
    edit.lines.insert(gap_index + 1, " ".join(parts))
    assert any("table message" in failure for failure in edit.failures())


def test_completions_out_of_number_order_fail():
    run, first, second, frames = lost_update()
    edit = Edit(run)
    first_index, second_index = edit.where("cpl", lambda parts: unpack_struct(CPL, int(parts[3], 16))["op"] == 1)
    first_parts, second_parts = edit.lines[first_index].split(), edit.lines[second_index].split()
    first_parts[3], second_parts[3] = second_parts[3], first_parts[3]
    edit.lines[first_index], edit.lines[second_index] = " ".join(first_parts), " ".join(second_parts)
    assert edit.failures()


def test_duplicate_acknowledgement_fails():
    run, first, second, frames = lost_update()
    edit = Edit(run)
    index = edit.message_lines("msg_out", 0x85)[0]
    edit.lines.insert(index + 1, edit.lines[index])
    assert edit.failures()


def test_acknowledgement_of_a_gap_fails():
    run, first, second, frames = lost_update()
    edit = Edit(run)
    gap_index = edit.message_lines("msg_in", 0x03)[0]
    time = edit.lines[gap_index].split()[0]
    edit.lines.insert(gap_index + 1, f"{time} msg_out 0 {header_word(0x85, 0, seq=1, result=4).hex()}")
    assert edit.failures()


def test_repeat_with_new_result_fails():
    run, key = lost_ack()
    edit = Edit(run)
    index = edit.message_lines("msg_out", 0x85)[1]
    edit.set_message(index, header_word(0x85, 0, seq=0, result=RESULT["NOT_FOUND"]))
    assert edit.failures()


def test_repeat_applied_again_fails():
    run, key = lost_ack()
    edit = Edit(run)
    cpl_index, = edit.where("cpl")
    repeat_index = edit.message_lines("msg_in", 0x03)[1]
    parts = edit.lines[cpl_index].split()
    parts[0] = edit.lines[repeat_index].split()[0]
    edit.lines.insert(repeat_index + 1, " ".join(parts))
    assert edit.failures()


def test_table_seq_read_back_checked():
    run, key = ack_lost_with_link()
    edit = Edit(run)
    index, = edit.message_lines("msg_out", 0x86)
    fields = header_fields(bytes.fromhex(edit.lines[index].split()[3]))
    edit.set_message(index, header_word(0x86, 0, addr=fields["addr"], data=5, tag=fields["tag"]))
    assert any("TABLE_SEQ" in failure for failure in edit.failures())


# ===========================================================================
# Table loss (specification 3.6, interface O13 and O26)
# ===========================================================================

def sdram_reset_before(edit, index):
    time = edit.lines[index].split()[0]
    edit.lines.insert(index, f"{time} reset sdram assert")


def host_ack_edit(with_status):
    from cases import overflow_bit
    run, keys, sent = overflow_bit()
    edit = Edit(run)
    cpl_index = edit.where("cpl", lambda parts: unpack_struct(CPL, int(parts[3], 16))["op"] == 1)[0]
    fields = unpack_struct(CPL, int(edit.lines[cpl_index].split()[3], 16))
    parts = edit.lines[cpl_index].split()
    parts[3] = f"{pack_struct(CPL, **dict(fields, result=RESULT['HOST'])):088x}"
    edit.lines[cpl_index] = " ".join(parts)
    ack_index = edit.message_lines("msg_out", 0x85, lambda header: header["seq"] == fields["update_seq"])[0]
    edit.set_message(ack_index, header_word(0x85, 0, seq=fields["update_seq"], result=RESULT["HOST"]))
    if with_status:
        time = edit.lines[ack_index].split()[0]
        status = (0x87 << 120) | (0x0002 << 72)
        edit.lines.insert(ack_index, f"{time} msg_out 0 {status.to_bytes(16, 'big').hex()}")
    sdram_reset_before(edit, cpl_index)
    return edit


def test_host_ack_before_loss_status_fails():
    assert any("STATUS" in failure for failure in host_ack_edit(with_status=False).failures())


def test_host_ack_after_loss_status_accepted():
    failures = host_ack_edit(with_status=True).failures()
    assert not any("STATUS" in failure for failure in failures)
    assert not any("insert" in failure and "result HOST" in failure for failure in failures)


def reply_result_edit(run, result):
    edit = Edit(run)
    cpl_index = edit.where("cpl", lambda parts: unpack_struct(CPL, int(parts[3], 16))["op"] == 3)[0]
    fields = unpack_struct(CPL, int(edit.lines[cpl_index].split()[3], 16))
    parts = edit.lines[cpl_index].split()
    parts[3] = f"{pack_struct(CPL, **dict(fields, result=result)):088x}"
    edit.lines[cpl_index] = " ".join(parts)
    sdram_reset_before(edit, cpl_index)
    return edit


def test_write_slot_reply_may_complete_host_while_lost():
    from cases import overflow_bit
    failures = reply_result_edit(overflow_bit()[0], RESULT["HOST"]).failures()
    assert not any("refill" in failure for failure in failures)


def test_fill_line_reply_never_completes_host():
    from cases import fill_line
    failures = reply_result_edit(fill_line()[0], RESULT["HOST"]).failures()
    assert any("refill" in failure and "HOST" in failure for failure in failures)
