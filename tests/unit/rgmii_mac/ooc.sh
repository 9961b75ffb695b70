#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ooc.sh : rgmii_mac synthesis and out-of-context timing
# ---------------------------------------------------------------------------
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/rgmii_mac
out=${OUT:-$root/build/ports/rgmii_ooc}
mkdir -p "$out"
cd "$root"

for tool in yosys nextpnr-ecp5 python3; do
  command -v $tool >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

# the DDR cells are replaced by fabric registers, which need no pins
rtl=(rtl/common/h3_pkg.sv rtl/common/vnet_pkg.sv rtl/rgmii_mac/rgmii_crc_pkg.sv
     rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/cdc_fifo.sv)
for f in rtl/rgmii_mac/rgmii_*.sv; do
  [[ $f == *rgmii_crc_pkg.sv ]] || rtl+=("$f")
done

# "join" places the four receive sides with tunnel_in, whose rx_ready
# reaches the FIFO reads in the same cycle
top=rgmii_mac
rxc_clocks=(rgmii_rxc)
if [[ ${1:-} == join ]]; then
  top=ooc_rx_join
  rxc_clocks=(rxc0 rxc1 rxc2 rxc3)
  rtl+=(rtl/tunnel_common/tunnel_pkg.sv rtl/tunnel_common/tunnel_ram.sv
        rtl/tunnel_common/tunnel_hash.sv rtl/tunnel_common/tunnel_emit.sv
        rtl/tunnel_common/tunnel_prefetch.sv rtl/tunnel_in/tunnel_in.sv
        "$here/ooc_rx_join.sv")
fi

yosys -q -l "$out/synth.log" -p "read_slang ${rtl[*]} $here/ooc_ddr_stub.sv --top $top -DSYNTHESIS;
  synth_ecp5 -nowidelut -top $top -json $out/$top.json; tee -q -o $out/synth_stat.txt stat" \
  || { echo "synthesis failed"; exit 1; }

{
  echo 'ctx.addClock("clk_core", 120)'
  echo 'ctx.addClock("clk_tx125", 166)'
  for clock in "${rxc_clocks[@]}"; do echo "ctx.addClock(\"$clock\", 166)"; done
} > "$out/clocks.py"

# one nextpnr per seed, side by side
for seed in ${SEEDS:-1 2}; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --json "$out/$top.json" --pre-pack "$out/clocks.py" --placer static \
    --seed "$seed" --report "$out/report_$seed.json" > "$out/pnr_$seed.log" 2>&1 &
done
wait

status=0
grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|DP16KD|TRELLIS_DPR16X4)$|Number of cells" "$out/synth_stat.txt" | tail -6
for seed in ${SEEDS:-1 2}; do
  echo "seed $seed:"
  python3 scripts/pnr_report.py "$out/report_$seed.json" "$out/pnr_$seed.log" || status=1
done
exit $status
