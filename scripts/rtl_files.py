#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rtl_files.py : ordered RTL source list
# ---------------------------------------------------------------------------
"""Prints the design's SystemVerilog sources, packages first.

Usage: rtl_files.py [--root DIR] [--sim]
--sim adds the ECP5 primitive models under sim/ecp5.
"""
import argparse
import pathlib
import sys

PACKAGE_ORDER = ["h3_pkg.sv", "vnet_pkg.sv"]


def sources(root, with_sim):
    rtl = sorted((root / "rtl").rglob("*.sv"))
    if not rtl:
        raise SystemExit(f"rtl_files: no sources under {root / 'rtl'}")
    packages = [p for p in rtl if p.name.endswith("_pkg.sv")]
    packages.sort(key=lambda p: (PACKAGE_ORDER.index(p.name) if p.name in PACKAGE_ORDER
                                 else len(PACKAGE_ORDER), str(p)))
    modules = [p for p in rtl if p not in packages]
    files = packages + modules
    if with_sim:
        files += sorted((root / "sim" / "ecp5").glob("*.sv"))
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=str(pathlib.Path(__file__).resolve().parent.parent))
    parser.add_argument("--sim", action="store_true")
    args = parser.parse_args()
    root = pathlib.Path(args.root)
    for path in sources(root, args.sim):
        print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
