# ---------------------------------------------------------------------------
# scenario.py : scenario file reader and writer
# ---------------------------------------------------------------------------
"""Scenario files (``tests/cases/*.scn``).

A scenario is a text file of lines with a fixed number of fields per
keyword, so that a SystemVerilog testbench can read it with ``$fscanf``. The
first line is ``vnet-scenario 1``. Blank lines and text after ``#`` are
ignored. Configuration lines come first and start with a keyword; event lines
start with their time in nanoseconds and are in non-decreasing time order.
Wide values are fixed-width hexadecimal without a prefix: a key has 40
digits, a value or IPv6 address 32, metadata and an IPv4 address 8 and a MAC
address 12. A frame is the hexadecimal string of its bytes without FCS, and
``-`` stands for an empty field. doc/verification.rst gives the meaning of
every keyword.

API: ``read(path)`` and ``parse(text)`` return a ``Scenario``;
``Scenario.text()`` writes it back; ``write(path, scenario)``.
"""
import dataclasses
import pathlib

from . import hashing

MAGIC = "vnet-scenario 1"

DOMAINS = ("core", "sdram", "tx125", "rxc0", "rxc1", "rxc2", "rxc3", "link_rx", "link_tx")
UPDATE_OPS = ("insert", "delete", "set_ovf", "clear_ovf")
CLASSES = ("control", "frame", "punt")

# keyword: field names (config)
CONFIG_FIELDS = {
    "name": ("text",),
    "port_mac": ("port", "mac"),
    "underlay_ipv4": ("addr",),
    "underlay_ipv6": ("addr",),
    "vxlan_port": ("port",),
    "hold_bound_ns": ("time",),
    "table_loaded": ("bits",),
    "nexthop": ("index", "port", "mac"),
    "route": ("vni", "family", "prefix", "length", "value", "nexthop"),
    "key": ("key", "channel", "bucket"),
    "slot": ("channel", "bucket", "slot", "key", "value", "meta"),
    "overflow": ("channel", "bucket"),
    "host": ("key", "value", "meta", "slot"),
    "host_reply_ns": ("time",),
    "host_punt_ns": ("time",),
    "host_query_ns": ("time",),
    "host_retry_ns": ("time",),
    "reply": ("key", "delay", "lose"),
}

# keyword: field names (events, after the time)
EVENT_FIELDS = {
    "tenant": ("vni", "frame", "return_port", "return_frame"),
    "update": ("op", "seq", "key", "value", "meta"),
    "direct": ("port", "frame"),
    "reg_write": ("addr", "data"),
    "port_in": ("port", "frame", "flags"),
    "link_drop": ("duration",),
    "crc_error": ("direction", "cls", "count"),
    "reset": ("domain", "duration"),
    "end": (),
}

HEX_FIELDS = {"mac", "addr", "prefix", "value", "key", "meta", "data"}
FRAME_FIELDS = {"frame", "return_frame"}
TEXT_FIELDS = {"text", "op", "flags", "direction", "cls", "domain"}
OPTIONAL_INT = {"slot", "return_port"}


class ScenarioError(ValueError):
    pass


@dataclasses.dataclass
class Event:
    time: int                 # ns
    kind: str
    fields: dict
    line: int = 0


