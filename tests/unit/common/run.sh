#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : lint and simulate the shared clock-crossing cells
# ---------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/common"
out="$root/build/common_test"
mkdir -p "$out"

passed=0
failed=0

pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }
finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit $?
}

# ===========================================================================
# Tools and files
# ===========================================================================

for tool in verilator make g++ sed cmp timeout; do
  if ! command -v "$tool" > /dev/null; then
    fail "missing tool: $tool"
    finish
  fi
done

common="$root/rtl/common"
sources=(
  "$common/reset_sync.sv"
  "$common/sync_bit.sv"
  "$common/cdc_fifo.sv"
  "$common/sdp_ram.sv"
  "$here/tb_cdc_fifo.sv"
  "$here/tb_common_cells.sv"
)
for f in "${sources[@]}"; do
  if [ ! -f "$f" ]; then
    fail "missing file: $f"
    finish
  fi
done

# ===========================================================================
# Lint
# ===========================================================================

lint() {
  local name=$1
  shift
  if verilator --lint-only -Wall "$@" > "$out/lint_$name.log" 2>&1 &&
     ! grep -q -E "^%(Warning|Error)" "$out/lint_$name.log"; then
    pass "lint $name"
  else
    fail "lint $name"
    grep -E "^%(Warning|Error)" "$out/lint_$name.log" | head -10
  fi
}

lint cdc_fifo          --top-module cdc_fifo "$common/reset_sync.sv" "$common/sync_bit.sv" "$common/cdc_fifo.sv"
lint cdc_fifo_commit   --top-module cdc_fifo "-GCOMMIT_LAST=1'b1" -GDEPTH=1024 -GWIDTH=35 \
                       "$common/reset_sync.sv" "$common/sync_bit.sv" "$common/cdc_fifo.sv"
lint sync_bit          --top-module sync_bit "$common/sync_bit.sv"
lint reset_sync        --top-module reset_sync "$common/reset_sync.sv"
lint sdp_ram           --top-module sdp_ram "$common/sdp_ram.sv"

# ===========================================================================
# Builds
# ===========================================================================

