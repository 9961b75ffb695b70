#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ooc.sh : host_link synthesis and out-of-context timing
# ---------------------------------------------------------------------------
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/host_link
out=${OUT:-$root/build/host_link/ooc}
mkdir -p "$out"
cd "$root"

for tool in yosys nextpnr-ecp5; do
  command -v $tool >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

cells=$(yosys-config --datdir)/ecp5/cells_bb.v
rtl=$(tr '\n' ' ' < "$here/files.txt")
ooc_rtl=$(grep -v host_link_io.sv "$here/files.txt" | tr '\n' ' ')

# synthesis of the unit with its I/O primitives
yosys -q -l "$out/synth.log" -p "read_slang -I rtl/common $cells $rtl --top host_link;
  synth_ecp5 -nowidelut -top host_link -json $out/host_link.json; tee -o $out/synth_stat.txt stat" \
  || { echo "synthesis failed"; exit 1; }

# fabric stand-in for the I/O primitives, which cannot be placed without pins
yosys -q -l "$out/synth_ooc.log" -p "read_slang -I rtl/common $ooc_rtl $here/host_link_io_ooc.sv --top host_link;
  synth_ecp5 -nowidelut -top host_link -json $out/host_link_ooc.json; tee -o $out/synth_ooc_stat.txt stat" \
  || { echo "stand-in synthesis failed"; exit 1; }

cat > "$out/clocks.py" <<'PY'
ctx.addClock("clk_core", 120)
ctx.addClock("link_tx_eclk", 200)
ctx.addClock("link_rx_clk", 200)
PY

# one nextpnr per seed, two at a time
for seed in ${SEEDS:-1 2}; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --json "$out/host_link_ooc.json" --pre-pack "$out/clocks.py" --placer static \
    --seed $seed --report "$out/report_$seed.json" > "$out/pnr_$seed.log" 2>&1 &
done
wait

status=0
for seed in ${SEEDS:-1 2}; do
  echo "seed $seed:"
  grep -E "Max frequency for clock|Info: Device utilisation|TRELLIS_COMB|DP16KD|TRELLIS_RAMW" "$out/pnr_$seed.log" | tail -8
  grep -q "Max frequency for clock" "$out/pnr_$seed.log" || { echo "no timing report for seed $seed"; status=1; }
  grep -q "FAIL" "$out/pnr_$seed.log" && status=1
done
exit $status
