#!/usr/bin/env bash
# Formal runs behind the mutant survivors
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/proofs}
mkdir -p "$out"

for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2; do
  command -v $tool >/dev/null || { echo "$tool is not installed"; echo "PROOFS FAIL"; exit 1; }
done

status=0

# run one task and compare its verdict with the expected one
run_task() {
  local config=$1
  local task=$2
  local expected=$3
  local limit=$4
  local name
  name=$(basename "$config" .sby)
  rm -rf "$out/${name}_$task"
  echo "== $name $task (expect $expected, at most $limit s)"
  (cd "$root" && timeout "$limit" sby -f --prefix "$out/$name" "$config" "$task" >"$out/${name}_$task.log" 2>&1)
  local verdict
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$out/${name}_$task.log" | tail -1)
  [ -n "$verdict" ] || verdict=TIMEOUT
  # sby reports a failure that the task expects as PASS with rc 0, so read the engine's own status
  if grep -q "returned FAIL" "$out/${name}_$task.log"; then
    verdict=FAIL
  fi
  if [ "$verdict" = "$expected" ]; then
    echo "   $verdict as expected"
  else
    echo "   $verdict, expected $expected"
    status=1
  fi
}

# rate select overlap, mutant 7
run_task tests/cases/lclk_select.sby original PASS 900
run_task tests/cases/lclk_select.sby mutant7 PASS 900
run_task tests/cases/lclk_select.sby unlocked FAIL 900

# crossing FIFO write slot, mutant 10
run_task tests/cases/xfifo_slot.sby original PASS 600
run_task tests/cases/xfifo_slot.sby mutant10 PASS 600
run_task tests/cases/xfifo_slot.sby late10 FAIL 840

# lclk_lo copy of the link reset, mutant 9
run_task tests/cases/reset_lo.sby cold PASS 300
run_task tests/cases/reset_lo.sby alone PASS 600
run_task tests/cases/reset_lo.sby reach PASS 300
run_task tests/cases/reset_lo.sby inside FAIL 300
run_task tests/cases/reset_lo.sby switch FAIL 300
run_task tests/cases/reset_lo.sby close FAIL 300
run_task tests/cases/reset_lo.sby overlap FAIL 300

if [ $status -eq 0 ]; then
  echo "PROOFS PASS"
else
  echo "PROOFS FAIL"
fi
exit $status
