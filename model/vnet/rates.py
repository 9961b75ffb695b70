# ---------------------------------------------------------------------------
# rates.py : hit, punt and drop rates with an SDRAM service model
# ---------------------------------------------------------------------------
"""python3 -m vnet.rates [--size BYTES] [--load FRACTION] [--keys N] ...

Runs the lookup path alone against a service-rate model of the two SDRAMs
and reports hit, punt and drop rates for a traffic mix. The table contents
are synthetic: each key is in SDRAM, only at the host (its bucket marked
overflowed) or in neither (prefix engine), with the given fractions, and
keys are drawn with Zipf popularity. ``run(Mix)`` returns a dict of rates.
"""
import argparse
import bisect
import dataclasses
import heapq
import math
import random
import sys

from . import hashing, pkg, tables

SDRAM_HZ = 125e6
CORE_HZ = 90e6
PORT_BPS = 1e9
WIRE_OVERHEAD = 20          # preamble, SFD and inter-frame gap
ROW_WORDS = 512
ROW_OVERHEAD_CYCLES = 9     # precharge, activate and CAS latency of a second row
READ_LATENCY_CYCLES = 16    # controller and CDC pipeline, not occupying the bus
SLOT_WRITE_CYCLES = 16


@dataclasses.dataclass
class Mix:
    size: int = 256                 # frame bytes on the wire, with FCS
    load: float = 1.0               # fraction of line rate in each of 8 port directions
    keys: int = 100_000
    zipf: float = 0.9
    sdram_fraction: float = 0.80
    host_fraction: float = 0.05     # rest goes to the prefix engine
    updates_per_s: float = 0.0
    round_trip_us: float = 20.0
    efficiency: float = 0.70
    read_queue: int = pkg.SDRAM_READ_QUEUE
    duration_ms: float = 10.0
    seed: int = 1


def frame_rate(size, load):
    return load * PORT_BPS / ((size + WIRE_OVERHEAD) * 8)


