#!/usr/bin/env bash
# Run one ordering model
set -euo pipefail

name=$1
source=$2
expect=$3
shift 3
dir=${MODEL_DIR:-build/model}
threads=${MODEL_THREADS:-4}
mkdir -p "$dir"

# Set the constants of this run
cp "$source" "$dir/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$dir/$name.m"; then
    echo "model $name: no constant $constant in $source" >&2
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$dir/$name.m"
done

# Generate and compile the verifier
echo "model $name: generating"
rumur --quiet --threads "$threads" --output "$dir/$name.c" "$dir/$name.m"
cc -O2 -mcx16 -o "$dir/$name" "$dir/$name.c" -lpthread

# Check, and hold the outcome against the expected one
echo "model $name: checking"
status=0
timeout 300 "$dir/$name" > "$dir/$name.log" 2>&1 || status=$?
summary=$(grep -A2 '^State Space Explored' "$dir/$name.log" | grep 'states' | sed 's/^[[:space:]]*//' || true)
if [ "$status" -eq 124 ]; then
  echo "model $name: FAIL, ran past five minutes" >&2
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$dir/$name.log"; then
    echo "model $name: pass, $summary"
    exit 0
  fi
  echo "model $name: FAIL, see $dir/$name.log" >&2
  grep -m3 -E 'failed|not hit|rror' "$dir/$name.log" >&2 || true
  exit 1
fi
if [ "$status" -ne 0 ] && grep -q -- "$expect" "$dir/$name.log"; then
  echo "model $name: counterexample found as expected ($expect), $summary"
  exit 0
fi
echo "model $name: FAIL, expected a counterexample ($expect), see $dir/$name.log" >&2
exit 1
