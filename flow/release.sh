#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# release.sh : full-size results that a release needs, after make pnr-seeds
# ---------------------------------------------------------------------------
source "$(dirname "$0")/common.sh"

failed=()

# full-length traffic in Verilator
bash "$ROOT/tests/top/run.sh" long || failed+=("long traffic runs")

# out-of-context timing of the clk_core units
bash "$ROOT/flow/ooc.sh" || failed+=("out-of-context timing")

# steps not built yet fail here rather than pass unseen
for step in "line coverage of the testbench" "netlist smoke test" \
            "four-state run in Icarus" "flash image from golden and shipped bitstreams"; do
  echo "release: $step has no flow yet" >&2
  failed+=("$step")
done

if (( ${#failed[@]} )); then
  printf 'release: failed: %s\n' "${failed[@]}"
  exit 1
fi
echo "release: every step passed"
