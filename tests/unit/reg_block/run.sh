#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : reg_block lint, build and simulation
# ---------------------------------------------------------------------------
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$ROOT/build/reg_block/unit
HERE=$ROOT/tests/unit/reg_block
mkdir -p "$OUT"

for tool in verilator python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

RTL=(
  "$ROOT/rtl/common/h3_pkg.sv"
  "$ROOT/rtl/common/vnet_pkg.sv"
  "$ROOT/rtl/common/sync_bit.sv"
  "$ROOT/rtl/reg_block/reg_counters.sv"
  "$ROOT/rtl/reg_block/reg_flash.sv"
  "$ROOT/rtl/reg_block/reg_block.sv"
)
CLOCKS=(
  "$ROOT/sim/ecp5/EHXPLLL.sv"
  "$ROOT/sim/ecp5/DCCA.sv"
  "$ROOT/rtl/common/sync_bit.sv"
  "$ROOT/rtl/common/reset_sync.sv"
  "$ROOT/rtl/top/vnet_clocks.sv"
  "$HERE/tb_clocks.sv"
)
for file in "${RTL[@]}" "${CLOCKS[@]}" "$HERE/tb_reg_block.sv" "$HERE/spi_flash_model.sv" \
            "$HERE/tb_table_numbering.sv" "$HERE/tb_reg_counters.sv" "$HERE/tb_reg_poll.sv" \
            "$HERE/gen_vectors.py" "$ROOT/model/vnet/h3_matrix.py"; do
  if [ ! -f "$file" ]; then
    echo "missing file: $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

passed=0
failed=0

# ===========================================================================
# Lint
# ===========================================================================
# Warnings raised inside the shared package are listed but not counted here.

verilator --lint-only -Wall --top-module reg_block "${RTL[@]}" > "$OUT/lint.log" 2>&1
own=$(grep -E '^%(Warning|Error)' "$OUT/lint.log" | grep -v 'vnet_pkg.sv' | grep -vc 'Exiting due to')
shared=$(grep -E '^%Warning' "$OUT/lint.log" | grep -c 'vnet_pkg.sv')
if [ "$own" -eq 0 ]; then
  passed=$((passed + 1))
  echo "lint: clean ($shared warnings inside vnet_pkg.sv)"
else
  failed=$((failed + 1))
  grep -E '^%(Warning|Error)' "$OUT/lint.log" | grep -v 'vnet_pkg.sv'
  echo "lint: FAIL"
fi

# ===========================================================================
# Simulation
# ===========================================================================

python3 "$HERE/gen_vectors.py" "$OUT/vectors.txt" 48 || { echo "0 passed, 1 failed"; exit 1; }

verilator --binary --timing -j 2 -Wno-fatal --top-module tb_reg_block \
  -Mdir "$OUT/obj" -o tb_reg_block \
  "${RTL[@]}" "$HERE/spi_flash_model.sv" "$HERE/tb_reg_block.sv" > "$OUT/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$OUT/build.log"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

# one simulation: binary, arguments, log
simulate() {
  local binary=$1 log=$2
  shift 2
  "$binary" "$@" > "$log" 2>&1
  local status=$?
  grep -E 'FAIL|passed' "$log"
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ $status -ne 0 ] || [ -z "$summary" ]; then
    echo "simulation $binary did not finish cleanly (exit $status)"
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
}

simulate "$OUT/obj/tb_reg_block" "$OUT/sim.log" +vectors="$OUT/vectors.txt"

# ===========================================================================
# Table-message numbers and applied marks
# ===========================================================================

verilator --binary --timing -j 2 -Wno-fatal --top-module tb_table_numbering \
  -Mdir "$OUT/obj_numbering" -o tb_table_numbering \
  "${RTL[@]}" "$HERE/tb_table_numbering.sv" > "$OUT/build_numbering.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$OUT/build_numbering.log"
  failed=$((failed + 1))
else
  simulate "$OUT/obj_numbering/tb_table_numbering" "$OUT/sim_numbering.log" +vectors="$OUT/vectors.txt"
fi

# ===========================================================================
# Event counters at the core's count
# ===========================================================================

verilator --binary --timing -j 2 -Wno-fatal --top-module tb_reg_counters \
  -Mdir "$OUT/obj_counters" -o tb_reg_counters \
  "$ROOT/rtl/reg_block/reg_counters.sv" "$HERE/tb_reg_counters.sv" > "$OUT/build_counters.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$OUT/build_counters.log"
  failed=$((failed + 1))
else
  simulate "$OUT/obj_counters/tb_reg_counters" "$OUT/sim_counters.log"
fi

# ===========================================================================
# Table message behind a counter poll
# ===========================================================================

verilator --binary --timing -j 2 -Wno-fatal --top-module tb_reg_poll \
  -Mdir "$OUT/obj_poll" -o tb_reg_poll \
  "${RTL[@]}" "$HERE/tb_reg_poll.sv" > "$OUT/build_poll.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$OUT/build_poll.log"
  failed=$((failed + 1))
else
  simulate "$OUT/obj_poll/tb_reg_poll" "$OUT/sim_poll.log"
fi

# ===========================================================================
# Clocking and resets with the PLL model
# ===========================================================================

verilator --binary --timing -j 2 -Wno-fatal --top-module tb_clocks \
  -Mdir "$OUT/obj_clocks" -o tb_clocks "${CLOCKS[@]}" > "$OUT/build_clocks.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$OUT/build_clocks.log"
  failed=$((failed + 1))
else
  simulate "$OUT/obj_clocks/tb_clocks" "$OUT/sim_clocks.log"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