def read_cycles(bucket, efficiency):
    """SDRAM cycles that one bucket read holds the bus for. The 70% efficiency
    covers refresh, turnaround and the first row's overhead; a bucket that
    crosses a 2 KB row pays one more row overhead."""
    first = 40 * bucket
    rows = 1 + ((first + 39) // ROW_WORDS != first // ROW_WORDS)
    return 40 / efficiency + (rows - 1) * ROW_OVERHEAD_CYCLES


class Zipf:

    def __init__(self, count, exponent, rng):
        weights = [1.0 / (rank ** exponent) for rank in range(1, count + 1)]
        total = sum(weights)
        self.cumulative = []
        running = 0.0
        for weight in weights:
            running += weight / total
            self.cumulative.append(running)
        self.rng = rng

    def draw(self):
        return min(bisect.bisect_left(self.cumulative, self.rng.random()), len(self.cumulative) - 1)


def run(mix):
    rng = random.Random(mix.seed)
    popularity = Zipf(mix.keys, mix.zipf, rng)
    order = list(range(mix.keys))
    rng.shuffle(order)

    # keys and their homes
    keys = []
    for index in range(mix.keys):
        key = pkg.make_key(1 + index % 4000, 0, 0x0A000000 + index * 7919)
        channel, bucket = hashing.locate(key)
        pick = rng.random()
        home = "sdram" if pick < mix.sdram_fraction else (
            "host" if pick < mix.sdram_fraction + mix.host_fraction else "prefix")
        keys.append((key, channel, bucket, home))

    # arrivals of 8 port directions, evenly spaced with random phase
    rate = frame_rate(mix.size, mix.load)
    duration = mix.duration_ms / 1000
    events = []
    for direction in range(8):
        phase = rng.random() / rate
        count = int(duration * rate)
        for index in range(count):
            heapq.heappush(events, (phase + index / rate, 0, direction))
    update_interval = 1 / mix.updates_per_s if mix.updates_per_s else None
    if update_interval:
        for index in range(int(duration / update_interval)):
            heapq.heappush(events, (index * update_interval, 1, -1))

    cache = [dict(), dict()]            # line -> bucket
    bus_free = [0.0, 0.0]
    outstanding = [[], []]              # completion times of queued reads
    entries = {}                        # key index -> free time
    hold_until = []                     # heap of (time, words)
    hold_words = 0
    round_trip = mix.round_trip_us * 1e-6
    words = math.ceil((mix.size - 4) / 16)
    counts = dict.fromkeys(("lookups", "cache_hit", "sdram_hit", "prefix", "host", "overload", "punt",
                            "held", "drop_no_entry", "drop_list_full", "reads", "updates"), 0)
    latencies = []

    while events:
        time, kind, direction = heapq.heappop(events)
        while hold_until and hold_until[0][0] <= time:
            hold_words -= heapq.heappop(hold_until)[1]
        for channel in (0, 1):
            outstanding[channel] = [done for done in outstanding[channel] if done > time]

        if kind == 1:
            index = order[popularity.draw()]
            _, channel, bucket, _ = keys[index]
            cycles = read_cycles(bucket, mix.efficiency) + SLOT_WRITE_CYCLES / mix.efficiency
            start = max(time, bus_free[channel])
            bus_free[channel] = start + cycles / SDRAM_HZ
            cache[channel][bucket & 0xFF] = bucket
            counts["updates"] += 1
            continue

        index = order[popularity.draw()]
        key, channel, bucket, home = keys[index]
        counts["lookups"] += 1
        live = entries.get(index, 0) > time
        if cache[channel].get(bucket & 0xFF) == bucket:
            result = "cached"
        elif len(outstanding[channel]) >= mix.read_queue:
            result = "overload"
        else:
            cycles = read_cycles(bucket, mix.efficiency)
            start = max(time, bus_free[channel])
            done = start + cycles / SDRAM_HZ
            bus_free[channel] = done
            finish = done + READ_LATENCY_CYCLES / SDRAM_HZ
            outstanding[channel].append(finish)
            latencies.append(finish - time)
            counts["reads"] += 1
            cache[channel][bucket & 0xFF] = bucket
            result = "read"
        if result == "overload":
            counts["overload"] += 1
        elif home == "sdram":
            counts["cache_hit" if result == "cached" else "sdram_hit"] += 1
        else:
            counts[home] += 1

        # miss tracker
        if live:
            if hold_words + words > pkg.HOLD_WORDS:
                counts["drop_list_full"] += 1
            else:
                counts["held"] += 1
                hold_words += words
                heapq.heappush(hold_until, (entries[index], words))
            continue
        if result == "overload" or home == "host":
            live = [keys[other][0] for other, free in entries.items() if free > time]
            if tables.set_blocked(key, live):
                counts["drop_no_entry"] += 1
                continue
            entries[index] = time + round_trip
            if result == "overload" or hold_words + words > pkg.HOLD_WORDS:
                counts["punt"] += 1
            else:
                counts["held"] += 1
                hold_words += words
                heapq.heappush(hold_until, (time + round_trip, words))
        if len(entries) > 4 * pkg.ENTRIES:
            entries = {key: free for key, free in entries.items() if free > time}

    latencies.sort()

    def percentile(fraction):
        if not latencies:
            return 0.0
        return latencies[min(len(latencies) - 1, int(fraction * len(latencies)))] * 1e6

    lookups = max(counts["lookups"], 1)
    return {
        "frame_rate_per_direction": rate,
        "lookups_per_s": counts["lookups"] / duration,
        "sdram_reads_per_s": counts["reads"] / duration,
        "cache_hit": counts["cache_hit"] / lookups,
        "sdram_hit": counts["sdram_hit"] / lookups,
        "prefix": counts["prefix"] / lookups,
        "host_miss": counts["host"] / lookups,
        "overload": counts["overload"] / lookups,
        "punt": counts["punt"] / lookups,
        "held": counts["held"] / lookups,
        "drop": (counts["drop_no_entry"] + counts["drop_list_full"]) / lookups,
        "drop_no_entry": counts["drop_no_entry"] / lookups,
        "drop_list_full": counts["drop_list_full"] / lookups,
        "read_latency_p50_us": percentile(0.5),
        "read_latency_p999_us": percentile(0.999),
        "updates_per_s": counts["updates"] / duration,
    }


def main(argv=None):
    parser = argparse.ArgumentParser(prog="vnet.rates", description=__doc__.splitlines()[0])
    defaults = Mix()
    for field in dataclasses.fields(Mix):
        parser.add_argument("--" + field.name.replace("_", "-"), type=type(getattr(defaults, field.name)),
                            default=getattr(defaults, field.name))
    args = parser.parse_args(argv)
    mix = Mix(**{field.name: getattr(args, field.name) for field in dataclasses.fields(Mix)})
    result = run(mix)
    print(f"vnet.rates: size {mix.size} B, load {mix.load:.2f}, {mix.keys} keys, zipf {mix.zipf}, "
          f"{mix.duration_ms} ms, seed {mix.seed}")
    for name, value in result.items():
        if name.endswith("_us"):
            print(f"  {name:<26} {value:12.2f}")
        elif name.endswith("_per_s") or name == "frame_rate_per_direction":
            print(f"  {name:<26} {value:12,.0f}")
        else:
            print(f"  {name:<26} {100 * value:11.3f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
