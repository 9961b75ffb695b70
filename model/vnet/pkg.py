# ---------------------------------------------------------------------------
# pkg.py : shared formats, packed structs and message bytes
# ---------------------------------------------------------------------------
"""Shared formats of the mapping engine, as in ``rtl/common/vnet_pkg.sv``.

Packed structs are given as field lists, first field first. The first field
occupies the top bits, so the packed value of a header word is also its
big-endian byte string. ``check_against_sv`` compares every layout here with
the package source and returns the differences.
"""
import pathlib
import re

# ===========================================================================
# Sizes
# ===========================================================================

KEY_W = 160
VALUE_W = 128
META_W = 32
SLOTS = 4
SLOT_BYTES = 40
BUCKET_BYTES = 160
ENTRY_BLOCK_BYTES = 48
BUCKETS_PER_CHAN = 419_430
BUCKET_IDX_W = 19
CACHE_LINES = 256
NEXTHOP_W = 10
NEXTHOP_ENTRIES = 1024
ENTRIES = 256
GEN_W = 8
HOLD_DESC = 512
HOLD_WORDS = 2048
SDRAM_READ_QUEUE = 16
WORD_BYTES = 16
INNER_MAX_BYTES = 1522
OUTER_MAX_BYTES = 1592
MIN_FRAME_BYTES = 60
HEADER_BYTES = 16
COPY_EXTRA_WORDS = {True: 1, False: 2}    # descriptor (and source) words of a held copy, outbound or inbound
SEQ_MODULUS = 65_536
SEQ_WINDOW = 32_768
ACK_RESULTS_KEPT = 4_096

# ===========================================================================
# Enumerations
# ===========================================================================

OP_LOOKUP, OP_INSERT, OP_DELETE, OP_REFILL, OP_SET_OVF, OP_CLEAR_OVF = range(6)
OP_NAMES = {0: "lookup", 1: "insert", 2: "delete", 3: "refill", 4: "set_ovf", 5: "clear_ovf"}
OP_BY_NAME = {name: code for code, name in OP_NAMES.items()}

RES_HIT, RES_PREFIX, RES_HOST, RES_OVERLOAD, RES_DONE, RES_FULL, RES_NOT_FOUND = range(7)
RES_NAMES = {0: "HIT", 1: "PREFIX", 2: "HOST", 3: "OVERLOAD", 4: "DONE", 5: "FULL", 6: "NOT_FOUND"}

ACT_FORWARD, ACT_PREFIX, ACT_HOLD, ACT_PUNT, ACT_DROP, ACT_NOROUTE = range(6)
ACT_NAMES = {0: "FORWARD", 1: "PREFIX", 2: "HOLD", 3: "PUNT", 4: "DROP", 5: "NOROUTE"}

DROP_NONE, DROP_LIST_FULL, DROP_NO_ENTRY, DROP_LINK_DOWN, DROP_EXPIRED, DROP_RESET = range(6)
DROP_NAMES = {0: "NONE", 1: "LIST_FULL", 2: "NO_ENTRY", 3: "LINK_DOWN", 4: "EXPIRED", 5: "RESET"}

MSG_TENANT = 0x01
MSG_DIRECT = 0x02
MSG_UPDATE = 0x03
MSG_REPLY = 0x04
MSG_REG_WRITE = 0x05
MSG_REG_READ = 0x06
MSG_PUNT_ANSWER = 0x07
MSG_INBOUND = 0x81
MSG_EXCEPTION = 0x82
MSG_PUNT = 0x83
MSG_REQUEST = 0x84
MSG_UPDATE_ACK = 0x85
MSG_REG_DATA = 0x86
MSG_STATUS = 0x87
MSG_PUNT_QUERY = 0x88

MSG_NAMES = {
    0x01: "TENANT", 0x02: "DIRECT", 0x03: "UPDATE", 0x04: "REPLY",
    0x05: "REG_WRITE", 0x06: "REG_READ", 0x07: "PUNT_ANSWER",
    0x81: "INBOUND", 0x82: "EXCEPTION", 0x83: "PUNT", 0x84: "REQUEST",
    0x85: "UPDATE_ACK", 0x86: "REG_DATA", 0x87: "STATUS", 0x88: "PUNT_QUERY",
}

