# ---------------------------------------------------------------------------
# test_second_review.py : punts, generations, hold space and frame rules
# ---------------------------------------------------------------------------
import functools
import math

import pytest

import cases
from cases import PEER, SOURCE, VNI, frame_to
from support import (ACTION, CPL, DEC, DROP, RESULT, ROOT, Plan, Run, ethernet, header_fields, header_word,
                     inner_ipv4, ipv4_packet, key_of, keys_in_channel, pack_struct, udp_datagram, unpack_struct)
from test_table_messages import Edit
from vnet import frames, pkg, record


def decisions_of(run, key, kind="dec"):
    return [(time, decision) for time, decision in run.decs(kind) if decision["key"] == key]


def key_block(key):
    return key.to_bytes(20, "big") + bytes(28)


def struct_lines(edit, kind, layout, predicate):
    column = 3 if kind == "cpl" else 2
    found = []
    for index in edit.where(kind):
        fields = unpack_struct(layout, int(edit.lines[index].split()[column], 16))
        if predicate(fields):
            found.append((index, fields))
    return found


def set_struct(edit, index, kind, layout, fields):
    parts = edit.lines[index].split()
    column = 3 if kind == "cpl" else 2
    parts[column] = f"{pack_struct(layout, **fields):0{len(parts[column])}x}"
    edit.lines[index] = " ".join(parts)


# ===========================================================================
# Message classes (interface 3.1, specification 4.5)
# ===========================================================================

@pytest.mark.parametrize("ingress, cls", [(0, 2), (1, 1), (2, 1), (3, 1), (4, 1)])
def test_punt_class_follows_ingress(ingress, cls):
    assert pkg.msg_class(0x83, ingress) == cls
    message = header_word(0x83, 48, ingress=ingress, entry=1, gen=1) + bytes(48)
    assert pkg.class_of_message(message) == cls


@pytest.mark.parametrize("kind", [0x07, 0x88, 0x02])
def test_other_punt_class_messages_ignore_ingress(kind):
    assert pkg.msg_class(kind, 3) == 2


def test_package_class_function_compared(tmp_path):
    source = (ROOT / "rtl" / "common" / "vnet_pkg.sv").read_text()
    assert pkg.check_against_sv() == []
    changed = tmp_path / "vnet_pkg.sv"
    changed.write_text(source.replace("CLASS_PUNT : CLASS_FRAME", "CLASS_PUNT : CLASS_PUNT"))
    assert any("msg_class" in problem for problem in pkg.check_against_sv(changed))


def test_inbound_punt_in_frame_class_before_released_frames():
    run, key, inners, wire = cases.inbound_punt()
    punt_decision = decisions_of(run, key)[0][1]
    (punt_time, cls, message), = [m for m in run.messages("msg_out", 0x83) if m[2][16:36] == key.to_bytes(20, "big")]
    assert cls == 1
    assert message == header_word(0x83, 48 + len(wire[0]), ingress=3, entry=punt_decision["entry"],
                                  gen=punt_decision["gen"], overload=1) + key_block(key) + wire[0]
    inbound = [(time, cls) for time, cls, data in run.messages("msg_out", 0x81)]
    assert inbound and all(cls == 1 and time > punt_time for time, cls in inbound)


def test_inbound_punt_in_punt_class_rejected():
    run, key, inners, wire = cases.inbound_punt()
    edit = Edit(run)
    index = edit.message_lines("msg_out", 0x83, lambda header: header["ingress"] == 3)[0]
    parts = edit.lines[index].split()
    parts[2] = "2"
    edit.lines[index] = " ".join(parts)
    with pytest.raises(record.RecordError):
        record.parse("\n".join(edit.lines) + "\n")


# ===========================================================================
# Punt-sent report, age, PUNT_ANSWER with key (specification 4.5, 4.7)
# ===========================================================================

def test_punt_answer_carries_the_key():
    run, key, frames_sent = cases.lost_punt()
    punt = decisions_of(run, key)[0][1]
    answers = [(cls, data) for _, cls, data in run.messages("msg_in", 0x07)]
    assert answers
    for cls, data in answers:
        assert cls == 2
        assert data == header_word(0x07, 48, entry=punt["entry"], gen=punt["gen"], returned=0) + key_block(key)


def test_punted_entry_ages_from_punt_sent():
    run, key, frames_sent = cases.lost_punt()
    punt = decisions_of(run, key)[0][1]
    (sent_time, sent), = run.of("sent")
    assert [int(field) for field in sent] == [punt["entry"], punt["gen"]]
    (punt_time, _, _), = [m for m in run.messages("msg_out", 0x83)]
    assert sent_time == punt_time
    (expire_time, _), = run.of("expire")
    assert 50_000_000 - 1_000_000 <= expire_time - sent_time <= 50_000_000 + 1_000_000
    assert run.messages("msg_out", 0x88)[0][0] > sent_time


