# ---------------------------------------------------------------------------
# test_miss_ordering.py : merging, holding, release, punts and drops
# ---------------------------------------------------------------------------
import math

import pytest

import cases
from cases import PEER, VNI
from support import (ACTION, DROP, NEXTHOP_MAC, PORT_MAC, RESULT, UNDERLAY_IPV4, UNDERLAY_IPV6,
                     flow_word, h3_reference, header_fields, header_word, meta_of, slot_bytes,
                     vxlan_expected)
from vnet import frames as model_frames


def encapsulated(frame, value, nexthop, vni=VNI):
    parsed = model_frames.parse_inner(frame)
    hash_value = h3_reference(flow_word(parsed.source, parsed.destination, parsed.source_port,
                                        parsed.destination_port, parsed.protocol))
    port = nexthop % 4
    return port, vxlan_expected(frame, vni, value, NEXTHOP_MAC[nexthop], PORT_MAC[port], UNDERLAY_IPV4,
                                UNDERLAY_IPV6, hash_value)


def key_block(key):
    return key.to_bytes(20, "big") + bytes(28)


def lookups_of(run, key):
    return [(time, cpl) for time, _, cpl in run.cpls() if cpl["op"] == 0 and cpl["key"] == key]


def decisions_of(run, key, kind="dec"):
    return [(time, decision) for time, decision in run.decs(kind) if decision["key"] == key]


def refills_of(run, key):
    return [(time, cpl) for time, _, cpl in run.cpls() if cpl["op"] == 3 and cpl["key"] == key]


def messages_with_key(run, direction, kind, key):
    return [(time, cls, data) for time, cls, data in run.messages(direction, kind) if data[16:36] == key.to_bytes(20, "big")]


def assert_clean(run):
    report = run.check()
    assert report.failures == []
    assert report.passed > 0
    return report


# ===========================================================================
# Repeated misses become one request
# ===========================================================================

def test_repeated_misses_one_request():
    run, key, frames, hit, late = cases.merge()
    lookups = lookups_of(run, key)
    assert [cpl["result"] for _, cpl in lookups] == [RESULT["HOST"]] * 4
    decisions = decisions_of(run, key)
    first = decisions[0][1]
    assert [d["action"] for _, d in decisions[:3]] == [ACTION["HOLD"]] * 3
    assert {(d["entry"], d["gen"]) for _, d in decisions[:3]} == {(first["entry"], first["gen"])}

    requests = run.messages("msg_out", 0x84)
    assert len(requests) == 2
    _, cls, message = requests[0]
    assert cls == 0
    assert message == header_word(0x84, 48, ingress=0, entry=first["entry"], gen=first["gen"]) + key_block(key)
    assert requests[0][0] < decisions[1][0]


def test_held_frames_released_in_order_after_reply():
    run, key, frames, hit, late = cases.merge()
    (refill_time, refill), = refills_of(run, key)[:1]
    releases = decisions_of(run, key, "rel")[:3]
    tags = [d["frame_tag"] for _, d in decisions_of(run, key)[:3]]
    assert [d["frame_tag"] for _, d in releases] == tags
    assert all(time > refill_time for time, _ in releases)
    assert all((d["action"], d["value"], d["nexthop"]) == (ACTION["FORWARD"], PEER[1], 3) for _, d in releases)

    (free_time, free_fields), = run.of("free")[:1]
    assert free_time > releases[-1][0]
    out = [(port, data) for _, port, data in run.port_out(3)]
    assert out[:3] == [encapsulated(frame, PEER[1], 3) for frame in frames]


def test_other_flow_not_held():
    run, key, frames, hit, late = cases.merge()
    (refill_time, _), = refills_of(run, key)[:1]
    hits = [(time, data) for time, port, data in run.port_out(1)]
    assert hits == [(hits[0][0], encapsulated(hit, PEER[2], 1)[1])]
    assert hits[0][0] < refill_time


