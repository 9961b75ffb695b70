#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scn_to_cmd.py : scenario to testbench command file
# ---------------------------------------------------------------------------
"""python3 tests/top/scn_to_cmd.py SCENARIO COMMANDS

Reads a scenario with vnet.scenario and writes the flat command file that
tb_top reads with $fscanf: register writes for the configuration, SDRAM
words to preload, the host mirror and host table, reply policies and the
timed events. Every line is a keyword and a fixed number of blank-separated
fields, decimal or fixed-width hexadecimal.
"""
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from vnet import pkg, registers, scenario, tables  # noqa: E402

# Bit of each domain in the reset request register (register map, 3.3).
RESET_BITS = {"core": 0, "sdram": 1, "tx125": 2, "rxc0": 3, "rxc1": 4, "rxc2": 5, "rxc3": 6,
              "link_tx": 7, "link_rx": 8}


def route_writes(plan):
    """Prefix table writes, from the prefix engine's image compiler when it
    exists. None when it does not."""
    try:
        from vnet import prefix_image
    except ImportError:
        return None
    return prefix_image.register_writes(prefix_image.PrefixImage().load(plan.routes))


def bucket_words(image):
    words = []
    for key, value, meta in image:
        words += [(key >> (128 - 32 * i)) & 0xFFFF_FFFF for i in range(5)]
        words += [(value >> (96 - 32 * i)) & 0xFFFF_FFFF for i in range(4)]
        words.append(meta)
    return words


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[0])
        return 2
    plan = scenario.read(argv[1])
    table = tables.Table()
    table.load(plan.slots, plan.overflows)
    out = [f"name {plan.name.split()[0] if plan.name else 'unnamed'}"]

    for name in ("hold_bound_ns", "host_reply_ns", "host_punt_ns", "host_query_ns", "host_retry_ns"):
        out.append(f"{name} {getattr(plan, name)}")
    for name in scenario.DOMAINS:
        out.append(f"reset_bit {name} {RESET_BITS[name]}")

    for address, data in registers.configuration_writes(plan) + registers.next_hop_writes(plan):
        out.append(f"reg {address:04x} {data:08x}")
    routes = route_writes(plan)
    if routes is None:
        out.append(f"routes_unloaded {len(plan.routes)}")
    else:
        for address, data in routes:
            out.append(f"reg {address:04x} {data:08x}")
    out.append(f"table_loaded {registers.TABLE_LOADED:04x} {registers.RESET_REQUEST:04x}")
    out.append(f"table_loaded_bits {plan.table_loaded}")
    out.append(f"table_seq {registers.TABLE_SEQ:04x}")

    for channel in (0, 1):
        for bucket in sorted(table.buckets[channel]):
            image = table.images(channel, bucket)[0]
            for offset, word in enumerate(bucket_words(image)):
                out.append(f"preload {channel} {40 * bucket + offset} {word:08x}")
            for slot, (key, value, meta) in enumerate(image):
                out.append(f"mirror {channel} {bucket} {slot} {key:040x} {value:032x} {meta:08x}")
    for key in sorted(plan.host):
        value, meta, slot = plan.host[key]
        out.append(f"host {key:040x} {value:032x} {meta:08x} {-1 if slot is None else slot}")
    for key in sorted(plan.replies):
        delay, lose = plan.replies[key]
        out.append(f"reply {key:040x} {delay} {lose}")

    for event in plan.events:
        fields = event.fields
        if event.kind == "tenant":
            rport = -1 if fields["return_port"] is None else fields["return_port"]
            text = f"{fields['vni']} {fields['frame'].hex() or '-'} {rport} {fields['return_frame'].hex() or '-'}"
        elif event.kind == "update":
            text = (f"{pkg.OP_BY_NAME[fields['op']]} {fields['seq']} {fields['key']:040x} "
                    f"{fields['value']:032x} {fields['meta']:08x}")
        elif event.kind == "direct":
            text = f"{fields['port']} {fields['frame'].hex() or '-'}"
        elif event.kind == "reg_write":
            text = f"{fields['addr']:04x} {fields['data']:08x}"
        elif event.kind == "port_in":
            text = f"{fields['port']} {fields['frame'].hex() or '-'} {fields['flags'] or '-'}"
        elif event.kind == "link_drop":
            text = f"{fields['duration']}"
        elif event.kind == "crc_error":
            text = f"{int(fields['direction'] == 'to_core')} {scenario.CLASSES.index(fields['cls'])} {fields['count']}"
        elif event.kind == "reset":
            text = f"{fields['domain']} {fields['duration']}"
        else:
            text = "0"
        out.append(f"event {event.time} {event.kind} {text}")
    if not plan.events or plan.events[-1].kind != "end":
        out.append(f"event {plan.events[-1].time if plan.events else 0} end 0")
    pathlib.Path(argv[2]).write_text("\n".join(out) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
