#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : lint, build and run the lookup_chan testbench
# ---------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/lookup_chan/unit"
mkdir -p "$out"

passed=0
failed=0

for tool in verilator make g++; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

rtl=(
  "$root/rtl/common/h3_pkg.sv"
  "$root/rtl/common/vnet_pkg.sv"
  "$root/rtl/sdram_ctrl/sdram_pkg.sv"
  "$root/rtl/lookup_chan/lookup_slot_ram.sv"
  "$root/rtl/lookup_chan/lookup_bucket_match.sv"
  "$root/rtl/lookup_chan/lookup_byte_diff.sv"
  "$root/rtl/lookup_chan/lookup_chan.sv"
)
for f in "${rtl[@]}" "$root/tests/unit/lookup_chan/tb_lookup_chan.sv"; do
  if [ ! -f "$f" ]; then
    echo "missing file: $f"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Lint
# Only warnings raised in this unit's own source count here.
verilator --lint-only -Wall --top-module lookup_chan "${rtl[@]}" > "$out/lint.log" 2>&1
if grep -E "^%(Warning|Error)[^:]*: .*rtl/lookup_chan/" "$out/lint.log" > "$out/lint_own.log"; then
  echo "FAIL lint"
  cat "$out/lint_own.log"
  failed=$((failed + 1))
elif grep -q "^%Error" "$out/lint.log" && ! grep -q "^%Error: Exiting due to" "$out/lint.log"; then
  echo "FAIL lint (tool error)"
  grep "^%Error" "$out/lint.log"
  failed=$((failed + 1))
else
  echo "PASS lint"
  passed=$((passed + 1))
fi

# Simulation
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_lookup_chan -Mdir "$out/obj" -o tb \
      "${rtl[@]}" "$root/tests/unit/lookup_chan/tb_lookup_chan.sv" > "$out/build.log" 2>&1; then
  echo "FAIL build"
  tail -30 "$out/build.log"
  failed=$((failed + 1))
  echo "$passed passed, $failed failed"
  exit 1
fi

"$out/obj/tb" > "$out/sim.log" 2>&1
status=$?
grep -v -E "^(- |\[|[0-9]+ passed, [0-9]+ failed$)" "$out/sim.log"
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/sim.log" | tail -1)
if [[ "$summary" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]] && [ $status -eq 0 ]; then
  passed=$((passed + BASH_REMATCH[1]))
  failed=$((failed + BASH_REMATCH[2]))
else
  echo "FAIL simulation did not finish (status $status)"
  tail -5 "$out/sim.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