def test_new_entry_after_free():
    run, key, frames, hit, late = cases.merge()
    first, second = [header_fields(data) for _, _, data in run.messages("msg_out", 0x84)]
    assert (first["entry"], first["gen"]) != (second["entry"], second["gen"])
    (free_time, fields), = run.of("free")[:1]
    assert (int(fields[0]), int(fields[1])) == (first["entry"], first["gen"])
    assert [data for _, _, data in run.port_out(3)][-1] == encapsulated(late, PEER[1], 3)[1]
    assert_clean(run)


def test_held_frames_have_distinct_descriptors():
    run, key, frames, hit, late = cases.merge()
    held = [d["desc"] for _, d in decisions_of(run, key)[:3]]
    assert len(set(held)) == 3


# ===========================================================================
# Outbound punt: only the first frame, token rule, update of a live key
# ===========================================================================

def test_only_first_frame_punted():
    run, key, frames, returned = cases.punt_update()
    decisions = decisions_of(run, key)
    assert [d["action"] for _, d in decisions] == [ACTION["PUNT"], ACTION["HOLD"], ACTION["HOLD"], ACTION["HOLD"]]
    punt = decisions[0][1]
    assert all((d["entry"], d["gen"]) == (punt["entry"], punt["gen"]) for _, d in decisions[1:])
    assert lookups_of(run, key)[0][1]["result"] == RESULT["OVERLOAD"]

    assert messages_with_key(run, "msg_out", 0x84, key) == []
    (_, cls, message), = messages_with_key(run, "msg_out", 0x83, key)
    assert cls == 2
    assert message == header_word(0x83, 48 + len(frames[0]), ingress=0, entry=punt["entry"], gen=punt["gen"],
                                  overload=1) + key_block(key) + frames[0]


def test_later_hit_held_behind_held_misses():
    run, key, frames, returned = cases.punt_update()
    time, cpl = lookups_of(run, key)[-1]
    assert (cpl["result"], cpl["value"], cpl["nexthop"]) == (RESULT["HIT"], PEER[101], 4)
    assert decisions_of(run, key)[-1][1]["action"] == ACTION["HOLD"]


def test_fill_line_reply_image():
    run, key, frames, returned = cases.punt_update()
    (_, cls, reply), = messages_with_key(run, "msg_in", 0x04, key)
    fields = header_fields(reply)
    assert (cls, fields["length"], fields["fill_line"], fields["write_slot"], fields["absent"]) == (0, 208, 1, 0, 0)
    assert reply[16:64] == slot_bytes(key, PEER[100], meta_of(1, 0, 1)) + bytes(8)
    assert reply[64:] == slot_bytes(key, PEER[100], meta_of(1, 0, 1)) + bytes(120)


def test_release_waits_for_reply_and_token():
    run, key, frames, returned = cases.punt_update()
    punt = decisions_of(run, key)[0][1]
    (refill_time, refill), = refills_of(run, key)
    assert (refill["entry"], refill["gen"]) == (punt["entry"], punt["gen"])
    (direct_time, _, direct), = [m for m in run.messages("msg_in", 0x02)]
    assert direct == header_word(0x02, len(returned), port=0, returned=1, entry=punt["entry"],
                                 gen=punt["gen"]) + returned
    (token_time, token), = run.of("token")
    assert (int(token[0]), int(token[1])) == (punt["entry"], punt["gen"])
    assert token_time >= direct_time

    releases = decisions_of(run, key, "rel")
    assert [d["frame_tag"] for _, d in releases] == [d["frame_tag"] for _, d in decisions_of(run, key)[1:]]
    assert min(time for time, _ in releases) > max(refill_time, token_time)


@pytest.mark.xfail(strict=True, reason="specification 3.5: the fill_line REPLY is numbered from the same counter "
                                      "and acknowledged too, so this run has two UPDATE_ACK messages")
