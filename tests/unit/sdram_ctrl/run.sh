#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : lint, build and run the sdram_ctrl testbench
# ---------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/sdram_ctrl"
out="$root/build/sdram_io/unit"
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
  "$root/rtl/common/reset_sync.sv"
  "$root/rtl/common/sync_bit.sv"
  "$root/rtl/common/cdc_fifo.sv"
  "$root/rtl/sdram_ctrl/sdram_pkg.sv"
  "$root/rtl/sdram_ctrl/sdram_pads.sv"
  "$root/rtl/sdram_ctrl/sdram_ctrl.sv"
)
prims=(
  "$root/sim/ecp5/ODDRX1F.sv"
  "$root/sim/ecp5/IDDRX1F.sv"
  "$root/sim/ecp5/BB.sv"
  "$root/sim/ecp5/OFS1P3DX.sv"
)
bench=(
  "$here/sdr_sdram_model.sv"
  "$here/tb_sdram_ctrl.sv"
)
for f in "${rtl[@]}" "${prims[@]}" "${bench[@]}"; do
  if [ ! -f "$f" ]; then
    echo "missing file: $f"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Lint
# Only warnings raised in this unit's own source count here.
verilator --lint-only -Wall --top-module sdram_ctrl "${rtl[@]}" "${prims[@]}" > "$out/lint.log" 2>&1
if grep -E "^%(Warning|Error)[^:]*: .*rtl/sdram_ctrl/" "$out/lint.log" > "$out/lint_own.log"; then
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
      --top-module tb_sdram_ctrl -Mdir "$out/obj" -o tb \
      "${rtl[@]}" "${prims[@]}" "${bench[@]}" > "$out/build.log" 2>&1; then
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
