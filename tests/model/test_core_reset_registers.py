# ---------------------------------------------------------------------------
# test_core_reset_registers.py : classify registers across a clk_core reset
# ---------------------------------------------------------------------------
import functools

from support import (PORT_MAC, UNDERLAY_IPV4, Plan, Run, ethernet, header_fields, inner_ipv4, ipv4_packet, key_of,
                     mapped, udp_datagram)
from vnet import registers

NS = 1_000            # ps
EPOCH = 10_000 * NS
VNI = 0x000D08
SOURCE = 0x0A0D0001
PEER = 0xC6330D01
PORT = 1
RESET_NS = 20_000
RESET_LENGTH_NS = 2_000

MSG_REG_WRITE, MSG_INBOUND, MSG_EXCEPTION = 0x05, 0x81, 0x82
NOT_VXLAN = 1


def wire(text):
    # the frame on the line at link-up is long, so that it still arrives
    # when the host would start to write
    padding = bytes(1300) if text == "after link-up" else b""
    inner = inner_ipv4(SOURCE, 0x0A0D0099, payload=text.encode() + padding)
    vxlan = bytes([0x08, 0, 0, 0]) + VNI.to_bytes(3, "big") + b"\x00"
    udp = udp_datagram(0xC123, 4789, vxlan + inner)
    return ethernet(PORT_MAC[PORT], 0x02CC00000001, 0x0800, ipv4_packet(PEER, UNDERLAY_IPV4, 17, udp))


# Frames by name: (time after the anchor in ns, anchor). The anchor is the
# epoch, or the link-up after the reset.
FRAMES = {
    "before reset": (0, "epoch"),
    "link down": (30_000, "epoch"),
    "after link-up": (500, "link up"),
    "held 0": (10_000, "link up"),
    "held 1": (10_000, "link up"),
    "held 2": (10_000, "link up"),
    "configured": (100_000, "link up"),
}


def plan_text(link_up_ns):
    plan = Plan("core_reset_registers")
    plan.slot(key_of(VNI, SOURCE), mapped(PEER), 1)
    plan.events.append(f"{RESET_NS} reset core {RESET_LENGTH_NS}")
    for name, (offset, anchor) in FRAMES.items():
        if anchor == "epoch" or link_up_ns is not None:
            plan.port_in(offset + (link_up_ns if anchor == "link up" else 0), PORT, wire(name))
    return plan.text(end_ns=(link_up_ns or 0) + 300_000)


@functools.lru_cache(maxsize=None)
def link_up_ns():
    """Link-up after the reset, which frames after it do not move."""
    run = Run(plan_text(None))
    ups = [time for time, fields in run.of("link") if fields[0] == "up" and time > EPOCH + RESET_NS * NS]
    return (ups[0] - EPOCH) // NS


@functools.lru_cache(maxsize=None)
def reset_run():
    return Run(plan_text(link_up_ns()))


def arrival(run, name):
    data = wire(name).hex()
    return next(time for time, fields in run.of("port_in") if fields[1] == data)


def configuration_lines(run):
    """Register writes after the reset, without the TABLE_SEQ write of the
    table-message restart."""
    lines = [(time, header_fields(data)) for time, _, data in run.messages("msg_in", MSG_REG_WRITE)
             if time > EPOCH + RESET_NS * NS]
    return [(time, fields) for time, fields in lines if fields["addr"] != registers.TABLE_SEQ]


def test_reset_run_checks():
    report = reset_run().check()
    assert report.failures == []
    assert report.counters["port_in classified with reset registers"] == 2


def test_configuration_written_again_after_reset():
    written = {fields["addr"]: fields["data"] for _, fields in configuration_lines(reset_run())}
    plan = reset_run().scenario
    assert registers.CLASSIFY <= set(written)
    for address, data in registers.configuration_writes(plan):
        assert written[address] == data
    assert written[registers.TABLE_LOADED] == 3


def test_frames_before_rewrite_are_not_vxlan():
    run = reset_run()
    inbound = [data[16:] for _, _, data in run.messages("msg_out", MSG_INBOUND)]
    exceptions = [(header_fields(data), data[16:]) for _, _, data in run.messages("msg_out", MSG_EXCEPTION)]

    # link down: the exception is dropped, link up: it reaches the host
    assert not any(wire("link down").endswith(frame) for frame in inbound)
    assert not any(data == wire("link down") for _, data in exceptions)
    assert [(fields["reason"], fields["ingress"]) for fields, data in exceptions if data == wire("after link-up")] \
        == [(NOT_VXLAN, PORT + 1)]
    assert not any(wire("after link-up").endswith(frame) for frame in inbound)


def test_ports_held_while_configuration_is_written():
    run = reset_run()
    lines = configuration_lines(run)
    first, last = lines[0][0], lines[-1][0]
    for name in FRAMES:
        time = arrival(run, name)
        assert not first <= time <= last, name
    for name in ("held 0", "held 1", "held 2"):
        assert arrival(run, name) > last

    # the held frames leave the line one after another and are forwarded in order
    held = [arrival(run, name) for name in ("held 0", "held 1", "held 2")]
    assert held == sorted(held) and len(set(held)) == 3
    inbound = [data[16:] for _, _, data in run.messages("msg_out", MSG_INBOUND)]
    order = [name for name in FRAMES for frame in inbound if wire(name).endswith(frame)]
    assert order == ["before reset", "held 0", "held 1", "held 2", "configured"]


def test_registers_reset_values():
    plan = reset_run().scenario
    state = registers.Registers(registers.configuration_writes(plan))
    assert state.port_mac(PORT) == PORT_MAC[PORT]
    assert (state.underlay_ipv4, state.vxlan_port, state.hold_bound_ns) == (UNDERLAY_IPV4, 4789, 200_000)
    state.reset()
    assert (state.port_mac(PORT), state.underlay_ipv4, state.underlay_ipv6) == (0, 0, 0)
    assert (state.vxlan_port, state.hold_bound_ns) == (4789, 200_000)
