#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_model.sh : generate, compile and run one Murphi model
# ---------------------------------------------------------------------------
# usage: run_model.sh MODEL.m OUTDIR NAME [CONST=VALUE ...]
# A planted fault is given as FAULT=N and must make the run fail, so the
# caller inverts the status with EXPECT=fail.
set -euo pipefail

model=$1
out=$2
name=$3
shift 3
expect=${EXPECT:-pass}
limit=${LIMIT:-300}

for tool in rumur gcc timeout; do
  command -v "$tool" >/dev/null || { echo "$name: $tool not found"; exit 2; }
done
[ -f "$model" ] || { echo "$name: $model not found"; exit 2; }
mkdir -p "$out"

# constants are set by editing their declaration line
cp "$model" "$out/$name.m"
for setting in "$@"; do
  const=${setting%%=*}
  value=${setting#*=}
  grep -qE "^  $const +: " "$out/$name.m" || { echo "$name: no constant $const"; exit 2; }
  sed -i -E "s/^(  $const +: )[0-9]+;/\1$value;/" "$out/$name.m"
done

rumur --threads 2 --pack-state off --deadlock-detection stuck \
  --output "$out/$name.c" "$out/$name.m" > "$out/$name.gen.log" 2>&1
gcc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

start=$(date +%s.%N)
set +e
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
set -e
seconds=$(echo "$(date +%s.%N) - $start" | bc)

summary=$(grep -E "[0-9]+ states, [0-9]+ rules fired" "$out/$name.log" | tail -1 | sed "s/^[[:space:]]*//" || true)
finding=$(grep -v '^\s*$' "$out/$name.log" | grep -A1 "error trace for the error\|liveness property" | grep -v "error trace for" | head -1 | sed 's/^[[:space:]]*//' || true)

if [ $status -eq 124 ]; then
  echo "$name: TIMEOUT after ${limit} s"
  exit 1
fi
if grep -q "No error found" "$out/$name.log" && [ $status -eq 0 ]; then
  result=pass
elif grep -q "error(s) found" "$out/$name.log"; then
  result=fail
else
  echo "$name: verifier ended without a status line (exit $status)"
  exit 1
fi
printf '%-28s %-5s %7.1f s  %s  %s\n' "$name" "$result" "$seconds" "$summary" "$finding"
[ "$result" = "$expect" ]