INGRESS_HOST = 0

# register address of TABLE_SEQ, which the register map does not list yet
REG_TABLE_SEQ = 0x000A

CLASS_CONTROL, CLASS_FRAME, CLASS_PUNT = 0, 1, 2
CLASS_NAMES = {0: "control", 1: "frame", 2: "punt"}


def msg_class(kind, ingress=INGRESS_HOST):
    """Credit class, as vnet_pkg::msg_class. An inbound PUNT keeps to the
    frame class of its port's INBOUND and EXCEPTION messages."""
    if kind in (MSG_TENANT, MSG_INBOUND, MSG_EXCEPTION):
        return CLASS_FRAME
    if kind == MSG_PUNT:
        return CLASS_PUNT if ingress == INGRESS_HOST else CLASS_FRAME
    if kind in (MSG_DIRECT, MSG_PUNT_ANSWER, MSG_PUNT_QUERY):
        return CLASS_PUNT
    return CLASS_CONTROL


def class_of_message(data):
    """Credit class of a whole message (header word first)."""
    kind = data[0]
    ingress = (int.from_bytes(data[:HEADER_BYTES], "big") >> 101) & 0x7 if kind == MSG_PUNT else 0
    return msg_class(kind, ingress)


EXC_NOT_VXLAN, EXC_SOURCE_CHECK, EXC_NO_ROUTE, EXC_MALFORMED, EXC_TOO_LONG = 1, 2, 3, 4, 5
EXC_NAMES = {1: "NOT_VXLAN", 2: "SOURCE_CHECK", 3: "NO_ROUTE", 4: "MALFORMED", 5: "TOO_LONG"}


def table_message_kind(seq, expected):
    """'next', 'gap' or 'repeat' for a table message numbered ``seq`` when
    TABLE_SEQ holds ``expected``."""
    distance = (seq - expected) % SEQ_MODULUS
    if distance == 0:
        return "next"
    return "gap" if distance < SEQ_WINDOW else "repeat"


def copy_words(length, outbound):
    """Hold-buffer words of a held frame of ``length`` bytes (frame_words)."""
    return (length + WORD_BYTES - 1) // WORD_BYTES + COPY_EXTRA_WORDS[bool(outbound)]


# ===========================================================================
# Packed structs (first field at the top bits)
# ===========================================================================

KEY_T = [("vni", 24), ("ipv6", 1), ("reserved", 7), ("addr", 128)]
META_T = [("valid", 1), ("prefix_flag", 1), ("reserved_hi", 12), ("nexthop", 10),
          ("reserved_lo", 7), ("overflow", 1)]
REPLY_FLAGS_T = [("absent", 1), ("write_slot", 1), ("fill_line", 1), ("slot", 2)]

CHAN_CPL_T = [
    ("op", 3), ("result", 3), ("key", 160), ("value", 128), ("nexthop", 10), ("prefix_flag", 1),
    ("ingress", 3), ("frame_tag", 8), ("frame_words", 8), ("update_seq", 16), ("entry", 8),
    ("gen", 8), ("reply", 5),
]
DECISION_T = [
    ("ingress", 3), ("frame_tag", 8), ("action", 3), ("reason", 3), ("key", 160),
    ("value", 128), ("nexthop", 10), ("desc", 9), ("entry", 8), ("gen", 8),
    ("overload", 1),
]

HDR_TENANT_T = [("kind", 8), ("length", 16), ("vni", 24), ("zero", 80)]
HDR_DIRECT_T = [("kind", 8), ("length", 16), ("port", 2), ("returned", 1), ("entry", 8),
                ("gen", 8), ("zero", 85)]
HDR_UPDATE_T = [("kind", 8), ("length", 16), ("op", 3), ("seq", 16), ("zero", 85)]
HDR_REPLY_T = [("kind", 8), ("length", 16), ("entry", 8), ("gen", 8), ("flags", 5),
               ("seq", 16), ("zero", 67)]
