#!/usr/bin/env bash
# Murphi model runner

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
build=${MODEL_BUILD:-$root/build/model}
threads=2
limit=${MODEL_LIMIT:-300}

# Check the tools before anything runs
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found" >&2
    exit 1
  fi
done

if [ $# -eq 0 ]; then
  set -- "$here"/*.m
fi
mkdir -p "$build"

failed=0
for source in "$@"; do
  name=$(basename "$source" .m)
  log=$build/$name.log

  # Generate and compile the verifier
  echo "model: $name: generating verifier"
  if ! rumur --quiet --threads "$threads" --deadlock-detection stuttering \
       --colour off --output "$build/$name.c" "$source"; then
    echo "model: $name: FAIL (rumur rejected the model)"
    failed=1
    continue
  fi
  if ! cc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "model: $name: FAIL (compile)"
    failed=1
    continue
  fi

  # Run with the time limit, a verdict only from the verifier's summary line
  echo "model: $name: checking with $threads threads, limit ${limit}s"
  start=$(date +%s)
  status=0
  timeout "$limit" "$build/$name" > "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | xargs || true)

  if [ "$status" -eq 124 ]; then
    echo "model: $name: FAIL (time-out after ${limit}s, see $log)"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q '^[[:space:]]*No error found\.' "$log"; then
    reason=$(awk 'found && NF { print; exit } /error trace for the error/ { found = 1 }' "$log" | xargs || true)
    echo "model: $name: FAIL (exit $status: ${reason:-no summary}, see $log)"
    failed=1
  else
    echo "model: $name: PASS, $states in ${seconds}s"
  fi
done

exit "$failed"