@pytest.mark.parametrize("op, target, result", [("insert", (PEER[101], 4), "HIT"),
                                                 ("insert_prefix", (PEER[102], 4), "PREFIX"),
                                                 ("delete", (PEER[102], 4), "PREFIX")])
def test_update_of_live_key_changes_value(op, target, result):
    run, key, frames, returned = cases.punt_update(op)
    (refill_time, _), = refills_of(run, key)
    update_time, update = [(time, cpl) for time, _, cpl in run.cpls() if cpl["op"] in (1, 2)][0]
    assert update["result"] == RESULT["DONE"] and update_time > refill_time
    (_, _, ack), = run.messages("msg_out", 0x85)
    assert ack == header_word(0x85, 0, seq=1, result=4)
    assert lookups_of(run, key)[-1][1]["result"] == RESULT[result]
    assert decisions_of(run, key)[-1][1]["action"] == ACTION["HOLD"]
    releases = decisions_of(run, key, "rel")
    assert [(d["action"], d["value"], d["nexthop"]) for _, d in releases] == [(ACTION["FORWARD"],) + target] * 3
    out = [data for _, port, data in run.port_out(0)]
    assert out == [returned] + [encapsulated(frame, *target)[1] for frame in frames[1:]]
    assert_clean(run)


def test_delete_not_found_sets_absent_mark_of_live_entry():
    # DR-33: the host's table holds the DELETE although the SDRAM bucket had no slot
    run, key, frames, returned = cases.punt_update("delete_host_only")
    (_, delete), = [(time, cpl) for time, _, cpl in run.cpls() if cpl["op"] == 2]
    assert delete["result"] == RESULT["NOT_FOUND"]
    releases = decisions_of(run, key, "rel")
    assert [(d["action"], d["value"], d["nexthop"]) for _, d in releases] == [(ACTION["FORWARD"], PEER[102], 4)] * 3
    out = [data for _, port, data in run.port_out(0)]
    assert out == [returned] + [encapsulated(frame, PEER[102], 4)[1] for frame in frames[1:]]
    assert_clean(run)


def test_returned_frame_leaves_first():
    run, key, frames, returned = cases.punt_update()
    out = [data for _, port, data in run.port_out(0)]
    assert out == [returned] + [encapsulated(frame, PEER[101], 4)[1] for frame in frames[1:]]
    assert_clean(run)


def test_reply_reflects_update_sent_before_it():
    # H3: the host answers from its table after every update already sent
    run, key, frames = cases.reply_after_update()
    (update_time, _, _), = run.messages("msg_in", 0x03)
    (reply_time, _, reply), = run.messages("msg_in", 0x04)
    assert update_time < reply_time
    assert reply[36:52] == PEER[111].to_bytes(16, "big")
    assert [(d["value"], d["nexthop"]) for _, d in decisions_of(run, key, "rel")] == [(PEER[111], 2)] * 2


# ===========================================================================
# Reply forms and the overflow bit
# ===========================================================================

def results_by_text(run, sent):
    lookups = [cpl for _, _, cpl in run.cpls() if cpl["op"] == 0]
    assert len(lookups) == len(sent)
    return {text: cpl for (text, _, _), cpl in zip(sent, lookups)}


def test_write_slot_reply_and_overflow_bit():
    run, keys, sent = cases.overflow_bit()
    first, second, third, fourth, fifth = keys
    results = results_by_text(run, sent)
    assert (results["refill of slot zero"]["result"]) == RESULT["HOST"]
    assert (results["hit after refill"]["result"], results["hit after refill"]["value"],
            results["hit after refill"]["nexthop"]) == (RESULT["HIT"], PEER[10], 2)
    assert results["other key after refill"]["result"] == RESULT["HOST"]
    assert results["other key after insert"]["result"] == RESULT["HOST"]
    assert (results["inserted key"]["result"], results["inserted key"]["value"]) == (RESULT["HIT"], PEER[12])
    assert results["other key after delete"]["result"] == RESULT["HOST"]
    assert results["other key after clear"]["result"] == RESULT["PREFIX"]
    assert results["other key after set"]["result"] == RESULT["HOST"]
    assert results["fifth key in a full bucket"]["result"] == RESULT["HOST"]
    assert (results["first key in slot three"]["result"], results["first key in slot three"]["value"],
            results["first key in slot three"]["nexthop"]) == (RESULT["HIT"], PEER[15], 3)

    reply = messages_with_key(run, "msg_in", 0x04, first)[0][2]
    fields = header_fields(reply)
    assert (fields["length"], fields["write_slot"], fields["slot"], fields["fill_line"], fields["absent"]) == \
        (48, 1, 0, 0, 0)


