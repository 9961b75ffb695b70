#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# reference.sh : reference run of every scenario through the checker
# ---------------------------------------------------------------------------
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"
out=build/model_reference
mkdir -p "$out"

passed=0
failed=0
shopt -s nullglob
cases=(tests/cases/*.scn)
(( ${#cases[@]} )) || { echo "reference: no scenarios" >&2; exit 2; }
for scenario in "${cases[@]}"; do
  name=$(basename "$scenario" .scn)
  if PYTHONPATH=model python3 -m vnet.play "$scenario" "$out/$name.rec" > "$out/$name.play.log" 2>&1 &&
     PYTHONPATH=model python3 -m vnet.check "$scenario" "$out/$name.rec" > "$out/$name.check.log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "reference: $name failed"; tail -5 "$out/$name.check.log"
  fi
done
echo "$passed passed, $failed failed"
(( failed == 0 ))
