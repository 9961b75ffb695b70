#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : rgmii_mac unit testbenches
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
  "$ROOT/rtl/rgmii_mac/rgmii_rx_read.sv"
  "$ROOT/rtl/rgmii_mac/rgmii_tx.sv"
  "$ROOT/rtl/rgmii_mac/rgmii_tx_narrow.sv"
  "$ROOT/rtl/rgmii_mac/rgmii_event_cross.sv"
  "$ROOT/rtl/rgmii_mac/rgmii_slice.sv"
  "$ROOT/rtl/rgmii_mac/rgmii_mac.sv"
  "$ROOT/sim/ecp5/IDDRX1F.sv"
  "$ROOT/sim/ecp5/ODDRX1F.sv"
  "$ROOT/rtl/tunnel_common/tunnel_pkg.sv"
  "$ROOT/rtl/tunnel_common/tunnel_ram.sv"
  "$ROOT/rtl/tunnel_common/tunnel_hash.sv"
  "$ROOT/rtl/tunnel_common/tunnel_emit.sv"
  "$ROOT/rtl/tunnel_common/tunnel_prefetch.sv"
  "$ROOT/rtl/tunnel_in/tunnel_in.sv"
  "$ROOT/tests/unit/tunnel_out/tb_frames_pkg.sv"
  "$ROOT/tests/unit/rgmii_mac/tb_rgmii_mac.sv"
  "$ROOT/tests/unit/rgmii_mac/tb_rgmii_mac_ports.sv"
  "$ROOT/tests/unit/rgmii_mac/tb_rgmii_mac_tunnel_in.sv"
  "$ROOT/tests/unit/rgmii_mac/tb_rgmii_rx_read_abort.sv"
  "$ROOT/tests/unit/rgmii_mac/tb_rgmii_rx_read_reset.sv"
  "$ROOT/tests/unit/rgmii_mac/tb_rgmii_tx_narrow_reset.sv"
  "$ROOT/tests/unit/rgmii_mac/tb_rgmii_mac_tx_window.sv"
)
for file in "${sources[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done

# build and run one testbench, adding its results to the totals
passed=0
failed=0
run_bench() {
  local top=$1 dir=$OUT/$1
  mkdir -p "$dir"
  if ! verilator --binary --timing -j 2 -Wno-lint -Wno-style --no-sched-zero-delay --timescale 1ps/1ps \
        --top-module "$top" -Mdir "$dir/obj" -o "$top" "${sources[@]}" > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "FAIL $top: build failed"
    failed=$((failed + 1))
    return
  fi
  "$dir/obj/$top" > "$dir/run.log" 2>&1
  local status=$?
  grep -E "^(PASS|FAIL) " "$dir/run.log"
  passed=$((passed + $(grep -c "^PASS " "$dir/run.log")))
  failed=$((failed + $(grep -c "^FAIL " "$dir/run.log")))
  if [[ $status -ne 0 || $(grep -cE "^[0-9]+ passed, [0-9]+ failed$" "$dir/run.log") -ne 1 ]]; then
    echo "FAIL $top did not finish cleanly (exit $status)"
    failed=$((failed + 1))
  fi
}

run_bench tb_rgmii_mac
run_bench tb_rgmii_mac_ports
run_bench tb_rgmii_mac_tunnel_in
run_bench tb_rgmii_rx_read_abort
run_bench tb_rgmii_rx_read_reset
run_bench tb_rgmii_tx_narrow_reset
run_bench tb_rgmii_mac_tx_window

# the checks must catch a corrupted expectation
"$OUT/tb_rgmii_mac/obj/tb_rgmii_mac" +break_check > "$OUT/run_break.log" 2>&1
if grep -q "^FAIL loopback" "$OUT/run_break.log"; then
  echo "PASS checker rejects a corrupted frame"
  passed=$((passed + 1))
else
  echo "FAIL checker accepted a corrupted frame"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
