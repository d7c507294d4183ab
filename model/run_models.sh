#!/usr/bin/env bash
# Protocol model runs
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/model"
limit_seconds=300
threads=4
models="messages pipeline"
run_faults=1
if [ "${1:-}" = "--no-faults" ]; then
  run_faults=0
fi

# Check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
mkdir -p "$build"
rm -f "$build"/*_without_*
failures=0

# Build one checker from a model file
build_checker() {
  local source=$1 name=$2
  rumur --quiet --deadlock-detection stuck --threads "$threads" --pack-state off \
    --output "$build/$name.c" "$source"
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread
}

# Run one checker under the time limit, leaving its log
run_checker() {
  local name=$1 status=0
  local start=$SECONDS
  timeout "$limit_seconds" "$build/$name" >"$build/$name.log" 2>&1 || status=$?
  elapsed=$((SECONDS - start))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
  return "$status"
}

for model in $models; do
  source="$root/model/murphi/$model.m"
  if [ ! -f "$source" ]; then
    echo "FAIL: $source missing"
    failures=$((failures + 1))
    continue
  fi

  # Check the model as written
  echo "model $model: building"
  build_checker "$source" "$model"
  echo "model $model: checking (limit ${limit_seconds} s, $threads threads)"
  status=0
  run_checker "$model" || status=$?
  if [ "$status" -eq 124 ]; then
    echo "FAIL: model $model ran past ${limit_seconds} s"
    failures=$((failures + 1))
  elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$build/$model.log"; then
    echo "FAIL: model $model, exit $status, see $build/$model.log"
    grep -m 3 -E "failed|Assertion|not hit|deadlock|liveness" "$build/$model.log" || true
    failures=$((failures + 1))
  else
    echo "PASS: model $model, ${states:-?} states in ${elapsed} s"
  fi

  if [ "$run_faults" -eq 0 ]; then
    continue
  fi

  # Switch off each protocol rule in turn, expecting a counterexample
  switches=$(sed -n '/switch off one at a time/,/^$/s/^  \([A-Z0-9_]*\): true;$/\1/p' "$source")
  if [ -z "$switches" ]; then
    echo "FAIL: model $model lists no fault switches"
    failures=$((failures + 1))
    continue
  fi
  for switch in $switches; do
    name="${model}_without_${switch,,}"
    sed "s/^  $switch: true;\$/  $switch: false;/" "$source" >"$build/$name.m"
    build_checker "$build/$name.m" "$name"
    status=0
    run_checker "$name" || status=$?
    if [ "$status" -eq 124 ]; then
      echo "FAIL: fault run $name ran past ${limit_seconds} s"
      failures=$((failures + 1))
      continue
    fi

    # A missed cover alone does not count as a catch
    reason=$(grep -m 1 -E "Assertion failed|invariant .* failed|liveness property .* violated|deadlock" "$build/$name.log" \
      | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]*: //' || true)
    if [ "$status" -ne 0 ] && [ -n "$reason" ]; then
      echo "PASS: fault run $name caught after ${states:-?} states: $reason"
    else
      echo "FAIL: fault run $name found no error, see $build/$name.log"
      failures=$((failures + 1))
    fi
  done
done

if [ "$failures" -ne 0 ]; then
  echo "MODELS FAIL ($failures)"
  exit 1
fi
echo "MODELS PASS"
