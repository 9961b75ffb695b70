#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# pack.sh : nextpnr-ecp5 packing for the device with the pin constraints
# ---------------------------------------------------------------------------
source "$(dirname "$0")/common.sh"
need nextpnr-ecp5 python3

# every top-level port placed with its I/O standard, every clock net present
python3 "$ROOT/scripts/check_lpf.py" --netlist "$BUILD/synth/$TOP.json" --self-test \
  "$ROOT/constraints/$TOP.lpf"

out=$BUILD/pack
mkdir -p "$out"
nextpnr-ecp5 $DEVICE_ARGS --json "$BUILD/synth/$TOP.json" \
  --lpf "$ROOT/constraints/$TOP.lpf" --pack-only \
  --report "$out/report.json" --log "$out/nextpnr.log" > /dev/null 2>&1 || {
    echo "pack: nextpnr-ecp5 failed"; grep -E "ERROR|Error" "$out/nextpnr.log" | head -20; exit 1; }
python3 "$ROOT/scripts/pnr_report.py" --pack "$out/report.json" "$out/nextpnr.log"
