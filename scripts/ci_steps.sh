#!/usr/bin/env bash
# Run the CI steps, count passes and failures
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
names=()

report() {
  local name=$1
  local status=$2
  local seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "== step $name passed in $seconds s"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "== step $name FAILED in $seconds s"
  fi
}

run_step() {
  local name=$1
  shift
  echo "== step $name: $*"
  local start=$SECONDS
  "$@"
  report "$name" $? $((SECONDS - start))
}

mkdir -p build/ci

# start the function checks of both levels beside the flow, 4 threads each
echo "== starting function checks (lock, design, bench, coverage, mutants) of both levels"
start_function=$SECONDS
make -s ci-function-top >build/ci/function-top.log 2>&1 &
top_job=$!
make -s ci-function-chan >build/ci/function-chan.log 2>&1 &
chan_job=$!

run_step lint make -s lint
run_step layout-rules-fault make -s check-layout-rules-fault
run_step chan-gp-gate make -s chan-ci
run_step chan-early make -s ci-early-chan
run_step top-synth make -s top-synth CHAN_ABSTRACT_SOURCE=3_place
run_step top-early make -s ci-early-top

echo "== waiting for the function checks"
wait $top_job
top_status=$?
cat build/ci/function-top.log
report function-top $top_status $((SECONDS - start_function))
wait $chan_job
chan_status=$?
cat build/ci/function-chan.log
report function-chan $chan_status $((SECONDS - start_function))

if [ ${#names[@]} -gt 0 ]; then
  echo "failed steps: ${names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
