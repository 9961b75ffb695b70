#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : tunnel_out lint and testbench
# ---------------------------------------------------------------------------
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/tunnel/tunnel_out"
mkdir -p "$build"

passed=0
failed=0

result() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1)); echo "PASS $1"
  else
    failed=$((failed + 1)); echo "FAIL $1"
  fi
}

rtl=(
  "$root/rtl/common/h3_pkg.sv"
  "$root/rtl/common/vnet_pkg.sv"
  "$root/rtl/tunnel_common/tunnel_pkg.sv"
  "$root/rtl/tunnel_common/tunnel_ram.sv"
  "$root/rtl/tunnel_common/tunnel_hash.sv"
  "$root/rtl/tunnel_common/tunnel_emit.sv"
  "$root/rtl/tunnel_common/tunnel_prefetch.sv"
  "$root/rtl/tunnel_out/tunnel_out.sv"
)

for f in "${rtl[@]}" "$here/tb_frames_pkg.sv" "$here/tb_tunnel_out.sv" "$here/tb_tunnel_ram.sv"; do
  [ -f "$f" ] || { echo "missing $f"; echo "0 passed, 1 failed"; exit 1; }
done
command -v verilator >/dev/null || { echo "verilator not found"; echo "0 passed, 1 failed"; exit 1; }

# ---------------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------------
verilator --lint-only -Wall --top-module tunnel_out "${rtl[@]}" > "$build/lint.log" 2>&1
lint_rc=$?
if [ "$lint_rc" -eq 0 ] && ! grep -q '^%' "$build/lint.log"; then
  result "lint tunnel_out" pass
else
  grep '^%' "$build/lint.log" | head -20
  result "lint tunnel_out" fail
fi

# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------

if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
     --top-module tb_tunnel_out --Mdir "$build/obj" -o sim \
     "${rtl[@]}" "$here/tb_frames_pkg.sv" "$here/tb_tunnel_out.sv" > "$build/build.log" 2>&1; then
  result "build testbench" pass
else
  tail -20 "$build/build.log"
  result "build testbench" fail
  echo "$passed passed, $failed failed"
  exit 1
fi

seeds=${SEEDS:-"1 2 3"}
for seed in $seeds; do
  timeout 600 "$build/obj/sim" +verilator+seed+"$seed" > "$build/sim_$seed.log" 2>&1
  if grep -q '^RESULT PASS' "$build/sim_$seed.log"; then
    result "testbench seed $seed ($(grep -o '[0-9]* checks' "$build/sim_$seed.log"))" pass
  else
    grep -m 20 -E 'FAIL|Error' "$build/sim_$seed.log"
    result "testbench seed $seed" fail
  fi
done

# the checker must reject a corrupted output byte
timeout 600 "$build/obj/sim" +verilator+seed+1 +corrupt=24 > "$build/sim_corrupt.log" 2>&1
if grep -q '^RESULT FAIL' "$build/sim_corrupt.log" && grep -q 'checksum of egress frame does not verify' "$build/sim_corrupt.log"; then
  result "testbench rejects a corrupted checksum byte" pass
else
  result "testbench rejects a corrupted checksum byte" fail
fi

# the buffer RAM must report a read and a write of one word in one cycle
if verilator --binary --timing -Wno-fatal --top-module tb_tunnel_ram --Mdir "$build/ram_obj" -o sim \
     "$root/rtl/tunnel_common/tunnel_ram.sv" "$here/tb_tunnel_ram.sv" > "$build/ram_build.log" 2>&1; then
  timeout 60 "$build/ram_obj/sim" > "$build/sim_ram.log" 2>&1
  if grep -q 'tunnel_ram: read and write of word 17 in one cycle' "$build/sim_ram.log" &&
     ! grep -q 'RESULT' "$build/sim_ram.log"; then
    result "buffer RAM reports a read and write collision" pass
  else
    result "buffer RAM reports a read and write collision" fail
  fi
else
  tail -20 "$build/ram_build.log"
  result "build RAM collision testbench" fail
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