# build <name> <top> <files...> [-- verilator options]
build() {
  local name=$1 top=$2
  shift 2
  local files=() options=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do files+=("$1"); shift; done
  [ $# -gt 0 ] && shift
  options=("$@")
  rm -rf "$out/$name"
  if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
       --timescale 1ps/1ps --top-module "$top" "${options[@]}" \
       -Mdir "$out/$name" -o tb "${files[@]}" > "$out/$name.build.log" 2>&1 &&
     [ -x "$out/$name/tb" ]; then
    return 0
  fi
  fail "build $name"
  tail -20 "$out/$name.build.log"
  return 1
}

fifo_files=("$common/reset_sync.sv" "$common/sync_bit.sv" "$common/cdc_fifo.sv" "$here/tb_cdc_fifo.sv")
cell_files=("$common/reset_sync.sv" "$common/sync_bit.sv" "$common/sdp_ram.sv" "$here/tb_common_cells.sv")

build fifo_each tb_cdc_fifo "${fifo_files[@]}" -- -GCOMMIT_LAST=0 -GDEPTH=8  && fifo_each=ok
build fifo_last tb_cdc_fifo "${fifo_files[@]}" -- -GCOMMIT_LAST=1 -GDEPTH=16 && fifo_last=ok
build fifo_small tb_cdc_fifo "${fifo_files[@]}" -- -GCOMMIT_LAST=1 -GDEPTH=4  && fifo_small=ok
build cells tb_common_cells "${cell_files[@]}" && cells=ok

# ===========================================================================
# Simulations
# ===========================================================================

# simulate <label> <binary> <plusargs...>: leaves the log in $log
simulate() {
  local label=$1 binary=$2
  shift 2
  log="$out/$label.sim.log"
  timeout 600 "$binary" "$@" > "$log" 2>&1
  status=$?
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
  if [ $status -ne 0 ] || ! [[ "$summary" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    summary=""
    return 1
  fi
  sim_passed=${BASH_REMATCH[1]}
  sim_failed=${BASH_REMATCH[2]}
  return 0
}

# run <label> <binary> <plusargs...>: every check of the testbench counts
run() {
  local label=$1
  shift
  if ! simulate "$label" "$@"; then
    fail "$label: simulation did not finish (status $status)"
    tail -5 "$log"
    return
  fi
  grep -E "^(PASS|FAIL) " "$log" | sed "s/^\(PASS\|FAIL\) /\1 $label: /"
  grep -E "^ERROR " "$log" | head -10
  passed=$((passed + sim_passed))
  failed=$((failed + sim_failed))
}

for seed in 1 2 3; do
  [ -n "${fifo_each:-}" ] && run "cdc_fifo commit each word seed $seed" "$out/fifo_each/tb" "+seed=$seed"
  [ -n "${fifo_last:-}" ] && run "cdc_fifo commit at last seed $seed" "$out/fifo_last/tb" "+seed=$seed"
done
[ -n "${fifo_small:-}" ] && run "cdc_fifo commit at last depth 4 seed 1" "$out/fifo_small/tb" "+seed=1"
for seed in 1 2; do
  [ -n "${cells:-}" ] && run "cells seed $seed" "$out/cells/tb" "+seed=$seed"
done

# ===========================================================================
# Checks seen to fail
# ===========================================================================
# Each of these passes only when the testbench reports exactly the failures
# that its bad input must cause.

# expect_failures <label> <failed count> <check names...> -- <binary> <plusargs...>
expect_failures() {
  local label=$1 count=$2
  shift 2
  local names=()
  while [ "$1" != "--" ]; do names+=("$1"); shift; done
  shift
  if ! simulate "$label" "$@"; then
    fail "$label: simulation did not finish (status $status)"
    return
  fi
  local missing=""
  for name in "${names[@]}"; do
    grep -q -E "^FAIL $name( \(|$)" "$log" || missing="$missing '$name'"
  done
  if [ -z "$missing" ] && [ "$sim_failed" -eq "$count" ]; then
    pass "$label: caught ($(grep -c -E '^ERROR ' "$log") errors reported)"
  else
    fail "$label: expected$missing to fail, $sim_failed checks failed"
  fi
}

if [ -n "${fifo_each:-}" ]; then
  expect_failures "corrupted expected word, commit each word" 1 "order and data" -- \
    "$out/fifo_each/tb" +seed=1 +corrupt_expected=1000
fi
if [ -n "${fifo_last:-}" ]; then
  expect_failures "corrupted expected word, commit at last" 1 "order and data" -- \
    "$out/fifo_last/tb" +seed=1 +corrupt_expected=1000
fi
if [ -n "${cells:-}" ]; then
  expect_failures "corrupted expected values, cells" 3 \
    "sync_bit two-stage latency" "reset_sync release on the third edge" "sdp_ram write then read" -- \
    "$out/cells/tb" +seed=1 +corrupt_expected
fi

# Altered copies of cdc_fifo.sv. A copy that the edit leaves unchanged fails,
# so the list follows the source when it is rewritten.
mutant() {
  local name=$1 mode=$2 depth=$3 check=$4
  shift 4
  local copy="$out/mutant_$name.sv"
  cp "$common/cdc_fifo.sv" "$copy"
  sed -i "$@" "$copy"
  if cmp -s "$common/cdc_fifo.sv" "$copy"; then
    fail "mutant $name: edit does not apply to cdc_fifo.sv"
    return
  fi
  build "mutant_$name" tb_cdc_fifo "$common/reset_sync.sv" "$common/sync_bit.sv" "$copy" "$here/tb_cdc_fifo.sv" \
    -- -GCOMMIT_LAST="$mode" -GDEPTH="$depth" || return
  if ! simulate "mutant $name" "$out/mutant_$name/tb" +seed=1; then
    fail "mutant $name: simulation did not finish (status $status)"
  elif grep -q -E "^FAIL $check " "$log"; then
    pass "mutant $name: caught by '$check'"
  else
    fail "mutant $name: not caught by '$check'"
  fi
}

mutant gray_jump 1 16 "gray pointer steps" \
  -e 's/wptr_shown <= wptr_shown + 1.b1;/wptr_shown <= wptr_commit;/' \
  -e 's/wptr_gray  <= to_gray(wptr_shown + 1.b1);/wptr_gray  <= to_gray(wptr_commit);/'
mutant commit_each_word 1 16 "commit at last" \
  -e 's/if (push && (wr_last || !COMMIT_LAST)) wptr_commit/if (push) wptr_commit/'
mutant read_reset_not_joint 0 8 "not ready in reset" \
  -e 's/assign wr_side_rst = wr_rst | rd_rst_at_wr;/assign wr_side_rst = wr_rst;/'

finish
