#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : miss_tracker unit test
# ---------------------------------------------------------------------------
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/miss_tracker/unit

command -v verilator >/dev/null || { echo "verilator not found"; echo "0 passed, 1 failed"; exit 1; }
sources=(
  "$root/rtl/common/h3_pkg.sv"
  "$root/rtl/common/vnet_pkg.sv"
  "$root/rtl/miss_tracker/mt_fifo.sv"
  "$root/rtl/miss_tracker/miss_tracker.sv"
  "$here/tb_miss_tracker.sv"
)
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "missing $file"; echo "0 passed, 1 failed"; exit 1; }
done

mkdir -p "$out"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
     --top-module tb_miss_tracker -Mdir "$out/obj" -o tb "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$out/obj/tb" > "$out/run.log" 2>&1
grep -v '^- ' "$out/run.log" | grep -vE '^[0-9]+ passed, [0-9]+ failed$'
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -1)
if ! [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
[ "${BASH_REMATCH[2]}" -eq 0 ] && [ "${BASH_REMATCH[1]}" -gt 0 ]
