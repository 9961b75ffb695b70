# ---------------------------------------------------------------------------
# tables.py : bucket images, slot updates and the bucket cache
# ---------------------------------------------------------------------------
"""Exact-table state of one engine.

A bucket image is a tuple of four ``(key, value, meta)`` slots. Byte 0 of
every metadata word belongs to the bucket (bit 0 of slot 0 is the overflow
bit) and slot writes never change it. ``Table`` holds the SDRAM images of
both channels. A bucket that became uncertain (an update whose write may
have been lost in a clk_core reset) holds several candidate images; a
result is accepted when one candidate gives it, and the candidates that do
not are dropped. ``EntrySets`` places the miss_tracker's entries by set and
way.
"""
import functools

from . import hashing, pkg

EMPTY_SLOT = (0, 0, 0)
EMPTY_BUCKET = (EMPTY_SLOT,) * pkg.SLOTS


def overflow(image):
    return image[0][2] & 1


def lookup(image, key):
    """(result, value, nexthop) of a lookup in one bucket image."""
    for slot_key, value, meta in image:
        if pkg.meta_valid(meta) and slot_key == key:
            if pkg.meta_prefix(meta):
                return pkg.RES_PREFIX, 0, 0
            return pkg.RES_HIT, value, pkg.meta_nexthop(meta)
    if overflow(image):
        return pkg.RES_HOST, 0, 0
    return pkg.RES_PREFIX, 0, 0


def write_slot(image, slot, key, value, meta):
    slots = list(image)
    kept = slots[slot][2] & 0xFF
    slots[slot] = (key, value, (meta & ~0xFF & 0xFFFFFFFF) | kept)
    return tuple(slots)


def find(image, key):
    for index, (slot_key, _, meta) in enumerate(image):
        if pkg.meta_valid(meta) and slot_key == key:
            return index
    return None


def insert(image, key, value, meta):
    """(result, slot or None, new image). The key's own slot wins over the
    lowest invalid slot."""
    slot = find(image, key)
    if slot is None:
        for index, (_, _, slot_meta) in enumerate(image):
            if not pkg.meta_valid(slot_meta):
                slot = index
                break
    if slot is None:
        return pkg.RES_FULL, None, image
    return pkg.RES_DONE, slot, write_slot(image, slot, key, value, insert_meta(meta))


def insert_meta(meta):
    """Metadata that INSERT and write_slot store: valid set, prefix_flag and
    nexthop from the entry block, reserved bits zero."""
    return (1 << 31) | (meta & (1 << 30)) | (meta & (0x3FF << 8))


def delete(image, key):
    slot = find(image, key)
    if slot is None:
        return pkg.RES_NOT_FOUND, None, image
    return pkg.RES_DONE, slot, write_slot(image, slot, 0, 0, 0)


def set_overflow(image, flag):
    slots = list(image)
    key, value, meta = slots[0]
    slots[0] = (key, value, (meta & ~1) | int(flag))
    return tuple(slots)


def apply_update(image, op, key, value, meta):
    """(result, new image) of INSERT, DELETE, SET_OVF or CLEAR_OVF."""
    if op == pkg.OP_INSERT:
        result, _, image = insert(image, key, value, meta)
        return result, image
    if op == pkg.OP_DELETE:
        result, _, image = delete(image, key)
        return result, image
    if op == pkg.OP_SET_OVF:
        return pkg.RES_DONE, set_overflow(image, 1)
    if op == pkg.OP_CLEAR_OVF:
        return pkg.RES_DONE, set_overflow(image, 0)
    raise ValueError(f"op {op} is not an update")


class Table:
    """SDRAM bucket images of both channels, with candidates."""

    def __init__(self):
        self.buckets = [{}, {}]

    def load(self, slots, overflows):
        for (channel, bucket, slot), (key, value, meta) in slots.items():
            image = self.images(channel, bucket)[0]
            self.buckets[channel][bucket] = [write_slot(image, slot, key, value, meta)]
        for channel, bucket in overflows:
            image = self.images(channel, bucket)[0]
            self.buckets[channel][bucket] = [set_overflow(image, 1)]

    def images(self, channel, bucket):
        return self.buckets[channel].get(bucket, [EMPTY_BUCKET])

    def set_images(self, channel, bucket, images):
        unique = []
        for image in images:
            if image not in unique:
                unique.append(image)
        self.buckets[channel][bucket] = unique

    def clear_channel(self, channel):
        self.buckets[channel] = {}


class Cache:
    """Direct-mapped bucket cache of one channel, 256 lines.

    A line holds (bucket, image or None, completion count at fill); None
    means that the line equals the SDRAM image of the bucket. Explicit
    images come from ``fill_line`` replies."""

    def __init__(self):
        self.lines = {}

    def clear(self):
        self.lines = {}

    def holds(self, bucket):
        line = self.lines.get(bucket & 0xFF)
        return line is not None and line[0] == bucket

    def image(self, bucket):
        line = self.lines.get(bucket & 0xFF)
        if line is not None and line[0] == bucket:
            return line[1]
        return None

    def filled_at(self, bucket):
        line = self.lines.get(bucket & 0xFF)
        return line[2] if line is not None and line[0] == bucket else None

    def fill(self, bucket, image, count):
        self.lines[bucket & 0xFF] = (bucket, image, count)


# ===========================================================================
# Miss tracker entry sets
# ===========================================================================

ENTRY_SETS = 8
ENTRY_WAYS = 32
HALF_KEY = (1 << 80) - 1

assert ENTRY_SETS * ENTRY_WAYS == pkg.ENTRIES


@functools.lru_cache(maxsize=1 << 16)
def entry_place(key):
    """(set, signature) of a key: H3 of the key with its 80-bit halves
    swapped, set from hash bits 2:0 and signature from bits 17:3. The
    signature only tells the miss_tracker which row to compare first, and
    no decision depends on it."""
    hash_value = hashing.h3(((key & HALF_KEY) << 80) | (key >> 80))
    return hash_value & 0x7, (hash_value >> 3) & 0x7FFF


def entry_set(index):
    return index >> 5


def set_blocked(key, live_keys):
    """The key cannot allocate: its set holds 32 live entries of other
    keys."""
    place, _ = entry_place(key)
    in_set = [other for other in live_keys if other != key and entry_place(other)[0] == place]
    return len(in_set) >= ENTRY_WAYS


class EntrySets:
    """Live entries by index, allocated in the key's set at the lowest free
    way, as the miss_tracker does."""

    def __init__(self):
        self.keys = [None] * pkg.ENTRIES

    def ways(self, key):
        place, _ = entry_place(key)
        return range(place * ENTRY_WAYS, (place + 1) * ENTRY_WAYS)

    def blocked(self, key):
        live = [self.keys[index] for index in self.ways(key) if self.keys[index] is not None]
        return set_blocked(key, live)

    def allocate(self, key):
        """Index of the lowest free way of the key's set. The caller has
        checked that the set is not blocked."""
        index = next(index for index in self.ways(key) if self.keys[index] is None)
        self.keys[index] = key
        return index

    def free(self, index):
        self.keys[index] = None
