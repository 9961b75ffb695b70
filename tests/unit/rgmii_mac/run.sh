#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : rgmii_mac unit testbench
# ---------------------------------------------------------------------------
set -uo pipefail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$ROOT/build/ports/rgmii_mac

fail() { echo "rgmii_mac: $*" >&2; echo "0 passed, 1 failed"; exit 2; }
command -v verilator >/dev/null || fail "verilator not found"

sources=(
  "$ROOT/rtl/common/h3_pkg.sv"
  "$ROOT/rtl/common/vnet_pkg.sv"
  "$ROOT/rtl/rgmii_mac/rgmii_crc_pkg.sv"
  "$ROOT/rtl/common/reset_sync.sv"
  "$ROOT/rtl/common/sync_bit.sv"
  "$ROOT/rtl/common/cdc_fifo.sv"
  "$ROOT/rtl/rgmii_mac/rgmii_rx.sv"
  "$ROOT/rtl/rgmii_mac/rgmii_rx_widen.sv"
  "$ROOT/rtl/rgmii_mac/rgmii_tx.sv"
  "$ROOT/rtl/rgmii_mac/rgmii_tx_narrow.sv"
  "$ROOT/rtl/rgmii_mac/rgmii_event_cross.sv"
  "$ROOT/rtl/rgmii_mac/rgmii_slice.sv"
  "$ROOT/rtl/rgmii_mac/rgmii_mac.sv"
  "$ROOT/sim/ecp5/IDDRX1F.sv"
  "$ROOT/sim/ecp5/ODDRX1F.sv"
  "$ROOT/tests/unit/rgmii_mac/tb_rgmii_mac.sv"
)
for file in "${sources[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done

# build
mkdir -p "$OUT"
verilator --binary --timing -j 2 -Wno-lint -Wno-style --no-sched-zero-delay --timescale 1ps/1ps --top-module tb_rgmii_mac \
  -Mdir "$OUT/obj" -o tb_rgmii_mac "${sources[@]}" > "$OUT/build.log" 2>&1 \
  || { tail -20 "$OUT/build.log"; fail "build failed"; }

# run
"$OUT/obj/tb_rgmii_mac" > "$OUT/run.log" 2>&1
status=$?
grep -E "^(PASS|FAIL) " "$OUT/run.log"
passed=$(grep -c "^PASS " "$OUT/run.log")
failed=$(grep -c "^FAIL " "$OUT/run.log")
summary=$(grep -cE "^[0-9]+ passed, [0-9]+ failed$" "$OUT/run.log")
if [[ $status -ne 0 || $summary -ne 1 ]]; then
  echo "FAIL testbench did not finish cleanly (exit $status)"
  failed=$((failed + 1))
fi

# the checks must catch a corrupted expectation
"$OUT/obj/tb_rgmii_mac" +break_check > "$OUT/run_break.log" 2>&1
if grep -q "^FAIL loopback" "$OUT/run_break.log"; then
  echo "PASS checker rejects a corrupted frame"
  passed=$((passed + 1))
else
  echo "FAIL checker accepted a corrupted frame"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
