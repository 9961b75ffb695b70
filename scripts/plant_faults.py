#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# plant_faults.py : draws and runs planted faults in copies of the design
# ---------------------------------------------------------------------------
"""Planted-fault table and runner.

  plant_faults.py draw [--count N] [--kind rtl|constraints]
      Draws new rows with a fixed seed and appends them to the table. Rows
      are never removed or redrawn; a fault that does not build, or whose
      logic is deleted, is marked in the table by hand with the reason.
  plant_faults.py run [--only ID ...]
      Plants each live row in a fresh copy of the tree and runs the checks,
      cheapest first, until one fails. A row whose line cannot be found, or
      that no check catches, fails the run.

The table is tests/faults/faults.tsv with the columns id, kind, path, line,
operator, original and mutated. A row follows its line by its original text
when the line moves.
"""
import argparse
import csv
import pathlib
import random
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults" / "faults.tsv"
FIELDS = ["id", "kind", "path", "line", "operator", "original", "mutated", "status"]
SEED = 20261221

# =========================================================================
# Operators
# =========================================================================

# name, pattern, replacement; applied to the first match in the line
RTL_OPERATORS = [
    ("equality-flip", r"==", "!="),
    ("inequality-flip", r"!=", "=="),
    ("and-to-or", r"&&", "||"),
    ("or-to-and", r"\|\|", "&&"),
    ("constant-bit-flip", r"1'b1\b", "1'b0"),
    ("constant-bit-set", r"1'b0\b", "1'b1"),
    ("negation-drop", r"!\s*(?=[A-Za-z_(])", ""),
    ("increment-to-decrement", r"\+ 1'b1", "- 1'b1"),
    ("less-to-less-equal", r"(?<![<=!>])<(?![<=])", "<="),
]