def test_expiry_without_punt_sent_fails():
    run, key, frames_sent = cases.lost_punt()
    edit = Edit(run)
    index, = edit.where("sent")
    del edit.lines[index]
    assert any("punt" in failure and "sent" in failure for failure in edit.failures())


def test_expiry_counted_from_allocation_fails():
    run, key, frames_sent = cases.lost_punt()
    edit = Edit(run)
    index, = edit.where("sent")
    expire_index, = edit.where("expire")
    line = edit.lines.pop(index)
    parts = line.split()
    parts[0] = edit.lines[expire_index - 2].split()[0]
    edit.lines.insert(expire_index - 1, " ".join(parts))
    assert any("expired after" in failure for failure in edit.failures())


def test_answer_with_other_key_does_not_free():
    run, key, frames_sent = cases.lost_punt()
    edit = Edit(run)
    for index in edit.message_lines("msg_in", 0x07):
        data = bytes.fromhex(edit.lines[index].split()[3])
        edit.set_message(index, data[:16] + key_block(key ^ 1))
    assert any("freed before" in failure for failure in edit.failures())


# ===========================================================================
# Generations across a clk_core reset (specification 4.2)
# ===========================================================================

@functools.lru_cache(maxsize=None)
def reset_generation():
    plan = Plan("reset_generation", reply_ns=5_000)
    key = key_of(VNI, 0x0A0F0001)
    plan.overflow(key)
    plan.host(key, PEER[230], 2)
    frames_sent = [frame_to(key, "before the reset"), frame_to(key, "after the reset")]
    plan.tenant(0, VNI, frames_sent[0])
    plan.events.append("20000 reset core 2000")
    plan.tenant(100_000, VNI, frames_sent[1])
    return Run(plan.text(end_ns=200_000)), key, frames_sent


def test_generation_survives_core_reset():
    run, key, frames_sent = reset_generation()
    allocations = [(d["entry"], d["gen"]) for _, d in decisions_of(run, key)]
    assert len(allocations) == 2
    assert allocations[0][0] == allocations[1][0]
    assert allocations[1][1] == (allocations[0][1] + 1) & 0xFF
    assert run.check().failures == []


def test_generation_restarted_by_reset_fails():
    run, key, frames_sent = reset_generation()
    edit = Edit(run)
    (first_index, first), (second_index, second) = struct_lines(edit, "dec", DEC, lambda d: d["key"] == key)
    set_struct(edit, second_index, "dec", DEC, dict(second, gen=first["gen"]))
    assert any("same generation" in failure for failure in edit.failures())


# ===========================================================================
# Link-up frees expired outbound entries (specification 4.8, DR-27)
# ===========================================================================

@functools.lru_cache(maxsize=None)
def punt_across_link_loss():
    plan = Plan("punt_across_link_loss", hold_bound_ns=20_000, punt_ns=5_000, query_ns=70_000)
    fillers = keys_in_channel(1, 16)
    key = keys_in_channel(1, 1, vni=VNI, start=0x0A110000, used=fillers)[0]
    for index, filler in enumerate(fillers):
        plan.slot(filler, PEER[index], 1)
    plan.slot(key, PEER[240], 2)
    plan.host(key, PEER[240], 2)
    plan.reply(key, 3_000, lose=1)
    for index, filler in enumerate(fillers):
        plan.tenant(index * 10, VNI, frame_to(filler, f"filler {index}"))
    frames_sent = [frame_to(key, "punted and lost"), frame_to(key, "after link-up")]
    plan.tenant(160, VNI, frames_sent[0])
    plan.events.append("40000 link_drop 40000")
    plan.tenant(150_000, VNI, frames_sent[1])
    return Run(plan.text(end_ns=250_000)), key, frames_sent


def test_expired_outbound_entry_freed_at_link_up():
    run, key, frames_sent = punt_across_link_loss()
    punt = decisions_of(run, key)[0][1]
    assert punt["action"] == ACTION["PUNT"]
    (expire_time, _), = run.of("expire")
    (up_time, _), = [(time, fields) for time, fields in run.of("link") if fields == ["up"] and time > 6_000_000]
    (free_time, free), = run.of("free")
    assert [int(field) for field in free] == [punt["entry"], punt["gen"]]
    assert expire_time < up_time < free_time <= up_time + 100_000_000
    assert run.messages("msg_in", 0x07) == []
    last = decisions_of(run, key)[-1][1]
    assert (last["action"], last["value"], last["nexthop"]) == (ACTION["FORWARD"], PEER[240], 2)
    assert run.check().failures == []


