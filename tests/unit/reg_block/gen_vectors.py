#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_vectors.py : expected channel and bucket of test keys
# ---------------------------------------------------------------------------
"""Writes keys with their H3 channel and bucket for the reg_block testbench.

The hash and the range reduction are computed here from the model's matrix,
apart from the RTL functions, so the testbench checks the RTL against them.
Each output line holds the key (40 hex digits), the channel and the bucket.
"""
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
from vnet.h3_matrix import H3_ROWS  # noqa: E402

BUCKETS_PER_CHAN = 419_430


def key_bits(vni, ipv6, addr):
    return (vni << 136) | (ipv6 << 135) | addr


def h3(key):
    value = 0
    for bit, row in enumerate(H3_ROWS):
        if (key >> bit) & 1:
            value ^= row
    return value


def main():
    out = pathlib.Path(sys.argv[1])
    count = int(sys.argv[2])
    rng = random.Random(20261221)
    keys = [key_bits(0, 0, 0), key_bits(0xFFFFFF, 1, (1 << 128) - 1),
            key_bits(1, 0, 0x0A000001)]
    while len(keys) < count:
        vni = rng.getrandbits(24)
        if rng.random() < 0.5:
            keys.append(key_bits(vni, 0, rng.getrandbits(32)))
        else:
            keys.append(key_bits(vni, 1, rng.getrandbits(128)))

    lines = []
    for key in keys:
        hash_value = h3(key)
        bucket = ((hash_value >> 1) * BUCKETS_PER_CHAN) >> 31
        assert bucket < BUCKETS_PER_CHAN
        lines.append(f"{key:040x} {hash_value & 1:x} {bucket:05x}")
    out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