@pytest.mark.xfail(strict=True, reason="specification 3.5: the write_slot REPLY is numbered and acknowledged "
                                      "as well, so the acknowledgements are not those of the updates alone")
def test_update_acknowledgements():
    run, keys, sent = cases.overflow_bit()
    acks = [header_fields(data) for _, cls, data in run.messages("msg_out", 0x85)]
    assert [(ack["seq"], ack["result"]) for ack in acks] == [
        (1, 4), (2, 4), (3, 6), (4, 4), (5, 4), (6, 4), (7, 4), (8, 4), (9, 5)]
    assert all(ack["length"] == 0 and ack["zero_bits"] == 0 for ack in acks)
    assert_clean(run)


def test_absent_reply_uses_prefix_engine():
    run, routed, unrouted, flagged, frames = cases.absent()
    for key in (routed, unrouted):
        (_, _, reply), = messages_with_key(run, "msg_in", 0x04, key)
        fields = header_fields(reply)
        assert (fields["length"], fields["absent"], fields["fill_line"], fields["write_slot"]) == (48, 1, 0, 0)
        assert reply[16:] == key_block(key)
    assert [(d["action"], d["value"], d["nexthop"]) for _, d in decisions_of(run, routed, "rel")] == \
        [(ACTION["FORWARD"], PEER[30], 7)] * 2
    assert [d["action"] for _, d in decisions_of(run, unrouted, "rel")] == [ACTION["NOROUTE"]]
    (_, cls, exception), = run.messages("msg_out", 0x82)
    assert (cls, exception) == (1, header_word(0x82, len(frames[2]), ingress=0, reason=3, vni=VNI) + frames[2])


def test_reply_with_prefix_flag_uses_prefix_engine():
    run, routed, unrouted, flagged, frames = cases.absent()
    (_, _, reply), = messages_with_key(run, "msg_in", 0x04, flagged)
    assert header_fields(reply)["absent"] == 0
    assert reply[16:] == slot_bytes(flagged, PEER[31], meta_of(1, 1, 6)) + bytes(8)
    assert [(d["action"], d["value"], d["nexthop"]) for _, d in decisions_of(run, flagged, "rel")] == \
        [(ACTION["FORWARD"], PEER[30], 7)]
    assert [data for _, _, data in run.port_out(3)] == \
        [encapsulated(frame, PEER[30], 7)[1] for frame in (frames[0], frames[1], frames[3])]
    assert_clean(run)


# ===========================================================================
# Drops
# ===========================================================================

def test_drop_when_no_entry_free():
    run, keys, frames = cases.no_entry()
    timeline = sorted([(time, "dec", d) for time, d in run.decs()] +
                      [(time, "free", fields) for time, fields in run.of("free")], key=lambda item: item[0])
    live, drops = 0, []
    for time, kind, item in timeline:
        if kind == "free":
            live -= 1
        elif item["action"] in (ACTION["HOLD"], ACTION["PUNT"]):
            live += 1
        elif item["action"] == ACTION["DROP"]:
            drops.append((item["reason"], live))
    assert drops == [(DROP["NO_ENTRY"], 256)]