def test_free_before_link_up_fails():
    run, key, frames_sent = punt_across_link_loss()
    edit = Edit(run)
    free_index, = edit.where("free")
    down_index = edit.where("link", lambda parts: parts[2] == "down")[0]
    line = edit.lines.pop(free_index)
    parts = line.split()
    parts[0] = edit.lines[down_index].split()[0]
    edit.lines.insert(down_index + 1, " ".join(parts))
    assert any("freed before" in failure for failure in edit.failures())


# ===========================================================================
# Reply flags (specification 3.3, DR-28)
# ===========================================================================

@functools.lru_cache(maxsize=None)
def absent_overload():
    plan = Plan("absent_overload", punt_ns=5_000)
    fillers = keys_in_channel(0, 16)
    key = keys_in_channel(0, 1, vni=VNI, start=0x0A120000, used=fillers)[0]
    for index, filler in enumerate(fillers):
        plan.slot(filler, PEER[index], 1)
    plan.key(key)
    plan.route(VNI, 4, 0x0A120000, 16, PEER[250], 5)
    for index, filler in enumerate(fillers):
        plan.tenant(index * 10, VNI, frame_to(filler, f"filler {index}"))
    frames_sent = [frame_to(key, "routed key punted"), frame_to(key, "routed key from the line")]
    plan.tenant(160, VNI, frames_sent[0])
    plan.tenant(60_000, VNI, frames_sent[1])
    return Run(plan.text(end_ns=100_000)), key, frames_sent


def test_absent_reply_still_fills_the_line():
    run, key, frames_sent = absent_overload()
    assert [cpl["result"] for _, _, cpl in run.cpls() if cpl["key"] == key and cpl["op"] == 0] == \
        [RESULT["OVERLOAD"], RESULT["PREFIX"]]
    (_, _, reply), = run.messages("msg_in", 0x04)
    fields = header_fields(reply)
    assert (fields["absent"], fields["fill_line"], fields["length"]) == (1, 1, 208)
    # the second lookup is served from the line, well inside one SDRAM read
    (arrival, _, _) = [m for m in run.messages("msg_in", 0x01) if m[2][16:] == frames_sent[1]][0]
    (done, _, _) = [item for item in run.cpls() if item[2]["key"] == key and item[2]["op"] == 0][-1]
    assert done - arrival < 460_000
    assert run.check().failures == []


def test_overload_after_absent_fill_fails():
    run, key, frames_sent = absent_overload()
    edit = Edit(run)
    index, fields = struct_lines(edit, "cpl", CPL, lambda c: c["key"] == key and c["op"] == 0)[-1]
    set_struct(edit, index, "cpl", CPL, dict(fields, result=RESULT["OVERLOAD"]))
    assert any("OVERLOAD" in failure and "cached" in failure for failure in edit.failures())


def test_write_slot_ignored_when_absent_is_set():
    run, keys, sent = cases.overflow_bit()
    edit = Edit(run)
    reply_index = edit.message_lines("msg_in", 0x04)[0]
    data = bytes.fromhex(edit.lines[reply_index].split()[3])
    word = int.from_bytes(data[:16], "big") | (1 << 87)
    edit.set_message(reply_index, word.to_bytes(16, "big") + data[16:])
    cpl_index, cpl = struct_lines(edit, "cpl", CPL, lambda c: c["op"] == 3)[0]
    set_struct(edit, cpl_index, "cpl", CPL, dict(cpl, reply=cpl["reply"] | 0x10))
    assert any("lookup" in failure for failure in edit.failures())


# ===========================================================================
# Hold reservation by frame_words (specification 4.2, DR-29)
# ===========================================================================

def copy_words(frame, outbound=True):
    return math.ceil(len(frame) / 16) + (1 if outbound else 2)


def frame_of_length(key, text, length):
    """Outbound IPv4 UDP inner frame of exactly ``length`` bytes."""
    payload = text.encode()
    return inner_ipv4(SOURCE, key & 0xFFFFFFFF, payload=payload + bytes(length - 42 - len(payload)))


