# ---------------------------------------------------------------------------
# test_lookup_results.py : HIT, PREFIX, HOST and OVERLOAD in reference runs
# ---------------------------------------------------------------------------
import pytest

from vnet import frames as model_frames

from support import (ACTION, NEXTHOP_MAC, PORT_MAC, RESULT, UNDERLAY_IPV4, UNDERLAY_IPV6, Plan, Run,
                     header_fields, header_word, inner_ipv4, inner_ipv6, key_of, keys_in_channel, locate_reference, mapped,
                     meta_of, slot_bytes, vxlan_expected, h3_reference, flow_word)

VNI = 500
SOURCE = 0x0A000009
PEER = [mapped(0xC6330000 + index) for index in range(64)]
PEER6 = 0x20010DB80EE000000000000000000077


def outbound(frame, value, nexthop, vni=VNI):
    port = nexthop % 4
    parsed = model_frames.parse_inner(frame)
    hash_value = h3_reference(flow_word(parsed.source, parsed.destination, parsed.source_port,
                                        parsed.destination_port, parsed.protocol))
    return port, vxlan_expected(frame, vni, value, NEXTHOP_MAC[nexthop], PORT_MAC[port], UNDERLAY_IPV4,
                                UNDERLAY_IPV6, hash_value)


def assert_clean(run):
    report = run.check()
    assert report.failures == []
    assert report.passed > 0


# ===========================================================================
# HIT
# ===========================================================================

@pytest.fixture(scope="module")
def hit_run():
    plan = Plan("hit")
    key4 = key_of(VNI, 0x0A000001)
    key6 = key_of(VNI, 0xFD000000000000000000000000000001, ipv6=True)
    plan.slot(key4, PEER[1], 3, slot=0)
    plan.slot(key6, PEER6, 6, slot=0)
    frames = [inner_ipv4(SOURCE, 0x0A000001, payload=b"hit frame %d" % index) for index in range(2)]
    frame6 = inner_ipv6(0xFD000000000000000000000000000009, 0xFD000000000000000000000000000001,
                        payload=b"hit ipv6 frame")
    plan.tenant(0, VNI, frames[0])
    plan.tenant(5000, VNI, frames[1])
    plan.tenant(6000, VNI, frame6)
    run = Run(plan.text())
    return run, key4, key6, frames, frame6


def test_hit_completion_and_decision(hit_run):
    run, key4, key6, frames, frame6 = hit_run
    cpls = run.cpls()
    assert [(cpl["result"], cpl["key"], cpl["value"], cpl["nexthop"], cpl["frame_tag"]) for _, _, cpl in cpls] == [
        (RESULT["HIT"], key4, PEER[1], 3, 0), (RESULT["HIT"], key4, PEER[1], 3, 1),
        (RESULT["HIT"], key6, PEER6, 6, 2)]
    assert [cpl[1] for cpl in cpls] == [locate_reference(key4)[0]] * 2 + [locate_reference(key6)[0]]
    decisions = run.decs()
    assert [(d["action"], d["value"], d["nexthop"]) for _, d in decisions] == [
        (ACTION["FORWARD"], PEER[1], 3)] * 2 + [(ACTION["FORWARD"], PEER6, 6)]


def test_tenant_messages(hit_run):
    run, key4, key6, frames, frame6 = hit_run
    assert [(cls, data) for _, cls, data in run.messages("msg_in", 0x01)] == [
        (1, header_word(0x01, len(frame), vni=VNI) + frame) for frame in frames + [frame6]]


def test_hit_frames_on_the_wire(hit_run):
    run, key4, key6, frames, frame6 = hit_run
    expected = [outbound(frames[0], PEER[1], 3), outbound(frames[1], PEER[1], 3), outbound(frame6, PEER6, 6)]
    assert [(port, data) for _, port, data in run.port_out()] == expected
    assert_clean(run)


# ===========================================================================
# PREFIX and NOROUTE
# ===========================================================================

@pytest.fixture(scope="module")
def prefix_run():
    plan = Plan("prefix")
    plan.route(VNI, 4, 0x0A640000, 16, PEER[20], 5)
    plan.route(VNI, 4, 0x0A646400, 24, PEER[21], 6)
    flagged = key_of(VNI, 0x0A646401)
    plan.slot(flagged, PEER[22], 7, prefix=1)
    absent_key = key_of(VNI, 0x0A640101)
    unrouted = key_of(VNI, 0x0B000001)
    for key in (absent_key, unrouted):
        plan.key(key)
    frames = [inner_ipv4(SOURCE, 0x0A640101, payload=b"prefix, no entry"),
              inner_ipv4(SOURCE, 0x0A646401, payload=b"prefix flag set"),
              inner_ipv4(SOURCE, 0x0B000001, payload=b"no route at all")]
    for index, frame in enumerate(frames):
        plan.tenant(index * 2000, VNI, frame)
    return Run(plan.text()), frames


def test_prefix_results(prefix_run):
    run, frames = prefix_run
    assert [cpl["result"] for _, _, cpl in run.cpls()] == [RESULT["PREFIX"]] * 3
    assert [d["action"] for _, d in run.decs()] == [ACTION["PREFIX"]] * 3


def test_prefix_routes_used(prefix_run):
    run, frames = prefix_run
    # longest prefix for the flagged key is the /24, not the slot's own value
    assert [(port, data) for _, port, data in run.port_out()] == [
        outbound(frames[0], PEER[20], 5), outbound(frames[1], PEER[21], 6)]


