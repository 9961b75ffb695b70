#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ooc.sh : out-of-context timing of the clk_core units on several seeds
# ---------------------------------------------------------------------------
# Usage: ooc.sh [UNIT ...]   (default: every unit below)
# Each unit is synthesized alone and placed and routed with its clock a
# third above clk_core, seeds side by side. Units with I/O primitives
# (host_link, rgmii_mac, sdram_ctrl) keep their own scripts and records.
source "$(dirname "$0")/common.sh"
need yosys nextpnr-ecp5 python3

UNITS=(lookup_chan miss_tracker tunnel_out tunnel_in egress_queues reg_block prefix_engine)
SEEDS=${SEEDS:-1 2}
FREQ=${FREQ:-120}
(( $# )) && UNITS=("$@")

mapfile -t files < <(python3 "$ROOT/scripts/rtl_files.py")
status=0
for unit in "${UNITS[@]}"; do
  out=$BUILD/ooc/$unit
  mkdir -p "$out"

  # synthesis of the unit alone
  yosys -q -l "$out/synth.log" -p "
    read_slang $CELLS_BB ${files[*]} --top $unit --empty-blackboxes -DSYNTHESIS;
    synth_ecp5 -nowidelut -top $unit -json $out/$unit.json;
    tee -q -o $out/stat.txt stat" > /dev/null || { echo "$unit: synthesis failed"; status=1; continue; }
  echo "ctx.addClock(\"clk\", $FREQ)" > "$out/clock.py"

  # one nextpnr per seed
  pids=()
  for seed in $SEEDS; do
    nextpnr-ecp5 $DEVICE_ARGS --out-of-context --placer static --seed "$seed" \
      --json "$out/$unit.json" --pre-pack "$out/clock.py" \
      --report "$out/report_$seed.json" --log "$out/pnr_$seed.log" > /dev/null 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do wait "$pid" || true; done

  for seed in $SEEDS; do
    if ! python3 "$ROOT/scripts/pnr_report.py" "$out/report_$seed.json" "$out/pnr_$seed.log" \
         > "$out/summary_$seed.txt" 2>&1; then
      status=1
    fi
    echo "== $unit seed $seed"; cat "$out/summary_$seed.txt"
  done
done
exit "$status"
