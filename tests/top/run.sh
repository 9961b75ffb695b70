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

results=()

# every check ends in one line: PASS or FAIL, its name, a colon and the detail
result() {
  results+=("$1 $2: $3")
}

# ===========================================================================
# Summary and known misses
# ===========================================================================
# A listed check that fails is reported as a miss and does not fail the run.
# A listed check that passes fails the run, so the list stays true.

declare -A listed
misses_file="$root/tests/top/known_misses.txt"

finish() {
  local passed=0 failed=0 missed=0 line status name detail
  local miss_lines=()
  for line in "${results[@]}"; do
    status=${line%% *}
    name=${line#* }
    name=${name%%:*}
    detail=${line#*: }
    if [ -n "${listed[$name]+set}" ]; then
      if [ "$status" = PASS ]; then
        echo "FAIL $name: passes but is listed in known_misses.txt ($detail)"
        failed=$((failed + 1))
      else
        echo "MISS $name: $detail"
        miss_lines+=("$name: ${listed[$name]}")
        missed=$((missed + 1))
      fi
    else
      echo "$line"
      case "$status" in
        PASS) passed=$((passed + 1)) ;;
        *)    failed=$((failed + 1)) ;;
      esac
    fi
  done
  # a listed check that did not run leaves the list untrue
  local seen=" ${results[*]} "
  for name in "${!listed[@]}"; do
    if [[ $seen != *" $name:"* ]]; then
      echo "FAIL $name: listed in known_misses.txt but not run"
      failed=$((failed + 1))
    fi
  done
  if [ "$missed" -gt 0 ]; then
    echo "$missed listed misses:"
    printf "  %s\n" "${miss_lines[@]}"
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}

if [ ! -f "$misses_file" ]; then
  result FAIL known_misses "missing file tests/top/known_misses.txt"
  finish
fi
while read -r name reason; do
  case "$name" in
    ''|'#'*) continue ;;
  esac
  if [ -z "$reason" ]; then
    result FAIL known_misses "entry $name has no reason"
    continue
  fi
  listed[$name]=$reason
done < "$misses_file"

# ===========================================================================
# Tools and files
# ===========================================================================

for tool in verilator python3 make g++ timeout; do
  if ! command -v "$tool" > /dev/null; then
    result FAIL tools "missing tool: $tool"
    finish
  fi
done

