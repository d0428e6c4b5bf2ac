#!/usr/bin/env bash
# Layout rules check on a clean and a broken sample
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?usage: layout_rules_fault.sh OUT_DIR}
mkdir -p "$out"
rules="M4.W.3 M5.W.3 M6.W.3 M7.W.3 M2.width_table M3.width_table M2.S.4-5 M2.S.3 M2.S.2 M3.S.4-5 M3.S.3 M3.S.2"

# Draw both samples
for broken in 0 1; do
  if ! SAMPLE_BROKEN=$broken SAMPLE_OUT=$out/sample_$broken.gds klayout -b -r "$root/scripts/layout_rules_sample.py"; then
    echo "LAYOUT RULES FAULT: sample $broken could not be drawn"
    exit 1
  fi
done

# Run the check on one sample, giving its exit status
check_sample() {
  LAYOUT_GDS=$out/sample_$1.gds LAYOUT_TOP=sample LAYOUT_LAYERS="M2 M3 M4 M5 M6 M7" LAYOUT_REPORT=$out/$2.rpt \
    klayout -b -r "$root/scripts/layout_rules.py"
}

# Check the clean sample, which must pass
check_sample 0 clean
status=$?
if [ $status -ne 0 ]; then
  echo "LAYOUT RULES FAULT: the clean sample did not pass (exit $status)"
  exit 1
fi

# Check the broken sample, which must fail on every rule
check_sample 1 broken
status=$?
if [ $status -ne 1 ]; then
  echo "LAYOUT RULES FAULT NOT SEEN: the broken sample gave exit $status, not 1"
  exit 1
fi
missed=0
for rule in $rules; do
  if ! grep -Eq "^$rule [1-9]" "$out/broken.rpt"; then
    echo "LAYOUT RULES FAULT NOT SEEN: no $rule marker on the broken sample"
    missed=1
  fi
done
if [ $missed -ne 0 ]; then
  exit 1
fi
echo "LAYOUT RULES FAULT SEEN: the check failed on every rule of the broken sample"
