# ---------------------------------------------------------------------------
# test_tables.py : bucket lookups and update operations
# ---------------------------------------------------------------------------
import pytest

from support import RESULT, key_of, meta_of
from vnet import pkg, tables

K = [key_of(100, 0x0A000000 + index) for index in range(8)]
V = [0xFFFFC6330000 + index for index in range(8)]
EMPTY = ((0, 0, 0),) * 4


def bucket(*slots, overflow=0):
    image = list(slots) + [(0, 0, 0)] * (4 - len(slots))
    key, value, meta = image[0]
    image[0] = (key, value, meta | overflow)
    return tuple(image)


def valid(index, nexthop=None, prefix=0):
    return (K[index], V[index], meta_of(1, prefix, index if nexthop is None else nexthop))


# ===========================================================================
# Lookup results
# ===========================================================================

def test_hit_carries_value_and_nexthop():
    image = bucket(valid(0), valid(1), valid(2, nexthop=517))
    assert tables.lookup(image, K[2]) == (RESULT["HIT"], V[2], 517)


def test_hit_in_overflowed_bucket():
    image = bucket(valid(0), valid(1), overflow=1)
    assert tables.lookup(image, K[1]) == (RESULT["HIT"], V[1], 1)


def test_miss_without_overflow_is_prefix():
    image = bucket(valid(0), valid(1))
    assert tables.lookup(image, K[5])[0] == RESULT["PREFIX"]


def test_miss_with_overflow_is_host():
    image = bucket(valid(0), valid(1), overflow=1)
    assert tables.lookup(image, K[5])[0] == RESULT["HOST"]


def test_prefix_flag_gives_prefix_even_when_overflowed():
    image = bucket(valid(0), valid(1, prefix=1), overflow=1)
    assert tables.lookup(image, K[1])[0] == RESULT["PREFIX"]


def test_invalid_slot_does_not_match():
    image = bucket((K[0], V[0], meta_of(0, 0, 3)), overflow=1)
    assert tables.lookup(image, K[0])[0] == RESULT["HOST"]
    image = bucket((K[0], V[0], meta_of(0, 0, 3)))
    assert tables.lookup(image, K[0])[0] == RESULT["PREFIX"]


def test_lowest_matching_slot_wins():
    image = bucket(valid(1), (K[0], V[5], meta_of(1, 0, 9)), (K[0], V[6], meta_of(1, 0, 10)))
    assert tables.lookup(image, K[0]) == (RESULT["HIT"], V[5], 9)


def test_overflow_bit_of_other_slots_ignored():
    image = bucket(valid(0), (K[1], V[1], meta_of(1, 0, 1, overflow=1)))
    assert tables.lookup(image, K[6])[0] == RESULT["PREFIX"]
    assert tables.overflow(image) == 0


# ===========================================================================
# INSERT
# ===========================================================================

def test_insert_lowest_invalid_slot():
    image = bucket(valid(0), (0, 0, 0), valid(2))
    result, image_after = tables.apply_update(image, pkg.OP_INSERT, K[4], V[4], meta_of(1, 0, 44))
    assert result == RESULT["DONE"]
    assert image_after == (image[0], (K[4], V[4], meta_of(1, 0, 44)), image[2], image[3])


def test_insert_stores_only_prefix_and_nexthop():
    # valid, reserved and overflow bits of the entry block are ignored
    block_meta = (0 << 31) | (1 << 30) | (0xABC << 18) | (300 << 8) | 0x7F
    result, image_after = tables.apply_update(EMPTY, pkg.OP_INSERT, K[3], V[3], block_meta)
    assert result == RESULT["DONE"]
    assert image_after[0] == (K[3], V[3], meta_of(1, 1, 300))


def test_insert_same_key_rewrites_its_slot():
    image = bucket(valid(0), (0, 0, 0), valid(2), valid(3))
    result, image_after = tables.apply_update(image, pkg.OP_INSERT, K[3], V[7], meta_of(1, 0, 70))
    assert result == RESULT["DONE"]
    assert image_after == (image[0], image[1], image[2], (K[3], V[7], meta_of(1, 0, 70)))


def test_insert_same_key_in_full_bucket():
    image = bucket(valid(0), valid(1), valid(2), valid(3))
    result, image_after = tables.apply_update(image, pkg.OP_INSERT, K[1], V[6], meta_of(1, 0, 6))
    assert result == RESULT["DONE"]
    assert image_after[1] == (K[1], V[6], meta_of(1, 0, 6))


def test_insert_full_bucket_writes_nothing():
    image = bucket(valid(0), valid(1), valid(2), valid(3), overflow=1)
    result, image_after = tables.apply_update(image, pkg.OP_INSERT, K[5], V[5], meta_of(1, 0, 5))
    assert result == RESULT["FULL"]
    assert image_after == image


