#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : prefix_engine unit tests
# ---------------------------------------------------------------------------
set -uo pipefail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/prefix_engine
OUT=$ROOT/build/prefix/unit
SEEDS=${SEEDS:-"1 2"}

fail() { echo "prefix_engine: $*" >&2; echo "0 passed, 1 failed"; exit 2; }
for tool in verilator python3 g++ make; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

rtl=(
  "$ROOT/rtl/common/h3_pkg.sv"
  "$ROOT/rtl/common/vnet_pkg.sv"
  "$ROOT/rtl/prefix_engine/prefix_fifo.sv"
  "$ROOT/rtl/prefix_engine/prefix_ram.sv"
  "$ROOT/rtl/prefix_engine/prefix_engine.sv"
)
for file in "${rtl[@]}" "$HERE/tb_prefix_engine.sv" "$HERE/gen_vectors.py" "$HERE/test_prefix_image.py" \
            "$ROOT/model/vnet/prefix_image.py" "$ROOT/model/vnet/prefix.py"; do
  [[ -f $file ]] || fail "missing $file"
done
mkdir -p "$OUT"
passed=0
failed=0

# lint
verilator --lint-only -Wall --top-module prefix_engine "${rtl[@]}" > "$OUT/lint.log" 2>&1
if grep -E "^%(Warning|Error)[^:]*: .*rtl/prefix_engine/" "$OUT/lint.log"; then
  echo "FAIL lint"
  failed=$((failed + 1))
elif grep -q "^%Error" "$OUT/lint.log"; then
  grep "^%Error" "$OUT/lint.log"
  echo "FAIL lint (tool error)"
  failed=$((failed + 1))
else
  echo "PASS lint"
  passed=$((passed + 1))
fi

# image compiler against the model
if python3 -m pytest -q -p no:cacheprovider "$HERE/test_prefix_image.py" > "$OUT/pytest.log" 2>&1; then
  echo "PASS prefix_image ($(tail -1 "$OUT/pytest.log"))"
  passed=$((passed + 1))
else
  tail -20 "$OUT/pytest.log"
  echo "FAIL prefix_image"
  failed=$((failed + 1))
fi

# testbench build
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_prefix_engine \
  -Mdir "$OUT/obj" -o tb "${rtl[@]}" "$HERE/tb_prefix_engine.sv" > "$OUT/build.log" 2>&1 \
  || { tail -30 "$OUT/build.log"; fail "testbench build failed"; }

# testbench runs, one table set per seed
run_tb() {
  local log=$1; shift
  "$OUT/obj/tb" "$@" > "$log" 2>&1
  local status=$?
  local summary
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
  if [[ $status -ne 0 || -z $summary ]] || grep -q "^%Error" "$log"; then
    return 2
  fi
  [[ $summary =~ ^([0-9]+)\ passed,\ 0\ failed$ ]]
}

for seed in $SEEDS; do
  vectors=$OUT/vectors_$seed
  if ! python3 "$HERE/gen_vectors.py" "$seed" "$vectors" > "$OUT/gen_$seed.log" 2>&1; then
    cat "$OUT/gen_$seed.log"
    echo "FAIL vectors seed $seed"
    failed=$((failed + 1))
    continue
  fi
  run_tb "$OUT/tb_$seed.log" +vectors="$vectors" +verilator+seed+"$seed"
  status=$?
  grep -E "^(PASS|FAIL) |^  " "$OUT/tb_$seed.log" | sed "s/^/[seed $seed] /"
  passed=$((passed + $(grep -c "^PASS " "$OUT/tb_$seed.log")))
  failed=$((failed + $(grep -c "^FAIL " "$OUT/tb_$seed.log")))
  if [[ $status -eq 2 ]]; then
    grep "^%Error" "$OUT/tb_$seed.log" | head -5
    echo "FAIL testbench seed $seed did not finish cleanly"
    failed=$((failed + 1))
  fi
done

# the checker must reject a corrupted expectation
first=${SEEDS%% *}
"$OUT/obj/tb" +vectors="$OUT/vectors_$first" +break_check > "$OUT/tb_break.log" 2>&1
if grep -q "^FAIL lookups match the model" "$OUT/tb_break.log"; then
  echo "PASS checker rejects a corrupted expectation"
  passed=$((passed + 1))
else
  echo "FAIL checker accepted a corrupted expectation"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
