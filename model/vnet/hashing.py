# ---------------------------------------------------------------------------
# hashing.py : H3 hash, range reduction and flow hash
# ---------------------------------------------------------------------------
from .h3_matrix import H3_ROWS
from .pkg import BUCKETS_PER_CHAN

# byte tables, 20 bytes of 8 rows each, for speed
_BYTE_TABLES = []
for _byte in range(20):
    _table = []
    for _value in range(256):
        _hash = 0
        for _bit in range(8):
            if (_value >> _bit) & 1:
                _hash ^= H3_ROWS[_byte * 8 + _bit]
        _table.append(_hash)
    _BYTE_TABLES.append(_table)


def h3(word):
    """XOR of H3_ROWS[i] over the set bits i of a 160-bit word."""
    hash_value = 0
    for index in range(20):
        hash_value ^= _BYTE_TABLES[index][(word >> (8 * index)) & 0xFF]
    return hash_value


def bucket_of(hash_value):
    return ((hash_value >> 1) * BUCKETS_PER_CHAN) >> 31


def channel_of(hash_value):
    return hash_value & 1


def locate(key):
    """(channel, bucket) of a key."""
    hash_value = h3(key)
    return channel_of(hash_value), bucket_of(hash_value)


def cache_line(bucket):
    return bucket & 0xFF


def cache_tag(bucket):
    return bucket >> 8


def flow_hash(source, destination, source_port, destination_port, protocol):
    word = ((source ^ destination) << 32) | ((source_port ^ destination_port) << 16) | (protocol << 8)
    return h3(word)


def sdram_words(bucket, slot):
    """Linear 32-bit word address of a slot's first word, and its (bank, row, column)."""
    address = 40 * bucket + 10 * slot
    return address, ((address >> 9) & 3, address >> 11, address & 0x1FF)
