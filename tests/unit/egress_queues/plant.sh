#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# plant.sh : planted faults that the egress_queues checks must catch
# ---------------------------------------------------------------------------
set -uo pipefail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$ROOT/build/ports/egress_plant

fail() { echo "egress_queues plant: $*" >&2; echo "0 passed, 1 failed"; exit 2; }
command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"

# name | file | original text | planted text | check that must fail
faults=(
  "frame_report_lost|egress_queues.sv|if (frame_head && frame_request.kind == MSG_PUNT) begin|if (1'b0) begin|punt sent: one report per PUNT header"
  "report_on_offer|egress_merge.sv|assign head_take = take && at_head;|assign head_take = busy && source_valid && at_head;|punt sent: one report per PUNT header"
  "idle_without_edge|egress_queues.sv|wire [1:0] old_next  = link_rise |wire [1:0] old_next  = 1'b0 |punt idle: low from the cycle after link-up"
  "idle_waits_for_new|egress_queues.sv|punt_idle <= (old_next == 2'd0);|punt_idle <= (held_next == 2'd0);|punt idle: high once the old messages are done"
  "answer_length_open|egress_queues.sv|(direct_hdr.length == 16'(ANSWER_BYTES))|1'b1|bad direct length, answer length"
  "token_before_write|egress_queues.sv|punt_state     <= direct_returned ? P_SETTLE : P_HEAD;|punt_state     <= direct_returned ? P_TOKEN : P_HEAD;|tokens: offered only after"
  "slot_ignores_buffer|egress_queues.sv|assign eligible[p] = (used[p] != '0) && !occupancy[p][1];|assign eligible[p] = (used[p] != '0);|ordering: each port gives"
)

passed=0
failed=0
for entry in "${faults[@]}"; do
  IFS='|' read -r name file original planted check <<< "$entry"
  dir=$OUT/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$ROOT"/rtl/egress_queues/*.sv "$dir/rtl/"

  # plant
  python3 - "$dir/rtl/$file" "$original" "$planted" <<'EOF' || { echo "FAIL $name: text not found"; failed=$((failed + 1)); continue; }
import sys
path, original, planted = sys.argv[1:4]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(1)
open(path, 'w').write(text.replace(original, planted))
EOF

  # build and run
  verilator --binary --timing -j 2 -Wno-lint -Wno-style --no-sched-zero-delay \
    --timescale 1ps/1ps --top-module tb_egress_queues -Mdir "$dir/obj" -o tb \
    "$ROOT/rtl/common/h3_pkg.sv" "$ROOT/rtl/common/vnet_pkg.sv" "$ROOT/rtl/common/sdp_ram.sv" \
    "$dir/rtl/egress_skid.sv" "$dir/rtl/egress_merge.sv" "$dir/rtl/egress_queues.sv" \
    "$ROOT/tests/unit/egress_queues/tb_stream.sv" "$ROOT/tests/unit/egress_queues/tb_egress_queues.sv" \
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
