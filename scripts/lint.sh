#!/usr/bin/env bash
# Lint the RTL with Verilator; warnings in the kit's cell models are not ours
set -uo pipefail
cd "$(dirname "$0")/.."
models=build/kit/cells_lvt.v
bash scripts/kit_models.sh "$models" >/dev/null || exit 1
files=(rtl/wfm_pkg.sv rtl/lib/*.sv rtl/models/*.sv rtl/channel/*.sv rtl/top/*.sv)
log=build/lint.log
verilator --lint-only -Wall -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --timescale 1ns/1ps --timing \
  --top-module bosten_wfm "${files[@]}" -v "$models" >"$log" 2>&1
status=$?
own=$(grep -E '^%(Warning|Error)' "$log" | grep -v "$models" || true)
if [ -n "$own" ]; then
  echo "$own"
  echo "lint: $(echo "$own" | wc -l) findings in the RTL"
  exit 1
fi
if [ $status -ne 0 ]; then
  cat "$log"
  echo "lint: verilator failed"
  exit 1
fi
echo "lint: clean (${#files[@]} files)"