case "$mode" in
  short)
    # every committed scenario is a CI scenario
    cases=()
    for f in "$root"/tests/cases/*.scn; do
      [ -f "$f" ] && cases+=("$(basename "$f" .scn)")
    done
    # counterexamples of the Murphi models
    for f in "$root"/tests/cases/murphi/*.scn; do
      [ -f "$f" ] && cases+=("murphi_$(basename "$f" .scn)")
    done
    # ONLY="name ..." narrows the set while debugging; CI leaves it unset
    if [ -n "${ONLY:-}" ]; then
      read -r -a cases <<< "$ONLY"
    fi
    if [ ${#cases[@]} -eq 0 ]; then
      result FAIL scenarios "no scenario in tests/cases"
      finish
    fi
    timeout_us=6000
    wall=900
    ;;
  long)
    cases=(long_mixed_1 long_mixed_2)
    timeout_us=100000
    wall=14400
    ;;
  *)
    echo "usage: run.sh [short|long]"
    result FAIL usage "unknown mode $mode"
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
missing=0
for f in "${models[@]}" "${bench[@]}" "$root/tests/top/scn_to_cmd.py" "$root/rtl/top/vnet_top.sv"; do
  if [ ! -f "$f" ]; then
    result FAIL files "missing file: ${f#$root/}"
    missing=1
  fi
done
[ "$missing" -ne 0 ] && finish

mapfile -t rtl < <(python3 "$root/scripts/rtl_files.py" --sim) || { result FAIL files "rtl_files.py"; finish; }

# ===========================================================================
# Model checks against the units
# ===========================================================================

model_check() {
  local name=$1 top=$2; shift 2
  local dir="$out/$name"
  mkdir -p "$dir"
  if ! verilator --binary --timing --timescale 1ps/1ps -j "$parallel" -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$top" -Mdir "$dir/obj" -o tb "$@" > "$dir/build.log" 2>&1; then
    result FAIL "$name" "build (see ${dir#$root/}/build.log)"
    return
  fi
  timeout 600 "$dir/obj/tb" > "$dir/run.log" 2>&1
  local status=$?
  local summary
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$dir/run.log" | tail -1)
  if [ $status -eq 124 ]; then
    result FAIL "$name" "time-out after 600 s (see ${dir#$root/}/run.log)"
  elif [ $status -ne 0 ]; then
    result FAIL "$name" "simulation exit $status, ${summary:-no summary} (see ${dir#$root/}/run.log)"
  elif [ -n "$summary" ] && echo "$summary" | grep -q " 0 failed" && ! grep -q VIOLATION "$dir/run.log"; then
    result PASS "$name" "$summary"
  else
    result FAIL "$name" "${summary:-no summary} (see ${dir#$root/}/run.log)"
  fi
}

common=("$root/rtl/common/h3_pkg.sv" "$root/rtl/common/vnet_pkg.sv")

if [ "$mode" = short ]; then
  model_check link_model tb_link_model "${common[@]}" "$root/rtl/host_link/host_link_pkg.sv" \
    "$root"/rtl/common/{cdc_fifo,reset_sync,sdp_ram,sync_bit}.sv \
    $(ls "$root"/rtl/host_link/host_link_*.sv | grep -v _pkg.sv) \
    "$root/rtl/host_link/host_link.sv" "$root"/sim/ecp5/*.sv "${models[0]}" "${models[1]}" \
    "$root/tests/top/models/tb_link_model.sv"
  model_check sdram_model tb_sdram_model "${common[@]}" "$root/rtl/sdram_ctrl/sdram_pkg.sv" \
    "$root"/rtl/common/{cdc_fifo,reset_sync,sync_bit}.sv "$root"/rtl/sdram_ctrl/sdram_{pads,ctrl}.sv \
    "$root"/sim/ecp5/{BB,ODDRX1F,IDDRX1F,OFS1P3DX}.sv "${models[0]}" "${models[3]}" \
    "$root/tests/top/models/tb_sdram_model.sv"
fi

# long scenarios are generated, never committed
if [ "$mode" = long ]; then
  mkdir -p "$root/build/cases"
  seed=1
  for name in "${cases[@]}"; do
    if ! python3 "$root/scripts/gen_cases.py" --long "$name" --frames 100000 --seed "$seed" \
          --out "$root/build/cases/$name.scn" > "$out/logs/$name.generate" 2>&1; then
      result FAIL "$name" "scenario generation (see build/top_tb/logs/$name.generate)"
    fi
    seed=$((seed + 1))
  done
fi

# ===========================================================================
# Build
# ===========================================================================

if ! verilator --binary --timing --timescale 1ps/1ps -j "$parallel" -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_top -Mdir "$out/obj" -o tb_top \
      "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$out/build.log" 2>&1; then
  grep -E "^%Error" "$out/build.log" | head -20
  result FAIL tb_top "build (see build/top_tb/build.log)"
  finish
fi

# ===========================================================================
# Scenarios
# ===========================================================================

export PYTHONPATH="$root/model"

run_case() {
  local name=$1
  local scn="$root/tests/cases/$name.scn"
  [[ $name == murphi_* ]] && scn="$root/tests/cases/murphi/${name#murphi_}.scn"
  [ -f "$scn" ] || scn="$root/build/cases/$name.scn"
  local cmd="$out/cases/$name.cmd" rec="$out/records/$name.rec" log="$out/logs/$name"
  rm -f "$rec" "$log".*
  if [ ! -f "$scn" ]; then
    echo "FAIL $name: no scenario file" > "$log.result"
    return
  fi
  if ! python3 "$root/tests/top/scn_to_cmd.py" "$scn" "$cmd" > "$log.convert" 2>&1; then
    echo "FAIL $name: scenario conversion (see build/top_tb/logs/$name.convert)" > "$log.result"
    return
  fi
  timeout "$wall" "$out/obj/tb_top" +cmd="$cmd" +record="$rec" +timeout_us="$timeout_us" > "$log.sim" 2>&1
  local status=$?
  python3 -m vnet.check --counters "$scn" "$rec" > "$log.check" 2>&1
  local check=$?
  local summary cause
  summary=$(tail -1 "$log.check")
  cause=$(grep -m1 -E "%Error|%Fatal" "$log.sim" | sed -E 's/.*(tb_top|Error|Fatal): //' | cut -c1-160)
  if [ $status -eq 124 ]; then
    echo "FAIL $name: wall-clock time-out after $wall s, checker: $summary" > "$log.result"
  elif [ $status -ne 0 ]; then
    echo "FAIL $name: simulation exit $status (${cause:-no message}), checker: $summary" > "$log.result"
  elif [ $check -ne 0 ]; then
    echo "FAIL $name: checker: $summary, first: $(grep -m1 '^FAIL' "$log.check" | cut -c1-160)" > "$log.result"
  else
    echo "PASS $name: $summary" > "$log.result"
  fi
}

export -f run_case
export root out timeout_us wall

printf "%s\n" "${cases[@]}" | xargs -P "$parallel" -I{} bash -c 'run_case "$@"' _ {}

for name in "${cases[@]}"; do
  line=$(cat "$out/logs/$name.result" 2>/dev/null || echo "FAIL $name: no result")
  results+=("$line")
done

# ===========================================================================
# Bad input
# ===========================================================================
# A record is checked once more against its scenario with every next-hop
# MAC changed, so every predicted port frame is wrong, and that check must
# fail. The reference run of the model gives one record, and the first
# scenario that passed on the testbench another.

bad_input() {
  local what=$1 scn=$2 rec=$3
  sed -E 's/^(nexthop [0-9]+ [0-9]+ )02/\103/' "$scn" > "$out/cases/bad_$what.scn"
  if ! python3 -m vnet.check "$scn" "$rec" > "$out/logs/good_$what.check" 2>&1; then
    result FAIL "bad_input_$what" "the unchanged scenario does not pass, so the check cannot be judged"
  elif python3 -m vnet.check "$out/cases/bad_$what.scn" "$rec" > "$out/logs/bad_$what.check" 2>&1; then
    result FAIL "bad_input_$what" "the checker passed a record against wrong next-hop MACs"
  else
    result PASS "bad_input_$what" "wrong next-hop MACs fail ($(tail -1 "$out/logs/bad_$what.check"))"
  fi
}

if [ "$mode" = short ]; then
  first=dr01_update_lookup
  if python3 -m vnet.play "$root/tests/cases/$first.scn" "$out/records/${first}_play.rec" \
       > "$out/logs/${first}_play.log" 2>&1; then
    bad_input reference "$root/tests/cases/$first.scn" "$out/records/${first}_play.rec"
  else
    result FAIL bad_input_reference "vnet.play failed (see build/top_tb/logs/${first}_play.log)"
  fi
  good=""
  for name in "${cases[@]}"; do
    if [[ $name != murphi_* ]] && grep -q "^PASS" "$out/logs/$name.result" 2>/dev/null; then
      good=$name
      break
    fi
  done
  if [ -n "$good" ]; then
    bad_input testbench "$root/tests/cases/$good.scn" "$out/records/$good.rec"
  else
    result FAIL bad_input_testbench "not run, because no scenario passed"
  fi
fi

finish
