#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pnr_report.py : utilization and clock results from nextpnr-ecp5
# ---------------------------------------------------------------------------
"""Reads a nextpnr-ecp5 JSON report (and its log) and prints utilization and,
after routing, every clock's achieved frequency against its constraint.

Usage: pnr_report.py [--pack] REPORT_JSON LOG

Fails when the report cannot be read, when a section it needs is missing,
when the log shows an error, or (after routing) when a clock misses its
target, a hold check fails or the routed timing analysis is absent.

nextpnr prints its count of hold violations only when there is one, so the
hold result is read from the log after the routed analysis ("Max frequency
for clock" lines after "Routing complete")."""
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
    # hold and setup failures are reported below, any other error ends here
    errors = [line for line in log.splitlines() if line.startswith("ERROR")]
    timing_errors = [line for line in errors
                     if "Hold/min time violation" in line or "Max frequency for clock" in line]
    if len(errors) > len(timing_errors):
        other = next(line for line in errors if line not in timing_errors)
        raise SystemExit(f"pnr_report: the log holds an error: {other}")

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

    # hold, from the routed analysis
    routed = log.rfind("Routing complete")
    if routed < 0 or "Max frequency for clock" not in log[routed:]:
        raise SystemExit("pnr_report: no routed timing analysis in the log")
    after = log[routed:]
    counts = re.findall(r"(\d+) Hold/min time violations", after)
    hold = int(counts[-1]) if counts else 0
    if hold == 0 and "Hold/min time violation for" in after:
        raise SystemExit("pnr_report: hold violations listed without their count")
    worst = re.findall(r"Hold/min time violation for clock '([^']+)'", after)
    print(f"\nhold violations: {hold}" + (f" (first on {worst[0]})" if worst else ""))
    failed += hold > 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