HDR_REG_T = [("kind", 8), ("length", 16), ("addr", 16), ("data", 32), ("tag", 16),
             ("zero", 40)]
HDR_PUNT_ANSWER_T = [("kind", 8), ("length", 16), ("entry", 8), ("gen", 8), ("returned", 1),
                     ("zero", 87)]
HDR_INBOUND_T = [("kind", 8), ("length", 16), ("port", 2), ("vni", 24), ("zero", 78)]
HDR_EXCEPTION_T = [("kind", 8), ("length", 16), ("ingress", 3), ("reason", 4), ("vni", 24),
                   ("zero", 73)]
HDR_REQUEST_T = [("kind", 8), ("length", 16), ("ingress", 3), ("entry", 8), ("gen", 8),
                 ("overload", 1), ("zero", 84)]
HDR_ACK_T = [("kind", 8), ("length", 16), ("seq", 16), ("result", 3), ("zero", 85)]
HDR_STATUS_T = [("kind", 8), ("length", 16), ("zero_hi", 16), ("status", 16), ("zero_lo", 72)]

HEADER_OF = {
    MSG_TENANT: HDR_TENANT_T, MSG_DIRECT: HDR_DIRECT_T, MSG_UPDATE: HDR_UPDATE_T,
    MSG_REPLY: HDR_REPLY_T, MSG_REG_WRITE: HDR_REG_T, MSG_REG_READ: HDR_REG_T,
    MSG_REG_DATA: HDR_REG_T, MSG_PUNT_ANSWER: HDR_PUNT_ANSWER_T,
    MSG_INBOUND: HDR_INBOUND_T, MSG_EXCEPTION: HDR_EXCEPTION_T,
    MSG_PUNT: HDR_REQUEST_T, MSG_REQUEST: HDR_REQUEST_T, MSG_PUNT_QUERY: HDR_REQUEST_T,
    MSG_UPDATE_ACK: HDR_ACK_T, MSG_STATUS: HDR_STATUS_T,
}

SV_STRUCTS = {
    "key_t": KEY_T, "meta_t": META_T, "reply_flags_t": REPLY_FLAGS_T,
    "chan_cpl_t": CHAN_CPL_T, "decision_t": DECISION_T,
    "hdr_tenant_t": HDR_TENANT_T, "hdr_direct_t": HDR_DIRECT_T,
    "hdr_update_t": HDR_UPDATE_T, "hdr_reply_t": HDR_REPLY_T, "hdr_reg_t": HDR_REG_T,
    "hdr_punt_answer_t": HDR_PUNT_ANSWER_T, "hdr_inbound_t": HDR_INBOUND_T,
    "hdr_exception_t": HDR_EXCEPTION_T, "hdr_request_t": HDR_REQUEST_T,
    "hdr_ack_t": HDR_ACK_T, "hdr_status_t": HDR_STATUS_T,
}


def width(layout):
    return sum(bits for _, bits in layout)


def pack(layout, **fields):
    value = 0
    for name, bits in layout:
        field = fields.get(name, 0)
        if field < 0 or field >> bits:
            raise ValueError(f"field {name}={field:#x} does not fit {bits} bits")
        value = (value << bits) | field
    return value


def unpack(layout, value):
    fields = {}
    shift = width(layout)
    for name, bits in layout:
        shift -= bits
        fields[name] = (value >> shift) & ((1 << bits) - 1)
    return fields


# ===========================================================================
# Keys, metadata, slots
# ===========================================================================

def make_key(vni, ipv6, addr):
    return pack(KEY_T, vni=vni, ipv6=int(bool(ipv6)), addr=addr)


def key_vni(key):
    return key >> 136


def key_ipv6(key):
    return (key >> 135) & 1


def key_addr(key):
    return key & ((1 << 128) - 1)


def make_meta(valid=1, nexthop=0, prefix_flag=0, overflow=0):
    return pack(META_T, valid=valid, prefix_flag=prefix_flag, nexthop=nexthop, overflow=overflow)


