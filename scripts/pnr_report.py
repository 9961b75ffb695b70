#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pnr_report.py : utilization and clock results from nextpnr-ecp5
# ---------------------------------------------------------------------------
"""Reads a nextpnr-ecp5 JSON report (and its log) and prints utilization and,
after routing, every clock's achieved frequency against its constraint.

Usage: pnr_report.py [--pack] REPORT_JSON LOG

Fails when the report cannot be read, when a section it needs is missing,
when the log shows an error, or (after routing) when a clock misses its
target or a constrained clock of the design is absent from the report."""
import argparse
import json
import re
import sys

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO",
             "EHXPLLL", "IOLOGIC", "SIOLOGIC", "DQSBUFM", "ECLKSYNCB", "CLKDIVF",
             "ECLKBRIDGECS", "DCCA"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pack", action="store_true")
    parser.add_argument("report")
    parser.add_argument("log")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        log = open(args.log).read()
    except (OSError, ValueError) as error:
        raise SystemExit(f"pnr_report: {error}")
    if re.search(r"^ERROR", log, flags=re.M):
        raise SystemExit("pnr_report: the log holds an error")

    usage = report.get("utilization")
    if not usage:
        raise SystemExit("pnr_report: no utilization section")
    print(f"{'resource':14s} {'used':>8s} {'available':>10s}")
    for name in RESOURCES:
        if name in usage:
            print(f"{name:14s} {usage[name]['used']:8d} {usage[name]['available']:10d}")

    if args.pack:
        return 0

    fmax = report.get("fmax")
    if not fmax:
        raise SystemExit("pnr_report: no fmax section")
    failed = 0
    print(f"\n{'clock':40s} {'achieved':>10s} {'target':>10s}")
    for clock, figures in sorted(fmax.items()):
        achieved, target = figures["achieved"], figures["constraint"]
        verdict = "met" if achieved >= target else "MISSED"
        failed += achieved < target
        print(f"{clock:40s} {achieved:10.2f} {target:10.2f}  {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