CONSTRAINT_OPERATORS = [
    ("frequency-halved", r"FREQUENCY (PORT|NET) \"([^\"]+)\" ([0-9.]+) MHZ",
     lambda m: f'FREQUENCY {m.group(1)} "{m.group(2)}" {float(m.group(3)) / 2:g} MHZ'),
    ("io-type-swap", r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    ("io-type-swap-33", r"IO_TYPE=LVCMOS33\b", "IO_TYPE=LVCMOS25"),
    ("site-shift", r'LOCATE COMP "([^"]+)" SITE "([A-Z]+)(\d+)"',
     lambda m: f'LOCATE COMP "{m.group(1)}" SITE "{m.group(2)}{int(m.group(3)) + 1}"'),
]

# RTL lines never drawn: generated packages, simulation-only code
RTL_EXCLUDE = ("rtl/common/h3_pkg.sv",)


def read_table():
    if not TABLE.exists():
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, delimiter="\t",
                                lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow(row)


def apply(operator_table, name, text):
    for op_name, pattern, replacement in operator_table:
        if op_name == name:
            mutated, count = re.subn(pattern, replacement, text, count=1)
            return mutated if count else None
    raise SystemExit(f"plant_faults: unknown operator {name}")


def is_code(line):
    stripped = line.strip()
    return stripped and not stripped.startswith("//") and not stripped.startswith("#")


# =========================================================================
# Draw
# =========================================================================

def candidates(kind):
    if kind == "rtl":
        files = [p for p in sorted((ROOT / "rtl").rglob("*.sv"))
                 if str(p.relative_to(ROOT)) not in RTL_EXCLUDE]
        table = RTL_OPERATORS
    else:
        files = sorted((ROOT / "constraints").glob("*.lpf"))
        table = CONSTRAINT_OPERATORS
    result = []
    for path in files:
        for number, line in enumerate(path.read_text().splitlines(), start=1):
            if not is_code(line):
                continue
            for op_name, pattern, _ in table:
                if re.search(pattern, line):
                    result.append((path, number, line, op_name))
    return result, table


def draw(count, kind):
    rows = read_table()
    rng = random.Random(f"{SEED}-{len(rows)}-{kind}")
    pool, table = candidates(kind)
    if not pool:
        raise SystemExit(f"plant_faults: no {kind} lines to draw from")
    taken = {(r["path"], r["original"]) for r in rows}
    added = 0
    while added < count:
        path, number, line, op_name = rng.choice(pool)
        rel = str(path.relative_to(ROOT))
        if (rel, line.strip()) in taken:
            continue
        mutated = apply(table, op_name, line)
        rows.append({
            "id": f"F{len(rows) + 1:02d}", "kind": kind, "path": rel, "line": str(number),
            "operator": op_name, "original": line.strip(), "mutated": mutated.strip(),
            "status": "live",
        })
        taken.add((rel, line.strip()))
        added += 1
    write_table(rows)
    for row in rows[-count:]:
        print("\t".join(row[f] for f in FIELDS))


# =========================================================================
# Run
# =========================================================================

def tracked_files():
    listing = subprocess.run(
        ["git", "ls-files", "--cached", "--others", "--exclude-standard"],
        cwd=ROOT, check=True, capture_output=True, text=True).stdout.split()
    return [name for name in listing if (ROOT / name).is_file()]


def plant(row, copy_root):
    target = copy_root / row["path"]
    lines = target.read_text().splitlines(keepends=True)
    matches = [i for i, line in enumerate(lines) if line.strip() == row["original"]]
    if not matches:
        raise LookupError(f"{row['id']}: line not found in {row['path']}")
    recorded = int(row["line"]) - 1
    index = min(matches, key=lambda i: abs(i - recorded))
    table = RTL_OPERATORS if row["kind"] == "rtl" else CONSTRAINT_OPERATORS
    mutated = apply(table, row["operator"], lines[index])
    if mutated is None or mutated.strip() != row["mutated"]:
        raise LookupError(f"{row['id']}: operator no longer applies to its line")
    lines[index] = mutated
    target.write_text("".join(lines))


def checks_for(row, copy_root):
    checks = [("lpf", "python3 scripts/gen_pinout.py --check && "
                      "python3 scripts/check_lpf.py constraints/vnet_top.lpf"),
              ("lint", "bash flow/lint.sh")]
    parts = pathlib.Path(row["path"]).parts
    if parts[0] == "rtl" and len(parts) > 2:
        unit_test = copy_root / "tests" / "unit" / parts[1] / "run.sh"
        if unit_test.exists():
            checks.append((f"unit-{parts[1]}", f"bash tests/unit/{parts[1]}/run.sh"))
    checks.append(("top-tb", "bash tests/top/run.sh short"))
    for script in sorted((copy_root / "tests" / "unit").glob("*/run.sh")):
        name = f"unit-{script.parent.name}"
        if name not in [c[0] for c in checks]:
            checks.append((name, f"bash tests/unit/{script.parent.name}/run.sh"))
    if row["kind"] == "constraints":
        checks.append(("synth-pack", "bash flow/synth.sh && bash flow/pack.sh"))
    return checks


def run(only):
    rows = [r for r in read_table() if r["status"] == "live"]
    if only:
        rows = [r for r in rows if r["id"] in only]
    if len(rows) < 3:
        raise SystemExit("plant_faults: fewer than three live faults in the table")
    files = tracked_files()
    base = ROOT / "build" / "faults"
    results = []
    for row in rows:
        copy_root = base / row["id"]
        shutil.rmtree(copy_root, ignore_errors=True)
        for name in files:
            destination = copy_root / name
            destination.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(ROOT / name, destination)
        try:
            plant(row, copy_root)
        except LookupError as error:
            results.append((row, f"not planted: {error}"))
            continue
        caught_by = None
        for name, command in checks_for(row, copy_root):
            log = copy_root / f"fault-{name}.log"
            with open(log, "w") as handle:
                try:
                    proc = subprocess.run(command, shell=True, cwd=copy_root, stdout=handle,
                                          stderr=subprocess.STDOUT, timeout=1800)
                    failed = proc.returncode != 0
                except subprocess.TimeoutExpired:
                    failed = True
            if failed:
                caught_by = name
                break
        results.append((row, f"caught by {caught_by}" if caught_by else "NOT CAUGHT"))

    missed = 0
    for row, verdict in results:
        missed += not verdict.startswith("caught")
        print(f"{row['id']}  {row['path']}:{row['line']}  {row['operator']:24s} {verdict}")
    print(f"planted faults: {len(results) - missed} passed, {missed} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--kind", choices=["rtl", "constraints"], default="rtl")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.kind)
        return 0
    return run(args.only)


if __name__ == "__main__":
    sys.exit(main())
