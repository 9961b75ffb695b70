#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : top-level testbench, short and long runs
# ---------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/top_tb"
mode=${1:-short}
parallel=${TOP_TB_JOBS:-4}
[ "$parallel" -gt 4 ] && parallel=4

passed=0
failed=0

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}

fail() {
  echo "FAIL $*"
  failed=$((failed + 1))
}

pass() {
  echo "PASS $*"
  passed=$((passed + 1))
}

# ===========================================================================
# Tools and files
# ===========================================================================

for tool in verilator python3 make g++ timeout; do
  if ! command -v "$tool" > /dev/null; then
    fail "missing tool: $tool"
    finish
  fi
done

case "$mode" in
  short)
    cases=(dr01_update_lookup dr02_hold_full dr03_punt_port_full dr04_entries_full
           dr05_overload_flow dr06_crc_errors dr07_late_reply
           dr08_reset_core dr08_reset_sdram dr08_reset_tx125 dr08_reset_rxc0 dr08_reset_rxc2
           dr08_reset_link_rx dr08_reset_link_tx
           a1_overload_refill a2_reply_order a3_lost_punt a4_overflow_bit a5_ack_after_write
           a6_core_reset_punt ci_mixed)
    timeout_us=3000
    wall=900
    ;;
  long)
    cases=(long_mixed_1 long_mixed_2)
    timeout_us=100000
    wall=14400
    ;;
  *)
    echo "usage: run.sh [short|long]"
    fail "unknown mode $mode"
    finish
    ;;
esac

mkdir -p "$out/cases" "$out/records" "$out/logs"

models=(
  "$root/tests/top/tb_pkg.sv"
  "$root/sim/models/host_chip.sv"
  "$root/sim/models/rgmii_phy.sv"
  "$root/sim/models/sdr_sdram.sv"
  "$root/sim/models/spi_flash.sv"
)
bench=(
  "$root/tests/top/tb_probes.sv"
  "$root/tests/top/tb_top.sv"
)
for f in "${models[@]}" "${bench[@]}" "$root/tests/top/scn_to_cmd.py" "$root/rtl/top/vnet_top.sv"; do
  if [ ! -f "$f" ]; then
    fail "missing file: ${f#$root/}"
  fi
done
[ "$failed" -ne 0 ] && finish