def meta_valid(meta):
    return (meta >> 31) & 1


def meta_prefix(meta):
    return (meta >> 30) & 1


def meta_nexthop(meta):
    return (meta >> 8) & 0x3FF


def meta_overflow(meta):
    return meta & 1


def key_text(key):
    vni = key_vni(key)
    addr = key_addr(key)
    if key_ipv6(key):
        groups = ":".join(f"{(addr >> (112 - 16 * i)) & 0xFFFF:x}" for i in range(8))
        return f"{vni}/{groups}"
    return f"{vni}/{'.'.join(str((addr >> s) & 0xFF) for s in (24, 16, 8, 0))}"


def entry_block(key, value=0, meta=0):
    return key.to_bytes(20, "big") + value.to_bytes(16, "big") + meta.to_bytes(4, "big") + bytes(8)


def parse_entry_block(block):
    if len(block) < ENTRY_BLOCK_BYTES:
        raise ValueError("entry block shorter than 48 bytes")
    key = int.from_bytes(block[0:20], "big")
    value = int.from_bytes(block[20:36], "big")
    meta = int.from_bytes(block[36:40], "big")
    return key, value, meta


def bucket_image(slots):
    """Bytes of a bucket: ``slots`` is four (key, value, meta) tuples."""
    data = b""
    for key, value, meta in slots:
        data += key.to_bytes(20, "big") + value.to_bytes(16, "big") + meta.to_bytes(4, "big")
    return data


def parse_bucket_image(data):
    if len(data) != BUCKET_BYTES:
        raise ValueError("bucket image is not 160 bytes")
    slots = []
    for index in range(SLOTS):
        chunk = data[index * SLOT_BYTES:(index + 1) * SLOT_BYTES]
        slots.append((int.from_bytes(chunk[0:20], "big"), int.from_bytes(chunk[20:36], "big"),
                      int.from_bytes(chunk[36:40], "big")))
    return tuple(slots)


# ===========================================================================
# Host-link messages
# ===========================================================================

def message(kind, payload=b"", **fields):
    """Bytes of one message: header word, then payload."""
    layout = HEADER_OF[kind]
    header = pack(layout, kind=kind, length=len(payload), **fields)
    return header.to_bytes(HEADER_BYTES, "big") + payload


def parse_message(data):
    """Returns (kind, header fields, payload) and checks the length field."""
    if len(data) < HEADER_BYTES:
        raise ValueError("message shorter than its header word")
    kind = data[0]
    if kind not in MSG_NAMES:
        raise ValueError(f"unknown message type {kind:#04x}")
    layout = HEADER_OF.get(kind, [("kind", 8), ("length", 16), ("zero", 104)])
    fields = unpack(layout, int.from_bytes(data[:HEADER_BYTES], "big"))
    payload = data[HEADER_BYTES:]
    if fields["length"] != len(payload):
        raise ValueError(f"{MSG_NAMES[kind]} length field {fields['length']} "
                         f"but {len(payload)} payload bytes")
    return kind, fields, payload


def describe_message(data):
    try:
        kind, fields, payload = parse_message(data)
    except ValueError as error:
        return f"<bad message: {error}>"
    shown = {name: value for name, value in fields.items() if name not in ("kind", "zero")}
    text = " ".join(f"{name}={value}" for name, value in shown.items())
    if kind in (MSG_REQUEST, MSG_PUNT, MSG_PUNT_QUERY, MSG_UPDATE, MSG_REPLY) and len(payload) >= 48:
        text += " key=" + key_text(parse_entry_block(payload)[0])
    return f"{MSG_NAMES[kind]} {text}"


# ===========================================================================
# Consistency with the SystemVerilog package
# ===========================================================================

SV_WIDTHS = {"logic": 1, "op_t": 3, "result_t": 3, "ingress_t": 3, "frame_tag_t": 8,
             "msg_type_t": 8, "exception_t": 4, "action_t": 3, "drop_reason_t": 3,
             "key_t": 160, "value_t": 128, "meta_t": 32, "reply_flags_t": 5}


