# ---------------------------------------------------------------------------
# record.py : run record reader and writer
# ---------------------------------------------------------------------------
"""Run records (written by the top-level testbench, read by ``vnet.check``).

A record is a text file whose first line is ``vnet-record 1`` and whose last
line is ``TIME end``. Every other line is ``TIME KIND FIELDS``, with TIME in
picoseconds and lines in the order the testbench observed them; lines of
one clk_core cycle are in the order given in doc/verification.rst. Frames and
messages are hexadecimal byte strings without FCS. ``cpl``, ``decide``,
``dec`` and ``rel`` carry the packed ``chan_cpl_t`` or ``decision_t`` as
printed by ``%h``. A completion has a ``cpl`` line where the miss_tracker
takes it from its channel and a ``decide`` line where S3 decides it, which
carries only the fields that S3 holds (``as_decided``).

API: ``read(path)`` and ``parse(text)`` return a ``Record`` (a list of
``Line`` in ``Record.lines``); ``Writer`` appends lines for tools that
produce records.
"""
import dataclasses
import pathlib

from . import pkg

MAGIC = "vnet-record 1"

FIELDS = {
    "port_in": ("port", "frame", "flags"),
    "port_out": ("port", "frame", "flags"),
    "msg_in": ("cls", "message"),
    "msg_out": ("cls", "message"),
    "host_send": ("cls", "message"),
    "host_recv": ("cls", "message"),
    "cpl": ("channel", "cpl"),
    "decide": ("channel", "cpl"),
    "dec": ("decision",),
    "rel": ("decision",),
    "free": ("entry", "gen"),
    "expire": ("entry", "gen", "discarded"),
    "token": ("entry", "gen"),
    "sent": ("entry", "gen"),
    "copy": ("desc",),
    "link": ("state",),
    "sdram": ("channel", "state"),
    "reset": ("domain", "state"),
    "epoch": (),
    "end": (),
}

BYTES_FIELDS = {"frame", "message"}
TEXT_FIELDS = {"flags", "state", "domain"}
STRUCT_FIELDS = {"cpl": pkg.CHAN_CPL_T, "decision": pkg.DECISION_T}
STATES = {"link": ("up", "down"), "sdram": ("valid", "lost"), "reset": ("assert", "release")}


class RecordError(ValueError):
    pass


def as_decided(cpl):
    """A completion as S3 holds it. The table-message number does not reach
    S3, and of the reply flags only ``absent`` does."""
    flags = pkg.unpack(pkg.REPLY_FLAGS_T, cpl.get("reply", 0))
    return dict(cpl, update_seq=0, reply=pkg.pack(pkg.REPLY_FLAGS_T, absent=flags["absent"]))


@dataclasses.dataclass
class Line:
    time: int                 # ps
    kind: str
    fields: dict
    number: int = 0

    def __str__(self):
        return f"line {self.number} ({self.time} ps {self.kind})"


@dataclasses.dataclass
class Record:
    lines: list
    ended: bool


def _convert(name, token, number):
    try:
        if name in BYTES_FIELDS:
            return b"" if token == "-" else bytes.fromhex(token)
        if name in STRUCT_FIELDS:
            value = int(token, 16)
            if value >> pkg.width(STRUCT_FIELDS[name]):
                raise ValueError
            return pkg.unpack(STRUCT_FIELDS[name], value)
        if name in TEXT_FIELDS:
            return None if token == "-" else token
        return int(token, 10)
    except ValueError:
        raise RecordError(f"line {number}: bad {name} field '{token[:40]}'") from None


def parse(text):
    lines = text.splitlines()
    if not lines or lines[0].strip() != MAGIC:
        raise RecordError(f"first line must be '{MAGIC}'")
    record = Record([], False)
    last = 0
    for number, raw in enumerate(lines[1:], start=2):
        tokens = raw.split("#", 1)[0].split()
        if not tokens:
            continue
        if record.ended:
            raise RecordError(f"line {number}: text after 'end'")
        if len(tokens) < 2 or not tokens[0].isdigit():
            raise RecordError(f"line {number}: expected 'TIME KIND FIELDS'")
        time, kind, args = int(tokens[0]), tokens[1], tokens[2:]
        if kind not in FIELDS:
            raise RecordError(f"line {number}: unknown kind '{kind}'")
        names = FIELDS[kind]
        if len(args) != len(names):
            raise RecordError(f"line {number}: {kind} takes {len(names)} fields, got {len(args)}")
        if time < last:
            raise RecordError(f"line {number}: time goes backwards")
        last = time
        fields = {name: _convert(name, token, number) for name, token in zip(names, args)}
        if kind in STATES and fields["state"] not in STATES[kind]:
            raise RecordError(f"line {number}: {kind} state must be one of {STATES[kind]}")
        if kind in ("msg_in", "msg_out", "host_send", "host_recv"):
            try:
                message_kind, _, _ = pkg.parse_message(fields["message"])
            except ValueError as error:
                raise RecordError(f"line {number}: {error}") from None
            if pkg.class_of_message(fields["message"]) != fields["cls"]:
                raise RecordError(f"line {number}: {pkg.MSG_NAMES[message_kind]} in class {fields['cls']}")
        if kind == "end":
            record.ended = True
        record.lines.append(Line(time, kind, fields, number))
    if not record.ended:
        raise RecordError("record has no 'end' line (run cut short)")
    return record


def read(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise RecordError(f"{path}: no such record")
    return parse(path.read_text())


class Writer:
    """Builds record text line by line."""

    def __init__(self):
        self.lines = [MAGIC]

    def add(self, time, kind, *fields):
        parts = [str(int(time)), kind]
        for name, value in zip(FIELDS[kind], fields):
            if name in BYTES_FIELDS:
                parts.append(value.hex() if value else "-")
            elif name in STRUCT_FIELDS:
                bits = pkg.width(STRUCT_FIELDS[name])
                parts.append(f"{pkg.pack(STRUCT_FIELDS[name], **value):0{(bits + 3) // 4}x}")
            elif value is None:
                parts.append("-")
            else:
                parts.append(str(value))
        self.lines.append(" ".join(parts))

    def text(self):
        return "\n".join(self.lines) + "\n"
