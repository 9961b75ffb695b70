#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : egress_queues unit testbench
# ---------------------------------------------------------------------------
set -uo pipefail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$ROOT/build/ports/egress_queues

fail() { echo "egress_queues: $*" >&2; echo "0 passed, 1 failed"; exit 2; }
command -v verilator >/dev/null || fail "verilator not found"

sources=(
  "$ROOT/rtl/common/h3_pkg.sv"
  "$ROOT/rtl/common/vnet_pkg.sv"
  "$ROOT/rtl/common/sdp_ram.sv"
  "$ROOT/rtl/egress_queues/egress_skid.sv"
  "$ROOT/rtl/egress_queues/egress_merge.sv"
  "$ROOT/rtl/egress_queues/egress_queues.sv"
  "$ROOT/tests/unit/egress_queues/tb_stream.sv"
  "$ROOT/tests/unit/egress_queues/tb_egress_queues.sv"
)
for file in "${sources[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done

# build
mkdir -p "$OUT"
verilator --binary --timing -j 2 -Wno-lint -Wno-style --no-sched-zero-delay \
  --timescale 1ps/1ps --top-module tb_egress_queues \
  -Mdir "$OUT/obj" -o tb_egress_queues "${sources[@]}" > "$OUT/build.log" 2>&1 \
  || { tail -20 "$OUT/build.log"; fail "build failed"; }

# run
"$OUT/obj/tb_egress_queues" > "$OUT/run.log" 2>&1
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
"$OUT/obj/tb_egress_queues" +break_check > "$OUT/run_break.log" 2>&1
if grep -q "^FAIL ordering" "$OUT/run_break.log"; then
  echo "PASS checker rejects a corrupted frame"
  passed=$((passed + 1))
else
  echo "FAIL checker accepted a corrupted frame"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
