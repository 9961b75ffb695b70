# ---------------------------------------------------------------------------
# test_formats.py : key, slot, bucket, entry block and message formats
# ---------------------------------------------------------------------------
import random

import pytest

from support import (CPL, DEC, HEADERS, RESULT, ACTION, DROP, header_fields, header_word, key_of,
                     meta_of, pack_struct, slot_bytes, unpack_struct)
from vnet import pkg, record, scenario

KEY_CASES = [
    (0x000100, False, 0x0A000001),
    (0xABCDEF, True, 0x20010DB8000000000000000000000001),
    (0xFFFFFF, True, (1 << 128) - 1),
    (0, False, 0),
]


# ===========================================================================
# Key and metadata
# ===========================================================================

@pytest.mark.parametrize("vni, ipv6, address", KEY_CASES)
def test_key_packing(vni, ipv6, address):
    key = pkg.make_key(vni, ipv6, address)
    assert key == key_of(vni, address, ipv6)

    data = key.to_bytes(20, "big")
    assert int.from_bytes(data[0:3], "big") == vni
    assert data[3] == (0x80 if ipv6 else 0x00)
    assert int.from_bytes(data[4:20], "big") == address
    assert (pkg.key_vni(key), pkg.key_ipv6(key), pkg.key_addr(key)) == (vni, int(ipv6), address)


def test_ipv4_key_is_zero_extended():
    key = pkg.make_key(7, False, 0xC0A80001)
    assert key.to_bytes(20, "big")[4:16] == bytes(12)
    assert key & 0xFFFFFFFF == 0xC0A80001


@pytest.mark.parametrize("valid, prefix, nexthop, overflow",
                         [(1, 0, 0, 0), (1, 1, 1023, 1), (0, 0, 0x155, 1), (1, 0, 0x2AA, 0)])
def test_meta_packing(valid, prefix, nexthop, overflow):
    meta = pkg.make_meta(valid=valid, nexthop=nexthop, prefix_flag=prefix, overflow=overflow)
    assert meta == meta_of(valid, prefix, nexthop, overflow)
    assert (pkg.meta_valid(meta), pkg.meta_prefix(meta), pkg.meta_nexthop(meta),
            pkg.meta_overflow(meta)) == (valid, prefix, nexthop, overflow)

    # reserved bits 29:18 and 7:1 stay zero
    assert meta & ((0xFFF << 18) | 0xFE) == 0


def test_meta_rejects_wide_nexthop():
    with pytest.raises(ValueError):
        pkg.make_meta(nexthop=1024)


# ===========================================================================
# Entry block, slot and bucket
# ===========================================================================

def test_entry_block_layout():
    key = key_of(0x123456, 0x20010DB8000000000000000000000042, True)
    value = 0x20010DB80EE000000000000000001234
    meta = meta_of(1, 1, 0x3A5, 1)
    block = pkg.entry_block(key, value, meta)

    assert len(block) == 48
    assert block[0:20] == key.to_bytes(20, "big")
    assert block[20:36] == value.to_bytes(16, "big")
    assert block[36:40] == meta.to_bytes(4, "big")
    assert block[36] & 0x80
    assert block[40:48] == bytes(8)
    assert pkg.parse_entry_block(block) == (key, value, meta)


def test_entry_block_too_short():
    with pytest.raises(ValueError):
        pkg.parse_entry_block(bytes(47))


def bucket_words(slots):
    words = []
    for key, value, meta in slots:
        words += [(key >> (128 - 32 * index)) & 0xFFFFFFFF for index in range(5)]
        words += [(value >> (96 - 32 * index)) & 0xFFFFFFFF for index in range(4)]
        words.append(meta)
    return words


def sample_slots(seed):
    generator = random.Random(seed)
    return [(generator.getrandbits(160), generator.getrandbits(128), generator.getrandbits(32))
            for _ in range(4)]


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_bucket_image_is_sdram_word_order(seed):
    slots = sample_slots(seed)
    image = pkg.bucket_image(slots)
    words = bucket_words(slots)

    assert len(image) == 160 and len(words) == 40
    assert image == b"".join(word.to_bytes(4, "big") for word in words)
    for index, slot in enumerate(slots):
        assert image[40 * index:40 * index + 40] == slot_bytes(*slot)

    # 128-bit read word j holds SDRAM words 4j to 4j+3, word 4j on top
    for j in range(10):
        line = int.from_bytes(image[16 * j:16 * j + 16], "big")
        assert line >> 96 == words[4 * j]
        assert line & 0xFFFFFFFF == words[4 * j + 3]
    assert pkg.parse_bucket_image(image) == tuple(slots)


def test_bucket_image_wrong_length():
    with pytest.raises(ValueError):
        pkg.parse_bucket_image(bytes(159))


# ===========================================================================
# Codes and struct layouts
# ===========================================================================

