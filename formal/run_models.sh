#!/usr/bin/env bash
# Build and check the protocol models with rumur; fails unless every model passes.
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-build/formal}
mkdir -p "$build" || exit 1
build=$(cd "$build" && pwd)

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found" >&2
    exit 1
  fi
done

models="set_handoff_msg set_handoff_pipe ring_order_msg ring_order_pipe"
failed=0

for model in $models; do
  log="$build/$model.log"
  if ! rumur --quiet --threads 2 --colour off "$here/$model.m" --output "$build/$model.c"; then
    echo "FAIL: $model does not translate"
    failed=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread; then
    echo "FAIL: $model does not compile"
    failed=1
    continue
  fi

  # each model must finish within five minutes
  start=$(date +%s.%N)
  timeout 300 "$build/$model" > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  seconds=$(echo "$start $end" | awk '{printf "%.1f", $2 - $1}')

  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$log")
  if [ $status -ne 0 ] || ! grep -q 'No error found' "$log" || [ -z "$states" ] \
     || grep -q 'not hit' "$log"; then
    echo "FAIL: $model (exit $status, see $log)"
    failed=1
  else
    echo "PASS: $model, $states, ${seconds} s"
  fi
done

exit $failed
