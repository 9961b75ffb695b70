# ---------------------------------------------------------------------------
# test_rates.py : service-rate mode
# ---------------------------------------------------------------------------
import pytest

from vnet import rates

CAPACITY = 2 * 125e6 * 0.70 / 40          # bucket reads a second, both channels
ALL_MISS = dict(keys=500_000, zipf=0.0, sdram_fraction=1.0, host_fraction=0.0, duration_ms=2.0, seed=3)


def line_rate(size):
    return 1e9 / ((size + 20) * 8)


@pytest.fixture(scope="module")
def miss_256():
    return rates.run(rates.Mix(size=256, **ALL_MISS))


@pytest.fixture(scope="module")
def miss_114():
    return rates.run(rates.Mix(size=114, **ALL_MISS))


@pytest.mark.parametrize("size, expected", [(256, 452_899), (114, 932_836), (1518, 81_274)])
def test_frame_rate(size, expected):
    assert rates.frame_rate(size, 1.0) == pytest.approx(expected, abs=1)
    assert rates.frame_rate(size, 0.5) == pytest.approx(expected / 2, abs=1)


@pytest.mark.parametrize("bucket", [0, 11, 12, 13, 25, 51, 419_429])
def test_read_cycles(bucket):
    first = 40 * bucket
    crosses = first // 512 != (first + 39) // 512
    assert rates.read_cycles(bucket, 0.70) == pytest.approx(40 / 0.70 + (9 if crosses else 0))


def test_all_miss_256_has_no_overload(miss_256):
    offered = 8 * line_rate(256)
    assert miss_256["lookups_per_s"] == pytest.approx(offered, rel=0.01)
    assert miss_256["cache_hit"] < 0.01
    assert miss_256["sdram_hit"] > 0.99
    assert miss_256["overload"] == 0
    assert miss_256["punt"] == 0
    assert miss_256["drop"] == 0
    assert miss_256["sdram_reads_per_s"] <= CAPACITY
    assert miss_256["sdram_reads_per_s"] == pytest.approx(offered * (1 - miss_256["cache_hit"]), rel=0.01)


def test_all_miss_256_read_latency(miss_256):
    # one read holds the bus for 46 to 66 cycles, so latencies are a few microseconds
    assert 0.4 < miss_256["read_latency_p50_us"] < miss_256["read_latency_p999_us"] < 10


def test_all_miss_114_overloads(miss_114):
    offered = 8 * line_rate(114)
    assert miss_114["lookups_per_s"] == pytest.approx(offered, rel=0.01)
    assert miss_114["overload"] > 0
    assert miss_114["punt"] > 0
    assert miss_114["sdram_reads_per_s"] <= CAPACITY * 1.001
    assert miss_114["sdram_reads_per_s"] > 0.95 * CAPACITY
    expected = (offered - CAPACITY) / offered
    assert miss_114["overload"] == pytest.approx(expected, abs=0.03)


def test_all_miss_114_results_add_up(miss_114):
    total = (miss_114["cache_hit"] + miss_114["sdram_hit"] + miss_114["prefix"] + miss_114["host_miss"]
             + miss_114["overload"])
    assert total == pytest.approx(1.0, abs=0.002)