# Stand-ins from tests/top/prim are taken only for primitives that sim/ecp5
# does not model.
mapfile -t rtl < <(python3 "$root/scripts/rtl_files.py" --sim) || { fail "rtl_files.py"; finish; }
prims=()
for f in "$root"/tests/top/prim/*.sv; do
  [ -f "$root/sim/ecp5/$(basename "$f")" ] || prims+=("$f")
done

# ===========================================================================
# Model checks against the units
# ===========================================================================

model_check() {
  local name=$1 top=$2; shift 2
  local dir="$out/$name"
  mkdir -p "$dir"
  if ! verilator --binary --timing --timescale 1ps/1ps -j "$parallel" -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$top" -Mdir "$dir/obj" -o tb "$@" > "$dir/build.log" 2>&1; then
    fail "$name: build (see ${dir#$root/}/build.log)"
    return
  fi
  if ! timeout 600 "$dir/obj/tb" > "$dir/run.log" 2>&1; then
    fail "$name: simulation exited with an error"
    return
  fi
  local summary
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$dir/run.log" | tail -1)
  if [ -n "$summary" ] && echo "$summary" | grep -q " 0 failed" && ! grep -q VIOLATION "$dir/run.log"; then
    pass "$name: $summary"
  else
    fail "$name: ${summary:-no summary} (see ${dir#$root/}/run.log)"
  fi
}

common=("$root/rtl/common/h3_pkg.sv" "$root/rtl/common/vnet_pkg.sv")

if [ "$mode" = short ]; then
  model_check link_model tb_link_model "${common[@]}" "$root/rtl/host_link/host_link_pkg.sv" \
    "$root"/rtl/common/{cdc_fifo,reset_sync,sdp_ram,sync_bit}.sv \
    "$root"/rtl/host_link/host_link_{ctrl,deframe,io,rxbuf,train,tx,txsched}.sv \
    "$root/rtl/host_link/host_link.sv" "$root"/sim/ecp5/*.sv "${models[0]}" "${models[1]}" \
    "$root/tests/top/models/tb_link_model.sv"
  model_check sdram_model tb_sdram_model "${common[@]}" "$root/rtl/sdram_ctrl/sdram_pkg.sv" \
    "$root"/rtl/common/{cdc_fifo,reset_sync,sync_bit}.sv "$root"/rtl/sdram_ctrl/sdram_{pads,ctrl}.sv \
    "$root"/sim/ecp5/{BB,ODDRX1F,IDDRX1F}.sv "${prims[@]}" "${models[0]}" "${models[3]}" \
    "$root/tests/top/models/tb_sdram_model.sv"
fi

# long scenarios are generated, never committed
if [ "$mode" = long ]; then
  mkdir -p "$root/build/cases"
  seed=1
  for name in "${cases[@]}"; do
    if ! python3 "$root/scripts/gen_cases.py" --long "$name" --frames 100000 --seed "$seed" \
          --out "$root/build/cases/$name.scn" > "$out/logs/$name.generate" 2>&1; then
      fail "$name: scenario generation"
    fi
    seed=$((seed + 1))
  done
fi

# ===========================================================================
# Build
# ===========================================================================

if ! verilator --binary --timing --timescale 1ps/1ps -j "$parallel" -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_top -Mdir "$out/obj" -o tb_top \
      "${rtl[@]}" "${prims[@]}" "${models[@]}" "${bench[@]}" > "$out/build.log" 2>&1; then
  fail "build of tb_top (see build/top_tb/build.log)"
  grep -E "^%Error" "$out/build.log" | head -20
  finish
fi

# ===========================================================================
# Scenarios
# ===========================================================================

export PYTHONPATH="$root/model"

run_case() {
  local name=$1
  local scn="$root/tests/cases/$name.scn"
  [ -f "$scn" ] || scn="$root/build/cases/$name.scn"
  local cmd="$out/cases/$name.cmd" rec="$out/records/$name.rec" log="$out/logs/$name"
  rm -f "$rec" "$log".*
  if [ ! -f "$scn" ]; then
    echo "FAIL $name: no scenario file" > "$log.result"
    return
  fi
  if ! python3 "$root/tests/top/scn_to_cmd.py" "$scn" "$cmd" > "$log.convert" 2>&1; then
    echo "FAIL $name: scenario conversion" > "$log.result"
    return
  fi
  timeout "$wall" "$out/obj/tb_top" +cmd="$cmd" +record="$rec" +timeout_us="$timeout_us" > "$log.sim" 2>&1
  local status=$?
  python3 -m vnet.check --counters "$scn" "$rec" > "$log.check" 2>&1
  local check=$?
  local summary
  summary=$(tail -1 "$log.check")
  if [ $status -eq 124 ]; then
    echo "FAIL $name: wall-clock time-out after $wall s, checker: $summary" > "$log.result"
  elif [ $status -ne 0 ]; then
    echo "FAIL $name: simulation exit $status, checker: $summary" > "$log.result"
  elif [ $check -ne 0 ]; then
    echo "FAIL $name: checker: $summary" > "$log.result"
  else
    echo "PASS $name: $summary" > "$log.result"
  fi
}

export -f run_case
export root out timeout_us wall

printf "%s\n" "${cases[@]}" | xargs -P "$parallel" -I{} bash -c 'run_case "$@"' _ {}

for name in "${cases[@]}"; do
  result=$(cat "$out/logs/$name.result" 2>/dev/null || echo "FAIL $name: no result")
  echo "$result"
  case "$result" in
    PASS*) passed=$((passed + 1)) ;;
    *)     failed=$((failed + 1)) ;;
  esac
done

# ===========================================================================
# Bad input
# ===========================================================================
# A record is checked once more against its scenario with every next-hop
# MAC changed, so every predicted port frame is wrong, and that check must
# fail. The reference run of the model gives one record, and the first
# testbench record another when it passed.

first=${cases[0]}
bad_input() {
  local what=$1 scn=$2 rec=$3
  sed -E 's/^(nexthop [0-9]+ [0-9]+ )02/\103/' "$scn" > "$out/cases/bad_$what.scn"
  if ! python3 -m vnet.check "$scn" "$rec" > "$out/logs/good_$what.check" 2>&1; then
    fail "bad input ($what): the unchanged scenario does not pass, so the check cannot be judged"
  elif python3 -m vnet.check "$out/cases/bad_$what.scn" "$rec" > "$out/logs/bad_$what.check" 2>&1; then
    fail "bad input ($what): the checker passed a record against wrong next-hop MACs"
  else
    pass "bad input ($what): wrong next-hop MACs fail ($(tail -1 "$out/logs/bad_$what.check"))"
  fi
}

if [ "$mode" = short ]; then
  if python3 -m vnet.play "$root/tests/cases/$first.scn" "$out/records/${first}_play.rec" \
       > "$out/logs/${first}_play.log" 2>&1; then
    bad_input reference "$root/tests/cases/$first.scn" "$out/records/${first}_play.rec"
  else
    fail "bad input (reference): vnet.play failed"
  fi
  if grep -q "^PASS" "$out/logs/$first.result" 2>/dev/null; then
    bad_input testbench "$root/tests/cases/$first.scn" "$out/records/$first.rec"
  else
    fail "bad input (testbench): not run, because $first did not pass"
  fi
fi

finish