def test_noroute_exception(prefix_run):
    run, frames = prefix_run
    messages = run.messages("msg_out", 0x82)
    assert [(cls, data) for _, cls, data in messages] == [
        (1, header_word(0x82, len(frames[2]), ingress=0, reason=3, vni=VNI) + frames[2])]
    assert_clean(run)


# ===========================================================================
# HOST
# ===========================================================================

@pytest.fixture(scope="module")
def host_run():
    plan = Plan("host")
    key = key_of(VNI, 0x0A000077)
    plan.overflow(key)
    plan.host(key, PEER[7], 2)
    frame = inner_ipv4(SOURCE, 0x0A000077, payload=b"host miss")
    plan.tenant(0, VNI, frame)
    return Run(plan.text()), key, frame


def test_host_result_and_request(host_run):
    run, key, frame = host_run
    (_, channel, cpl), refill = run.cpls()[0], run.cpls()[1]
    assert cpl["result"] == RESULT["HOST"] and channel == locate_reference(key)[0]
    (_, decision), = run.decs()
    assert decision["action"] == ACTION["HOLD"]
    (_, cls, request), = run.messages("msg_out", 0x84)
    block = key.to_bytes(20, "big") + bytes(28)
    assert cls == 0
    assert request == header_word(0x84, 48, ingress=0, entry=decision["entry"], gen=decision["gen"],
                                  overload=0) + block


def test_host_reply_without_slot(host_run):
    run, key, frame = host_run
    (_, decision), = run.decs()
    (_, cls, reply), = run.messages("msg_in", 0x04)
    assert cls == 0
    assert reply == header_word(0x04, 48, entry=decision["entry"], gen=decision["gen"]) + \
        slot_bytes(key, PEER[7], meta_of(1, 0, 2)) + bytes(8)
    _, _, refill = run.cpls()[1]
    assert (refill["op"], refill["result"], refill["reply"]) == (3, RESULT["DONE"], 0)
    assert [(port, data) for _, port, data in run.port_out()] == [outbound(frame, PEER[7], 2)]
    assert_clean(run)


# ===========================================================================
# OVERLOAD
# ===========================================================================

@pytest.fixture(scope="module")
def overload_run():
    plan = Plan("overload", punt_ns=5_000)
    keys = keys_in_channel(0, 20)
    for index, key in enumerate(keys):
        plan.slot(key, PEER[index], index % 8, slot=1)
        plan.host(key, PEER[index], index % 8)
    frames = [inner_ipv4(SOURCE, key & 0xFFFFFFFF, payload=b"burst %02d" % index) for index, key in enumerate(keys)]
    returned = {}
    for index, frame in enumerate(frames):
        returned[index] = b"returned punt %02d" % index + bytes(50)
        plan.tenant(index * 10, VNI, frame, return_port=1, return_frame=returned[index])
    return Run(plan.text()), keys, frames, returned


def test_overload_punts_with_flag(overload_run):
    run, keys, frames, returned = overload_run
    results = [cpl["result"] for _, _, cpl in run.cpls() if cpl["op"] == 0]
    assert RESULT["OVERLOAD"] in results
    punts = {d["frame_tag"]: d for _, d in run.decs() if d["action"] == ACTION["PUNT"]}
    overloaded = {cpl["frame_tag"] for _, _, cpl in run.cpls() if cpl["result"] == RESULT["OVERLOAD"]}
    assert set(punts) == overloaded
    messages = run.messages("msg_out", 0x83)
    assert len(messages) == len(punts)
    for (_, cls, message), tag in zip(messages, sorted(punts)):
        decision = punts[tag]
        block = keys[tag].to_bytes(20, "big") + bytes(28)
        assert cls == 2
        assert message == header_word(0x83, 48 + len(frames[tag]), ingress=0, entry=decision["entry"],
                                      gen=decision["gen"], overload=1) + block + frames[tag]


def test_overload_reply_fills_line(overload_run):
    run, keys, frames, returned = overload_run
    punts = {(d["entry"], d["gen"]): d["frame_tag"] for _, d in run.decs() if d["action"] == ACTION["PUNT"]}
    replies = run.messages("msg_in", 0x04)
    assert len(replies) == len(punts)
    for _, cls, reply in replies:
        fields = header_fields(reply)
        index = punts[(fields["entry"], fields["gen"])]
        key = keys[index]
        image = bytes(40) + slot_bytes(key, PEER[index], meta_of(1, 0, index % 8)) + bytes(80)
        assert cls == 0
        assert (fields["length"], fields["absent"], fields["write_slot"], fields["fill_line"]) == (208, 0, 0, 1)
        assert fields["zero_bits"] == 0
        assert reply[16:64] == slot_bytes(key, PEER[index], meta_of(1, 0, index % 8)) + bytes(8)
        assert reply[64:] == image


def test_overload_returned_frames_and_clean(overload_run):
    run, keys, frames, returned = overload_run
    punted = sorted(d["frame_tag"] for _, d in run.decs() if d["action"] == ACTION["PUNT"])
    returned_out = [data for _, port, data in run.port_out(1) if data.startswith(b"returned")]
    assert returned_out == [returned[tag] for tag in punted]
    assert_clean(run)
