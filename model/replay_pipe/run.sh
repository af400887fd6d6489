#!/usr/bin/env bash
# Build and run the replay pipeline model; usage: run.sh MODEL OUTDIR BUG EXPECT [NAME=VALUE...]
# EXPECT is "pass", or a pattern that the checker must print for a planted fault.
# NAME=VALUE sets one of the model's constants, for a smaller run.
set -euo pipefail

model=$1
out=$2
bug=$3
expect=$4
limit=${MODEL_TIME_LIMIT:-300}

for tool in rumur cc timeout; do
    command -v "$tool" >/dev/null || { echo "model-replay: $tool not found" >&2; exit 1; }
done

mkdir -p "$out"
sed "s/^  BUG: 0;/  BUG: $bug;/" "$model" > "$out/model.m"
grep -q "^  BUG: $bug;" "$out/model.m" || { echo "model-replay: BUG constant not found in $model" >&2; exit 1; }
for setting in "${@:5}"; do
    name=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^  $name: [0-9]*;/  $name: $value;/" "$out/model.m"
    grep -q "^  $name: $value;" "$out/model.m" || { echo "model-replay: constant $name not found in $model" >&2; exit 1; }
done

rumur --deadlock-detection stuck --output "$out/model.c" "$out/model.m"
cc -O2 -mcx16 -pthread -o "$out/model" "$out/model.c"

start=$(date +%s)
set +e
timeout "$limit" "$out/model" > "$out/model.log" 2>&1
rc=$?
set -e
seconds=$(( $(date +%s) - start ))

if [ $rc -eq 124 ]; then
    echo "model-replay: FAIL, time limit of $limit s reached" >&2
    exit 1
fi
states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/model.log" | tail -1 | sed 's/^[[:space:]]*//')
if [ -z "$states" ]; then
    echo "model-replay: FAIL, no states line in $out/model.log (exit $rc)" >&2
    exit 1
fi
echo "model-replay: BUG=$bug, $states, $seconds s wall"

if [ "$expect" = pass ]; then
    if [ $rc -ne 0 ] || ! grep -q "No error found" "$out/model.log"; then
        grep -m3 -E "Assertion failed|violated|error" "$out/model.log" >&2 || true
        echo "model-replay: FAIL, the checker did not pass (exit $rc)" >&2
        exit 1
    fi
    echo "model-replay: PASS"
else
    if [ $rc -eq 0 ] || ! grep -qE "$expect" "$out/model.log"; then
        echo "model-replay: FAIL, planted fault BUG=$bug was not reported as: $expect" >&2
        exit 1
    fi
    grep -m1 -E "$expect" "$out/model.log" | sed 's/^[[:space:]]*/model-replay: caught: /'
fi
