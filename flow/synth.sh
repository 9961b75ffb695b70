#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# synth.sh : Yosys synthesis of the whole design for ECP5
# ---------------------------------------------------------------------------
source "$(dirname "$0")/common.sh"
need yosys python3

out=$BUILD/synth
mkdir -p "$out"
mapfile -t files < <(python3 "$ROOT/scripts/rtl_files.py")
hash=$(inputs_hash "${files[@]}" "$0" "$CELLS_BB")
if [[ -f $out/$TOP.json && -f $out/inputs.sha && $(cat "$out/inputs.sha") == "$hash" ]]; then
  echo "synth: inputs unchanged, keeping $out/$TOP.json"
  exit 0
fi
rm -f "$out/inputs.sha"

# synthesis
yosys -l "$out/yosys.log" -p "
  read_slang $CELLS_BB ${files[*]} --top $TOP --empty-blackboxes -DSYNTHESIS;
  synth_ecp5 -nowidelut -top $TOP -json $out/$TOP.json;
  tee -o $out/stat.txt stat" > /dev/null

python3 "$ROOT/scripts/synth_report.py" "$out/stat.txt" | tee "$out/utilization.txt"
echo "$hash" > "$out/inputs.sha"