@functools.lru_cache(maxsize=None)
def exact_hold():
    plan = Plan("exact_hold", reply_ns=200_000)
    held = key_of(VNI, 0x0A130001)
    other = key_of(VNI, 0x0A130002)
    for item in (held, other):
        plan.overflow(item)
        plan.host(item, PEER[60], 2)
    big = [frame_of_length(held, f"big held frame {index:02d}", 1424) for index in range(24)]
    steps = [(held, frame) for frame in big[:21]]
    steps.append((other, frame_of_length(other, "short new miss", 64)))
    steps += [(held, frame) for frame in big[21:23]]
    # 2,048 - 22 x 90 - 5 words leave 63, exactly this frame's copy
    steps.append((held, frame_of_length(held, "fits the last words", 62 * 16)))
    steps.append((held, frame_of_length(held, "finds no room", 64)))
    for index, (key, frame) in enumerate(steps):
        plan.tenant(index * 2_000, VNI, frame)
    return Run(plan.text(end_ns=400_000)), held, other, steps


def test_frame_words_in_completions():
    run, held, other, steps = exact_hold()
    lookups = [cpl for _, _, cpl in run.cpls() if cpl["op"] == 0]
    assert [cpl["frame_words"] for cpl in lookups] == [copy_words(frame) for _, frame in steps]
    run, key, inners, wire = cases.inbound_punt()
    inbound = [cpl for _, _, cpl in run.cpls() if cpl["op"] == 0 and cpl["ingress"] == 3]
    assert [cpl["frame_words"] for cpl in inbound] == [copy_words(frame, outbound=False) for frame in wire]


def test_hold_reserves_exact_words():
    run, held, other, steps = exact_hold()
    free, expected = 2048, []
    for key, frame in steps:
        if free >= copy_words(frame):
            expected.append(ACTION["HOLD"])
            free -= copy_words(frame)
        else:
            expected.append(ACTION["DROP"] if key == held else ACTION["PUNT"])
    assert expected == [ACTION["HOLD"]] * 23 + [ACTION["DROP"], ACTION["HOLD"], ACTION["DROP"]]
    assert [len(frame) for _, frame in steps][-2] == 992
    actions = [d["action"] for _, d in sorted(decisions_of(run, held) + decisions_of(run, other))]
    assert actions == expected
    assert run.check().failures == []


def test_changed_frame_words_fails():
    run, held, other, steps = exact_hold()
    edit = Edit(run)
    index, fields = struct_lines(edit, "cpl", CPL, lambda c: c["op"] == 0)[0]
    set_struct(edit, index, "cpl", CPL, dict(fields, frame_words=fields["frame_words"] + 1))
    assert any("frame_words" in failure for failure in edit.failures())


def test_drop_with_room_for_the_frame_fails():
    run, held, other, steps = exact_hold()
    edit = Edit(run)
    index, fields = struct_lines(edit, "dec", DEC, lambda d: d["key"] == held)[-2]
    assert fields["action"] == ACTION["HOLD"]
    set_struct(edit, index, "dec", DEC, dict(fields, action=ACTION["DROP"], reason=DROP["LIST_FULL"], desc=0))
    assert any("DROP/LIST_FULL" in failure for failure in edit.failures())


# ===========================================================================
# Frame rules (specification 7.1, 7.2)
# ===========================================================================

def test_outbound_ip_version_and_ihl_not_checked():
    udp = udp_datagram(1111, 2222, b"version not checked")
    version6 = ethernet(1, 2, 0x0800, ipv4_packet(SOURCE, 0x0A000001, 17, udp, version_ihl=0x65))
    short_ihl = ethernet(1, 2, 0x0800, ipv4_packet(SOURCE, 0x0A000001, 17, udp, version_ihl=0x44))
    parsed = frames.parse_inner(version6)
    assert (parsed.destination, parsed.source_port, parsed.destination_port) == (0x0A000001, 1111, 2222)
    parsed = frames.parse_inner(short_ihl)
    assert (parsed.destination, parsed.source_port, parsed.destination_port) == (0x0A000001, 0, 0)


def test_inbound_inner_frame_runs_to_frame_end():
    inner = inner_ipv4(0x0A140001, 0x0A140002, payload=b"inner with trailer")
    vxlan = bytes([0x08, 0, 0, 0]) + (0x000321).to_bytes(3, "big") + b"\x00"
    outer = ethernet(0x02005E000A01, 0x02BB00000001, 0x0800,
                     ipv4_packet(0xC6336507, 0xC0000201, 17, udp_datagram(0xC123, 4789, vxlan + inner)))
    decapsulated = frames.decapsulate(outer + bytes(9), 0x02005E000A01, 0xC0000201, 0, 4789)
    assert decapsulated.inner == inner + bytes(9)
    with pytest.raises(frames.NotVxlan):
        frames.decapsulate(outer[:14 + 20 + 8 + 7], 0x02005E000A01, 0xC0000201, 0, 4789)
