#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# pnr_seeds.sh : place and route on several seeds side by side
# ---------------------------------------------------------------------------
source "$(dirname "$0")/common.sh"

seeds=("$@")
pids=()
for seed in "${seeds[@]}"; do
  bash "$ROOT/flow/pnr.sh" "$seed" > "$BUILD/pnr_seed$seed.out" 2>&1 &
  pids+=($!)
done

status=0
for index in "${!pids[@]}"; do
  if wait "${pids[$index]}"; then verdict=met; else verdict=failed; status=1; fi
  echo "seed ${seeds[$index]}: $verdict"
  cat "$BUILD/pnr_seed${seeds[$index]}.out"
done
exit "$status"
