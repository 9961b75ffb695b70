#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_checks.py : runs the named check list and summarizes it
# ---------------------------------------------------------------------------
"""Runs a list of checks, one shell command each, and prints a summary.

Usage: run_checks.py LIST [--only NAME ...] [--jobs N]

A check passes only when its command exits 0 within its time limit. A
missing command, a crash or a time-out is a failure. Logs go to
build/checks/<list>/<check>.log.
"""
import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent


def unit_checks():
    checks = []
    for script in sorted((ROOT / "tests" / "unit").glob("*/run.sh")):
        checks.append((f"unit-{script.parent.name}", f"bash {script.relative_to(ROOT)}", 900))
    return checks


def ci_list():
    return [
        ("h3-generated", "python3 scripts/gen_h3.py --check", 60),
        ("lpf", "python3 scripts/gen_pinout.py --check && "
                "python3 scripts/check_lpf.py --self-test && "
                "python3 scripts/check_lpf.py constraints/vnet_top.lpf", 120),
        ("lint", "bash flow/lint.sh", 600),
        ("reset-use", "python3 scripts/check_reset_use.py --self-test && "
                      "python3 scripts/check_reset_use.py", 300),
        ("cases-generated", "python3 scripts/gen_cases.py --check", 120),
        ("model-tests", "bash tests/model/run.sh", 900),
        ("model-reference", "bash tests/model/reference.sh", 900),
        ("flow-scripts", "python3 -m pytest -q -p no:cacheprovider tests/flow", 120),
        *unit_checks(),
        ("top-tb", "bash tests/top/run.sh short", 1800),
        ("synth-pack", "bash flow/synth.sh && bash flow/pack.sh", 2400),
        ("planted-faults", "python3 scripts/plant_faults.py run", 3600),
    ]


LISTS = {"ci": ci_list}


def run_one(name, command, limit, log_dir):
    log_path = log_dir / f"{name}.log"
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            proc = subprocess.run(command, shell=True, cwd=ROOT, stdout=log,
                                  stderr=subprocess.STDOUT, timeout=limit,
                                  start_new_session=True)
            status = "pass" if proc.returncode == 0 else f"fail (exit {proc.returncode})"
        except subprocess.TimeoutExpired:
            status = f"fail (time-out after {limit} s)"
    return name, status, time.monotonic() - start, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("list", choices=sorted(LISTS))
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    checks = LISTS[args.list]()
    if args.only:
        checks = [c for c in checks if c[0] in args.only]
        if not checks:
            print("run_checks: no check matches", args.only, file=sys.stderr)
            return 2
    log_dir = ROOT / "build" / "checks" / args.list
    log_dir.mkdir(parents=True, exist_ok=True)

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, *check, log_dir) for check in checks]
        for future in concurrent.futures.as_completed(futures):
            name, status, seconds, log_path = future.result()
            results.append((name, status, seconds, log_path))
            print(f"{name:28s} {status:32s} {seconds:7.1f} s", flush=True)

    failed = [r for r in results if r[1] != "pass"]
    for name, status, _, log_path in sorted(failed):
        print(f"\n---- {name}: {status}; last lines of {log_path.relative_to(ROOT)}")
        lines = log_path.read_text(errors="replace").splitlines()
        print("\n".join(lines[-25:]))
    print()
    print(f"checks: {len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
