#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# pnr.sh : full-size place and route on one seed
# ---------------------------------------------------------------------------
source "$(dirname "$0")/common.sh"
need nextpnr-ecp5 ecppack python3

seed=${1:-1}
out=$BUILD/pnr/seed$seed
mkdir -p "$out"

# every top-level port placed with its I/O standard, every clock net present
python3 "$ROOT/scripts/check_lpf.py" --netlist "$BUILD/synth/$TOP.json" \
  "$ROOT/constraints/$TOP.lpf"

# place and route
# router1 by default, because router2 stalled with overused wires at every
# fill tried while router1 kept converging
router=${PNR_ROUTER:-router1}
router_args=(--router "$router")
[[ $router == router2 ]] && router_args+=(--threads "${PNR_THREADS:-4}")
nextpnr_status=0
nextpnr-ecp5 $DEVICE_ARGS --json "$BUILD/synth/$TOP.json" \
  --lpf "$ROOT/constraints/$TOP.lpf" --placer static "${router_args[@]}" \
  --seed "$seed" \
  --report "$out/report.json" --detailed-timing-report \
  --textcfg "$out/$TOP.config" --placed-svg "$out/placement.svg" \
  --log "$out/nextpnr.log" > /dev/null 2>&1 || nextpnr_status=$?
[[ -f $out/report.json ]] || { echo "pnr: nextpnr-ecp5 wrote no report on seed $seed"; grep -E "^ERROR" "$out/nextpnr.log" | head; exit 1; }

# results, whether or not timing was met
status=0
python3 "$ROOT/scripts/pnr_report.py" "$out/report.json" "$out/nextpnr.log" > "$out/summary.txt" 2>&1 || status=1
cat "$out/summary.txt"
(( nextpnr_status == 0 )) || { echo "pnr: nextpnr-ecp5 exit $nextpnr_status on seed $seed"; status=1; }

# bitstream packs
if [[ -f $out/$TOP.config ]]; then
  ecppack --compress "$out/$TOP.config" "$out/$TOP.bit" || status=1
else
  echo "pnr: no configuration written on seed $seed"; status=1
fi
exit "$status"
