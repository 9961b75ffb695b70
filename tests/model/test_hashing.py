# ---------------------------------------------------------------------------
# test_hashing.py : H3 matrix, hash, range reduction and SDRAM map
# ---------------------------------------------------------------------------
import random
import re

import pytest

from support import (BUCKETS, ROOT, bucket_reference, colliding_keys, flow_word, h3_reference, key_of,
                     locate_reference)
from vnet import hashing
from vnet.h3_matrix import H3_ROWS

SEED = 0x5EED_A9D1_0E7B_2026
MASK64 = (1 << 64) - 1


def xorshift64star_rows(seed, count):
    state, rows = seed, []
    while len(rows) < count:
        state ^= state >> 12
        state ^= (state << 25) & MASK64
        state ^= state >> 27
        word = ((state * 0x2545F4914F6CDD1D) & MASK64) >> 32
        if word:
            rows.append(word)
    return rows


# ===========================================================================
# Matrix
# ===========================================================================

def test_matrix_regenerated_from_seed():
    assert list(H3_ROWS) == xorshift64star_rows(SEED, 160)


def test_matrix_matches_rtl_package():
    text = (ROOT / "rtl/common/h3_pkg.sv").read_text()
    rows = [int(value, 16) for value in re.findall(r"32'h([0-9a-fA-F]+)", text)]
    assert rows == list(H3_ROWS)


# ===========================================================================
# Hash and reduction
# ===========================================================================

SPEC_VECTORS = [
    (key_of(0x000100, 0x0A000001), 0xE5219B3E, 0, 375_408, 112, 1466),
    (key_of(0xABCDEF, 0x20010DB8000000000000000000000001, True), 0x66149CDC, 0, 167_248, 80, 653),
    (key_of(0x000100, 0x0A000002), 0xEC5CAB6B, 1, 387_255, 183, 1512),
]


@pytest.mark.parametrize("key, hash_value, channel, bucket, line, tag", SPEC_VECTORS)
def test_specification_vectors(key, hash_value, channel, bucket, line, tag):
    assert h3_reference(key) == hash_value
    assert bucket_reference(hash_value) == bucket
    assert hashing.h3(key) == hash_value
    assert hashing.channel_of(hash_value) == channel
    assert hashing.bucket_of(hash_value) == bucket
    assert hashing.locate(key) == (channel, bucket)
    assert hashing.cache_line(bucket) == line
    assert hashing.cache_tag(bucket) == tag


def test_hash_of_single_bits():
    for bit in range(160):
        assert hashing.h3(1 << bit) == H3_ROWS[bit]


def test_hash_random_keys():
    generator = random.Random(11)
    for _ in range(2000):
        word = generator.getrandbits(160)
        assert hashing.h3(word) == h3_reference(word)
        assert hashing.locate(word) == locate_reference(word)


def test_hash_is_linear():
    generator = random.Random(12)
    for _ in range(200):
        first, second = generator.getrandbits(160), generator.getrandbits(160)
        assert hashing.h3(first ^ second) == hashing.h3(first) ^ hashing.h3(second)


@pytest.mark.parametrize("hash_value, bucket", [
    (0x00000000, 0), (0x00000001, 0), (0xFFFFFFFF, BUCKETS - 1), (0xFFFFFFFE, BUCKETS - 1),
    (0x80000000, BUCKETS // 2), (0x80000001, BUCKETS // 2),
])
def test_bucket_bounds(hash_value, bucket):
    assert hashing.bucket_of(hash_value) == bucket
    assert hashing.channel_of(hash_value) == hash_value & 1


def test_bucket_reduction_exhaustive_edges():
    # every bucket boundary near both ends and the middle
    for upper in list(range(0, 20000)) + list(range((1 << 31) - 20000, 1 << 31)) + \
            list(range((1 << 30) - 5000, (1 << 30) + 5000)):
        for channel in (0, 1):
            hash_value = (upper << 1) | channel
            bucket = hashing.bucket_of(hash_value)
            assert bucket == (upper * BUCKETS) // (1 << 31)
            assert 0 <= bucket < BUCKETS


def test_cache_line_and_tag_range():
    assert hashing.cache_line(BUCKETS - 1) == (BUCKETS - 1) & 0xFF
    assert hashing.cache_tag(BUCKETS - 1) == 1638
    for bucket in (0, 255, 256, 65_535, 300_001):
        assert hashing.cache_tag(bucket) * 256 + hashing.cache_line(bucket) == bucket


def test_colliding_keys_share_bucket():
    base = key_of(1000, 0xFD000000000000000000000000000001, True)
    for key in colliding_keys(base, 5):
        assert key != base
        assert hashing.h3(key) == hashing.h3(base)
        assert (key >> 136) == 1000


# ===========================================================================
# Flow hash
# ===========================================================================

@pytest.mark.parametrize("source, destination, source_port, destination_port, protocol", [
    (0x0A000009, 0x0A000001, 1000, 2000, 17),
    (0x20010DB8000000000000000000000009, 0x20010DB8000000000000000000000001, 443, 51000, 6),
    (0x0A000009, 0x0A000001, 0, 0, 1),
])
def test_flow_hash_word(source, destination, source_port, destination_port, protocol):
    expected = h3_reference(flow_word(source, destination, source_port, destination_port, protocol))
    assert hashing.flow_hash(source, destination, source_port, destination_port, protocol) == expected


# ===========================================================================
# SDRAM address map
# ===========================================================================

def placement(word):
    return (word >> 9) & 3, word >> 11, word & 0x1FF


@pytest.mark.parametrize("bucket, slot", [(0, 0), (0, 3), (12, 1), (13, 0), (375_408, 0),
                                           (419_429, 3), (209_715, 2)])
def test_slot_word_address(bucket, slot):
    address, (bank, row, column) = hashing.sdram_words(bucket, slot)
    assert address == 40 * bucket + 10 * slot
    assert (bank, row, column) == placement(address)


def test_specification_example_address():
    address, (bank, row, column) = hashing.sdram_words(375_408, 0)
    assert address == 15_016_320
    assert (row, bank, column) == (7_332, 0, 384)


def test_highest_word_in_range():
    address, _ = hashing.sdram_words(BUCKETS - 1, 3)
    assert address + 9 == 16_777_199
    assert address + 9 < (1 << 24)


def test_bank_rotates_every_row():
    # bucket 12 starts at word 480 and crosses into bank 1 at word 512
    start, (bank, row, column) = hashing.sdram_words(12, 0)
    assert (start, bank, row, column) == (480, 0, 0, 480)
    end = start + 39
    assert placement(end) == (1, 0, 7)
    assert placement(2048) == (0, 1, 0)
