#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# plant.sh : planted faults that the port checks must catch
# ---------------------------------------------------------------------------
set -uo pipefail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$ROOT/build/ports/rgmii_plant

fail() { echo "rgmii_mac plant: $*" >&2; echo "0 passed, 1 failed"; exit 2; }
command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"

# name ~ file ~ original text ~ planted text ~ testbench ~ check that must fail
# \n in the texts stands for a line break.
narrow_from="wire take        = current_valid"
narrow_to="logic [1:0] pace = '0;\n  always_ff @(posedge clk) pace <= pace + 2'd1;\n  wire take        = (pace == 2'd0) && current_valid"
faults=(
  "narrow_read~rgmii_rx_read.sv~$narrow_from~$narrow_to~tb_rgmii_mac_ports~four ports: no RX_OVERFLOW at line rate"
  "ready_ignored~rgmii_rx_read.sv~(!current_keep || out_free)~1'b1~tb_rgmii_mac_ports~back-pressure: line rate on four ports with a third of cycles refused, no loss"
  "ready_not_wired~rgmii_mac.sv~.out_ready (rx_ready),~.out_ready (1'b1),~tb_rgmii_mac_ports~back-pressure: a refused word stays on rx_word"
  "stale_verdict~rgmii_rx_read.sv~current_valid <= 1'b0;\n        next_valid    <= 1'b0;\n        started~current_valid <= 1'b0;\n        started~tb_rgmii_mac_ports~rxc reset: every good frame started after the reset"
  "no_error_mark~rgmii_rx_read.sv~if (cut_now && started) aborting <= 1'b1;~if (1'b0) aborting <= 1'b1;~tb_rgmii_mac_ports~rxc reset: the frame being read ends with an error mark"
  "abort_uncounted~rgmii_rx_read.sv~event_abort <= cut_now && started;~event_abort <= 1'b0;~tb_rgmii_mac_ports~rxc reset: one RX_ABORT"
  "abort_unforwarded~rgmii_rx_read.sv~event_abort <= cut_now && started;~event_abort <= cut_now;~tb_rgmii_rx_read_abort~no RX_ABORT for a frame cleared before its first word"
  "narrow_into_tunnel_in~rgmii_rx_read.sv~$narrow_from~$narrow_to~tb_rgmii_mac_tunnel_in~tunnel_in 1,596 bytes: no RX_OVERFLOW at line rate"
  "narrow_tunnel_in_cost~rgmii_rx_read.sv~$narrow_from~$narrow_to~tb_rgmii_mac_tunnel_in~tunnel_in 117 bytes: input costs at most words + 5"
  "slice_kept~rgmii_slice.sv~end else if (flush) begin~end else if (1'b0) begin~tb_rgmii_rx_read_reset~rx reset window: every frame is good and whole or cut with an error word"
  "cut_frame_continued~rgmii_tx_narrow.sv~discard    <= discard || frame_open;~discard    <= discard;~tb_rgmii_tx_narrow_reset~tx reset window: every frame written after the reset is whole"
)

passed=0
failed=0
for entry in "${faults[@]}"; do
  IFS='~' read -r name file original planted bench check <<< "$entry"
  dir=$OUT/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$ROOT"/rtl/rgmii_mac/*.sv "$dir/rtl/"

  # plant
  python3 - "$dir/rtl/$file" "$original" "$planted" <<'EOF' || { echo "FAIL $name: text not found"; failed=$((failed + 1)); continue; }
import sys
path, original, planted = sys.argv[1:4]
original = original.replace('\\n', '\n')
planted = planted.replace('\\n', '\n')
text = open(path).read()
if text.count(original) != 1:
    sys.exit(1)
open(path, 'w').write(text.replace(original, planted))
EOF

  # build and run
  verilator --binary --timing -j 2 -Wno-lint -Wno-style --no-sched-zero-delay \
    --timescale 1ps/1ps --top-module "$bench" -Mdir "$dir/obj" -o tb \
    "$ROOT/rtl/common/h3_pkg.sv" "$ROOT/rtl/common/vnet_pkg.sv" "$dir/rtl/rgmii_crc_pkg.sv" \
    "$ROOT"/rtl/common/{reset_sync,sync_bit,cdc_fifo}.sv \
    "$dir"/rtl/rgmii_{rx,rx_read,tx,tx_narrow,event_cross,slice,mac}.sv \
    "$ROOT"/sim/ecp5/{IDDRX1F,ODDRX1F}.sv \
    "$ROOT"/rtl/tunnel_common/{tunnel_pkg,tunnel_ram,tunnel_hash,tunnel_emit,tunnel_prefetch}.sv \
    "$ROOT/rtl/tunnel_in/tunnel_in.sv" "$ROOT/tests/unit/tunnel_out/tb_frames_pkg.sv" \
    "$ROOT/tests/unit/rgmii_mac/$bench.sv" \
    > "$dir/build.log" 2>&1 || { echo "FAIL $name: build failed"; failed=$((failed + 1)); continue; }
  "$dir/obj/tb" > "$dir/run.log" 2>&1
  if grep -q "^FAIL $check" "$dir/run.log"; then
    echo "PASS $name caught by '$check'"
    passed=$((passed + 1))
  else
    echo "FAIL $name not caught by '$check'"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
