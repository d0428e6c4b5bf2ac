#!/usr/bin/env bash
# Check the fence protocol models with rumur

set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${MODEL_BUILD:-$model_dir/../build/model}
time_limit=${MODEL_TIME_LIMIT:-300}
threads=4

if [ $# -gt 0 ]; then
  models=("$@")
else
  models=("$model_dir/wfm_msg.m" "$model_dir/wfm_retire.m")
fi

# Find the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (the rumur package provides rumur)"
    exit 1
  fi
done
mkdir -p "$build_dir" || { echo "FAIL: cannot create $build_dir"; exit 1; }
echo "$(rumur --version 2>&1 | head -n 1), build folder $build_dir, limit ${time_limit} s"

failed=0
for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  checker="$build_dir/$name"
  log="$build_dir/$name.log"
  echo "== $name"

  # Generate the checker. The models undefine every field that is idle
  # (empty queue slots, the ideal channel's ack path), because rumur has
  # no option that does it for them.
  echo "   generating $checker.c"
  if ! rumur --threads "$threads" --deadlock-detection stuttering \
      --output "$checker.c" "$model" > "$build_dir/$name.rumur.log" 2>&1; then
    echo "FAIL: $name: rumur could not translate $model"
    sed 's/^/   /' "$build_dir/$name.rumur.log" | head -n 20
    failed=1
    continue
  fi

  # Compile it
  echo "   compiling"
  if ! cc -std=c11 -O2 -mcx16 -o "$checker" "$checker.c" -lpthread \
      > "$build_dir/$name.cc.log" 2>&1; then
    echo "FAIL: $name: the checker did not compile"
    sed 's/^/   /' "$build_dir/$name.cc.log" | head -n 20
    failed=1
    continue
  fi

  # Run it, reporting the state count every 20 s
  echo "   checking, log in $log"
  start=$(date +%s)
  timeout "$time_limit" "$checker" > "$log" 2>&1 &
  pid=$!
  ticks=0
  while kill -0 "$pid" 2> /dev/null; do
    sleep 1
    ticks=$(( ticks + 1 ))
    if [ $(( ticks % 20 )) -eq 0 ]; then
      last=$(grep -a "states explored\|liveness constraints" "$log" | tail -n 2 | head -n 1 | sed 's/^[[:space:]]*//')
      echo "   ${ticks} s: ${last:-starting}"
    fi
  done
  wait "$pid"
  status=$?
  elapsed=$(( $(date +%s) - start ))

  # Judge the result
  summary=$(grep -a "states, .* rules fired" "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
  if [ "$status" -eq 124 ]; then
    echo "FAIL: $name: no verdict within ${time_limit} s"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$log"; then
    echo "FAIL: $name: exit status $status after ${elapsed} s"
    grep -a -E "failed|not hit|violated|deadlock|out-of-range|overflow|error\(s\) found" "$log" \
      | sed 's/^[[:space:]]*/   /' | head -n 12
    grep -a "^Rule\|^Startstate" "$log" | sed 's/^/   /' | head -n 60
    failed=1
  else
    echo "PASS: $name: ${summary} (${elapsed} s wall)"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "model check FAILED"
  exit 1
fi
echo "model check passed"
