#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# pnr.sh : full-size place and route on one seed
# ---------------------------------------------------------------------------
source "$(dirname "$0")/common.sh"
need nextpnr-ecp5 ecppack python3

seed=${1:-1}
out=$BUILD/pnr/seed$seed
mkdir -p "$out"

# place and route
nextpnr-ecp5 $DEVICE_ARGS --json "$BUILD/synth/$TOP.json" \
  --lpf "$ROOT/constraints/$TOP.lpf" --placer static --seed "$seed" \
  --report "$out/report.json" --detailed-timing-report \
  --textcfg "$out/$TOP.config" --placed-svg "$out/placement.svg" \
  --log "$out/nextpnr.log" > /dev/null 2>&1 || {
    echo "pnr: nextpnr-ecp5 failed on seed $seed"; grep -E "ERROR" "$out/nextpnr.log" | head; exit 1; }

# results
python3 "$ROOT/scripts/pnr_report.py" "$out/report.json" "$out/nextpnr.log" | tee "$out/summary.txt"
status=${PIPESTATUS[0]}

# bitstream packs
ecppack --compress "$out/$TOP.config" "$out/$TOP.bit"
exit "$status"
