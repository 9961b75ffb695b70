#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# lint.sh : Verilator lint of the whole design
# ---------------------------------------------------------------------------
source "$(dirname "$0")/common.sh"
need verilator python3

mapfile -t files < <(python3 "$ROOT/scripts/rtl_files.py" --sim)
verilator --lint-only -Wall -Wno-DECLFILENAME --timescale 1ns/1ps --top-module "$TOP" \
  -I"$ROOT/rtl/common" "${files[@]}"
echo "lint: ${#files[@]} files clean"
