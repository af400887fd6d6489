#!/usr/bin/env bash
# Build and run one configuration of the link protocol model
#
# usage: check.sh BUILD_DIR NAME EXPECT LIMIT_S [CPP_FLAGS...]
#   EXPECT is "pass", or an extended regular expression for the error that
#   the run must report
set -u

dir=$1
name=$2
expect=$3
limit=$4
shift 4

here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$dir"
cd "$dir" || exit 1

for tool in cpp rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "$name: FAIL, $tool not found"
    exit 1
  fi
done

cpp -x c -P -undef -nostdinc "$@" "$here/link.m" > "$name.m" || { echo "$name: FAIL, cpp"; exit 1; }
rumur --version > "$name.version" 2>&1
rumur --colour off --pack-state off --set-capacity 8000000000 "$name.m" -o "$name.c" \
  || { echo "$name: FAIL, rumur"; exit 1; }
cc -O2 -mcx16 -pthread "$name.c" -o "$name" || { echo "$name: FAIL, cc"; exit 1; }

start=$(date +%s)
timeout "$limit" "./$name" > "$name.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

# summary line of this rumur version: "N states, M rules fired in Ts."
summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$name.log" | tail -1 | sed 's/^[[:space:]]*//')
version=$(head -1 "$name.version")

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, time limit of $limit s reached"
  exit 1
fi
if [ -z "$summary" ]; then
  echo "$name: FAIL, no states line in $dir/$name.log (exit $status)"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$name.log"; then
    echo "$name: FAIL, $(awk '/error trace for the error/ {found = 1; next} found && NF {print; exit}' "$name.log" | sed 's/^[[:space:]]*//')"
    echo "$name: $summary"
    exit 1
  fi
  echo "$name: PASS, $summary ($version, ${elapsed}s wall)"
else
  if grep -q 'No error found' "$name.log" || ! grep -qE "$expect" "$name.log"; then
    echo "$name: FAIL, expected the error \"$expect\""
    echo "$name: $summary"
    exit 1
  fi
  echo "$name: CAUGHT, $(grep -m1 -E "$expect" "$name.log" | sed 's/^[[:space:]]*//')"
  echo "$name: $summary ($version, ${elapsed}s wall)"
fi