def test_codes():
    assert (pkg.OP_INSERT, pkg.OP_DELETE, pkg.OP_REFILL, pkg.OP_SET_OVF, pkg.OP_CLEAR_OVF) == (1, 2, 3, 4, 5)
    assert {name: code for code, name in pkg.RES_NAMES.items()} == RESULT
    assert {name: code for code, name in pkg.ACT_NAMES.items()} == ACTION
    assert {name: code for code, name in pkg.DROP_NAMES.items()} == DROP
    assert pkg.EXC_NAMES == {1: "NOT_VXLAN", 2: "SOURCE_CHECK", 3: "NO_ROUTE", 4: "MALFORMED",
                             5: "TOO_LONG"}


def test_struct_layouts():
    assert pkg.check_against_sv() == []
    assert pkg.CHAN_CPL_T == CPL
    assert pkg.DECISION_T == DEC
    for layout in pkg.HEADER_OF.values():
        assert pkg.width(layout) == 128


def test_record_struct_text_round_trip():
    fields = dict(ingress=3, frame_tag=0xA5, action=2, reason=0, key=key_of(9, 0x0A000009),
                  value=0xFFFFC0000202, nexthop=517, desc=300, entry=77, gen=200, overload=1)
    writer = record.Writer()
    writer.add(1000, "dec", fields)
    text = writer.lines[-1].split()[2]
    assert len(text) == 86          # 341 bits
    assert unpack_struct(DEC, int(text, 16)) == fields
    assert int(text, 16) == pack_struct(DEC, **fields)


# ===========================================================================
# Host-link message headers
# ===========================================================================

CLASS_OF = {0x01: 1, 0x02: 2, 0x03: 0, 0x04: 0, 0x05: 0, 0x06: 0, 0x07: 2, 0x81: 1, 0x82: 1,
            0x83: 2, 0x84: 0, 0x85: 0, 0x86: 0, 0x87: 0, 0x88: 2}


@pytest.mark.parametrize("kind", sorted(CLASS_OF))
def test_message_class(kind):
    assert pkg.msg_class(kind) == CLASS_OF[kind]


@pytest.mark.parametrize("kind", sorted(HEADERS))
def test_message_header_bits(kind):
    generator = random.Random(kind)
    fields = {name: generator.getrandbits(msb - lsb + 1) | 1 for name, msb, lsb in HEADERS[kind]}
    payload = bytes(generator.getrandbits(8) for _ in range(48))

    model_fields = dict(fields)
    if kind == 0x04:
        # reply flags are one packed field in the model
        model_fields = {name: fields[name] for name in ("entry", "gen", "seq")}
        model_fields["flags"] = ((fields["absent"] << 4) | (fields["write_slot"] << 3)
                                 | (fields["fill_line"] << 2) | fields["slot"])
    message = pkg.message(kind, payload, **model_fields)

    assert message == header_word(kind, len(payload), **fields) + payload
    decoded = header_fields(message)
    assert decoded["zero_bits"] == 0
    assert decoded["length"] == 48
    kind_read, _, payload_read = pkg.parse_message(message)
    assert (kind_read, payload_read) == (kind, payload)


def test_message_length_mismatch_rejected():
    message = header_word(0x03, 48, op=1, seq=5) + bytes(47)
    with pytest.raises(ValueError):
        pkg.parse_message(message)


def test_message_unknown_type_rejected():
    with pytest.raises(ValueError):
        pkg.parse_message(bytes([0x42]) + bytes(15))


# ===========================================================================
# Scenario files
# ===========================================================================

SCENARIO = """vnet-scenario 1
name formats
port_mac 0 02005e000a00
underlay_ipv4 c0000201
key 000100000000000000000000000000000a000001 0 375408
slot 0 375408 1 000100000000000000000000000000000a000001 00000000000000000000ffffc6336507 80000300
overflow 0 375408
0 tenant 256 0200000000010200000000020800 - -
10 end
"""


def test_scenario_round_trip():
    plan = scenario.parse(SCENARIO)
    assert plan.keys == {key_of(0x000100, 0x0A000001): (0, 375_408)}
    assert plan.slots[(0, 375_408, 1)] == (key_of(0x000100, 0x0A000001), 0xFFFFC6336507, meta_of(1, 0, 3))
    assert plan.overflows == {(0, 375_408)}
    again = scenario.parse(plan.text())
    assert (again.keys, again.slots, again.overflows) == (plan.keys, plan.slots, plan.overflows)
    assert [(event.time, event.kind) for event in again.events] == [(0, "tenant"), (10, "end")]


@pytest.mark.parametrize("old, new", [("0 375408\n", "0 375409\n"), ("0 375408\n", "1 375408\n")])
def test_scenario_rejects_wrong_location(old, new):
    with pytest.raises(scenario.ScenarioError):
        scenario.parse(SCENARIO.replace(old, new, 1))