def _sv_params(text):
    params = {}
    for name, expr in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        expr = expr.replace("_", "") if re.fullmatch(r"[\d_]+", expr.strip()) else expr
        try:
            params[name] = eval(expr, {}, dict(params))
        except Exception:
            pass
    return params


def _sv_width(type_text, params):
    type_text = type_text.strip()
    match = re.fullmatch(r"logic\s*\[(.+?):(.+?)\]", type_text)
    if match:
        high = eval(match.group(1), {}, dict(params))
        low = eval(match.group(2), {}, dict(params))
        return abs(high - low) + 1
    return SV_WIDTHS.get(type_text)


def check_against_sv(path=None):
    """Differences between the layouts here and vnet_pkg.sv (empty when equal)."""
    if path is None:
        path = pathlib.Path(__file__).resolve().parents[2] / "rtl" / "common" / "vnet_pkg.sv"
    text = pathlib.Path(path).read_text()
    params = _sv_params(text)
    problems = []
    for body, name in re.findall(r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*(\w+)\s*;", text, re.S):
        if name not in SV_STRUCTS:
            continue
        fields = []
        for line in body.splitlines():
            line = line.split("//")[0].strip()
            match = re.fullmatch(r"(.+?)\s+(\w+)\s*;", line)
            if match:
                fields.append((match.group(2), _sv_width(match.group(1), params)))
        if fields != SV_STRUCTS[name]:
            problems.append(f"{name}: package {fields} model {SV_STRUCTS[name]}")
    problems += _check_msg_class(text)
    for name, value in (("BUCKETS_PER_CHAN", BUCKETS_PER_CHAN), ("ENTRIES", ENTRIES),
                        ("HOLD_DESC", HOLD_DESC), ("HOLD_WORDS", HOLD_WORDS),
                        ("CACHE_LINES", CACHE_LINES), ("NEXTHOP_ENTRIES", NEXTHOP_ENTRIES)):
        if params.get(name) != value:
            problems.append(f"{name}: package {params.get(name)} model {value}")
    return problems


def _check_msg_class(text):
    """Compares the case items of vnet_pkg::msg_class with msg_class here,
    for ingress 0 and for a port."""
    match = re.search(r"function\s+automatic\s+logic\s*\[1:0\]\s+msg_class\s*\((.*?)\);(.*?)endfunction",
                      text, re.S)
    if match is None:
        return ["msg_class: function not found in the package"]
    if "ingress" not in match.group(1):
        return ["msg_class: the package function takes no ingress"]
    classes = {"CLASS_CONTROL": CLASS_CONTROL, "CLASS_FRAME": CLASS_FRAME, "CLASS_PUNT": CLASS_PUNT}
    codes = {name: code for code, name in MSG_NAMES.items()}
    problems = []
    default = None
    seen = {}
    for line in match.group(2).splitlines():
        line = line.split("//")[0].strip()
        item = re.fullmatch(r"(.+?):\s*return\s+(.+?);", line)
        if item is None:
            continue
        labels, result = item.group(1), item.group(2)
        ternary = re.fullmatch(r"\(ingress\s*==\s*INGRESS_HOST\)\s*\?\s*(\w+)\s*:\s*(\w+)", result)
        host, port = (ternary.group(1), ternary.group(2)) if ternary else (result, result)
        if host not in classes or port not in classes:
            problems.append(f"msg_class: unparsed case item '{line}'")
            continue
        if labels.strip() == "default":
            default = (classes[host], classes[port])
            continue
        for label in labels.split(","):
            name = label.strip().removeprefix("MSG_")
            seen[codes.get(name)] = (classes[host], classes[port])
    for code in MSG_NAMES:
        package = seen.get(code, default)
        model = (msg_class(code, INGRESS_HOST), msg_class(code, 1))
        if package != model:
            problems.append(f"msg_class({MSG_NAMES[code]}): package {package} model {model}")
    return problems