@dataclasses.dataclass
class Scenario:
    name: str = "unnamed"
    comments: list = dataclasses.field(default_factory=list)
    port_macs: dict = dataclasses.field(default_factory=dict)      # port -> int
    underlay_ipv4: int = 0
    underlay_ipv6: int = 0
    vxlan_port: int = 4789
    hold_bound_ns: int = 200_000
    table_loaded: int = 3                                          # table-loaded bits written at the start
    nexthops: dict = dataclasses.field(default_factory=dict)       # index -> (port, mac)
    routes: list = dataclasses.field(default_factory=list)         # (vni, family, prefix, length, value, nexthop)
    keys: dict = dataclasses.field(default_factory=dict)           # key -> (channel, bucket)
    slots: dict = dataclasses.field(default_factory=dict)          # (channel, bucket, slot) -> (key, value, meta)
    overflows: set = dataclasses.field(default_factory=set)        # (channel, bucket)
    host: dict = dataclasses.field(default_factory=dict)           # key -> (value, meta, slot or None)
    host_reply_ns: int = 20_000
    host_punt_ns: int = 20_000
    host_query_ns: int = 5_000
    host_retry_ns: int = 0
    replies: dict = dataclasses.field(default_factory=dict)        # key -> (delay ns, lose count)
    events: list = dataclasses.field(default_factory=list)

    # -- helpers for writers ------------------------------------------------

    def add(self, time, kind, **fields):
        if kind not in EVENT_FIELDS:
            raise ScenarioError(f"unknown event {kind}")
        self.events.append(Event(int(time), kind, fields))

    def note_key(self, key):
        if key not in self.keys:
            self.keys[key] = hashing.locate(key)
        return self.keys[key]

    # -- text ---------------------------------------------------------------

    def text(self):
        out = [MAGIC]
        out += [f"# {line}" if line else "#" for line in self.comments]
        out.append(f"name {self.name}")
        for port in sorted(self.port_macs):
            out.append(f"port_mac {port} {self.port_macs[port]:012x}")
        out.append(f"underlay_ipv4 {self.underlay_ipv4:08x}")
        out.append(f"underlay_ipv6 {self.underlay_ipv6:032x}")
        out.append(f"vxlan_port {self.vxlan_port}")
        out.append(f"hold_bound_ns {self.hold_bound_ns}")
        if self.table_loaded != 3:
            out.append(f"table_loaded {self.table_loaded}")
        for name in ("host_reply_ns", "host_punt_ns", "host_query_ns", "host_retry_ns"):
            out.append(f"{name} {getattr(self, name)}")
        for index in sorted(self.nexthops):
            port, mac = self.nexthops[index]
            out.append(f"nexthop {index} {port} {mac:012x}")
        for vni, family, prefix, length, value, nexthop in self.routes:
            out.append(f"route {vni} {family} {prefix:032x} {length} {value:032x} {nexthop}")
        for key in sorted(self.keys):
            channel, bucket = self.keys[key]
            out.append(f"key {key:040x} {channel} {bucket}")
        for (channel, bucket, slot) in sorted(self.slots):
            key, value, meta = self.slots[(channel, bucket, slot)]
            out.append(f"slot {channel} {bucket} {slot} {key:040x} {value:032x} {meta:08x}")
        for channel, bucket in sorted(self.overflows):
            out.append(f"overflow {channel} {bucket}")
        for key in sorted(self.host):
            value, meta, slot = self.host[key]
            out.append(f"host {key:040x} {value:032x} {meta:08x} {'-' if slot is None else slot}")
        for key in sorted(self.replies):
            delay, lose = self.replies[key]
            out.append(f"reply {key:040x} {delay} {lose}")
        for event in self.events:
            out.append(_event_text(event))
        return "\n".join(out) + "\n"


def _field_text(name, value):
    if value is None:
        return "-"
    if name in FRAME_FIELDS:
        return value.hex() if value else "-"
    if name in HEX_FIELDS:
        digits = {"key": 40, "value": 32, "meta": 8, "data": 8, "mac": 12}.get(name, 0)
        return f"{value:0{digits}x}"
    return str(value)


def _event_text(event):
    names = EVENT_FIELDS[event.kind]
    parts = [str(event.time), event.kind] + [_field_text(name, event.fields.get(name)) for name in names]
    return " ".join(parts)


def _convert(name, token, line):
    try:
        if token == "-" and (name in FRAME_FIELDS or name in OPTIONAL_INT or name == "flags"):
            return b"" if name in FRAME_FIELDS else None
        if name in FRAME_FIELDS:
            return bytes.fromhex(token)
        if name in HEX_FIELDS:
            return int(token, 16)
        if name in TEXT_FIELDS:
            return token
        return int(token, 10)
    except ValueError:
        raise ScenarioError(f"line {line}: bad {name} field '{token[:40]}'") from None