def test_insert_keeps_overflow_bit_of_slot_zero():
    image = bucket(overflow=1)
    result, image_after = tables.apply_update(image, pkg.OP_INSERT, K[0], V[0], meta_of(1, 0, 4))
    assert result == RESULT["DONE"]
    assert image_after[0] == (K[0], V[0], meta_of(1, 0, 4, overflow=1))
    assert tables.lookup(image_after, K[7])[0] == RESULT["HOST"]


def test_insert_cannot_set_overflow_bit():
    result, image_after = tables.apply_update(EMPTY, pkg.OP_INSERT, K[0], V[0], meta_of(1, 0, 4, overflow=1))
    assert image_after[0][2] & 0xFF == 0


def test_slot_write_keeps_low_metadata_byte_of_every_slot():
    image = ((0, 0, 0), (0, 0, 0), (0, 0, 0x5A), (0, 0, 0))
    result, image_after = tables.apply_update(image, pkg.OP_INSERT, K[1], V[1], meta_of(1, 0, 1))
    assert image_after[0][2] == meta_of(1, 0, 1)
    image = ((K[0], V[0], meta_of(1, 0, 0)), (K[1], V[1], meta_of(1, 0, 1)), (0, 0, 0x5A), (0, 0, 0))
    result, image_after = tables.apply_update(image, pkg.OP_INSERT, K[2], V[2], meta_of(1, 0, 2))
    assert image_after[2] == (K[2], V[2], meta_of(1, 0, 2) | 0x5A)


# ===========================================================================
# DELETE
# ===========================================================================

def test_delete_clears_slot():
    image = bucket(valid(0), valid(1), valid(2))
    result, image_after = tables.apply_update(image, pkg.OP_DELETE, K[1], 0, 0)
    assert result == RESULT["DONE"]
    assert image_after == (image[0], (0, 0, 0), image[2], image[3])
    assert tables.lookup(image_after, K[1])[0] == RESULT["PREFIX"]


def test_delete_not_found():
    image = bucket(valid(0), valid(1), overflow=1)
    result, image_after = tables.apply_update(image, pkg.OP_DELETE, K[4], 0, 0)
    assert result == RESULT["NOT_FOUND"]
    assert image_after == image


def test_delete_invalid_slot_is_not_found():
    image = bucket((K[2], V[2], meta_of(0, 0, 2)))
    result, image_after = tables.apply_update(image, pkg.OP_DELETE, K[2], 0, 0)
    assert result == RESULT["NOT_FOUND"]


def test_delete_keeps_overflow_bit_of_slot_zero():
    image = bucket(valid(0), valid(1), overflow=1)
    result, image_after = tables.apply_update(image, pkg.OP_DELETE, K[0], 0, 0)
    assert result == RESULT["DONE"]
    assert image_after[0] == (0, 0, 1)
    assert tables.lookup(image_after, K[0])[0] == RESULT["HOST"]


# ===========================================================================
# SET_OVF, CLEAR_OVF and reply slot writes
# ===========================================================================

def test_set_and_clear_overflow():
    image = bucket(valid(0), valid(1))
    result, image_set = tables.apply_update(image, pkg.OP_SET_OVF, K[6], 0, 0)
    assert result == RESULT["DONE"]
    assert image_set == bucket(valid(0), valid(1), overflow=1)
    assert tables.lookup(image_set, K[6])[0] == RESULT["HOST"]

    result, image_clear = tables.apply_update(image_set, pkg.OP_CLEAR_OVF, K[6], 0, 0)
    assert result == RESULT["DONE"]
    assert image_clear == image


def test_set_overflow_on_empty_bucket():
    result, image_set = tables.apply_update(EMPTY, pkg.OP_SET_OVF, K[0], 0, 0)
    assert result == RESULT["DONE"]
    assert image_set == ((0, 0, 1), (0, 0, 0), (0, 0, 0), (0, 0, 0))


@pytest.mark.parametrize("overflow", [0, 1])
def test_reply_slot_write_keeps_overflow_bit(overflow):
    image = bucket(valid(0), overflow=overflow)
    image_after = tables.write_slot(image, 0, K[5], V[5], meta_of(1, 0, 5, overflow=1 - overflow))
    assert image_after[0] == (K[5], V[5], meta_of(1, 0, 5, overflow=overflow))


@pytest.mark.parametrize("op", [0, 3, 6])
def test_non_update_op_rejected(op):
    with pytest.raises(ValueError):
        tables.apply_update(EMPTY, op, K[0], 0, 0)
