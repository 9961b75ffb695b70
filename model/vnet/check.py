# ---------------------------------------------------------------------------
# check.py : compare a run record with the model
# ---------------------------------------------------------------------------
"""python3 -m vnet.check SCENARIO RECORD [--max-failures N] [--counters]

Exits 0 only when every frame and message matched and every timing-only
decision was permitted. The last line printed is ``N passed, N failed``.
"""
import argparse
import sys

from . import pkg, record, scenario
from .engine import Checker


def main(argv=None):
    parser = argparse.ArgumentParser(prog="vnet.check")
    parser.add_argument("scenario")
    parser.add_argument("record")
    parser.add_argument("--max-failures", type=int, default=50, help="failures printed in full")
    parser.add_argument("--counters", action="store_true", help="print model counters")
    args = parser.parse_args(argv)

    problems = pkg.check_against_sv()
    if problems:
        for problem in problems:
            print(f"vnet.check: model formats differ from vnet_pkg.sv: {problem}")
        print("0 passed, 1 failed")
        return 1
    try:
        plan = scenario.read(args.scenario)
    except (OSError, scenario.ScenarioError) as error:
        print(f"vnet.check: {args.scenario}: {error}")
        print("0 passed, 1 failed")
        return 1
    try:
        run = record.read(args.record)
    except (OSError, record.RecordError) as error:
        print(f"vnet.check: {args.record}: {error}")
        print("0 passed, 1 failed")
        return 1

    report = Checker(plan, run).run()
    for text in report.failures[:args.max_failures]:
        print(f"FAIL {text}")
    if len(report.failures) > args.max_failures:
        print(f"... {len(report.failures) - args.max_failures} more failures")
    if args.counters:
        for name, count in sorted(report.counters.items()):
            print(f"  {name:<32} {count}")
    print(f"{report.passed} passed, {len(report.failures)} failed")
    return 0 if not report.failures and report.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
