# ---------------------------------------------------------------------------
# test_entry_set_load.py : entry sets at 114 bytes with host-only keys
# ---------------------------------------------------------------------------
import pytest

from vnet import rates

# Every key is held only by the host, so a lookup that the SDRAM serves
# completes HOST and allocates an entry as an OVERLOAD does. At 114 bytes
# every lookup then allocates, 7.46 million a second, not the 3.09 million
# OVERLOAD results from which the set size was derived.
HOST_ONLY = rates.Mix(size=114, keys=100_000, zipf=0.0, sdram_fraction=0.0, host_fraction=1.0,
                      duration_ms=3.0)


def test_host_only_keys_allocate_on_every_lookup_at_114_bytes():
    result = rates.run(HOST_ONLY)
    assert result["lookups_per_s"] > 7.4e6
    assert result["host_miss"] + result["overload"] > 0.99


@pytest.mark.xfail(strict=True, reason="specification 11.6 sizes the sets for 3.09 million OVERLOAD "
                   "allocations a second, but with host-only keys every lookup allocates at 114 bytes "
                   "(7.46 million a second, 18.65 entries offered to a set of 32), and frames are "
                   "dropped as DROP_NO_ENTRY instead of being punted")
def test_host_only_keys_drop_nothing_at_114_bytes():
    result = rates.run(HOST_ONLY)
    assert result["drop_no_entry"] == 0
