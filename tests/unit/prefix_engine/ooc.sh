#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ooc.sh : prefix_engine synthesis and out-of-context timing
# ---------------------------------------------------------------------------
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/prefix/ooc
mkdir -p "$out"

for tool in yosys nextpnr-ecp5; do
  command -v $tool >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

rtl="$root/rtl/common/h3_pkg.sv $root/rtl/common/vnet_pkg.sv $root/rtl/prefix_engine/prefix_fifo.sv"
rtl="$rtl $root/rtl/prefix_engine/prefix_ram.sv $root/rtl/prefix_engine/prefix_engine.sv"

# synthesis
yosys -q -l "$out/synth.log" -p "read_slang $rtl --top prefix_engine -DSYNTHESIS;
  synth_ecp5 -nowidelut -top prefix_engine -json $out/prefix_engine.json; tee -q -o $out/stat.txt stat" \
  || { echo "synthesis failed"; exit 1; }
grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|TRELLIS_DPR16X4|CCU2C|DP16KD|MULT18X18D)$" "$out/stat.txt"
blocks=$(awk '$2 == "DP16KD" {print $1}' "$out/stat.txt")
[[ -n $blocks && $blocks -le 24 ]] || { echo "DP16KD count ${blocks:-missing} above 24"; exit 1; }

# clk_core timed a third above 90 MHz
cat > "$out/clocks.py" <<'PY'
ctx.addClock("clk", 120)
PY

for seed in ${SEEDS:-1 2}; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --json "$out/prefix_engine.json" --pre-pack "$out/clocks.py" --placer static \
    --seed $seed --report "$out/report_$seed.json" > "$out/pnr_$seed.log" 2>&1 &
done
wait

status=0
for seed in ${SEEDS:-1 2}; do
  echo "seed $seed:"
  # the last report is the routed one
  final=$(grep -E "Max frequency for clock 'clk'" "$out/pnr_$seed.log" | tail -1)
  echo "$final"
  [[ $final == *"PASS at 120.00 MHz"* ]] || status=1
done
exit $status
