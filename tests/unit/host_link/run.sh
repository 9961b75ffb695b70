#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : host_link lint, primitive models and link testbench
# ---------------------------------------------------------------------------
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/host_link
out=$root/build/host_link/test
mkdir -p "$out"
cd "$root"

passed=0
failed=0
pass() { passed=$((passed + 1)); echo "PASS $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1"; }
finish() { echo "$passed passed, $failed failed"; [ "$failed" -eq 0 ]; exit $?; }

# add the counts of a testbench log, which must end with its summary line
absorb() {
  local log=$1 name=$2 summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$summary" ]; then
    fail "$name ended without its summary line"
    return
  fi
  grep -E '^(PASS|FAIL) ' "$log" | sed "s/^/  /"
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
}

if ! command -v verilator >/dev/null; then
  fail "verilator not found"
  finish
fi
for file in $(cat "$here/files.txt") tests/unit/host_link/tb_host_link.sv tests/unit/host_link/cell_monitor.sv \
            tests/unit/host_link/tb_parts.sv; do
  [ -f "$file" ] || { fail "missing $file"; finish; }
done

rtl=$(cat "$here/files.txt")
models="sim/ecp5/IDDRX2F.sv sim/ecp5/ODDRX2F.sv sim/ecp5/DELAYF.sv sim/ecp5/ECLKSYNCB.sv
        sim/ecp5/ECLKBRIDGECS.sv sim/ecp5/CLKDIVF.sv"
jobs=2

# =========================================================================
# Lint
# =========================================================================

verilator --lint-only -Wall --timescale 1ps/1ps -Irtl/common -Irtl/host_link \
  $rtl $models --top-module host_link > "$out/lint.log" 2>&1
lint_status=$?
own=$(grep -E '^%(Warning|Error)' "$out/lint.log" | grep -v 'Exiting due' | grep -cE 'rtl/host_link|sim/ecp5')
shared=$(grep -E '^%(Warning|Error)' "$out/lint.log" | grep -v 'Exiting due' | grep -cvE 'rtl/host_link|sim/ecp5')
if [ "$own" -eq 0 ] && { [ "$lint_status" -eq 0 ] || [ "$shared" -gt 0 ]; }; then
  pass "verilator -Wall on rtl/host_link and the primitive models"
else
  fail "verilator -Wall on rtl/host_link and the primitive models ($own messages, see $out/lint.log)"
fi
if [ "$shared" -eq 0 ] && [ "$lint_status" -eq 0 ]; then
  pass "verilator -Wall on the shared files used by host_link"
else
  fail "verilator -Wall on the shared files used by host_link ($shared messages, see $out/lint.log)"
fi

# =========================================================================
# Primitive models and cell CRCs
# =========================================================================

if verilator --binary --timing -j $jobs --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Irtl/host_link rtl/host_link/host_link_pkg.sv $models tests/unit/host_link/tb_parts.sv \
     --top-module tb_parts --Mdir "$out/parts" -o tb_parts > "$out/parts_build.log" 2>&1; then
  timeout 120 "$out/parts/tb_parts" > "$out/parts.log" 2>&1
  absorb "$out/parts.log" "tb_parts"
else
  fail "tb_parts build (see $out/parts_build.log)"
fi

# =========================================================================
# Two links joined lane to lane
# =========================================================================

if verilator --binary --timing -j $jobs --timescale 1ps/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
     -Irtl/common -Irtl/host_link $rtl $models tests/unit/host_link/cell_monitor.sv \
     tests/unit/host_link/tb_host_link.sv \
     --top-module tb_host_link --Mdir "$out/link" -o tb_host_link > "$out/link_build.log" 2>&1; then
  timeout 1500 "$out/link/tb_host_link" > "$out/link.log" 2>&1
  absorb "$out/link.log" "tb_host_link"

  # the scoreboard must reject a message with one wrong byte
  timeout 600 "$out/link/tb_host_link" +plant > "$out/plant.log" 2>&1
  if grep -q '^FAIL clean traffic delivered intact and in order' "$out/plant.log"; then
    pass "scoreboard rejects a planted byte error"
  else
    fail "scoreboard missed a planted byte error (see $out/plant.log)"
  fi
else
  fail "tb_host_link build (see $out/link_build.log)"
fi

finish
