#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : generated H3 network lint and testbench
# ---------------------------------------------------------------------------
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/tunnel/tunnel_h3_xor"
mkdir -p "$build"

rtl=(
  "$root/rtl/common/h3_pkg.sv"
  "$root/rtl/tunnel_common/tunnel_h3_xor.sv"
)

for f in "${rtl[@]}" "$here/tb_tunnel_h3_xor.sv"; do
  [ -f "$f" ] || { echo "missing $f"; echo "0 passed, 1 failed"; exit 1; }
done
command -v verilator >/dev/null || { echo "verilator not found"; echo "0 passed, 1 failed"; exit 1; }

passed=0
failed=0

verilator --lint-only -Wall --top-module tunnel_h3_xor "$root/rtl/tunnel_common/tunnel_h3_xor.sv" > "$build/lint.log" 2>&1
if [ $? -eq 0 ] && ! grep -q '^%' "$build/lint.log"; then
  passed=$((passed + 1)); echo "PASS lint tunnel_h3_xor"
else
  grep '^%' "$build/lint.log" | head -20
  failed=$((failed + 1)); echo "FAIL lint tunnel_h3_xor"
fi

if verilator --binary -Wno-fatal -Wno-lint -Wno-style --top-module tb_tunnel_h3_xor \
     --Mdir "$build/obj" -o sim "${rtl[@]}" "$here/tb_tunnel_h3_xor.sv" > "$build/build.log" 2>&1 &&
   timeout 120 "$build/obj/sim" > "$build/sim.log" 2>&1 && grep -q '^RESULT PASS' "$build/sim.log"; then
  passed=$((passed + 1)); echo "PASS testbench ($(grep -o '[0-9]* checks' "$build/sim.log"))"
else
  grep -m 5 -E 'FAIL|Error' "$build/build.log" "$build/sim.log" 2>/dev/null
  failed=$((failed + 1)); echo "FAIL testbench"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
