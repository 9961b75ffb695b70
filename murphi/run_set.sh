#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_set.sh : run every model of a list
# ---------------------------------------------------------------------------
# usage: run_set.sh LIST OUTDIR pass|fail
set -uo pipefail

list=$1
out=$2
expect=$3
[ -f "$list" ] || { echo "$list not found"; exit 2; }

missed=0
total=0
while read -r name model settings; do
  case "$name" in ''|'#'*) continue ;; esac
  total=$((total + 1))
  # word splitting of the settings is intended
  # shellcheck disable=SC2086
  EXPECT=$expect ./run_model.sh "$model" "$out" "$name" $settings || missed=$((missed + 1))
done < "$list"

echo "$list: $((total - missed)) of $total runs as expected ($expect)"
[ "$total" -gt 0 ] && [ "$missed" -eq 0 ]
