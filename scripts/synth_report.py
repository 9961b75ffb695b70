#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# synth_report.py : cell counts from a Yosys stat report
# ---------------------------------------------------------------------------
"""Reads the top module's block of `stat` output and prints the ECP5 cell
counts. Fails when the report or the top-level block is missing, or when a
cell line cannot be parsed."""
import re
import sys

WATCH = ["LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL",
         "IDDRX1F", "ODDRX1F", "IDDRX2F", "ODDRX2F", "DELAYF", "TRELLIS_IO"]


def parse(text):
    # the last design block of stat holds the flattened top module
    blocks = re.split(r"^=== (\S+) ===$", text, flags=re.M)
    if len(blocks) < 3:
        raise SystemExit("synth_report: no module block in stat output")
    body = blocks[-1]
    counts = {}
    seen_cells = False
    for line in body.splitlines():
        match = re.match(r"^\s+(\d+)\s+cells$", line)
        if match:
            seen_cells = True
            continue
        match = re.match(r"^\s+(\d+)\s+(\$?[A-Za-z_][\w$]*)$", line)
        if seen_cells and match:
            counts[match.group(2)] = int(match.group(1))
    if not seen_cells or not counts:
        raise SystemExit("synth_report: cell list not found in stat output")
    return counts


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: synth_report.py STAT_FILE")
    counts = parse(open(sys.argv[1]).read())
    # $scopeinfo cells only keep the names of flattened scopes
    unmapped = [name for name in counts if name.startswith("$") and name != "$scopeinfo"]
    for name in WATCH:
        print(f"{name:12s} {counts.get(name, 0):8d}")
    others = sorted(set(counts) - set(WATCH))
    for name in others:
        print(f"{name:12s} {counts[name]:8d}")
    if unmapped:
        print("synth_report: unmapped cells remain:", ", ".join(unmapped))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