def parse(text):
    lines = text.splitlines()
    if not lines or lines[0].strip() != MAGIC:
        raise ScenarioError(f"first line must be '{MAGIC}'")
    scenario = Scenario()
    last_time = 0
    for number, raw in enumerate(lines[1:], start=2):
        stripped = raw.strip()
        if stripped.startswith("#"):
            scenario.comments.append(stripped[1:].strip())
            continue
        tokens = raw.split("#", 1)[0].split()
        if not tokens:
            continue
        if tokens[0].isdigit():
            time, kind, args = int(tokens[0]), tokens[1] if len(tokens) > 1 else "", tokens[2:]
            if kind not in EVENT_FIELDS:
                raise ScenarioError(f"line {number}: unknown event '{kind}'")
            names = EVENT_FIELDS[kind]
            if len(args) != len(names):
                raise ScenarioError(f"line {number}: {kind} takes {len(names)} fields, got {len(args)}")
            if time < last_time:
                raise ScenarioError(f"line {number}: time goes backwards")
            last_time = time
            fields = {name: _convert(name, token, number) for name, token in zip(names, args)}
            _check_event(kind, fields, number)
            scenario.events.append(Event(time, kind, fields, number))
            continue
        kind, args = tokens[0], tokens[1:]
        if kind not in CONFIG_FIELDS:
            raise ScenarioError(f"line {number}: unknown keyword '{kind}'")
        names = CONFIG_FIELDS[kind]
        if kind == "name":
            scenario.name = " ".join(args)
            continue
        if len(args) != len(names):
            raise ScenarioError(f"line {number}: {kind} takes {len(names)} fields, got {len(args)}")
        if scenario.events:
            raise ScenarioError(f"line {number}: configuration after the first event")
        values = [_convert(name, token, number) for name, token in zip(names, args)]
        _apply_config(scenario, kind, values, number)
    for key, (channel, bucket) in scenario.keys.items():
        if hashing.locate(key) != (channel, bucket):
            raise ScenarioError(f"key {key:040x}: channel and bucket differ from the H3 hash")
    return scenario


def _apply_config(scenario, kind, values, number):
    if kind == "port_mac":
        scenario.port_macs[values[0]] = values[1]
    elif kind == "table_loaded":
        if values[0] not in range(4):
            raise ScenarioError(f"line {number}: table_loaded takes bits 0 to 3")
        scenario.table_loaded = values[0]
    elif kind in ("underlay_ipv4", "underlay_ipv6", "vxlan_port", "hold_bound_ns",
                  "host_reply_ns", "host_punt_ns", "host_query_ns", "host_retry_ns"):
        setattr(scenario, kind, values[0])
    elif kind == "nexthop":
        scenario.nexthops[values[0]] = (values[1], values[2])
    elif kind == "route":
        if values[1] not in (4, 6):
            raise ScenarioError(f"line {number}: family must be 4 or 6")
        scenario.routes.append(tuple(values))
    elif kind == "key":
        scenario.keys[values[0]] = (values[1], values[2])
    elif kind == "slot":
        if values[2] not in range(4):
            raise ScenarioError(f"line {number}: slot must be 0 to 3")
        scenario.slots[(values[0], values[1], values[2])] = (values[3], values[4], values[5])
    elif kind == "overflow":
        scenario.overflows.add((values[0], values[1]))
    elif kind == "host":
        scenario.host[values[0]] = (values[1], values[2], values[3])
    elif kind == "reply":
        scenario.replies[values[0]] = (values[1], values[2])


def _check_event(kind, fields, number):
    if kind == "update" and fields["op"] not in UPDATE_OPS:
        raise ScenarioError(f"line {number}: update op must be one of {UPDATE_OPS}")
    if kind == "port_in" and fields["flags"] not in (None, "bad_fcs", "rx_error"):
        raise ScenarioError(f"line {number}: port_in flags must be -, bad_fcs or rx_error")
    if kind == "reset" and fields["domain"] not in DOMAINS:
        raise ScenarioError(f"line {number}: unknown domain {fields['domain']}")
    if kind == "crc_error" and (fields["direction"] not in ("to_core", "to_host")
                                or fields["cls"] not in CLASSES):
        raise ScenarioError(f"line {number}: crc_error needs to_core|to_host and a class")


def read(path):
    return parse(pathlib.Path(path).read_text())


def write(path, scenario):
    pathlib.Path(path).write_text(scenario.text())