def test_entry_reuse_advances_generation():
    run, keys, frames = cases.no_entry()
    allocations = {}
    for _, d in run.decs():
        if d["action"] in (ACTION["HOLD"], ACTION["PUNT"]) and d["key"] not in allocations:
            allocations[d["key"]] = (d["entry"], d["gen"])
    assert len({entry for entry, _ in allocations.values()}) == 256
    entry, gen = allocations[keys[257]]
    assert gen == 2
    assert any(value == (entry, 1) for value in allocations.values())
    assert_clean(run)


def hold_space_expected(frames):
    """Decisions by the hold space rule, with every frame copied before the next arrives."""
    free, expected = 2048, []
    for frame in frames:
        if free >= 96:
            expected.append(ACTION["HOLD"])
            free -= math.ceil(len(frame) / 16)
        else:
            expected.append(ACTION["DROP"])
    return expected


@pytest.mark.xfail(strict=True, reason="specification 4.2 (DR-29): a HOLD reserves exactly the frame's "
                                      "frame_words, so the short new miss still finds room and is held, "
                                      "not punted")
def test_list_full_drops_and_punt():
    run, key, other, frames, late = cases.list_full()
    decisions = decisions_of(run, key)
    actions = [d["action"] for _, d in decisions]
    assert ACTION["DROP"] in actions
    first_drop = actions.index(ACTION["DROP"])
    assert first_drop >= 21
    assert all(action == ACTION["DROP"] for action in actions[first_drop:])
    assert all(d["reason"] == DROP["LIST_FULL"] for _, d in decisions[first_drop:])

    (_, punt), = decisions_of(run, other)
    assert punt["action"] == ACTION["PUNT"]
    (_, cls, message), = messages_with_key(run, "msg_out", 0x83, other)
    assert message == header_word(0x83, 48 + len(late), ingress=0, entry=punt["entry"], gen=punt["gen"],
                                  overload=0) + key_block(other) + late
    released = [d["frame_tag"] for _, d in decisions_of(run, key, "rel")]
    assert released == [d["frame_tag"] for _, d in decisions[:first_drop]]
    assert_clean(run)


def test_list_full_at_hold_space_limit():
    run, key, other, frames, late = cases.list_full()
    assert [d["action"] for _, d in decisions_of(run, key)] == hold_space_expected(frames)


def test_small_held_frames_fit():
    run, key, frames = cases.small_held()
    assert hold_space_expected(frames) == [ACTION["HOLD"]] * len(frames)
    assert [d["action"] for _, d in decisions_of(run, key)] == hold_space_expected(frames)


# ===========================================================================
# Hold bound, lost punt, late reply
# ===========================================================================

def test_lost_punt_expires_and_queries():
    run, key, frames = cases.lost_punt()
    decisions = decisions_of(run, key)
    punt = decisions[0][1]
    assert punt["action"] == ACTION["PUNT"]
    held = [d for _, d in decisions if d["action"] == ACTION["HOLD"]]
    assert len(held) == 3

    (expire_time, expire), = run.of("expire")
    assert [int(field) for field in expire] == [punt["entry"], punt["gen"], 3]
    assert expire_time - decisions[0][0] >= 49_000_000

    queries = run.messages("msg_out", 0x88)
    assert len(queries) >= 2
    for _, cls, query in queries:
        assert cls == 2
        assert query == header_word(0x88, 48, ingress=0, entry=punt["entry"], gen=punt["gen"], overload=0) + \
            key_block(key)
    assert queries[0][0] >= expire_time
    assert abs((queries[1][0] - queries[0][0]) - 50_000_000) <= 1_000_000
    assert decisions_of(run, key, "rel") == []


@pytest.mark.xfail(strict=True, reason="interface 3.1 and 3.3, specification 4.7: PUNT_ANSWER carries an entry "
                                      "block with the key (length 48)")
def test_expired_key_dropped_until_answer():
    run, key, frames = cases.lost_punt()
    (expire_time, _), = run.of("expire")
    answers = run.messages("msg_in", 0x07)
    punt = decisions_of(run, key)[0][1]
    assert [(cls, data) for _, cls, data in answers] == \
        [(2, header_word(0x07, 0, entry=punt["entry"], gen=punt["gen"], returned=0))] * 2
    (free_time, free), = run.of("free")
    assert free_time >= answers[0][0]
    assert (int(free[0]), int(free[1])) == (punt["entry"], punt["gen"])

    later = [(time, d) for time, d in decisions_of(run, key) if time > expire_time]
    assert [(d["action"], d["reason"]) for time, d in later if time < free_time] == [(ACTION["DROP"], DROP["EXPIRED"])]
    after = [d for time, d in later if time > free_time]
    assert [(d["action"], d["value"], d["nexthop"]) for d in after] == [(ACTION["FORWARD"], PEER[70], 2)]
    assert [data for _, _, data in run.port_out(2)] == [encapsulated(frames[5], PEER[70], 2)[1]]
    assert_clean(run)


def test_late_reply_does_not_resolve_new_entry():
    run, key, frames = cases.late_reply()
    first, second = [header_fields(data) for _, _, data in run.messages("msg_out", 0x84)]
    expires = [[int(field) for field in fields] for _, fields in run.of("expire")]
    assert expires == [[first["entry"], first["gen"], 1], [second["entry"], second["gen"], 2]]
    assert (first["entry"], first["gen"]) != (second["entry"], second["gen"])

    refills = refills_of(run, key)
    assert [(cpl["entry"], cpl["gen"]) for _, cpl in refills] == [(first["entry"], first["gen"]),
                                                                  (second["entry"], second["gen"])]
    (second_expire, _) = run.of("expire")[1]
    assert refills[0][0] < second_expire
    assert decisions_of(run, key, "rel") == []
    assert run.port_out() == []
    report = assert_clean(run)
    assert report.counters["unmatched reply"] == 2


def test_link_down_drops_misses_only():
    run, missing, present, frames = cases.link_down()
    (down_time, _), (up_time, _) = [(time, fields) for time, fields in run.of("link") if time > 6_000_000]
    decisions = [(time, d) for time, d in run.decs() if down_time < time < up_time]
    assert [(d["key"], d["ingress"], d["action"], d["reason"]) for _, d in decisions] == [
        (missing, 3, ACTION["DROP"], DROP["LINK_DOWN"]), (present, 3, ACTION["FORWARD"], DROP["NONE"])]
    assert [m for m in run.messages("msg_out") if down_time < m[0] < up_time] == []
    assert run.messages("msg_out", 0x84) == []
    assert_clean(run)


@pytest.mark.xfail(strict=True, reason="specification 4.5 and interface 3.1 (DR-22): an inbound PUNT travels "
                                      "in the frame class")
def test_inbound_punt_needs_no_token():
    run, key, inners, wire = cases.inbound_punt()
    decisions = decisions_of(run, key)
    assert [(d["ingress"], d["action"]) for _, d in decisions] == [(3, ACTION["PUNT"]), (3, ACTION["HOLD"])]
    punt = decisions[0][1]
    (_, cls, message), = messages_with_key(run, "msg_out", 0x83, key)
    assert cls == 2
    assert message == header_word(0x83, 48 + len(wire[0]), ingress=3, entry=punt["entry"], gen=punt["gen"],
                                  overload=1) + key_block(key) + wire[0]
    assert [fields for _, fields in run.of("token") if fields == [str(punt["entry"]), str(punt["gen"])]] == []
    (refill_time, _), = refills_of(run, key)
    releases = decisions_of(run, key, "rel")
    assert [d["frame_tag"] for _, d in releases] == [decisions[1][1]["frame_tag"]]
    assert releases[0][0] > refill_time
    inbound = [(cls, data) for _, cls, data in run.messages("msg_out", 0x81)]
    assert inbound == [(1, header_word(0x81, len(inners[1]), port=2, vni=VNI) + inners[1])]
    assert_clean(run)
